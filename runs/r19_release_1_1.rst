Release 1.1
===========

Run r19 is ``make signoff`` on a clean clone of commit 729b53a with an empty build folder, lying beside the specification's limits, started at 01:42 on 22 December and left undisturbed. The commit is r18's commit 2a459ca with the repair pass after the global-route stage's incremental route (commit 2e82ac4) and the records of r17 and r18. Every one of the 16 steps of ``make signoff`` passed, and it ended at 04:03 (2 h 20 min). Its sign-off run, ``signoff run signoff/dsd_slice.toml -j 8 --record``, ended SIGNOFF PASS with 29 checks passed, the lock among them. ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`` ran on the same build from 03:49, once the sign-off run had ended, while the project's own checks went on, and ended SIGNOFF PASS with 30 checks passed at 04:10, record among them (19 figures compared with runs/signoff.csv as the sign-off run had written it).

Release 1.1 is commit 729b53a, built by this run. It is release 1.0 (commit 885c9dd, run r15) with the monitor's access through the slice (runs/r16_monitor_access.rst) and the flow fixes of runs r16 to r18. The RTL, the outline, the macro and pin positions and the specification's limits are those of release 1.0.

The flow
--------

The flow took 103 minutes to the views, detailed routing 55 of them at a peak of 36.8 GB, and the router ended with 0 violations. The global-route stage ended as in the trial on r18's repair database (runs/r18_release_attempt.rst): global routing had no overflow on any layer (M2 36%, M3 34% used), the repair pass after the incremental route found 15 slew and capacitance violations in its first pass and none in its second, and the stage ended at +15.0 ps of setup with no negative slack (r18: -26.6 ps, TNS -476.6 ps) and +20.2 ps of hold. The repair after the clock tree inserted 1,220 hold buffers, global route 53 and its repair pass 15.

The ECO stage, which times without derates, read setup at +12.40 ps and the worst hold at +3.56 ps. It swapped no cell for setup and no buffer for hold. Its one hold endpoint under 5 ps was ``pair_max[120]``'s SI pin of LLR lane 1, and no buffer on that path could take a delay cell. The final database is therefore the routed one with fill, and the figures before and after the ECO are the same.

Slew
----

No pin is over the slew limit. The worst is 267.8 ps at SS on the SI pin of ``g_engine[3].u_engine.lane_alpha[27]`` (limit 320 ps); in r18 it had been 336.5 ps on ``g_engine[2].lane_gamma[2]``, whose class the repair pass after the incremental route fixes. ``make tree-slews`` on the final database puts the ``scan_en`` tree's worst net at 260.7 ps at SS (``net14937``, 52 loads, ``BUFx8_ASAP7_75t_R``), 279 of its 343 nets between 150 and 250 ps and one over 250 ps. In r16, before the tree's 25% margin, it had been 316.2 ps; in r17 233.9 ps.

Hold
----

The worst hold of the sign-off run is +3.2 ps at FF with 5% derates, from the input port ``post_valid`` into ``u_prior.queue_write[0]``. The path was read in ``make worst-paths`` (build/checks/worst_paths_FF.txt). Its data path is short: the port's buffer beside its pin (``input179``, ``BUFx2_ASAP7_75t_R``, 19.5 ps over its 11.6 fF of wire) and two gates, 62.8 ps in all after the minimum input delay of 0 ps. The input delay is taken from the clock pin of ``g_engine[0].u_engine.entry[202]``, reached at 230.9 ps on the early side, and the capture register's clock pin at 280.3 ps on the late side, so the 49.4 ps between the two clock arrivals, 8 ps of uncertainty and 2.2 ps of library hold time leave 3.2 ps. Until run r17 the port's buffer stood far from its pin, and the port's wire of about 90 um lay ahead of it, driven by the SDC's driving cell, which added delay to this path; since run r18 that wire lies after the buffer. Timed again without derates on a copy of the final database and SPEF (the same report with ``set_timing_derate`` of 1.0 early and late), the path has +32.0 ps: the reference register's clock arrives at 243.1 ps and the capture register's at 266.9 ps, 23.8 ps apart, and the data path takes 66.0 ps. The two clock paths part at the ``clk`` port (the capture register's branch runs through twelve delay buffers, ``delaybuf_85_clk`` to ``delaybuf_96_clk``, that the tree builder put ahead of ``clkbuf_regs_0_clk``), so no clock reconvergence pessimism is credited, and the 5% derates on about 250 ps of each branch take 25.6 ps of the 49.4 ps between the arrivals and 3.2 ps of the data path. The hold is thin because of the derates on two long, separate branches, not because of the branches' own skew.

