Third closure run from a clean checkout
=======================================

Run r13 is ``make signoff`` as one command on a clean clone of commit fdb7eca with an empty build folder, started at 00:38 and ended at 03:53 on the same day with nothing run again by hand. It built the block from synthesis to GDS and the hand-off views, ran ``signoff run signoff/dsd_slice.toml -j 8 --record`` on both modes at every corner with the goals on throughput and die area, and then every check of the project's own. The sign-off run ended SIGNOFF FAIL with 27 checks passed and one failed, slack: hold misses by 0.36 ps at FF in both modes on the write data of one SRAM. The other 15 of the 16 steps of ``make signoff`` passed. The block is not signed off.

What changed since run r12
--------------------------

The RTL did not change. Two back-end changes answer r12's two misses:

- ECO setup by Vt alone, with every wire kept (commit fdb7eca). Each path that misses 10 ps of setup at SS in the flow's session has its cells swapped one Vt step lower by ``swapMaster``, which keeps outline and pins, so no net is routed again. Registers, clock-tree cells, hold buffers and the dont_touch port buffers keep their cells. r12's repair by the resizer (``repair_timing -sequence vt_swap``) had met setup but left 144 nets without wires.
- A hold budget 30 ps tighter on the scan inputs, for the flow's repair only (commit fdb7eca). r12's ``scan_in[6]`` kept at least 17 ps of hold after the global-route repair, got no hold buffer, and missed by 4.4 ps at SS once routed, because the register that the port budgets take as the mean clock arrival moves from stage to stage. The modes' SDC files are unchanged, and sign-off judges the ports against them.

Flow
----

=======================================  ===============  ===============
figure                                   run r12          run r13
=======================================  ===============  ===============
hold buffers at the tree stage           910              910
setup after the tree stage (SS)          +14.9 ps         +14.9 ps
hold buffers at global route             56               60
setup at global route (SS)               -19.6 ps         -19.6 ps
overflow at global route                 0                0
router violations, iteration 0           22,553           22,391
detailed routing                         92 min, 36 GB    87 min, 36.5 GB
ECO                                      62 setup swaps   118 setup swaps
setup after the ECO, flow's session      +15.3 ps         +14.5 ps
nets without wires after the ECO         144              0
=======================================  ===============  ===============

The stages up to global route differ from r12's only by the scan inputs' tighter hold budget, which applies from the repair after the tree; global route inserted four hold buffers more than in r12. The ECO stage found 17 endpoints under 10 ps of setup and swapped the 118 cells on their worst paths in one round. The hold check of the stage took none of them back.

Sign-off results
----------------

``signoff run signoff/dsd_slice.toml -j 8 --record`` ended SIGNOFF FAIL with 27 checks passed and slack failed; lock, frozen, antenna, rebuilt, levels and record had nothing to judge: the clone had no copy of the specification's limits beside it to compare (the working copy's ``make verify`` compares them), nothing is frozen, the kit has no antenna rules, no committed view is listed for rebuilding, no macro is a hardened block, and record wrote 17 figures to runs/signoff.csv without comparing them.

=========================  ===================================  ===================================
check                      run r12                              run r13
=========================  ===================================  ===================================
verdict                    FAIL, 24 passed                      FAIL, 27 passed
setup, SS                  +15.9 ps, 144 nets unextracted       +14.5 ps
setup, TT / FF             +211.5 / +289.1 ps                   +214.0 / +289.3 ps
hold, SS                   -4.4 ps on scan_in[6]                +41.7 ps
hold, TT                   -1.2 ps on scan_in[6]                +20.6 ps
hold, FF                   -0.3 ps on scan_in[6]                -0.36 ps on an SRAM's write data
clock-pin slew (TT)        33.8 ps                              35.7 ps
port registers (signoff)   23.3 ps                              23.2 ps
routing, LVS, parasitics   144 nets open                        clean
IR drop VDD                2.00%                                2.00%
power (sustained)          66.4 mW                              66.4 mW
placed cells, cell area    94,323, 13,177 um2                   94,327, 13,177 um2
wire length                602,001 um                           603,472 um
=========================  ===================================  ===================================

The hold miss runs from ``u_metric_loader.g_queue[0].value[121]`` through an AND2, an AOI21 and the placement stage's buffer ``place11730`` (BUFx2) to ``wd_in[121]`` of ``g_engine[0].u_metric_ram``. The SRAM's clock arrives 54 ps after the register's at FF, and the fakeram view asks 50 ps of hold. Hold repair at global route had left every endpoint at 17.4 ps or more with estimated wires at both corners; the routed wires took this one to -0.36 ps and the write data of ``g_engine[2].u_metric_ram`` to between +0.7 and +5 ps. The flow's session on the routed database read the same -0.36 ps at FF as sign-off, so the ECO stage could see it; it had no hold step.

Power and the project's checks
------------------------------

``make power-ratios`` ran signoff's power check on the final database once per workload, each over the window that its run prints, at TT.

============================================  =================  =================
figure                                        run r12            run r13
============================================  =================  =================
full load, standard cells                     39.810 mW          39.838 mW
idle                                          2.163 mW, 5.4%     2.163 mW, 5.4%
half load                                     21.326 mW, 53.6%   21.339 mW, 53.6%
SRAMs (each workload)                         26.5 to 26.6 mW    26.5 to 26.6 mW
============================================  =================  =================

The other steps of ``make signoff`` passed: views-check (LEF, GDS, the three timing models and both SDC files read back), the scan shift simulation on the final netlist, latency (41 cycles over 24,576 symbols), four-state, the floorplan and chain check, the clock tree, port skew in both modes (22.4 ps), the gated-flop share (97.0%), the SLVT share (0.4% of cells), power by unit, worst paths and the IR source points.

Worst paths by group
--------------------

``make worst-paths`` (``scripts/worst_paths.tcl``) on the final database with its SPEF, functional mode, 5% derate, slack in ps: recursion loop +35.7 setup at SS and +20.6 hold at FF; SRAM read capture +859.3 and +111.9; prior adders +149.9 and +20.3; LLR adders +166.8 and +12.4; input ports +67.2 (``met_valid``) and +8.6 (``post_valid``); output ports +265.4 and +55.2; register crossings +777.8 and +1020.7 setup. The script's groups do not include the SRAMs' write data, where the miss lies.

The ECO's hold step, tried on this run's routed database
--------------------------------------------------------

Two fixes of the miss were tried on r13's routed database with its extracted parasitics, in a scratch build folder:

- Buffer insertion in front of each hold endpoint under 5 ps (eight), with the touched nets' wires removed and the router run again. After the global router's incremental update, the detailed router took up every net of the block, and the session was killed by the operating system at 33 GB while another run was using the machine. An ECO that routes again costs a whole detailed route here, and it was withdrawn.
- A swap of a BUFx2 on each such path for HB2xp67, the delay cell of the same outline and Vt (commit 885c9dd). Its input pin covers the BUFx2's, and its output pin lies within the BUFx2's, so the swap stands only where every via that lands from M1 on the cell lies inside the new cell's pins. Five swaps stood, one was taken back because its net then missed the slew limit, and on two paths no buffer qualified. Hold rose to +2.1 ps and setup stayed at +14.5 ps in the flow's session, and no net was left without wires.

Run r14 judges that ECO stage on this run's routed database.

What was not run or not checked
-------------------------------

- ``signoff run --release`` was not run on r13, because the sign-off run failed.
- Whether the routed wires lose hold on the SRAMs' write data in every run, and a flow-side budget for those pins like the scan inputs', was not looked into.
