Release 2.0 attempt with the shorter clock tree, stopped in detailed routing
============================================================================

Run r23 is ``make signoff`` on a clean clone of commit c06d871 with an empty build folder, lying beside the specification's limits, started at 22:45 on 22 December. The commit carries run r22's RTL and flow with the changes made after it: the clock gates as ICGx2 LVT before the tree is built, the tree's unloaded delay buffers removed, and chain 7's scan input timed from ``clk_reg`` (commit b117750). It was the second attempt at the two own checks that r22 missed, the port-register skew and the cell growth after scan.

The run was stopped at 00:00 on 23 December during detailed routing, because its global-route database already gave a port register beyond the limit with the global route's wires (below). No final database, sign-off run or own check exists for r23; its figures are the global-route stage's.

Global route (``build/flow/reports/9_grt.txt``), slack at SS in ps:

::

   instances 98612, standard cells 13223.8 um2, macros 9129.1 um2, core 41517.8 um2, utilization 53.8%
   group          worst (ps)  negative (ps)    failing
   recursion            88.0            0.0          0
   boundary             16.9            0.0          0
   llr_lane             18.2            0.0          0
   sram                 14.7            0.0          0
   ports                16.8            0.0          0
   clk                  17.4            0.0          0
   clk_reg            4766.5            0.0          0

The cells and taps stood 11.49% above the 11,860.6 um2 after scan (r22: 12.004% at the same stage, against the 12% allowance), with 13,223.8 um2 against r22's 13,284.3 um2.

Why the port registers drift
----------------------------

The tree stage balances the port registers' branches to within 15 ps of the mean arrival with wires estimated from the placement, and no later stage looked at them again. ``scripts/port_skew.tcl`` was run on r22's databases at SS with three sets of parasitics: the placement estimate on the global-route database (the script's default for a database without SPEF), the global route's own wires on the same database (the script with its parasitics read by ``set_routing_layers -signal M2-M7 -clock M4-M7`` and ``estimate_parasitics -global_routing`` from the routes stored in the database), and the final SPEF (the own check of ``make signoff``). Offsets from the mean, in ps:

::

   register (chain end)                        placement   global route   final SPEF
   g_engine[2].u_llr_lane.alpha_norm[29]         +13.8        +30.4         +37.5
   g_engine[2].u_llr_lane.alpha_norm[0]          +14.1        +27.6         +33.4
   g_engine[2].u_engine.word[0]                  +11.2        +21.7         +36.0
   g_engine[3].u_engine.entry[726]               -20.9        -28.7         -24.5
   g_engine[3].u_engine.entry[705]               -20.6        -28.4         -24.2
   mean arrival of clk                          518.3        537.1         482.1

The global route's wires move the offsets most of the way from the placement estimate to the final figure; the rest, up to 14.3 ps on ``word[0]``, comes in detailed routing. The registers that move are scan chain ends behind the engines' and LLR lanes' clock gates, whose branches differ most in wiring from the mean register's.

The same measurement on r23's global-route database gave +33.0 ps at ``alpha_norm[29]`` and +29.8 ps at ``alpha_norm[0]``: the shorter tree left these two branches where r22 had them, and their final figures would have been above 30 ps again. The trial build of commit b28f0ff, which has the same flow, gave the same +33.0 ps.

What followed
-------------

Commit e9d4f98 balances the branches again after the first global route, with the route's wires at the slow corner, each round's moves routed incrementally before the next estimate (``flow/global_route.tcl``, ``flow/clock_balance.tcl``). On a copy of the trial build's database after the repair stage, the global-route stage of that commit moved one gate's clock up the tree and put delay cells in front of two SRAMs' clock buffers in one round, and left the port registers at -12.8 to +14.1 ps of the mean by its own estimate. ``scripts/port_skew.tcl`` with the global route's wires then read 15.3 ps at ``g_engine[3].u_engine.entry[705]``, every group stood at +15.9 ps or more at SS, and the cells and taps came to 13,232.5 um2 (11.57% above the figure after scan). Run r24 is ``make signoff`` of that commit.

Two ways were tried on the way and dropped: the moves routed incrementally with the estimate taken straight after the route left the estimator in a state that the next repair refused (EST-0104, inconsistent parasitics state), which an estimate from the placement between the route and the next estimate clears; and the whole design routed again after each round moved untouched branches by up to 20 ps a round, so six rounds did not settle.
