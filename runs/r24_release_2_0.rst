Release 2.0 at 900 MHz
======================

Run r24 is ``make signoff`` on a clean clone of commit e9d4f98 with an empty build folder, lying beside the specification's limits, started at 00:01 on 23 December and left undisturbed. The commit carries run r23's RTL and flow (the ICGx2 LVT clock gates, the unloaded delay buffers removed, chain 7's scan input from ``clk_reg``) and one change made after r23: the global-route stage balances the port registers' clock branches again, with the first global route's wires at SS, before its repairs. It builds one layout with ``clk`` at 1.111 ns, which ``make signoff`` judges in both configurations. This is the third attempt at the two own checks that r22 missed (r22 itself, r23 with the shorter tree, and this run).

Every one of the 17 steps of ``make signoff`` passed, in 2 h 56 min (00:01 to 02:57): the flow (7,127 s), views-check (10 of 10 parts), sign-off of ``dsd_slice_900`` (SIGNOFF PASS, 29 passed, lock compared), sign-off of ``dsd_slice`` on the same build (SIGNOFF PASS, 29 passed), the scan shift simulation, latency (41 cycles), four-state, the floorplan check, the clock tree, port registers in both modes, the gated share, the SLVT share, the power ratios, power by unit, worst paths and the IR source points. The two ``--release`` runs on the same build followed, and both ended SIGNOFF PASS (section Release runs).

The two misses of r22
---------------------

The port registers stand 18.5 ps from the mean arrival at SS (limit 30 ps) in both modes, at ``g_engine[1].u_engine.entry_write[45]``, a scan chain's end. The global-route stage's log:

::

   balance round 0: g_engine[2].u_llr_lane.g_stage_gate[0].u_gate.u_icg/CLK +46.1 ps from the mean
   balance round 0: clkbuf_sram_g_engine_0__u_metric_ram_u_macro/A -25.1 ps from the mean
   balance round 0: clkbuf_sram_u_extrinsic_store_g_bank_1__u_ram_u_macro/A -17.9 ps from the mean
   balance: 722 port registers from -12.8 to +14.1 ps of the mean
   balance (-global_routing): 2 delay cells, 1 unloaded delay buffers removed

The stage gate that r23 left at +33.0 ps was moved one level up the tree. ``scripts/port_skew.tcl`` read 16.3 ps on the global-route database with the route's wires, 18.5 ps on the routed database with its SPEF, and 18.5 ps in the own check on the final database.

The cells and taps grew 11.5% after scan (13,052.7 um2 of cells and 172.1 um2 of taps against 11,860.6 um2), within the 12% allowance, at 53.8% utilization. The shorter tree needed fewer hold buffers than r22's (1,104 at the repair after the tree and 193 at global route, against 1,643 and 120), and the ECO stage swapped no cell.

Sign-off
--------

``signoff run signoff/dsd_slice_900.toml -j 8 --record`` inside ``make signoff``: SIGNOFF PASS, 29 checks passed.

::

   setup, func     +19.7 ps SS (g_engine[0].u_engine.boundary_metric[35] to boundary_best[11]), TT +166.2, FF +219.3
   setup, shift    +575.2 ps SS
   hold            +8.3 ps FF (met_data[65] into u_metric_loader.g_queue[1].value[65]), SS +29.9, TT +19.7
   worst slew      289.4 ps SS (limit 320)
   clock-pin slew  34.6 ps TT (limit 60)
   port registers  18.5 ps from the mean at SS, 15.3 ps TT, 13.6 ps FF
   mean arrival    409.4 ps SS, 305.8 ps TT, 248.7 ps FF (clk)
   IR drop         2.23% VDD (15.6 mV), 2.03% VSS (14.2 mV)
   power           70.7 mW at the sustained workload (SRAMs 29.8 mW, leakage 0.94 mW)
   cells           85,507 after synthesis, 92,708 placed, 13,052.7 um2, 53.8% utilization
   wire            566,471 um, 917,846 vias, 0 router violations, no judged deck marker
   bench           1,199.0 M symbols/s at 1.111 ns; mutants 30 of 30 and 20 of 20, 8 of 8 faults

``signoff run signoff/dsd_slice.toml -j 8 --record`` on the same build: SIGNOFF PASS, 29 checks passed, setup +158.7 ps at SS, hold +8.3 ps at FF, IR 1.99% VDD and 1.81% VSS, 63.0 mW, 1,066.7 M symbols/s.

Own checks and power
--------------------

::

   clock tree      every sink reached through buffers and clock gates; clk at SS 369.1 to 474.1 ps, mean 409.4 ps
   gated flops     97.1% (limit at least 90%)
   threshold       R 89,047 cells (96.1%), L 2,699 (2.9%), SL 962 (1.0%, limit 32%)
   power ratios    idle 6.0%, half load 54.0% of 40.888 mW of standard cells at full load (TT, functional mode)
   power by unit   22 rows, nothing unattributed
   scan            8 chains of 1,597 to 1,598 flops, one lockup latch, shift simulation passed
   views-check     10 of 10 parts, the three timing models within 0.20 ps of the flat netlist at 952 port figures

The power runs, each at ``+period_ns=1.111``:

::

   run         total (mW)  srams (mW)  cells (mW)   cycles
   sustained       70.686      29.798      40.888     9224
   idle            32.107      29.656       2.451    20081
   halfload        51.824      29.729      22.095    24598

Worst paths
-----------

``make worst-paths`` on the final database, 5% derate, slack in ps, setup at SS and hold at FF:

::

   group                 r19 (1.25 ns)     r22 (1.111 ns)    r24 (1.111 ns)
   recursion loop         43.6 / 20.7       53.8 / 19.6      113.2 / 19.7
   boundary capture/step  12.4 / 22.3       34.1 / 21.3       19.7 / 15.2
   sram read capture     860.0 / 113.2     683.7 / 103.2     694.0 / 110.9
   sram write data       134.4 / 21.8       25.6 / 21.9       29.7 / 20.3
   sram address          136.3 / 39.2      142.3 / 33.2      134.5 / 35.9
   prior adders          140.5 / 20.2      145.6 / 19.6      130.6 / 19.8
   llr adders            121.8 / 19.1       18.4 / 15.4       47.1 / 17.0
   input ports            63.1 / 3.2        46.2 / 4.3        70.2 / 8.3
   output ports          262.6 / 56.9       90.6 / 45.3      110.3 / 45.4

Worst setup slack by group at SS, in ps, from each stage's report:

::

   group        5_gpl    6_dpl    7_cts   8_repair   9_grt   10_final
   recursion    153.6    145.7    131.7    136.4      88.3    113.2
   boundary      81.6     78.6     38.7     66.3      15.6     19.7
   llr_lane     -96.0     94.5     44.2     44.9      18.2     59.8
   sram          83.7     84.4     47.2      5.0      15.6     29.7
   ports        -56.1    114.3   -372.5     28.3      17.0     49.0
   clk         -102.1     -4.5   -260.1     16.3      16.0     36.1

Detailed routing took 62 min at a peak of 35.4 GB and ended with 0 violations. The ECO stage read +19.70 ps of setup and +15.25 ps of hold on the routed SPEF and swapped no cell, so hold at FF was met before it.

Against release 1.1
-------------------

::

   figure                      r19 (1.25 ns)              r24 (1.111 ns)
   setup SS                    +12.4 ps                   +19.7 ps
   hold FF                     +3.2 ps (post_valid)       +8.3 ps (met_data[65])
   setup, shift mode SS        +676.6 ps                  +575.2 ps
   recursion loop, placement   -32.5 ps                   +145.7 ps
   recursion loop, final       +43.6 ps                   +113.2 ps
   boundary, final             +12.4 ps                   +19.7 ps
   LVT cells                   not recorded               2,699 (2.9%)
   SLVT cells                  0.5% by count              962 (1.0%)
   mean clock arrival SS       425.2 ps                   409.4 ps
   port registers              25.2 ps                    18.5 ps
   worst slew SS               267.8 ps                   289.4 ps
   clock-pin slew TT           32.0 ps                    34.6 ps
   IR drop VDD / VSS           2.00 / 1.85%               2.23 / 2.03%
   power                       66.5 mW                    70.7 mW
   idle / half load            5.4 / 53.6% of 39.906 mW   6.0 / 54.0% of 40.888 mW
   gated flops                 97.0%                      97.1%
   cells after synthesis       89,177                     85,507
   placed cells                94,678                     92,708
   cell area                   13,214 um2                 13,053 um2
   wire                        606,511 um                 566,471 um
   detailed routing            55 min, 36.8 GB            62 min, 35.4 GB
   flow                        103 min                    119 min
   make signoff                2 h 20 min                 2 h 56 min

The SRAM figures of the IR analysis are the 900 MHz ones (1.8 and 1.02 mW added per macro), and the 800 MHz configuration on the same build reads 1.99% at 63.0 mW.

The final database and its keep-out (``make -f flow/Makefile keepout-image`` on this build's final DEF):

.. image:: images/r24_final_layout.png
   :width: 600

.. image:: images/r24_keepout.png
   :width: 600

Release runs
------------

From 02:57 to 03:21, side by side on the same build (``-j 7`` each): ``signoff run signoff/dsd_slice_900.toml --release --out build/signoff/release_900`` ended SIGNOFF PASS with 30 checks passed, and ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release_800`` ended SIGNOFF PASS with 30. Each compared its 17 recorded figures with those that ``--record`` wrote in ``make signoff`` (runs/signoff.csv), every one equal.

Not run or open
---------------

The flow's KLayout deck was not run on a clip over the keep-out for this layout; the sign-off deck judged its own windows. r19's count of LVT cells was not recorded, so the Vt comparison above has only its SLVT share. The bench reads 1,199.0 M symbols/s because it rounds the half period to 1 ps (1.112 ns), and the power ratios count cycles at that period.
