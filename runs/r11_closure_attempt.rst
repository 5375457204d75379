Closure attempt from a clean checkout, stopped at global route
==============================================================

Run r11 was ``make signoff`` on a clean clone of commit 3795698 with an empty build folder. It carried the changes for the closure: the split engine clock gates and the parked reversal-buffer phase in the RTL, the frozen outline, a buffer at every scan port, the leaf placement after the tree and the scan chains regrouped by clock leaf. It was stopped in the first iteration of detailed routing, because global routing had ended 60.5 ps short at SS.

A first start at commit f6478f7 was stopped during synthesis, when the same scripts on a development copy stopped in detailed placement::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out_buffer_2/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _081831_

The scan_out buffers now stand at their pins, far from the ends of the chains, and repair_design must buffer the nets into them. Buffering and hold repair now lift the port buffers' dont_touch for their own duration (commit 3795698), and setup repair still runs with it.

=====================================  ===============  ===============
figure                                 run r10          run r11
=====================================  ===============  ===============
utilization planned in the frozen die  54.4%            54.8%
hold buffers at the tree stage         1,458            909
setup after the tree stage (SS)        +17.3 ps         +14.7 ps
hold buffers at global route           146              129
setup at global route (SS)             -6.8 ps          -60.5 ps
overflow at global route               0                0
instances after global route           99,366           100,131
=====================================  ===============  ===============

The 38 failing endpoints were the lane_alpha, boundary_raw and lane_gamma registers of engine 2 and a few of engine 0. The worst path runs from the sequencer's buffer phase through the reversal buffer's read select to ``g_engine[2].u_engine.lane_alpha[35]``, and three hold buffers stand on its last stretch::

   1445.7 v hold16452/Y (HB4xp67_ASAP7_75t_R)      105.5
   1604.3 v hold16453/Y (HB4xp67_ASAP7_75t_R)      110.7
   1757.2 v hold16454/Y (HB4xp67_ASAP7_75t_R)      106.6
                                        slack      -60.5

Hold repair had put them there for the paths from the buffer entries, which the forward gate clocks through the entry gates, to the backward registers. The tree builder had placed three delay buffers in front of engine 2's backward gate, so its registers arrived about 40 ps after the entries at the tree stage (548 ps against 510 ps at SS) and 76 ps after them at FF by global route, where run r10, with one gate per engine, had them within 10 ps. The read multiplexer's output is shared by the hold paths from the entries and the setup path from the select, so the hold buffers cost the select its slack.

On r11's detailed placement, in a development folder, the balance after the tree was first extended to hold each engine's forward and backward gate to the mean arrival, by the registers on each gate's own branch. Every such branch then ended within 13.5 ps of the mean at the tree stage, but global route ended at -109.9 ps (TNS -2,380 ps, 72 endpoints), now on engine 3's boundary and backward metric registers, behind an ICGx1 that drove 19 fF of the backward branch at 292 ps of slew and a hold buffer that drove 16 fF. A closure run with that balance (commit 99a6990) was stopped at its tree stage.

The split gate is therefore withdrawn (commit 7c88b7d). Each engine has one gate again, as in run r10, whose tree met timing, but its enable is the union of the stages' valid flags instead of the sequencer's drain, so it closes after the last backward step of a pass. The parked buffer phase stays. The ECO stage now ends with a setup repair by lower Vt alone against the extracted wires, which keeps every footprint and wire, with the hold buffers kept at their Vt (on r11's tree stage it took setup from +14.7 to +50.4 ps with 232 swaps and hold unchanged). Run r12 repeats the closure from a clean checkout.
