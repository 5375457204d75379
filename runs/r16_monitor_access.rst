Monitor access run
==================

Run r16 is ``make signoff`` on a clean clone of commit aafc8a8 with an empty build folder, lying beside the specification's limits, started at 15:52. The commit gives the monitor's keep-out and corridor their routing blockages, builds the grid around them with supply fingers under the straps, cuts the abstract from the settings, and repairs hold on the SRAMs' inputs with 20 ps more margin. The flow, views-check, the sign-off run and the scan, latency and four-state steps ran inside ``make signoff``. The sign-off run ended SIGNOFF PASS with 29 checks passed, the lock among them. ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`` then ran on the same build from 19:03, once the sign-off run had ended, and ended SIGNOFF PASS with 30 checks passed, record among them (19 figures compared with runs/signoff.csv as the sign-off run had written it).

The run is not release 1.1, because its build was disturbed while the sign-off run was going on. At 18:31 a ``make -f flow/Makefile keepout-image`` from the working tree, with ``BUILD`` set to the clone's build folder, found the absolute paths of its own spelling in every stage stamp and ran the stages from the floorplan to the repair after the tree again in that folder. It was stopped at 19:01 during global routing. The final database, the DEF, the SPEF, the views and every input of the sign-off run had been written at 18:16 and were not touched, and the sign-off run read them. The stages rerun from the floorplan to detailed placement gave databases byte-identical to those of a trial build of the same commit, while the clock-tree and repair databases differ from the originals, as they do between any two runs. Their logs and stamps were overwritten. The floorplan step of ``make signoff`` calls the check through the flow's make chain, which would then have run the flow again, so ``make signoff`` was stopped as it reached that step, and the remaining steps ran one by one in the clone with the same commands, the floorplan check called without the chain. Commit 34a49c2 takes the build folder out of the stamps, so the same build reached by another path rebuilds nothing (checked with three spellings of ``BUILD`` on a trial build), and ``keepout-image`` no longer has prerequisites.

Monitor access
--------------

The floorplan check on the final database and the abstract passed every item (39 items, FLOORPLAN CHECK PASS), among them::

   PASS keep-out routing             obstructions on M1, M2, M3, M4, M5, M6, M7 equal to the keep-out at 86.110 100.424 to 100.110 114.424
   PASS corridor routing             obstructions on M5, M7 equal to the corridor at 92.110 114.424 to 94.110 179.040
   PASS supply fingers               10 on M7, 0.544 um wide (table 0.032 0.16 0.288 0.416 0.544, at most 0.544), 11.968 um long, each under an M9 strap of its own net in the keep-out, 6 straps landed
   PASS keep-out supply              nothing on M1 to M7 but the 10 M7 fingers and the 1440 cuts within them
   PASS corridor supply              nothing on M5 to M7, shapes by layer M1 478, M2 478, M8 239, M9 2
   PASS keep-out signal wires        none on M1 to M7
   PASS corridor signal wires        none on M5 and M7, by layer elsewhere M2 1137, M3 951, M4 325, M6 129
   PASS corridor fill                none on M5 and M7, by layer elsewhere M1 3322
   PASS abstract supply pins         the M7 shapes of VDD and VSS are exactly the 10 fingers of the database
   PASS abstract corridor            open on M5 and M7, obstructed on M1, M2, M3, M4, M6, M8, M9

views-check passed 8 of 8 parts and listed from the abstract alone::

   LEF: keep-out 86.110 100.424 to 100.110 114.424, open on M1 M2 M3 M4 M5 M6 M7 LVTN LVTP RVTN RVTP SLVTN SLVTP, obstructed on M8 M9
   LEF: corridor 92.110 114.424 to 94.110 179.040, open on M5 M7, obstructed on M1 M2 M3 M4 M6 M8 M9 LVTN LVTP RVTN RVTP SLVTN SLVTP
   LEF: VDD pin shapes on M7 in the keep-out: 5, 0.544 um wide, y 101.440 to 113.408, x 86.272-86.816 91.072-91.616 91.712-92.256 96.512-97.056 97.152-97.696
   LEF: VSS pin shapes on M7 in the keep-out: 5, 0.544 um wide, y 101.440 to 113.408, x 88.384-88.928 89.024-89.568 93.760-94.304 94.400-94.944 99.200-99.744

The grid stage reported the 120 VDD and 119 VSS rail stacks of the two straps over the corridor as obstructed, north of the keep-out. The sign-off run's routing, grid, LVS and IR checks passed, and its deck passed on the 87 of 432 windows that it drew. Which windows those were is not in a form this record could read, so the flow's KLayout deck was also run on a clip of the final GDS over the keep-out and the corridor (x 80 to 107 um, y 96 um to the north edge): it ran in 21 minutes and put no marker of a judged rule inside the keep-out or the corridor. Inside them it marked only rules that stock blocks also break: M8.S.6 and M8.S.8 on the M8 rails and bars (514), and M1.S.2, M1.S.6 and V1.S.4 of the cells under the corridor (29). Its markers of judged rules all lie outside both regions, on the clip's edges, where the clip cuts cells and wires, or in the coordinates of a cell near its origin. The router's own check (``drt::check_drc``) over the keep-out of a trial build at global route, with the fingers in place, found no marker.

