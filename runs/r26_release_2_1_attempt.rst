Release 2.1, first attempt
==========================

Run r26 is ``make signoff`` on a clean clone of commit ec25654 with an empty build folder, lying beside the specification's limits, started at 08:49 on 23 December and left undisturbed. It is the first attempt at release 2.1: the base of release 2.0 with 58 spare islands, signed off at both grades, and ECO 1 on that base, signed off at both grades. Run r25 is the development run of the same base in another tree, which went ahead of r26 by about three hours and on which the ECO stage was first run on a routed database.

``make signoff`` ended after 3 h 18 min (08:49 to 12:07) with 18 of 23 steps passed. The flow took 6,835 s, detailed routing 63 min at a peak of 35.7 GB. Both base configurations ended SIGNOFF PASS, and both ECO configurations ended SIGNOFF FAIL on the routing check alone, 29 checks passed in each. The failed steps were views-check of the base and of the ECO, both ECO sign-off runs and the scan check. Release 2.1 is therefore not made.

The base
--------

The base is identical to r25's, stage by stage. The spare stage placed 58 islands of 17 cells (986 spares, 115.9 um2, 1.05% of the placed logic and spare cells), and detailed placement kept release 2.0's slack (-4.5 ps, TNS -10.0 ps, as in r24).

::

   extrinsic registers (SS, setup): bit 0 of each field 337.5 ps, all 48 320.9 ps (margin 80 ps), 58 spare islands    (detailed placement)
   extrinsic registers (SS, setup): bit 0 of each field 351.6 ps, all 48 328.8 ps (margin 80 ps), 58 spare islands    (final database)
     lane 1: bit 0 351.6 ps, bit 6 378.9 ps; nearest islands spare_36 at 1.7 um, spare_2 at 1.9 um

.. list-table:: Base at 1.111 ns, sign-off of ``dsd_slice_900`` (SIGNOFF PASS, 29 passed) against release 2.0 (r24)
   :header-rows: 1

   * - figure
     - r24
     - r26
   * - setup, func, SS
     - +19.7 ps
     - +12.5 ps
   * - setup, shift, SS
     - +575.2 ps
     - +573.8 ps
   * - hold, FF
     - +8.3 ps
     - +8.3 ps
   * - setup at 1.25 ns (``dsd_slice``, SIGNOFF PASS)
     - +158.7 ps
     - +151.5 ps
   * - IR drop, VDD
     - 2.23%
     - 2.23% (1.99% at 1.25 ns)
   * - power, sustained workload
     - 70.7 mW
     - 70.7 mW (63.0 mW at 1.25 ns)
   * - placed cells, cell area, utilization
     - 92,708, 13,052.7 um2, 53.8%
     - 93,696 with 986 spares, 13,168.1 um2, 54.1% (53.8% without the spares)
   * - cell growth since scan
     - 11.5%
     - 11.5%, spares apart
   * - wire, vias
     - 566,471 um, 917,846
     - 566,491 um, 920,201
   * - bench
     - 1,199.0 M symbols/s
     - 1,199.0 M symbols/s, mutants 30 of 30 and 20 of 20

ECO 1
-----

The ECO stage of ec25654 took 18 min beside the base's sign-off runs. It used 16 spares (8 ``NOR4xp75``, 8 ``AO21x1``) from 9 islands, at most 3.0 um from the centre of their field's registers, rerouted 73 nets and added 136.2 um of wire. ``build/eco1/flow/reports/eco1.txt``:

::

   period 1111 ps: setup at SS and hold at FF (ps)
   endpoint            base setup  ECO setup   change  base hold   ECO hold
   lane 0 bit 0             403.7      298.9   -104.8       52.8       66.3
   lane 1 bit 0             351.6      227.3   -124.3       49.9       72.6
   lane 2 bit 0             387.0      290.4    -96.6       56.3       69.3
   lane 3 bit 0             391.7      285.6   -106.1       53.0       67.5
   worst of the block        12.4       12.4     +0.0        0.8        0.8
   worst of the eight: setup 351.6 -> 227.3, hold 49.7 -> 64.1
   period 1250 ps: worst of the eight: setup 490.6 -> 366.3, hold 49.7 -> 64.1

