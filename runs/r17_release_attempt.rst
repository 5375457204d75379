Release attempt with the scan_en slew margin
============================================

Run r17 is ``make signoff`` on a clean clone of commit d07b580 with an empty build folder, lying beside the specification's limits, started at 20:45 and left undisturbed. The commit is r16's commit aafc8a8 with one change in the global-route stage: every net of the ``scan_en`` tree is repaired again with a 25% slew margin (below). The flow took 105 minutes, detailed routing 56 of them at a peak of 36.2 GB with 0 violations. The sign-off run inside ``make signoff`` ended SIGNOFF PASS with 29 checks passed, the lock among them, and ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`` on the same build, started at 22:56 once the sign-off run had ended, ended SIGNOFF PASS with 30 checks passed (record: 19 of 19 figures equal to runs/signoff.csv as the sign-off run had written it).

``make signoff`` itself failed: 15 of its 16 steps passed and views-check failed, so the run is not release 1.1. The slow timing model read ``post_ready`` 5.25 ps (rising) and 5.51 ps (falling) optimistic against the flat netlist, over the check's 5.0 ps tolerance; every other port of the 948 port figures agreed within 1.81 ps.

The scan_en tree
----------------

In run r16 the worst slew of the block, 316.2 ps at SS against 320 ps, was on ``net14886``, a branch of the ``scan_en`` tree, whose estimate at global route had been 259.9 ps. The tree is static in both modes, so no timing repair speeds it up, and the 15% slew margin of the global-route repair was all that kept it from the limit. The stage now repairs each net of the tree again, by ``rsz::repair_net_cmd`` with a 25% margin (240 ps), after the repair of the whole design. In this run the stage read the tree's worst net at 314.6 ps before that step (``net16523``, one of the nets that the design's repair had just built) and at 233.7 ps after it, having inserted 6 buffers on 4 nets.

``make tree-slews`` (scripts/tree_slews.tcl) on the final databases at SS, with each run's SPEF:

==========================  ============================  ============================
figure                      run r16                       run r17
==========================  ============================  ============================
nets in the tree            336                           342
worst load slew             316.2 ps (``net14886``)       233.9 ps (``net14671``)
nets over 250 ps            3                             0
nets at 200 to 250 ps       29                            30
nets at 150 to 200 ps       248                           253
==========================  ============================  ============================

The worst slew of the block is now 311.8 ps at SS (limit 320 ps) on ``_121260_/A``, a load of net ``_038559_``. The net is driven by the ``QN`` output of ``g_engine[2].u_engine.lane_gamma[135]`` (``SDFHx1_ASAP7_75t_R``) and has three loads: the next flop's ``SI`` beside it and two cells 65 um away (``_121260_``, ``place13926``), 17.2 fF of wire. This is a data net, timed in both modes, which the ECO's slew step would take one Vt lower if it broke the limit. It is named here and not fixed: it is one net, not a class found so far.

The views check
---------------

The post_ready buffer (``output251``, ``BUFx2_ASAP7_75t_R``) stood at (208.6, 71.3) um, 89 um from its pin on the east edge at (232.7, 6.2) um, and drove 16.4 fF (12.4 fF of it wire) to the pin: 137.6 ps of slew at the buffer, 160.2 ps and 29.0 ps of wire delay at the pin. The model's reduction of that port net is what moves the figure. In run r16 the same buffer stood at the same place and the check read 4.70 ps, just within the tolerance, so r16 passed by a margin that the routing of the same net took away here. Global placement is free to put a port buffer anywhere between its pin and its logic: of the 288 cells on the port nets of this run, 79 stand over 10 um from their pin (among them hold buffers that the repair put on the port side of a port buffer), the farthest 90 um (``post_valid``'s buffer). The scan ports have had a buffer at the pin since run r10 for the same reason (integration notes, section Hand-off views). Commit 2a459ca moves every port buffer beside its pin in the detailed-placement stage, before its repair; on this run's global placement every port net was then under 0.7 um, and the stage's figures did not move (same 69 repair buffers, slack -32.5 ps, ports group +15.5 ps against +15.7 ps). The tolerance was not changed.

