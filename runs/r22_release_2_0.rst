Release 2.0 run at 900 MHz
==========================

Run r22 is ``make signoff`` on a clean clone of commit 03b68d3 with an empty build folder, lying beside the specification's limits, started at 18:55 on 22 December and left undisturbed. The commit carries the RTL and flow of the trial placement r21 (the boundary step, the links at the port edge, the loop registers and Vt step, setup repair at detailed placement) and builds one layout with ``clk`` at 1.111 ns, which ``make signoff`` then judges in both configurations.

The flow, views-check (10 of 10 parts) and both sign-off runs passed, and so did the scan shift simulation (8 chains, 12,782 scan flops, 25,628 shift cycles), latency (41 cycles over 24,576 symbols, limit 42), four-state, the clock tree, the gated share (97.1%), the SLVT share (1.0% of cells by count, 0.7% by area), the power ratios (idle 6.4%, half load 54.2% of 41.184 mW of standard cells) and power by unit. Two own checks failed, so ``make signoff`` did not pass every step and this run is not release 2.0:

- port registers: 37.5 ps from the mean clock arrival at SS (limit 30 ps) in both modes, at ``g_engine[2].u_llr_lane.alpha_norm[29]``, a scan chain's end register behind an LLR stage gate. Release 1.1 had 25.2 ps. Signoff's own bar for this figure is 55.6 ps, and its clocks check passed.
- floorplan: the cells and taps grew 12.004% after scan (13,284.3 against 11,860.6 um2) against the 12% allowance with which the outline was sized; every other of the check's items passed.

Both stand in signoff/pending with these figures. ``make signoff`` ended at 22:02, 3 h 7 min after its start, with 14 of its 17 steps passed (floorplan, port-skew and port-skew-shift failed).

``make worst-paths`` on the final database, 5% derate, slack in ps, setup at SS and hold at FF, against release 1.1's at 1.25 ns:

::

   group                 r19 (1.25 ns)     r22 (1.111 ns)
   recursion loop         43.6 / 20.7       53.8 / 19.6
   boundary capture/step  12.4 / 22.3       34.1 / 21.3
   sram read capture     860.0 / 113.2     683.7 / 103.2
   sram write data       134.4 / 21.8       25.6 / 21.9
   sram address          136.3 / 39.2      142.3 / 33.2
   prior adders          140.5 / 20.2      145.6 / 19.6
   llr adders            121.8 / 19.1       18.4 / 15.4
   input ports            63.1 / 3.2        46.2 / 4.3     hold from met_data[42]
   output ports          262.6 / 56.9       90.6 / 45.3

The flow took 7,034 s (117 minutes), detailed routing 61 of them at a peak of 36.0 GB, and the router ended with 0 violations. Worst setup slack by group at SS, in ps, from each stage's report:

::

   group        5_gpl    6_dpl    7_cts   8_repair   9_grt
   recursion    153.6    145.7    131.7    136.4      23.9
   boundary      81.6     78.6      9.9     46.3      15.3
   llr_lane     -96.0     94.5     36.2      6.8      15.5
   sram          83.7     84.4     47.5    -13.8      16.7
   ports        -56.1    114.3   -452.6    -13.1     -59.3
   clk         -102.1     -4.5   -301.6     13.8      15.4

The loop lost 112 ps at the global-route stage. Its worst path there starts with a hold buffer (HB4xp67, 128 ps) that the hold repair put behind a state register's output, and the loop still kept +23.9 ps. The ports group's -59.3 ps at global route is ``scan_in[7]`` into the SI pin of the reset synchronizer of ``clk_reg``: the flow frees ``scan_en`` and times the scan input against ``clk``, so the one-period crossing bound took in the core tree's 561 ps through the reference register. The sign-off run, which holds ``scan_en`` low, passed it. Commit b117750, after this run, counts chain 7's scan input from ``clk_reg``, whose flops start the chain. The ECO stage read +12.82 ps of setup and +3.10 ps of hold and swapped no cell.

Sign-off at 900 MHz (``signoff run signoff/dsd_slice_900.toml -j 8 --record`` inside ``make signoff``): SIGNOFF PASS, 29 checks passed, lock compared.

::

   setup, func     +12.8 ps SS (u_sequencer.buffer_phase[0] to g_engine[1].u_engine.lane_gamma[148]), TT +156.4, FF +214.0
   setup, shift    +495.5 ps SS
   hold            +4.3 ps FF (met_data[42] into u_metric_loader.g_queue[1].value[42]), SS +38.0, TT +19.4
   worst slew      307.4 ps SS (limit 320)
   clock-pin slew  44.2 ps TT (limit 60)
   port registers  37.5 ps from the mean at SS (signoff's bar 55.6 ps)
   IR drop         2.23% VDD, 2.03% VSS
   power           71.0 mW at the sustained workload (macros 29.8 mW, leakage 0.94 mW)
   cells           93,271 placed, 13,112 um2, 54.0% utilization
   wire            570,911 um, 920,316 vias, 0 opens, 0 shorts, 0 judged deck markers
   bench           1,199.0 M symbols/s at 1.111 ns, latency and every run passed
   mutants         29 of 30 and 20 of 20 with the SRAM access monitor; 8 of 8 faults

Sign-off at 800 MHz on the same build (``signoff run signoff/dsd_slice.toml -j 8 --record``): SIGNOFF PASS, 29 checks passed, setup +151.8 ps at SS, hold +4.3 ps at FF, IR 1.99%, 63.2 mW, 1,066.7 M symbols/s.

Before and after, against release 1.1 (run r19, 800 MHz):

::

   figure                      r19 (1.25 ns)             r22 (1.111 ns)
   setup SS                    +12.4 ps                  +12.8 ps
   hold FF                     +3.2 ps (post_valid)      +4.3 ps (met_data[42])
   recursion loop, placement   -32.5 ps                  +145.7 ps
   boundary, placement         -16.2 ps                  +78.6 ps
   worst slew SS               267.8 ps                  307.4 ps
   clock-pin slew TT           32.0 ps                   44.2 ps
   mean clock arrival SS       not recorded              482.1 ps
   IR drop VDD / VSS           2.00 / 1.85%              2.23 / 2.03%
   power                       66.5 mW                   71.0 mW
   placed cells                94,678                    93,271
   cell area                   13,214 um2                13,112 um2
   wire                        606,511 um                570,911 um
   detailed routing            55 min, 36.8 GB           61 min, 36.0 GB
   flow                        103 min                   117 min

The picture is the global-route stage's placement of this run, with the flow's own layout script.

.. image:: images/r22_global_route.png
   :width: 400

``signoff run signoff/dsd_slice_900.toml --release --out build/signoff/release_900 -j 8`` on the same build, started when ``make signoff`` ended, ended SIGNOFF PASS with 30 checks passed at 22:26, the record among them (19 figures compared with runs/signoff.csv as the sign-off run wrote it). The same run of ``dsd_slice`` started at 22:26 and had given no verdict when this record was written. Because two own checks missed, these verdicts do not make the run a release.

What was not run or stays open: the clock tree of this run is release 1.1's, with the latency balancer's delay chains. The change that shortens it (ICGx2 LVT clock gates, commit b117750) was judged after the post-tree repair on release 1.1's RTL and through global route on commit b28f0ff (every group positive, worst +14.7 ps), not in a full run. The gate probe of the second bench (commits 13a2709 and b28f0ff) came after this run, so its mutant figures are those of commit 03b68d3.
