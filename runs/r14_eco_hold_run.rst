Closure run resumed at the ECO stage: SIGNOFF PASS
==================================================

Run r14 is ``make signoff`` as one command in the clone of run r13 after it took commit 885c9dd, started at 04:01 and ended at 05:17 on the same day. The clone had been a clean checkout of commit fdb7eca with an empty build folder at the start of r13. Commit 885c9dd changes only ``flow/eco.tcl``, so the content hashes of the stages from synthesis to detailed routing matched r13's, those stages were kept, and the ECO stage, the final stage, the views and every check after them ran afresh. No stage was run by hand. ``signoff run signoff/dsd_slice.toml -j 8 --record`` ended **SIGNOFF PASS** with 28 checks passed, and lock, frozen, antenna, rebuilt, levels and record had nothing to judge (as in r13: no copy of the specification's limits beside the clone, nothing frozen, no antenna rules in the kit, no committed view listed for rebuilding, no hardened macro, and record only writes runs/signoff.csv). All 16 steps of ``make signoff`` passed: the flow (ECO onwards, 18 minutes), views-check, the sign-off run (34 minutes), the scan shift simulation, latency (whose result make found current from r13, since nothing it reads had changed), four-state, the floorplan and chain check, the clock tree, port skew in both modes, the gated-flop and SLVT shares, power ratios, power by unit, worst paths and the IR source points. runs/signoff.csv holds the sign-off run's figures.

Because r14 resumed r13's build rather than starting from an empty build folder, it is not the clean-checkout run that release 1.0 asks for; run r15 is (runs/r15_release_1_0.rst).

What changed since run r13
--------------------------

The ECO stage gained a hold step (commit 885c9dd). On each path under 5 ps of hold at either corner of the flow's session, a BUFx2 takes HB2xp67, the delay cell of the same outline and Vt. The delay cell's input pin covers the BUFx2's and its output pin lies within the BUFx2's, so the stage decodes the wires of both nets and keeps a swap only where every via that lands from M1 on the cell lies inside the new pins. No wire changes and nothing is routed again. A swap whose net then misses the slew or capacitance limit is taken back. Instances are found from the timer's pins, since the database's name lookup missed hierarchical names.

======================================  ==================  ==================
ECO stage, flow's session               run r13             run r14
======================================  ==================  ==================
setup swaps to a lower Vt               118                 118
setup after the swaps (SS)              +14.5 ps            +14.5 ps
hold endpoints under 5 ps               not looked for      8
BUFx2 swapped to HB2xp67                none                5 (one more taken back for slew)
hold after the stage                    -0.36 ps at FF      +2.1 ps
nets without wires                      0                   0
======================================  ==================  ==================

The five swapped buffers drive the write data of ``g_engine[0].u_metric_ram`` (bit 121) and ``g_engine[2].u_metric_ram`` (bits 71, 75, 77 and 78). No buffer on the paths to ``g_engine[2].u_metric_ram`` bit 81 and to the SI pin of ``g_engine[1].u_llr_lane.pair_max[120]`` (the first flop of chain 5, whose hold the flow judges against the 30 ps tighter scan budget) qualified; both stayed above 0.

Sign-off results
----------------

=========================  ===================================  ===================================
check                      run r13                              run r14
=========================  ===================================  ===================================
verdict                    FAIL, 27 passed                      PASS, 28 passed
setup, SS / TT / FF        +14.5 / +214.0 / +289.3 ps           +14.5 / +214.0 / +289.3 ps
hold, SS / TT / FF         +41.7 / +20.6 / -0.36 ps             +41.7 / +20.6 / +2.1 ps
shift mode, setup at SS    +674.2 ps                            +674.2 ps
worst hold endpoint (FF)   wd_in[121] of g_engine[0]'s SRAM     wd_in[81] of g_engine[2]'s SRAM
clock-pin slew (TT)        35.7 ps                              35.7 ps
port registers (signoff)   23.2 ps                              23.2 ps                           
electrical                 met                                  met; worst slew 316.5 ps at SS (limit 320)
routing, LVS, parasitics   clean                                clean, 0 of 94,291 nets open
DRC                        no judged marker                     no judged marker (87 of 432 windows)
IR drop VDD / VSS          2.00% / 1.85%                        2.00% / 1.85%
power (sustained)          66.4 mW                              66.4 mW
=========================  ===================================  ===================================

The thin figures are hold at FF (+2.1 ps on an SRAM's write data, where the routed wires had taken 17 ps from the global-route repair) and the worst slew at SS (316.5 ps against 320 ps). Setup at SS is +14.5 ps on the backward recursion into ``boundary_raw`` of engine 3.

Power and the project's checks
------------------------------

``make power-ratios``, TT, each workload over the window that its run prints: full load 39.838 mW of standard cells (66.438 mW with the SRAMs), idle 2.163 mW (5.4%, limit 15%) and half load 21.339 mW (53.6%, limit 58%), as in r13 to within 0.01 mW. The gated-flop share is 97.0% (11,760 of 12,128 flops), the SLVT share 0.4% of cells, port-register skew 22.4 ps in both modes (limit 30 ps), and the floorplan and chain check passes with 54.7% planned and 54.1% placed utilization and eight chains of 1,516 flops. ``make power-units`` attributes all of the standard-cell power; its table is in the power note.

``make worst-paths``, slack in ps, setup at SS and hold at FF: recursion loop +35.7 and +20.6, SRAM read capture +859.3 and +111.9, prior adders +149.9 and +20.3, LLR adders +166.8 and +12.4, input ports +67.2 and +8.6, output ports +265.4 and +55.2, register crossings +777.8 and +1020.7 (setup). The SRAMs' write data, where hold is thinnest, is in none of the script's groups.

What was not run
----------------

- ``signoff run signoff/dsd_slice.toml --release`` was not run on this build. Release 1.0 needs ``make signoff`` on a clean checkout with an empty build folder at the release commit, and r14 resumed r13's build.
- The flow does not yet keep a margin for the hold that routing takes from the SRAMs' write data; the ECO's swaps cover it in this run, with 2.1 ps left at FF.