Against releases 1.0 and runs r16 and r18
-----------------------------------------

=========================  ===============================  ===============================  ===============================  ===============================
figure                     run r15, release 1.0             run r16                          run r18                          run r19, release 1.1
=========================  ===============================  ===============================  ===============================  ===============================
commit                     885c9dd                          aafc8a8                          2a459ca                          729b53a
verdict                    PASS, 29; --release PASS, 30     PASS, 29; --release PASS, 30     FAIL, 28 passed, electrical      PASS, 29; --release PASS, 30
make signoff               every step passed                stopped by a disturbed build     sign-off run failed, 15 of 16    every step passed, 16 of 16
setup SS / TT / FF         +14.5 / +214.0 / +289.3 ps       +25.8 / +214.4 / +292.3 ps       +10.1 / +209.9 / +287.1 ps       +12.4 / +211.5 / +288.3 ps
setup at global route      -19.6 ps (r13, same stages)      -19.4 ps                         -26.6 ps, TNS -476.6 ps          +15.0 ps, TNS 0
hold SS / TT / FF          +41.7 / +20.6 / +2.1 ps          +44.4 / +25.2 / +8.9 ps          +30.4 / +10.2 / +3.3 ps          +26.7 / +10.9 / +3.2 ps
worst hold endpoint (FF)   ``wd_in[81]`` of engine 2's SRAM ``met_data[13]`` input port      ``post_valid`` input port        ``post_valid`` input port
hold before the ECO (FF)   -0.36 ps (r13, same stages)      +8.9 ps                          +3.3 ps                          +3.2 ps
ECO swaps, setup / hold    118 / 5                          94 / 0                           151 / 0, and 4 for slew          0 / 0
shift mode setup (SS)      +674.2 ps                        +677.1 ps                        +681.8 ps                        +676.6 ps
worst slew (SS)            316.5 ps                         316.2 ps, ``scan_en`` branch     336.5 ps, over the limit         267.8 ps
clock-pin slew (TT)        35.7 ps                          32.0 ps                          31.9 ps                          32.0 ps
port registers (signoff)   23.2 ps                          27.6 ps                          25.3 ps                          25.2 ps
views-check, SS model      not in this table                not in this table                0.19 ps                          0.20 ps
IR drop VDD / VSS          2.00% / 1.85%                    2.00% / 1.85%                    2.00% / 1.85%                    2.00% / 1.85%
power (sustained)          66.4 mW                          66.5 mW                          66.5 mW                          66.5 mW
idle, half load            5.4%, 53.6%                      5.4%, 53.6%                      5.4%, 53.6%                      5.4%, 53.6%
hold buffers, tree / grt   910 / 60                         1,180 / 71                       1,220 / 53                       1,220 / 68
placed cells, cell area    94,327, 13,177 um2               94,647, 13,209 um2               94,648, 13,211 um2               94,678, 13,214 um2
wire length, vias          603,472 um                       606,168 um, 977,306 vias         606,436 um, 979,183 vias         606,511 um, 979,235 vias
router violations          0                                0                                0                                0
detailed routing           87 min, 36.5 GB (r13)            90 min, 35.9 GB                  58 min, 35.9 GB                  55 min, 36.8 GB
the flow to the views      150 min                          154 min                          104 min                          103 min
=========================  ===============================  ===============================  ===============================  ===============================