(The hold figures are the flow's, without the sign-off modes' port budgets; sign-off read +8.3 ps at FF on the whole block in all four configurations.)

In both ECO configurations the frozen check passed 22 of 22 items (no cell added, removed, resized or moved, 73 nets rerouted, every other wire of M1 to M9 unchanged), and so did equivalence with the patched RTL's synthesis, gate-level simulation (24 of 24), the goals, and the faults (9 of 9 at 900 MHz, among them the three-lane ECO, which failed equivalence on ``extrinsic[36]`` and ``extrinsic[42]`` and the gate-level simulation of the ECO's vectors). Setup at SS was +12.5 ps, hold at FF +8.3 ps, IR 2.23%, 71.5 mW.

Both failed the routing check on four Corner Spacing faults, all between lane 3's ECO nets and held nets:

::

   fail rules/Corner_Spacing/M2: _068291_ and _073162_ at 204.293 71.217 um, _068293_ and _073156_ at 204.108 70.947 um
   fail rules/Corner_Spacing/M3: _068285_ and g_engine[3].u_llr_lane.g_stage_gate[4].u_gate.enable at 203.823 73.579 um,
                                 _068289_ and extrinsic_write_word[91] at 204.759 71.995 um

The router of the ECO's scratch session reported no violation, because it does not hold its wires to the corner spacing of special wiring, and the held nets are special there. ``drt::check_drc`` on the spliced DEF, with every net regular again, finds the same four faults. Commit d7620a4 checks every splice so and brings each fault back to the next routing round as a special shape of the held net over its box. On r25's final database the second round left one of the four, on the pin of ``_146313_``, whose base wire reached it from another access point (a third round was not run then). Commit d7620a4 therefore also kept the wire of every data net that only gains a spare's input, expecting the router to add the branch. On r25 the rounds then found 4 faults, 1, and none, but signoff's routing and frozen checks of that database (``--only routing,frozen,equiv``, run after the commit) show that the router added no branch to a kept wire: 40 signal nets were open, for example ``_013433_`` (``spare_1_nor4/D`` does not reach ``_091759_/Y``), and 29 of the excepted nets were unchanged. The splice check reads design rules only, so it did not see the opens. The commit after 93daab7 takes that part back, so every ECO net is routed again as in r26, with the rounds. ECO 1's routing is therefore still open. The stage of 259fbb8, rounds alone, was run on r25's database after that: 4 faults, then the same one fault in rounds 2, 3 and 4 (``_068293_`` and ``_073156_`` on M2 at 204.107 70.938 um, where the ECO net's pin access lies 8 nm from the held via's enclosure), and the stage stopped with the fault left. No stage has yet given a splice that both the check and signoff's routing check pass.

The other failures
------------------

- views-check failed on the written SDC of both modes, for the base and the ECO alike: ``check_setup`` reported the 58 spare flops as unclocked registers, whose clocks are tied low. Commit d7620a4 reports them on a line of their own and fails on any other unclocked register; on r26's base views both modes then read back clean. The three timing models stayed within 0.20 ps of the flat netlist.
- The scan check failed on the ECO's netlist with "58 flops are not scan flops", the spare flops again. Commit 7897669 counts them apart. Run on r26's ECO netlist, the shift simulation then passed, eight chains of 1,597 to 1,598 flops.

The other own checks passed on the ECO's final database: latency, four-state, the floorplan check (16 spares in use), clock tree, port registers in both modes, ``scan_en`` timing, gated share 97.1%, SLVT share 1.0%, power ratios (idle 5.9%, half load 53.8% of 41.740 mW), power by unit, worst paths and the IR source points. The pictures are ``runs/images/r26_spare_islands.png`` (the final layout, each island framed in red) and ``runs/images/r26_eco1_lane0.png`` (lane 0's ECO nets over the dimmed base).

Not done
--------

The ``--release`` runs of the ECO configurations were started on r26's build after ``make signoff`` and are not judged here, since their routing check fails as above. The next attempt is ``make signoff`` on a clean checkout of the commit that carries these fixes.
