Scan chains and the first clock tree
====================================

The trial netlist (RTL of commit 909f643) went from global placement through scan stitching, detailed placement, clock tree and repair with ``make -f flow/Makefile repair`` at commit 7d990a8, eight threads. Slack is at SS with placement parasitics, and hold at FF, both corners loaded in the repair session.

Stitching
---------

The chains are stitched in the global placement session, after timing-driven placement, from a serpentine order of the flops over 10 um bands. ``repair_design`` in that same session then stopped with a segmentation fault in ``rsz::RepairDesign::repairDriver``, so repair moved into the detailed placement stage, which starts a session of its own. An earlier try that stitched on a first placement by wire length, ahead of a timing-driven one started from it, gave -296.6 ps after global placement against -47.1 ps now, because the second placement barely moved, and it was dropped.

The scan shift simulation found two faults in the first stitched netlist: the lockup latch and its output net had one name, and the tie net that the RTL gives every ``scan_out`` bit kept the name ``scan_out[0]`` after the ports left it, so that bit had two drivers. Both are mended in the stitching script.

Eight chains of 1,515 and 1,516 flops come out, with one lockup latch after the 34 ``clk_reg`` flops at the head of chain 7.

Clock tree
----------

The first tree, with regular-Vt buffers (BUFx12 root), put the registers 299 to 773 ps after the clock pin. The tree builder balances the branches behind the clock gates against the free register tree by chains of delay buffers, so the whole tree sits near the deepest gated branch. Low-Vt buffers (BUFx16f root, BUFx4 to BUFx12) brought the flops to 487 to 580 ps, with the two levels of gated branches within 95 ps of each other::

   gate depth   clock pins   min (ps)   max (ps)   mean (ps)
   0            372           93.7       733.9      510.1
   1            5,019        486.7       580.1      539.6
   2            6,741        496.9       559.8      528.7

Depth 0 holds the free ``clk`` registers, the 35 ``clk_reg`` registers (all below 150 ps) and the seven SRAMs (618 to 734 ps); 328 of its pins lie between 500 and 600 ps. These are the arrivals of a trial tree built from the same placement in a separate folder, measured with placement parasitics.

The SRAM clock pins are taken off the net before the tree is built, because the builder would give them a macro tree of their own, clocked ahead of the flops. Hung afterwards on the nearest leaf net of the register tree, they came 90 to 133 ps after the mean, since every leaf of the free register tree lies behind the builder's delay chains and the SRAMs stand up to 88 um from the nearest leaf. Hung on the net above the nearest leaf through a buffer of their own, they were still 89 to 133 ps late. ``flow/clock_balance.tcl`` now moves each SRAM's buffer up the tree, or puts delay cells in front of it, until its clock is within the balance window of the mean; on this tree that left them between -37 and +28 ps.

The free registers on the port paths (sequencer, loader, prior and output control) came 55 to 82 ps after the mean, and the metric loader's queue branch 44 to 76 ps. A script that moved whole branches up the tree, or delayed them, did not converge in three rounds, because a branch moved up loads the net it joins and slows every other branch on it, and it was not kept. The port-register skew is an open item.

Repair
------

::

   setup at SS   -185.7 ps, 473 endpoints  ->  +16.0 ps (241 cells resized, 237 of them to a lower Vt)
   hold at FF    -118.7 ps, 7,567 endpoints ->  +20.0 ps (3.5% more cell area)
   after legalization: 104,780 instances, 13,853.9 um2 of cells, 55.3% utilization, setup +13.5 ps

Most hold endpoints were scan inputs between neighbours in a chain that sit on different branches of the tree, with up to 100 ps of skew between them at FF, and the metric inputs, whose queue registers were clocked 75 ps after the mean at FF. The stitching now keeps the flops behind one clock gate together in a chain, in a serpentine order within each branch and of the branches by their centres, which cuts the steps between branches from 6,671 to 125 for 41% more chain wire.

Not run here: routing, extraction and the corners other than SS and FF.
