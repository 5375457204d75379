Release attempt with the port buffers at their pins
===================================================

Run r18 is ``make signoff`` on a clean clone of commit 2a459ca with an empty build folder, lying beside the specification's limits, started at 23:22 and left undisturbed. The commit is r17's commit d07b580 with the port buffers moved beside their pins in the detailed-placement stage (runs/r17_release_attempt.rst, section The views check). The flow took 104 minutes, detailed routing 58 of them at a peak of 35.9 GB with 0 violations.

views-check passed 8 of 8 parts: the slow model now agrees with the flat netlist within 0.19 ps at every one of the 948 port figures (``reg_rdata[5]``, rising clock to output), against 5.51 ps on ``post_ready`` in r17. The sign-off run ended SIGNOFF FAIL: electrical passed 11 of its 13 items and failed the slew at SS in both modes, on 5 pins of one net at up to 336.5 ps against 320 ps. The run is not release 1.1, and ``signoff run --release`` was not run on it.

The slew miss
-------------

The net is ``g_engine[2].lane_gamma[2]``. Its driver ``_122390_`` (``INVx1``) stands at (55.9, 51.8) um and its five loads 30 to 50 um to the east (``_122658_/A2``, ``_122669_/B``, ``_122943_/B``, ``_123031_/C`` and ``gamma_beta[2]``'s D pin), with 24.1 fF of wire. The net had the same cells and positions on the tree stage's database, unbuffered. At the end of the global-route stage the estimate read 409.2 ps at SS on it. The ECO's slew step took the driver down to ``INVx1_ASAP7_75t_SL`` (4 swaps in all) and left 336.5 ps; the ECO keeps every footprint, so it could not upsize the driver or buffer the net. Run r17's global route had listed the same pins at 329 ps and its routed wires ended under 311.8 ps, so r17 passed on that net by the luck of its wires.

Trials on this run's repair database, in a development folder, give the mechanism as far as it is known. The global-route stage repairs the design between ``global_route -start_incremental`` and ``-end_incremental``, against the parasitics of the routes that the first global route drew. A second ``repair_design`` placed after the timing repairs, still inside that window, found no violation at all, and the stage again ended at 409 ps on the net. Read at the end of the stage, after the incremental route had routed again what the repairs touched, the net is long. A further ``repair_design`` after a fresh global route of the stage's result found 23 slew violations and fixed them with 37 buffers and 4 resizes, at a cost in setup: the estimate went from -26.6 ps (TNS -476.6 ps) to -45.6 ps (TNS -919.0 ps). The cause is therefore a class: nets whose routes change when the incremental route ends, after the last repair has looked at them. Its fix is a repair after the incremental route, with a setup repair in the same pass. The second ``repair_design`` inside the window did nothing and was not committed.

Commit 2e82ac4 adds that pass to the global-route stage: once the incremental route has ended, the stage reads the routes it drew, and while any slew or capacitance violation is left (three passes at most) it opens a new incremental route, repairs the design, setup and hold, legalizes and routes again. On this run's repair database, to the end of global route in a development folder, the first pass found 15 violations and repaired 9 nets with 13 buffers and 15 hold buffers, and the second found none. The stage ended at +15.0 ps of setup with no negative slack (this run: -26.6 ps, TNS -476.6 ps) and +20.2 ps of hold, with no slew or capacitance violation left. It was not routed.

The port buffers
----------------

The detailed-placement stage moved 285 port buffers beside their pins; the farthest had stood 90.3 um away. Every port net was then under 0.7 um. The stage's repair inserted the same 69 buffers as in r17 and its slack did not move (ports group +15.5 ps against +15.7 ps). The tree stage inserted 1,220 hold buffers (r17: 1,180) and global route 53 (71), and global route ended at -26.6 ps of setup with TNS -476.6 ps on 38 endpoints (r17: -20.7 ps, -107.8 ps, 14).

Against runs r15 and r17
------------------------

=========================  ===================================  ===================================  ===================================
figure                     run r15, release 1.0                 run r17                              run r18
=========================  ===================================  ===================================  ===================================
verdict                    PASS, 29; --release PASS, 30         PASS, 29; --release PASS, 30         FAIL, 28 passed, electrical failed
make signoff               every step passed                    views-check failed, 15 of 16 passed  sign-off failed (below)
setup SS / TT / FF         +14.5 / +214.0 / +289.3 ps           +16.1 / +212.4 / +291.4 ps           +10.1 / +209.9 / +287.1 ps
hold SS / TT / FF          +41.7 / +20.6 / +2.1 ps              +45.2 / +24.4 / +8.9 ps              +30.4 / +10.2 / +3.3 ps
worst hold endpoint (FF)   ``wd_in[81]`` of engine 2's SRAM     ``met_data[13]`` input port          ``post_valid`` input port
ECO swaps, setup / hold    118 / 5                              105 / 0                              151 / 0, and 4 for slew
shift mode setup (SS)      +674.2 ps                            +682.3 ps                            +681.8 ps
worst slew (SS)            316.5 ps                             311.8 ps                             336.5 ps, over the limit
clock-pin slew (TT)        35.7 ps                              31.5 ps                              31.9 ps
port registers (signoff)   23.2 ps                              28.7 ps                              25.3 ps
views-check, SS model      not in this table                    5.51 ps, over the tolerance          0.19 ps
IR drop VDD / VSS          2.00% / 1.85%                        2.00% / 1.85%                        2.00% / 1.85%
power (sustained)          66.4 mW                              66.5 mW                              66.5 mW
hold buffers, tree / grt   910 / 60                             1,180 / 71                           1,220 / 53
placed cells, cell area    94,327, 13,177 um2                   94,653, 13,211 um2                   94,648, 13,211 um2
wire length, vias          603,472 um                           606,483 um, 978,939 vias             606,436 um, 979,183 vias
router violations          0                                    0                                    0
detailed routing           87 min, 36.5 GB (r13)                56 min, 36.2 GB                      58 min, 35.9 GB
the flow to the views      150 min                              105 min                              104 min
=========================  ===================================  ===================================  ===================================

The worst hold moved to ``post_valid`` into ``u_prior.queue_write[0]``, +3.3 ps at FF with the sign-off run's 5% derates. The ECO's hold step, which times without derates, read the design's worst hold at +6.25 ps and found no endpoint under its 5 ps. Moving the port buffers to their pins put the long wire of ``post_valid`` (90 um) after its buffer instead of before it, and the hold repair of the tree stage saw that path anew; why it ends thinner than before was not traced in this run.

Own checks
----------

Inside ``make signoff`` every step but the sign-off run passed (15 of 16): views-check 8 of 8, the scan shift simulation on the final netlist (8 chains of 1,516 flops), latency 41 cycles over 24,576 symbols (limit 42), four-state, the floorplan check (FLOORPLAN CHECK PASS), the clock tree, port registers 25.3 ps from the mean in both modes (limit 30 ps), 97.0% gated flops, 0.5% SLVT cells, idle 5.4% and half load 53.6% of the 39.895 mW of standard cells at full load, power by unit, worst paths and the IR source points. ``make worst-paths`` read hold at FF at +23.2 ps on the SRAM write data, +38.3 ps on the SRAM address and +3.3 ps on the input ports (``post_valid``).

Not run or not checked
----------------------

- ``signoff run --release`` was started by the run's driver when the sign-off run ended and was stopped after 96 seconds, because the sign-off run had failed; it gave no verdict.
- The repair pass after the incremental route was tried on this run's repair database in a development folder only, to the end of global route, and not routed.
