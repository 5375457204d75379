First routed layout and first whole sign-off run
================================================

Run r09 built the block from a clean build folder at commit 1846927 (the core a row clear of the north edge) through detailed routing, fill, extraction and the hand-off views, and ``signoff run`` judged the final database and its GDS in both modes at every corner. It is the first run that reached GDS.

The flow to global route took 36 minutes. Repair after the tree left +14.2 ps of setup at SS and +17.0 ps of hold at FF (637 hold buffers), and global routing with its incremental repair +3.6 ps and +11.5 ps with no overflow. The port registers stood 28.5 ps from the mean arrival (``make port-skew`` on the global-routed database). Detailed routing at 14 threads converged in 65 minutes and 29 iterations, at a peak of 35 GB::

   [INFO DRT-0199]   Number of violations = 20563.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2324.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 16.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (last)

The first fill stopped with DPL-0050 (no fillers for LVTN), because a filler must match the implant of its neighbours; the fillers of every threshold voltage are offered since commit d4abab9.

Sign-off results
----------------

``signoff run signoff/dsd_slice.toml -D flow=FOLDER -j 4`` ran on a copy of the final database, the synthesized netlist and the GDS (commit d4abab9 with the ECO stage still uncommitted, the database from before any ECO). Eight checks passed outright, and structure, crossings, placement, macros, grid, routing, antenna, equivalence, the RTL comparison, gatesim, power, corners, parasitics, sdc, constrained and exceptions failed only on pending rows under which nothing failed any more. The misses:

=====================  ===============================================  ===========================================
check                  figure                                           cause
=====================  ===============================================  ===========================================
electrical slew        86 pins over 320 ps at SS, worst 2,016 ps       one tie cell drove 132 constant pins across the die, plus a dozen long nets 2 to 25 ps over
electrical ports       8 ports meet logic with no buffer               timing repair removed their buffers
slack hold/shift       -314 ps at SS, 18 endpoints                     D pins behind the clk/clk_reg crossings, timed as synchronous in shift
clocks slew            89.5 ps at TT (limit 60), 21 pins               leaf buffers of ``u_prior`` placed on the SRAMs and legalized 53 um from their registers
ir                     24.3% (VDD), 21.4% (VSS)                        see below
drc                    3,334 V8.S.1-2 and 31 M7.W.2 markers            grid via arrays at 0.078 um cut pitch, and the wide M7 pads of the SRAM via stacks
record                 no row yet                                      the run was not recorded, because the layout was to change
=====================  ===============================================  ===========================================

Setup met in both modes at every corner: +18.1 ps at SS, +196.9 ps at TT and +282.7 ps at FF in the functional mode. Functional hold was +6.2 ps at FF. The port registers stood within 20.7 ps of the mean clock arrival, the clock reached the registers 439 ps after the pin at SS, and the sustained workload drew 64.1 mW, of which 26.6 mW are the SRAMs'. signoff counted 83,971 logic cells and 13,170 um2 of cell area (54.1% utilization). The deck ran on 87 of the die's 432 windows.

IR drop
-------

Every SRAM of the south row lost about 150 mV on one net, while the standard cells lost 2.9 mV on average. The solver's current report shows the cause::

   M9,67.5540,178.2610,M9,68.0220,83.7600,5.570e-03

The SRAM's via stacks stood in the middle of the 1.6 um strap, and those of the rails in its two left columns. The drop analysis joined the two columns of nodes only at the strap's ends, so the current of metric SRAM 2 ran 94 um up the strap to the die's top. A replay of the solver on the grid alone, with each SRAM at signoff's power (3.9 and 3.2 mW), reproduced 24.4% and 21.4%. With the SRAM stacks in the rails' two columns it gave 4.2% and 4.3%, which left the current running along the one strap of each net that crosses an SRAM. With the straps every 5.4 um instead of 10.8 um it gave 1.9% and 1.7%. A mesh of M5 and M6 straps over the SRAMs did not help (6.9% and 8.9% with the SRAMs at 1.6 and 0.9 mW), and it was not kept.

Fixes
-----

All of these are in commit 3e0e10b, and run r10 rebuilds from synthesis with them:

- the grid with the SRAM stacks in the rails' columns, straps every 5.4 um and a cut pitch of 0.114 um, and new IR source points on those straps,
- a buffer that no repair may touch on every data port (268),
- ties repaired after placement,
- an obstruction-aware clock tree,
- 15% slew margin in the repair at global route,
- an exception in the shift mode that leaves out hold on the D pins behind a crossing between ``clk`` and ``clk_reg``, with its reason, while the chains' crossing through the lockup latch stays timed (worst shift hold then +37 ps at SS on this layout),
- an ECO stage on the routed database that repairs slew against its extraction and reroutes only the nets that it touches.

The grid stage also fails now on a supply shape outside the die. It was seen to fail with the die cut 0.3 um short.