Hold and the ECO
----------------

The tree stage inserted 1,180 hold buffers and global route 71, as in r16, and global route ended at -20.7 ps of setup (r16: -19.4 ps) with no overflow. The ECO found no hold endpoint under its 5 ps and swapped no buffer for a delay cell. Its setup step swapped 105 cells one Vt lower on 8 endpoints, for +16.1 ps at SS. The worst hold at FF is +8.9 ps on ``met_data[13]``, as in r16; the SRAM write data stand at +23.9 ps and the SRAM address at +39.2 ps.

Against runs r15 and r16
------------------------

=========================  ===================================  ===================================  ===================================
figure                     run r15, release 1.0                 run r16                              run r17
=========================  ===================================  ===================================  ===================================
verdict                    PASS, 29; --release PASS, 30         PASS, 29; --release PASS, 30         PASS, 29; --release PASS, 30
make signoff               every step passed                    stopped at its floorplan step        views-check failed, 15 of 16 passed
setup SS / TT / FF         +14.5 / +214.0 / +289.3 ps           +25.8 / +214.4 / +292.3 ps           +16.1 / +212.4 / +291.4 ps
hold SS / TT / FF          +41.7 / +20.6 / +2.1 ps              +44.4 / +25.2 / +8.9 ps              +45.2 / +24.4 / +8.9 ps
worst hold endpoint (FF)   ``wd_in[81]`` of engine 2's SRAM     ``met_data[13]`` input port          ``met_data[13]`` input port
ECO swaps, setup / hold    118 / 5                              94 / 0                               105 / 0
shift mode setup (SS)      +674.2 ps                            +677.1 ps                            +682.3 ps
worst slew (SS)            316.5 ps                             316.2 ps, ``scan_en`` branch         311.8 ps, a data net
``scan_en`` tree (SS)      not measured                         316.2 ps                             233.9 ps
clock-pin slew (TT)        35.7 ps                              32.0 ps                              31.5 ps
port registers (own SS)    not in this table                    25.7 ps                              26.1 ps
port registers (signoff)   23.2 ps                              27.6 ps                              28.7 ps
IR drop VDD / VSS          2.00% / 1.85%                        2.00% / 1.85%                        2.00% / 1.85%
power (sustained)          66.4 mW                              66.5 mW                              66.5 mW
hold buffers, tree / grt   910 / 60                             1,180 / 71                           1,180 / 71
placed cells, cell area    94,327, 13,177 um2                   94,647, 13,209 um2                   94,653, 13,211 um2
wire length, vias          603,472 um                           606,168 um, 977,306 vias             606,483 um, 978,939 vias
router violations          0                                    0                                    0
detailed routing           87 min, 36.5 GB (r13)                90 min, 35.9 GB                      56 min, 36.2 GB
the flow to the views      150 min                              154 min                              105 min
=========================  ===================================  ===================================  ===================================

The router's time is its own elapsed time; r16 shared the machine with other work and r17 did not.

Own checks
----------

Inside ``make signoff``, all passed but views-check: the scan shift simulation on the final netlist (8 chains of 1,516 flops), latency 41 cycles over 24,576 symbols (limit 42), four-state, the floorplan check (39 items, FLOORPLAN CHECK PASS), the clock tree, port registers 26.1 ps from the mean in both modes (limit 30 ps), 97.0% gated flops, 0.4% SLVT cells, idle 5.4% and half load 53.6% of the 39.884 mW of standard cells at full load, power by unit with all of it attributed, worst paths and the IR source points. views-check passed 7 of its 8 parts (LEF, flat timing, both SDC, GDS, the FF and TT models) and failed the SS model, as above.

Not run or not checked
----------------------

- The run is not release 1.1, because views-check failed.
- The drop at the fingers is bounded from the voltage map's cell pins beside the keep-out, as in r16, and was not measured again.
- The flow's deck was not run again on a clip of the keep-out and corridor; the sign-off run's deck passed on the windows that it drew.