Release 1.0's hold at FF (+2.1 ps) rested on the ECO, which found buffers to swap on five of the seven paths under its margin; run r13, with the same stages, missed by 0.36 ps before it. Release 1.1 meets hold at every corner before the ECO, which swapped nothing. Its worst hold at FF is thinner than r16's (+3.2 against +8.9 ps), on the port path above, and its worst setup is 2.1 ps thinner than release 1.0's.

Own checks
----------

Inside ``make signoff``, in this order, each passed: the flow (6,171 s), views-check (8 of 8 parts; the slow model within 0.20 ps of the flat netlist at all 948 port figures, at ``reg_rdata[5]``, rising clock to output; tolerance 5 ps), the sign-off run (1,270 s), the scan shift simulation on the final netlist (8 chains of 1,516 flops, 12,128 scan flops, 24,320 shift cycles), latency 41 cycles over 24,576 symbols (limit 42), four-state, the floorplan check (FLOORPLAN CHECK PASS), the clock tree, port registers 25.2 ps from the mean in both modes (limit 30 ps), 97.0% gated flops, 0.5% SLVT cells by count (0.6% by area), idle 5.4% and half load 53.6% of the 39.906 mW of standard cells at full load, power by unit with all of the power attributed, worst paths and the IR source points (480 VDD and 480 VSS points).

``make worst-paths`` on the final database, 5% derate, slack in ps, setup at SS and hold at FF::

   recursion loop         43.6 / 20.7
   sram read capture     860.0 / 113.2
   sram write data       134.4 / 21.8    wd_in[77] of engine 0's metric SRAM at FF
   sram address          136.3 / 39.2
   boundary capture       12.4 / 22.3    setup into boundary_raw[0] of engine 3
   prior adders          140.5 / 20.2
   llr adders            121.8 / 19.1
   input ports            63.1 / 3.2     hold from post_valid
   output ports          262.6 / 56.9

``make finger-drop`` on the sign-off run's voltage maps gives the drop beside the monitor's fingers exactly as on run r16's maps (VDD at most 0.43 to 0.98 mV, VSS 0.55 to 0.63 mV at the least-dropped pin of each finger; integration notes, section Supply drop at the fingers). ``make -f flow/Makefile pin-table`` on the final database gave the pin table of run r16 again, pin for pin.

The picture of the keep-out from the final DEF (``make -f flow/Makefile keepout-image``): the ten M7 fingers with their bars under the six M9 straps, and no signal wire in the keep-out or on M5 and M7 in the corridor.

.. image:: images/r19_keepout.png
   :width: 400

Not run or not checked
----------------------

- The deck ran on the 87 of the die's 432 windows that signoff drew. The flow's deck was not run again on a clip over the keep-out and corridor, as it was for run r16.
- views-check of the release commit compares only the slow model with the flat netlist, and reads the fast and typical models back for their ports only. After the release, commit cd85974 compares each corner's model with the flat database at its corner, each corner's flat figures from a session of their own. Run on a copy of this run's final database, SPEF and views (``make -f flow/Makefile views-check`` with ``BUILD`` at the copy, 4 min 21 s), it passed 10 of 10 parts: the fast model within 0.21 ps and the typical model within 0.20 ps at all 948 port figures (``reg_rdata[5]``, rising clock to output), the slow model within 0.20 ps as before. The slow model compared with the flat figures at FF, as a fast view written with the slow corner loaded would be, fails on 816 of the 948 figures, by up to 388 ps (``scan_out[1]``, rising clock to output). This was not part of the run's ``make signoff``; run r20 ran it inside ``make signoff`` on a rebuild that is byte-identical to this run (runs/r20_rebuild_of_main.rst).
