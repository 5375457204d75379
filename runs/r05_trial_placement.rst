Trial placement at 800 MHz
==========================

The full-size slice went through synthesis, floorplan, power grid, scan flop swap, global and detailed placement with ``make -f flow/Makefile dpl`` at commit bcb54ff (RTL of commit 909f643), eight threads. Timing is at SS (0.63 V, 100 C) with ideal clocks, placement parasitics, the 30 ps setup uncertainty and 5% derates, with the SDFHx1 scan flops and the clock gates in place.

::

   instances 95769, standard cells 12550.0 um2, macros 9129.1 um2, core 41580.6 um2, utilization 52.1%
   worst slack -19.8 ps, total negative slack -83.7 ps (SS, setup)
   group          worst (ps)  negative (ps)    failing
   recursion            34.8            0.0          0
   llr_lane            268.1            0.0          0
   sram                126.7            0.0          0
   ports                -0.0           -0.0          1
   clk                 -19.8          -83.6         13

The outline follows from the synthesized cell area: 11,367 um2 of cells, 950 um2 more for the scan flops and their tie cells, a 12% allowance for the tree and repair, and 9,129 um2 of SRAM give a core of 41,581 um2 at 54%, so a die of 232.774 x 179.040 um. The floorplan check passes every item on this placement (keep-out, rows, macro orientation and clearances of at least 14.9 um, pin sides, clock pin at x = 137.05 um, layers). The global-route estimate after placement has no overflow on any layer, with M2 at 34% and M3 at 30% usage.

The recursion loop of the ACS, which the design review's finding DR2 put at risk with the restart select, has 34.8 ps of slack. The worst paths run from the forward stage's tag through the reversal buffer's entry address (the direction select and 15 - j), a 16-way read multiplexer with fanouts of 33 and 51, and the backward branch adders, to the backward branch registers (-19.8 ps).

Two ways of forming the buffer address a cycle ahead were tried and not kept. A registered one-hot select with an AND-OR read multiplexer passed the bench but added about 1,000 cells to each engine, against 14,206 before. Its global placement brought the clk group to +10.7 ps but the recursion loop down to +2.0 ps. A registered binary address added about 1,700 cells to each engine, and its run was stopped after synthesis. The address path stays as it was for the trial netlist.

The CI run of the same commit, through global placement only, gave -33.0 ps (TNS -213.0 ps) with the recursion loop at +35.7 ps, in 15 minutes of flow time. In a placement of the one-hot variant, ``repair_design`` buffered ``scan_en`` to its 12,000 SE pins as one chain of about 25 buffers, 1.64 ns long, which broke the one-period bound to the ``clk_reg`` flops. The scan enable needs a buffer tree and its own timing in the flow before the clock tree is built.

The worst slack lies within the 62 ps (5% of the period) that the trial netlist allows. Hold, the clock tree and routing were not run.

The flow frees ``scan_en`` from its case analysis so that shift paths are repaired, and bounds it with a multicycle of 8 to the 10 ns shift period. A variant that bounds it with a 10 ns maximum delay instead, which also covers its paths into ``clk_reg`` flops, passed the CI target in 14 minutes and gave -56.2 ps (TNS -1,752.5 ps, 59 endpoints, all on the buffer read path) after detailed placement, with the recursion loop at +22.1 ps and one metric-link path at -2.6 ps (``met_valid`` through eight gates to ``met_ready`` after its 650 ps budget). It is not committed. The same placement moved by 35 ps between the two scan enable constraints, so the worst slack of this netlist should be read as -20 to -56 ps until the address path and the scan enable tree are fixed.

