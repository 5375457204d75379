Trial placement at 900 MHz
==========================

Run r21 took the RTL and flow of commit 03b68d3 (the boundary step, the registered links and the loop Vt step; the commit differs from the run only in a comment and the new fault's configuration entry) through synthesis, floorplan, grid, scan, global and detailed placement with ``make -f flow/Makefile dpl``, eight threads, ``clk`` at 1.111 ns. Timing is at SS with ideal clocks, placement parasitics, the 30 ps setup uncertainty and 5% derates, with the scan flops and the clock gates in place. Before the full flow, the specification asks that the recursion loop and the boundary step have non-negative slack here after the loss from placement to routing that release 1.1 recorded on the loop, and that every other group come within about 5% of the period (56 ps).

::

   instances 94202, standard cells 12468.3 um2, macros 9129.1 um2, core 41517.8 um2, utilization 52.0%
   worst slack -4.5 ps, total negative slack -10.1 ps (SS, setup)
   group          worst (ps)  negative (ps)    failing
   recursion           145.7            0.0          0
   boundary             78.6            0.0          0
   llr_lane             94.5            0.0          0
   sram                 84.4            0.0          0
   ports               114.3            0.0          0
   clk                  -4.5          -10.1          4
   clk_reg            4786.9            0.0          0

Release 1.1's loss on the loop was taken from a rebuild of its commit 729b53a at 1.25 ns through detailed placement, whose stages up to the clock tree repeat run r19 exactly. Its loop stood at -42.0 ps after global placement and -32.5 ps after detailed placement, and at +43.6 ps in r19's routed database. The loop therefore gained 76.1 ps from placement to routing and lost nothing, so the bar is plain non-negative slack at placement, with no credit taken for that gain. Both the loop (+145.7 ps) and the boundary step (+78.6 ps) clear it, and the worst other path (-4.5 ps) is within 5%.

Worst setup path of each group after detailed placement, in ps. Release 1.1's RTL and flow at 1.111 ns is the same commit 729b53a with only the period changed (synthesis included), through detailed placement.

::

   group                r19 flow, 1.25 ns   release 1.1 at 1.111 ns   r21 at 1.111 ns
   recursion loop              -32.5              -103.2                  +145.7
   boundary capture/step       -16.2               -98.9                   +78.6
   reversal buffer read        +23.4              -127.0                   +21.2 (-4.5 into the backward branch registers)
   llr adders                 +196.3               +41.2                   +94.5
   prior adders               +211.3              +213.2                  +200.3
   sram write data            +354.9              +149.9                  +217.4
   sram address               +135.2              +199.3                   +84.4
   sram read capture          +908.0              +767.8                  +750.2
   input ports                 +15.5              -116.3                  +130.5 (met_valid into the transfer flag)
   output ports               +223.7              +118.4                  +114.3

Three changes gave the loop its margin. The 320 state-metric registers of the eight recursions became SDFHx4 on LVT after global placement: on release 1.1's placement at 1.111 ns the SDFHx1 RVT register with a 183 ps output slew and two placement buffers took 290 ps before the first gate of the loop. The maximum is now written once (``step_max``), as the six differences of the four candidate sums, where release 1.1 added the difference of the metrics to the difference of the branch metrics. This run does not separate that change's share from the registers'. The loop step then found no loop path under its 30 ps margin, so no loop cell left RVT. The boundary step is a separate add and maximum from side registers, and no longer ends the loop's own cycle.

The detailed-placement stage now repairs setup on RVT after the slew repair. Without it the slew repair had left a chain of five buffers (630 ps) on the reversal buffer's read select, and the clk group stood at -126.2 ps at 1.111 ns; the repair inserted 25 buffers and sized 54 cells. The input ports follow from the registered links: ``met_valid`` now reaches only the transfer flag and two clock-gate enables.

Synthesis gave 85,514 cells (release 1.1's RTL at 1.111 ns: 89,184). The global-route estimate after placement has no overflow, with M2 at 32% and M3 at 31% of their resources.

The clock tree, hold, routing and power were not run here. The full flow of the same commit is run r22.