The picture shows the keep-out and the foot of the corridor on M5 to M9 in the final DEF (``make -f flow/Makefile keepout-image``): the ten fingers with their bars under the six straps, and no signal wire in either region.

.. image:: images/r16_keepout.png
   :width: 400

Hold and the ECO
----------------

The SRAM inputs were repaired against 40 ps of hold (20 ps of margin and the extra 20 ps). The tree stage inserted 1,180 hold buffers (r13 and r15: 910) and global route 71 (60), and global route ended at -19.4 ps of setup (r13: -19.6) with no overflow. On the routed database before the ECO, timed like sign-off with the SPEF of the ECO's extraction and 5% derates, the worst hold at FF was +8.9 ps on ``met_data[13]``, the SRAM write data +25.2 ps (r13: -0.36 ps on ``wd_in[121]``) and the SRAM address +38.8 ps. The ECO found no hold endpoint under its 5 ps and swapped no buffer for a delay cell (r15: five). Its setup step swapped 94 cells one Vt lower on 7 endpoints (r15: 118), for +25.8 ps at SS.

Worst slew
----------

The worst slew is 316.2 ps at SS (limit 320 ps) on ``SE`` of ``g_engine[3].u_engine.u_engine_gate.u_icg``, as in release 1.0 (316.5 ps). The pin is one of 42 loads of ``net14886``, a branch of the ``scan_en`` tree that the placement stage's buffering built from ``place14886`` (``BUFx5_ASAP7_75t_R``), whose other loads are the ``SE`` pins of sequencer flops at 248 to 268 ps. Every branch of the tree runs at 150 to 270 ps at SS: ``scan_en`` is static in both modes, so nothing in timing pushes its branches below the slew limit, and the global-route repair's 15% slew margin is all that keeps them from it. This branch lost more than that margin to its routed wires. The cause is a class (the ``scan_en`` branches), and its fix is a tighter slew bound on them during repair. OpenSTA takes ``set_max_transition`` on clocks, ports and designs only (STA-0100 on the ``SE`` pins), so the bound needs another form, and the fix is not in this run.

Against run r15
---------------

=========================  ===================================  ===================================
figure                     run r15, release 1.0                 run r16
=========================  ===================================  ===================================
verdict                    PASS, 29 passed; --release PASS, 30  PASS, 29 passed; --release PASS, 30
setup SS / TT / FF         +14.5 / +214.0 / +289.3 ps           +25.8 / +214.4 / +292.3 ps
hold SS / TT / FF          +41.7 / +20.6 / +2.1 ps              +44.4 / +25.2 / +8.9 ps
worst hold endpoint (FF)   ``wd_in[81]`` of engine 2's SRAM     ``met_data[13]`` input port
hold before the ECO (FF)   -0.36 ps (r13, same stages)          +8.9 ps
ECO swaps, setup / hold    118 / 5                              94 / 0
shift mode setup (SS)      +674.2 ps                            +677.1 ps
worst slew (SS)            316.5 ps                             316.2 ps, ``scan_en`` branch
clock-pin slew (TT)        35.7 ps                              32.0 ps
port registers (signoff)   23.2 ps                              27.6 ps
IR drop VDD / VSS          2.00% / 1.85%                        2.00% / 1.85%
power (sustained)          66.4 mW                              66.5 mW
hold buffers, tree / grt   910 / 60                             1,180 / 71
placed cells, cell area    94,327, 13,177 um2                   94,647, 13,209 um2
wire length, vias          603,472 um                           606,168 um, 977,306 vias
router violations          0                                    0
detailed routing           87 min, 36.5 GB (r13)                90 min, 35.9 GB
the flow to the views      150 min                              154 min
=========================  ===================================  ===================================

Own checks
----------

Inside ``make signoff``: the scan shift simulation passed on the final netlist (8 chains of 1,516 flops), latency 41 cycles over 24,576 symbols (limit 42) and four-state passed. The ten steps after it ran by hand in the clone and all passed: the floorplan check (39 items, above), the clock tree, port registers 25.7 ps from the mean in both modes (limit 30 ps), 97.0% gated flops, 0.4% SLVT cells, idle 5.4% and half load 53.6% of the 39.878 mW of standard cells at full load, power by unit with all of the power attributed, worst paths and the IR source points.

``make worst-paths`` on the final database, 5% derate, slack in ps, setup at SS and hold at FF::

   recursion loop         38.4 / 18.5
   sram read capture     865.6 / 111.6
   sram write data       141.4 / 25.2    wd_in[78] of engine 0's metric SRAM at FF
   sram address          133.8 / 38.8
   boundary capture       25.8 / 22.0    setup into boundary_raw[5] of engine 1
   prior adders          150.9 / 20.4
   llr adders            169.5 / 16.6
   input ports            68.3 / 8.9     hold from met_data[13]
   output ports          287.9 / 53.5

Not run or not checked
----------------------

- ``make signoff`` was not one command from start to end (above), so the run is not release 1.1.
- The drop at the fingers comes from the voltage map's cell pins beside the keep-out, because the map holds no node of the fingers (integration notes, section Supply drop at the fingers). The monitor's own current was estimated by hand, not analysed.
- The fix of the ``scan_en`` branches' slew is not made.
