Sign-off fixes rebuilt from synthesis
=====================================

Run r10 rebuilt the block from synthesis with the fixes of run r09 (commits 3e0e10b and 4e856db), at the same thread counts. Its first clock tree left the posterior queue's registers 41 ps early, because the balance moved only late branches and the SRAMs, so the balance now gives early branches delay cells too (eight in all). Its first repair stopped at a hold repair on ``met_data[120]``::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'met_data[120]'.

The port's only load was its dont_touch buffer, so the port buffers are released for hold repair, which removes no buffer.

=================================  ===============  ===============
figure                             run r09          run r10
=================================  ===============  ===============
port registers after the tree      -22.8 to +21.4   -15.1 to +20.6 ps
hold buffers (tree, global route)  637, --          1,458, 146
setup at global route (SS)         +3.6 ps          -6.8 ps
hold at global route (FF)          +11.5 ps         +13.6 ps
router violations, iteration 0     20,563           21,307
detailed routing                   65 min, 35 GB    69 min, 37 GB
=================================  ===============  ===============

The grid with twice the straps slowed the router by a few minutes, and it ended with no violation again. The ECO stage found nothing for repair_design to change and routed nothing.

Sign-off results
----------------

``signoff run signoff/dsd_slice.toml -D flow=FOLDER -j 4`` on a copy of the final database before the slew swap (commit 4e856db's ECO stage):

=====================  ===================================  ===================================
check                  run r09                              run r10
=====================  ===================================  ===================================
setup, hold            met; shift hold -314 ps              met in both modes at every corner
electrical slew        86 pins, worst 2,016 ps at SS        13 pins at FF, worst 323.4 ps
port buffers           8 ports                              scan_in[7], whose chain starts on a synchronizer's SI
clock-pin slew (TT)    89.5 ps, 21 pins                     67.4 ps, 14 pins (limit 60)
IR drop                24.3% VDD, 21.4% VSS                 1.98% VDD, 1.84% VSS
=====================  ===================================  ===================================

The 13 pins hang on one BUFx10 with 95 loads, which repair_design did not see with estimated wires. The ECO stage now swaps the driver of a net still over the limit to LVT and then SLVT, which changes no footprint and no wire (commit 4f88ee9), and on the routed database of run r10 two swaps left no pin over the limit at SS or FF. The clock leaves of the posterior queue still lie far from their registers, and ``scan_in[7]`` needs a buffer of its own in the scan stage, which the stitching adds for ``scan_out`` only. Both need a new run from placement and are left open.

The project's own checks on the final database of run r10: clock tree PASS, port registers 20.2 ps from the mean (PASS), gated flops 97.0%, SLVT 0.3% of cells, floorplan and chains PASS (after the check stopped counting fillers as cells and took a scan flop of another threshold voltage for a scan flop), scan shift SCAN PASS on the final netlist, latency 41 cycles, four-state PASS. The power ratios are idle 8.6% and half load 58.2% of the 37.5 mW of standard cells at full load (limit 58%), with the SRAMs at 26.5 mW left out.

Recorded sign-off run
---------------------

The flow of commit 4f88ee9 then redid the ECO stage (two swaps, no rerouting), fill, extraction and the views, and ``signoff run signoff/dsd_slice.toml -j 8 --record`` judged the result in 38 minutes::

   SIGNOFF OPEN dsd_slice (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

=====================  =========================================================
figure                 value
=====================  =========================================================
setup (func, SS)       +24.2 ps (TT +190.1 ps, FF +280.2 ps)
hold (func, FF)        +10.0 ps (SS +42.6 ps, TT +27.6 ps)
port registers         21.8 ps from the mean arrival
clock latency          432 ps at SS
IR drop                1.98% (VDD), 1.84% (VSS)
power                  64.1 mW sustained, 26.6 mW of it in the SRAMs
cells                  83,971 logic cells, 13,114 um2, 54.0% utilization
deck, routing          no judged marker on 87 windows, no router violation
=====================  =========================================================

The two open checks are the clock-pin slew of the posterior queue (67.4 ps at TT) and ``scan_in[7]`` without a buffer. Electrical slew met at every corner after the ECO's swap. runs/signoff.csv holds the figures of this run.
