Integration notes
=================

``dsd_slice`` is delivered as a flat hard macro of 232.774 x 179.040 um in ASAP7, clocked at 900 MHz, and the DSP places 52 of them. A DSP that clocks the slice at 800 MHz places 60, and the same layout is signed off at that clock as well. Each slice takes metric words from carrier recovery on its west edge, trades LLRs with the LDPC decoder on its east edge, and is controlled through a register port and tested through eight scan chains on its north edge. What the slice does at its ports and registers is specified in Interface. These notes give what the chip needs to place, supply, clock, constrain and test the macro.

Each table and figure names its run. These notes describe the base layout of run r29, a ``make signoff`` on a clean clone of commit 4eada1b. That base is release 2.0's design with 58 spare islands in its base layers (section Spare cells) and a register port that acknowledges a completion only while ``reg_req`` is high (section Resets). Run r29 signed the one build off in both configurations, ``dsd_slice_900`` with ``clk`` at 1.111 ns and ``dsd_slice`` at 1.25 ns: each ended SIGNOFF PASS with 29 checks passed. ECO 1 on that base ended SIGNOFF PASS in ``dsd_slice_eco1`` (30 checks passed) inside the same ``make signoff``; the sign-off run of ``dsd_slice_900_eco1`` was stopped there by the out-of-memory killer and ended SIGNOFF PASS with 30 checks passed when run again on the same build, so that ``make signoff`` did not pass every step and release 2.1 is not made. Figures that another run gave say so. Release 2.0 (commit e9d4f98) has the figures of run r24, release 1.1 (commit 729b53a) those of run r19 and release 1.0 (commit 885c9dd) those of run r15. Release 1.0 gives the chip no access to the monitor.

The constraints of both modes take the core period from the Tcl variable ``clk_period``, in ps, which is 1,111 unless it is set before they are read. A chip that runs the slice at 800 MHz sets it to 1250. Timing figures below are those at 1.111 ns unless they name the 800 MHz configuration.

Outline and placement
---------------------

The macro's origin is its lower left corner and its outline is the die, 232.774 um wide and 179.040 um high. The core inside keeps one row clear of the north and south edges and one site clear of the east and west edges, so no standard-cell rail of the slice reaches its edge and the only supply pins are on M9.

The slice is characterized and analysed for IR drop in orientation R0. MY and the other orientations are legal for the layout, because every shape lies inside the outline, but MY swaps the metric and LDPC edges and puts the VDD bump columns where the IR analysis had VSS (section Supplies). Any orientation other than R0 therefore needs the IR analysis to be run again with the chip's bump positions, and the pin table below is given for R0.

The LEF abstract obstructs M1 to M9 and the implant layers over the whole outline except the monitor's keep-out and its corridor (section Keep-out of the thermal and process monitor), so the chip routes no wire across the slice other than the monitor's. Signals of the slice use M2 to M7, and its supplies use M8 and M9, with M7 fingers in the keep-out.

Spare cells
~~~~~~~~~~~

The base layers hold 58 spare islands of 17 RVT cells each (986 cells, 115.9 um2 in run r29), so that a later fix can go in through the metal layers alone. An island has inverters and buffers of two drive strengths, NAND2, NAND3, NOR2, NOR3, NOR4, AND2, OR2, AO21, OA21, AOI22, XOR2, a tie cell and one ``DFFHQNx1_ASAP7_75t_R`` flop. Every spare's instance name starts with ``spare_``. The cells are fixed and marked dont_touch, their inputs are tied through the island's tie cell, their outputs are left open, and each spare flop's clock pin is tied low, so the spares add no clock sink and no scan flop. The islands lie outside the keep-out, its corridor and the 2 um macro halos. The netlist of the hand-off views contains them, and the written SDC leaves the 58 spare flops unclocked (section Hand-off views).

Keep-out of the thermal and process monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's thermal and process monitor sits in a 14 x 14 um keep-out inside the slice, centered at 40% of the width from the west edge and 60% of the height up. The chip supplies it from supply fingers of the slice inside the keep-out and brings its signals out through a corridor on M5 and M7 to the slice's north edge. The keep-out and the corridor are set by ``keepout_size``, ``keepout_center``, ``keepout_layers``, ``corridor_width`` and ``corridor_layers`` in the flow's settings, and the fingers by the ``finger_*`` settings. The specification derives both (section Monitor access).

.. list-table::
   :header-rows: 1

   * - item
     - value (run r29)
   * - keep-out
     - x 86.110 to 100.110 um, y 100.424 to 114.424 um
   * - cells
     - none (hard placement blockage, and the rows are cut at its edges)
   * - M1 to M7
     - free of the slice except ten M7 supply fingers, and open in the abstract
   * - M8 and M9
     - the slice's supply (three straps of each net on M9, 36 M8 bars of each net that join them to the fingers, and a ``VDD`` rail on M8 at y 114.380 to 114.580 um, which reaches 0.044 um into the keep-out along its north side), obstructed in the abstract
   * - corridor
     - x 92.110 to 94.110 um, from the keep-out's north side (y = 114.424 um) to the north edge, on M5 and M7
   * - corridor tracks
     - 40 on M5 (x = 92.172 to 94.044 um) and 30 on M7 (x = 92.176 to 94.032 um) for a minimum-width wire spaced from the obstruction on both sides
   * - other layers over the corridor
     - M1 to M4, M6, M8 and M9 stay the slice's and stay obstructed

The abstract is written from these settings and not from the routing of a run. It obstructs every layer over the outline, opens M1 to M7 and the implant layers over the keep-out, and opens M5 and M7 over the corridor. The floorplan check (``make floorplan-check``) holds the blockages and the supply in both regions on the placed database in CI, and under ``make signoff`` it also counts signal wires, vias, supply shapes and fill in both regions on the final database and compares the abstract with it. ``make -f flow/Makefile views-check`` lists from the abstract alone which layers are open over each region and which pin shapes lie in the keep-out.

The fingers are the second port of the ``VDD`` and ``VSS`` pins in the abstract. Each M9 strap that crosses the keep-out lands on them through M8 bars every 1 um, with V8 cuts to the strap and V7 cuts to the fingers.

.. list-table::
   :header-rows: 1

   * - pin
     - M7 fingers, x (um)
     - y (um)
     - width
   * - ``VDD``
     - 86.272 to 86.816, 91.072 to 91.616, 91.712 to 92.256, 96.512 to 97.056, 97.152 to 97.696
     - 101.440 to 113.408
     - 0.544 um
   * - ``VSS``
     - 88.384 to 88.928, 89.024 to 89.568, 93.760 to 94.304, 94.400 to 94.944, 99.200 to 99.744
     - 101.440 to 113.408
     - 0.544 um

The chip connects the monitor as follows:

- Supply. The monitor's grid lies on M1 to M6 inside the keep-out, and the chip's stacks from M7 to that grid land on the fingers. Every finger of a net is tied to its net's straps in the slice, so the monitor can use any of them.
- Signals. A monitor line leaves the keep-out on M5 or M7 inside x = 92.110 to 94.110 um and runs north in the corridor to the north edge, where the chip's routing continues it outside the slice. Inside the keep-out it can change layers between M1 and M7. The fingers end 1.016 um from the keep-out's north side and 1.016 um from its south side, so a line on M7 above x = 93.760 um, where a VSS finger lies under the corridor, jogs on M6 in that band. Shields beside an analog line fit in the corridor's tracks.
- Nothing else of the monitor may cross the slice. M6, M8 and M9 over the corridor, and every layer outside the two regions, belong to the slice.

Supply drop at the fingers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor's supply starts at the slice's drop at the fingers, and its own current adds to that drop. The IR analysis of run r29 (section Supplies) leaves the monitor's current out, because the slice does not know it. Its voltage map holds the supply pins of the cells and no node of the fingers. The fingers carry none of the slice's current, so each sits at the voltage of its strap, which lies between the bumps and the pins of the cells that the strap feeds. The least drop of the cell pins under a finger's strap and within 2 um of the keep-out's north or south side therefore bounds the drop at that finger from above. ``make finger-drop`` (scripts/finger_drop.tcl) reads these pins from the sign-off run's voltage maps. The table is its output for run r29's final database and the maps of the 900 MHz sign-off.

.. list-table::
   :header-rows: 1

   * - net
     - finger, x (um)
     - drop of the cell pins beside it
   * - ``VDD``
     - 86.272 to 86.816
     - 1.42 to 2.57 mV
   * - ``VDD``
     - 91.072 to 91.616
     - 1.01 to 2.90 mV
   * - ``VDD``
     - 91.712 to 92.256
     - 1.01 to 2.90 mV
   * - ``VDD``
     - 96.512 to 97.056
     - 0.59 to 1.26 mV
   * - ``VDD``
     - 97.152 to 97.696
     - 0.59 to 1.26 mV
   * - ``VSS``
     - 88.384 to 88.928
     - 0.73 to 2.13 mV
   * - ``VSS``
     - 89.024 to 89.568
     - 0.73 to 2.13 mV
   * - ``VSS``
     - 93.760 to 94.304
     - 0.86 to 2.02 mV
   * - ``VSS``
     - 94.400 to 94.944
     - 0.86 to 2.02 mV
   * - ``VSS``
     - 99.200 to 99.744
     - 0.81 to 1.90 mV

The drop at the fingers is therefore at most 0.59 to 1.42 mV on ``VDD`` and 0.73 to 0.86 mV on ``VSS``, against 15.6 mV and 14.2 mV at the worst cells of the slice. The ``VDD`` strap at x 96.454 to 98.054 um lies under a bump of the analysis's grid over the keep-out, so its two fingers are the best fed. The nearest ``VSS`` bumps are 14.5 um (north-west) and 24.5 um (south-west) from the keep-out.

The monitor's own current adds to that drop. The following is an estimate by hand, not an analysis, made for release 1.1 (run r19) and not repeated since. The straps and fingers over the keep-out of run r29 lie where they lay in run r19. A monitor of 1 mW draws 1.43 mA at the typical 0.7 V. Its ``VDD`` current reaches the bump through a finger, its bars and cuts and the strap above, about 0.4 ohm when it enters a finger at one point, which adds about 0.6 mV. Its ``VSS`` current runs along the three ``VSS`` straps over the keep-out, 1.6 um wide at 0.401 ohm per square, north and south to the rows under the nearest bumps and then along their M8 rails to the bumps' straps, about 1 ohm in all, which adds about 1.5 mV. With the drops of run r29 at the fingers the monitor's supply therefore starts within about 2.0 mV of ``VDD`` and about 2.4 mV of ``VSS`` at 1 mW, and proportionally at less.

The chip must keep the monitor's own stack and grid within what its budget leaves above the drop at the fingers with the monitor's share added, because the drops add from the bump to the monitor's cells.

Macros
~~~~~~

The seven SRAMs are placed by ``flow/floorplan.tcl`` from the keep-out and the die edges. Their positions are inside the slice and are given for the chip's floorplan checks and thermal model. The table gives them as read from run r29's final database, where they stand as in releases 1.1 and 2.0.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - x (um)
     - y (um)
   * - ``g_engine[0].u_metric_ram.u_macro``
     - ``fakeram_256x128``
     - MY
     - 32.616 to 49.336
     - 95.040 to 179.040
   * - ``g_engine[2].u_metric_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 59.346 to 76.066
     - 0.000 to 84.000
   * - ``u_boundary_store.u_ram.u_macro``
     - ``fakeram_256x64``
     - MY
     - 76.066 to 92.786
     - 0.000 to 42.000
   * - ``g_engine[1].u_metric_ram.u_macro``
     - ``fakeram_256x128``
     - MY
     - 110.160 to 126.880
     - 95.040 to 179.040
   * - ``g_engine[3].u_metric_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 136.890 to 153.610
     - 0.000 to 84.000
   * - ``u_extrinsic_store.g_bank[1].u_ram.u_macro``
     - ``fakeram_256x128``
     - MY
     - 153.610 to 170.330
     - 0.000 to 84.000
   * - ``u_extrinsic_store.g_bank[0].u_ram.u_macro``
     - ``fakeram_256x128``
     - R0
     - 216.054 to 232.774
     - 95.040 to 179.040

Pins
----

The 302 signal pins are 0.024 um wide and 0.192 um deep and touch the die edge. The metric link (130 pins) is spread over the middle half of the west edge on M4, the LDPC links (112 pins) over the east edge below extrinsic bank 0 on M4, and the clocks, resets, register port and scan ports (60 pins) over the north edge between metric SRAM 1 and extrinsic bank 0 on M5. The clock domain is the clock of the port's delay in the functional constraints. ``scan_en`` is static in each mode, and ``reg_wdata[15:1]`` are read by nothing, because ``run`` is the only writable bit. The table is written by ``make -f flow/Makefile pin-table RUN=NAME`` from the final database, here that of run r29.

.. include:: generated/pins.rst

Supplies
--------

VDD and VSS are M9 straps, 1.6 um wide, running north to south over the full height at a pitch of 5.4 um per net, with VSS 2.7 um from VDD. They are the macro's only supply pins, and the chip must connect every strap from above. Below them the slice has M8 rails over its M2 rails, followpin rails on M1 and M2, and via stacks from M9 down to the rails and to the M4 supply pins of each SRAM.

The IR analysis feeds each net at the chip's bumps. It models a bump grid of 50 um pitch per net, centered on the die, with the VSS grid offset from the VDD grid by half a pitch in x and in y. Each bump covers 16 x 16 um, and a source point is placed every 2 um along each strap of its net under the bump. ``scripts/ir_sources.tcl`` writes these points into ``signoff/dsd_slice.sources.toml`` (``make ir-sources``), and ``make ir-sources-check`` compares the file with the grid of the database. A chip whose bumps lie elsewhere over the slice must write the points from its own bump positions and run the IR analysis again.

.. list-table::
   :header-rows: 1

   * - item
     - VDD
     - VSS
   * - bumps over the slice
     - 20 (x 3.887 + 50i, y 2.020 + 50j)
     - 20 (x 28.887 + 50i, y 27.020 + 50j)
   * - source points
     - 480
     - 480
   * - static drop, run r29, sustained workload at TT, 900 MHz
     - 2.23% (15.6 mV)
     - 2.03% (14.2 mV)
   * - static drop, run r29, sustained workload at TT, 800 MHz
     - 1.99%
     - 1.81%

The analysis counts the standard cells at the power of the sustained workload (70.5 mW in all at 900 MHz and 62.8 mW at 800 MHz, run r29). At 900 MHz the specification's 1.8 mW for each 256x128 SRAM and 1.02 mW for the 256x64 SRAM are added to the power of each SRAM's typical view, which brings them to 4.36 to 4.39 mW and 3.58 mW (29.8 mW for the seven). The 800 MHz configuration adds 1.6 mW and 0.9 mW.

Static drops of the levels add up from the bump to the cell. The slice's limit is 3% of the supply on each net. If the chip allots 5% in total from its bumps to the cells, the slice takes 60% of it and leaves 2% (14 mV at the typical 0.7 V) for the chip's grid, package and bumps above the M9 straps. At the drop measured at 900 MHz in run r29 the slice uses 45% of such a budget. The chip's own grid must be analysed with its drop added to the slice's limit, not to the measured figure, because the slice's figure moves with any rebuild of the block.

Clocks
------

The slice has two clock ports on the north edge. ``clk`` (pin at x = 137.052 um) runs at 900 MHz, or at 800 MHz with ``clk_period`` at 1250, and ``clk_reg`` at 100 MHz, asynchronous to it in the functional mode. In the shift mode both run at 100 MHz from one tester source. Each port must be driven by the chip's clock tree with a slew no worse than that of a ``BUFx4_ASAP7_75t_R``.

The port budgets count from the mean clock arrival at the slice's registers (section Port budgets). The chip's tree must therefore deliver the slice's clock pin early by the insertion delay below, so that the registers of the slice and of its link partners are clocked together. The timing models carry the insertion delay as their clock tree path.

.. list-table::
   :header-rows: 1

   * - figure (run r29, extracted)
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the port registers after the pin (sign-off clocks check)
     - 406 ps
     - 304 ps
     - 247 ps
   * - ``clk_reg``, mean arrival at the port registers after the pin (sign-off clocks check)
     - 74 ps
     - 55 ps
     - 45 ps
   * - ``clk``, earliest and latest rising edge at a register (clock tree path of the timing model)
     - 323 to 438 ps
     - 249 to 334 ps
     - 206 to 276 ps
   * - ``clk_reg``, earliest and latest rising edge at a register (clock tree path of the timing model)
     - 50 to 58 ps
     - 40 to 47 ps
     - 34 to 40 ps

The specification requires the registers at the ports to arrive within 30 ps of their clock's mean arrival, so that the chip can time the links against one arrival per clock. The flow balances them at the tree, at global route and, with the routed wires, in its ECO stage (specification, section Floorplan and clocking). ``scripts/port_skew.tcl`` (``make port-skew``) measures the largest offset of a port register from the mean. Both modes give the same figures, because the clock tree is the same and every clock gate passes the clock in the shift mode. In the shift mode the script holds the scan flops' SE pins at 1 rather than ``scan_en`` itself, for the reason given in section Hand-off views.

.. list-table::
   :header-rows: 1

   * - check (run r29, extracted)
     - port registers
     - largest offset from the mean
   * - ``make port-skew``, func, SS
     - 749 (``clk`` mean 406.0 ps over 12,748 registers, ``clk_reg`` mean 74.3 ps over 35)
     - 19.7 ps, within the limit of 30 ps
   * - ``make port-skew SDC=constraints/shift.sdc``, shift, SS
     - 749 (means as in func)
     - 19.7 ps, within the limit of 30 ps
   * - sign-off clocks check, both modes, every corner
     - 722 of ``clk`` and 27 of ``clk_reg``
     - 19.7 ps (SS), 19.0 ps (TT), 21.5 ps (FF), within signoff's own bar (55.6 ps at 1.111 ns)

The largest offset at SS is that of ``g_engine[1].u_engine.entry_write[31]``, the last flop of chain 6 before ``scan_out[6]``, which is clocked 19.7 ps before the mean. The next are also scan flops at the ends of chains (+18.1 ps at ``scan_in[0]``, +15.7 ps at ``scan_in[2]``), and every register of the links and of the register port lies within 12.0 ps of its clock's mean. Detailed routing had left the first flop of chain 0 (``g_engine[2].u_engine.word[1]``) at +32.5 ps; the flow's ECO stage stepped the clock gate of its branch and the three buffers below the gate to SLVT, and two buffers of engine 3's ``entry_clk[5]`` branch from LVT to RVT, for the registers at ``scan_in[1]`` and ``scan_out[0]`` (-21.8 and -20.4 ps before). The timing models agree with the flat timing at every port (section Hand-off views), so they carry these offsets. Release 2.0 had 18.5 ps at SS (run r24) and release 1.1 25.2 ps (run r19).

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg`` domain. Each is synchronized by two flops in its own domain and then acts synchronously, so it takes effect at the third rising edge of its clock after the pin changes. Each must be held low for at least 8 cycles of its clock. At power-up both must be applied together and held for at least 8 ``clk_reg`` cycles (80 ns), so that the register port is reset before the core leaves reset, and ``reg_req`` must be low at one ``clk_reg`` edge of that reset after the first. The reset inputs are timed only for their delay to the first synchronizer stage (one core period).

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports
   * - ``rst_n`` (core)
     - ``met_ready``, ``post_ready`` and ``ext_valid`` fall within three ``clk`` edges and stay low until the reset ends. Beats transferred in those edges are dropped with every group in flight. The registers return to their reset values. A register access that the core had not performed is performed once after the reset, and one already performed is acknowledged once and not repeated. After the reset every link restarts empty, ``met_ready`` rises only after ``run`` is written to 1 and ``post_ready`` only after a first pass has been sent.
   * - ``rst_reg_n`` (register port)
     - ``reg_ack`` is low from the third ``clk_reg`` edge until an access completes after the reset. The core keeps its registers and its traffic, and the links are not affected. An access in progress is performed at most once and its acknowledge is lost. The port acknowledges a completion only while ``reg_req`` is high, so a requester that drops ``reg_req`` when ``rst_reg_n`` falls sees no ``reg_ack`` for that access. The port then ignores ``reg_req`` until it has seen it low.

``rst_n`` is the reset of the DSP's core clock domain and must also reset carrier recovery and the LDPC decoder, because the slice drops every group in flight. Interface, section Resets, gives the full behaviour, including a transfer in the first cycle after each reset.

Link partners
-------------

Carrier recovery and the LDPC decoder talk to the slice over valid/ready links on ``clk``. A beat is transferred at a rising edge at which valid and ready are both high, and the sender holds valid and data stable until then. Carrier recovery delivers whole groups of four frames of 64 words.

The LDPC decoder has two duties that the slice relies on to avoid a deadlock:

- ``ext_ready`` must never depend on ``post_ready`` or on the slice accepting posterior beats. The decoder may lower it for its own work, but it must take every extrinsic beat of every pass while its posterior beats wait.
- The decoder needs room for 4 x 256 beats of first- and second-pass extrinsics, where a beat holds its place from its transfer until the posterior beat of the same group and position has been accepted. A decoder that frees a frame only when its last posterior beat has been accepted needs room for five frames.

Posterior frames must be returned in the order in which the slice sent the passes, because the beats carry no slot or pass field. Interface, section Posterior link, gives the sequence that deadlocks with less room.

The register port is a four-phase handshake on ``clk_reg``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the slice raises ``reg_ack`` with ``reg_rdata`` valid, the requester drops ``reg_req``, and the slice drops ``reg_ack``. The next request may rise once ``reg_ack`` has been seen low. ``reg_ack`` never rises while ``reg_req`` is low. An access takes a few ``clk_reg`` cycles, because the request and the completion each cross a two-flop synchronizer.

Port budgets
------------

Every output is driven by a register and every input goes first to a register through a port buffer, so no path runs from an input to an output. Each budget is the external delay that the slice allows, counted from the mean clock arrival at its registers of the port's clock. The chip must keep the partner's path within it. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. The minimum external delay is 0 on every data port, so the partner's hold needs no more than a path of zero delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func: input, output
     - shift: input, output
   * - ``met_valid``, ``met_data``, ``met_ready``
     - ``clk``
     - 650 ps, 650 ps
     - 650 ps, 650 ps
   * - ``post_valid``, ``post_llr``, ``post_ready``
     - ``clk``
     - 450 ps, 450 ps
     - 450 ps, 450 ps
   * - ``ext_ready``, ``ext_valid``, ``ext_llr``, ``ext_slot``, ``ext_pos``, ``ext_pass``
     - ``clk``
     - 450 ps, 450 ps
     - 450 ps, 450 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 4 ns, 4 ns
     - 4 ns, 4 ns
   * - ``scan_in[6:0]``, ``scan_out``
     - ``clk``
     - 450 ps, 450 ps
     - 4 ns, 4 ns
   * - ``scan_in[7]``
     - ``clk_reg`` in func, ``clk`` in shift
     - 450 ps
     - 4 ns
   * - ``rst_n``, ``rst_reg_n``
     - ``clk``, ``clk_reg``
     - delay only, at most one core period (1.111 ns)
     - delay only, at most one core period (1.111 ns)

The metric budget is wider because carrier recovery lies across the DSP, while the LDPC decoder abuts the east edge. In the shift mode the tester holds the functional links with their functional budgets. ``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, and changes only between shift and capture. Since commit b117750 the functional input delay of ``scan_in[7]`` counts from ``clk_reg``, because chain 7 starts at the ``clk_reg`` flops. Counted from ``clk``, its path to the reset synchronizer would end on the crossing's bound of one core period with the core tree's latency taken in.

Scan
----

Every functional flop of the slice is a scan flop in one of eight chains, stitched by placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The SRAMs and the 58 spare flops are not in the chains. In run r29 the 12,782 scan flops are 12,445 ``SDFHx1_ASAP7_75t_R``, 320 ``SDFHx4_ASAP7_75t_L`` (the state-metric registers of the recursions) and 17 ``SDFHx1_ASAP7_75t_SL``.

.. list-table::
   :header-rows: 1

   * - chains (run r29)
     - flops
     - lockup latches
   * - 0 and 4
     - 1,597 each
     - none
   * - 1, 2, 3, 5 and 6
     - 1,598 each
     - none
   * - 7
     - 1,598
     - ``scan_lockup_7``

Chain 7 begins with the ``clk_reg`` flops and passes to the ``clk`` flops through the lockup latch ``scan_lockup_7`` (``DLLx1_ASAP7_75t_R``), which holds the last ``clk_reg`` flop's bit through the high phase of ``clk_reg``. Each of these scan flops has an inverted output only, and the chains are stitched from it, so each chain inverts the shifted data once per flop. A pattern therefore leaves a chain of odd length inverted (chains 0 and 4 in run r29). The chip's test logic must account for this in its patterns.

The shift mode (``constraints/shift.sdc``) runs both clocks at 100 MHz from one source with ``scan_en`` at 1, so every clock gate passes the clock. The scan ports get 4 ns each way, 40% of the shift cycle. Paths between ``clk`` and ``clk_reg`` are timed as synchronous, except hold on the D pins behind a functional crossing, which capture nothing while ``scan_en`` is 1. The chains' own crossing through the lockup latch ends on SI pins and stays timed.

Hand-off views
--------------

The views are written from the final database by ``make -f flow/Makefile final views`` into ``build/flow/views``, and ``make signoff`` builds them in its flow step. ``make -f flow/Makefile views-check`` reads each of them back with the tool that consumes it. It runs every part, even after a failed one, and its last line gives PASS or FAIL with the count of failed parts.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout
     - ``dsd_slice.gds``
     - the SRAMs are empty cells, since the kit's SRAMs have no layout
   * - abstract
     - ``dsd_slice.lef``
     - pins, the supply fingers as VDD and VSS pin shapes, and obstructions on every layer over the outline, open on M1 to M7 and the implants over the keep-out and on M5 and M7 over the corridor
   * - timing models
     - ``dsd_slice_SS.lib``, ``dsd_slice_TT.lib``, ``dsd_slice_FF.lib``
     - one OpenROAD session per corner with that corner's libraries alone, the functional mode, extracted parasitics
   * - netlist
     - ``dsd_slice.v``
     - without taps and fillers, with the spare cells
   * - parasitics
     - ``dsd_slice.spef``
     - one for every corner, because the kit has one set of extraction rules
   * - constraints
     - ``dsd_slice_func.sdc``, ``dsd_slice_shift.sdc``
     - written by ``write_sdc`` on the final database, with the reference registers of the port budgets named. In shift, ``scan_en`` is held at 1 on the scan flops' SE pins

The SS corner is 0.63 V and 100 C. Each timing model gives setup and hold constraints of the inputs, a clock-to-output table of each output against its load, and the earliest and latest clock arrival at the registers as its clock tree path. It is made in the functional mode from a copy of ``constraints/func.sdc`` without the input drivers, the output load and the derates. Without a driver its constraints are scalars, and without the load its tables start at the chip's load, because ``write_timing_model`` would otherwise add the SDC's 4 fF to every load of its tables. The chip's timing must propagate its clocks into the model, because with an ideal clock OpenSTA moves the hold constraints and the clock-to-output times by the model's clock tree path. The clock-to-output table is the late one, so a hold check at a partner's register that uses it is optimistic by the spread of the slice's launch registers.

The models carry no OCV derate. The chip's timing must derate the model's arcs as it derates any cell, with the 5% early and late derates of the slice's own sign-off, which then cover the slice's clock tree path and port paths as they do in the flat timing. ``make -f flow/Makefile views-check`` compares each corner's model with the flat database timed at that corner, in a session of its own, with the same constraints without derates, at every port with a budget, with a tolerance of 5 ps. A model written in a session with several corners loaded would carry the slow corner's clock-to-output into the fast view and hide hold misses at the chip; the check's bad input is such a view (the slow model of a small case read as its fast view), which fails on its clock to output by 31 ps. Both come from the same timer on the same parasitics, so only the model's tables and its reduction of each port net separate them, and 5 ps is a sixth of the setup uncertainty.

Two inputs are left out of the comparison, and the check prints each with its reason. ``rst_n`` and ``rst_reg_n`` are bounded by a ``set_max_delay -ignore_clock_latency`` to their synchronizers, and Liberty has no equivalent of such a bound. The model would fold the capture clock's latency into its setup constraint, which the chip's bound cannot take out again. The chip must keep the bounds of section Port budgets and take no timing of these ports from the model. Up to release 1.1 ``scan_in[7]`` was left out for the same reason, because its budget counted from ``clk`` and ended on the crossing's bound. It now counts from ``clk_reg`` (section Port budgets) and is compared like every other input.

.. list-table::
   :header-rows: 1

   * - read-back (run r29, inside ``make signoff``)
     - tool
     - result
   * - LEF against the database
     - OpenROAD
     - 232.774 x 179.040 um, 302 signal pins on the layers and rectangles of the database, VDD and VSS on M9 and on their M7 fingers, the keep-out open on M1 to M7 and the implant layers, the corridor open on M5 and M7
   * - timing models against the flat database
     - OpenSTA
     - every port in all three models (304 ports, none missing or extra). Each corner's model against the flat database at that corner, 952 port figures each, the largest difference 0.20 ps at SS and TT and 0.21 ps at FF (``reg_rdata[5]``, rising clock to output), within the 5 ps tolerance
   * - netlist, SPEF and SDC per mode
     - OpenSTA
     - every endpoint constrained in both modes, and the 58 spare flops listed apart as unclocked, with their clocks tied low. At SS func gives setup +13.7 ps and hold +33.7 ps, and shift +569.4 ps and +33.7 ps, the figures of the sign-off run in each mode
   * - GDS against the LEF outline
     - KLayout
     - one top cell of the LEF outline, 203 cells, the two SRAM masters empty, 42 layers with shapes

The slow model read as the fast view was compared once, on release 1.1's views (run r19), where it failed on 816 of 948 port figures (up to 388 ps). That comparison on the slice's own views is not part of the check and was not repeated since.

The written SDC holds the period and the bounds of one core period as numbers (1,111 ps in run r29), which a chip that runs the slice at 800 MHz must change to 1,250 ps.

In run r10 the model was 5.0 to 13.8 ps optimistic on five ``scan_out`` ports, whose buffers stood at each chain's last flop and drove up to 35 fF of wire to the pin. The scan stitching now puts a buffer that no repair may touch at each ``scan_in``, ``scan_out`` and ``scan_en`` pin, so the long nets lie inside the slice, where the model times them exactly. In run r16 every port agreed within 4.7 ps, and in run r17 ``post_ready`` read 5.51 ps optimistic, because its buffer stood 89 um from its pin. Since commit 2a459ca the detailed-placement stage moves every port buffer beside its pin, and in run r29 every port agrees within 0.21 ps at every corner.

The shift SDC holds ``scan_en`` at 1 on the SE pins of the scan flops and not on the port. The kit's ICG has a falling clock arc whose condition is (ENA) + (!ENA * SE) beside its unconditioned arc. Once case analysis makes that condition true, OpenSTA drops the unconditioned arc, and the gate passes no rising edge. With ``scan_en`` itself held at 1, every register behind a clock gate is left without a clock (20,520 unconstrained SI and D pins on run r10), and the mean arrival of the port budgets is taken over the free registers alone. The written SDC therefore times ``scan_en`` at the clock gates' test enables against the mean ``clk`` arrival, as the flow's repair does, and the chip's shift timing must do the same or use a library view of the ICG without that condition. Read back this way, the shift mode gives the slack of the sign-off run.

Known limits
------------

- The SRAMs are the kit's ``fakeram`` macros, which have a typical view only. That view stands in at every corner, with a 10% derate, so every figure that involves an SRAM is an estimate, and the GDS holds the SRAMs as empty cells.
- LVS traces metal and vias to the cells' pins. The kit has no device extraction, so the devices themselves are not compared.
- The DRC deck of the sign-off run judged 87 of the die's 432 windows, as it draws them, and markers of the 19 rules that stock blocks also break (44,186 markers in run r29) are not judged.
- ``signoff/pending`` is empty. Run r29's ``make signoff`` passed 34 of its 35 steps; the one that failed is the sign-off run of ``dsd_slice_900_eco1``, stopped by the out-of-memory killer, which ended SIGNOFF PASS with 30 checks passed when run again on the same build. Cells and taps grew 11.5% since scan against the 12% allowance, with the spares counted apart. Releases 1.0 (commit 885c9dd, run r15), 1.1 (commit 729b53a, run r19) and 2.0 (commit e9d4f98, run r24) were each signed off by a clean-checkout ``make signoff`` and a ``signoff run --release`` on its build (run records Release 1.0, Release 1.1 and Release 2.0 at 900 MHz).
- Hold at FF is +12.4 ps in run r29, with 5% derates, on the internal path from ``u_prior.prior1[3]`` into ``g_engine[0].u_engine.entry_write[3]``. Of the inputs, ``reg_wdata[0]`` has the least, +19.4 ps into ``u_reg_port.access_data[0]``. Its data path takes 36.5 ps from the clock of the port budget's reference register, and the capture register's clock arrives 7.4 ps after that clock. ``post_valid`` follows at +20.5 ps, and ``met_data`` has at least +41.3 ps. The chip's timing of these ports at their minimum budget of 0 ps therefore has about 19 ps to spare. Release 2.0 had +8.3 ps on ``met_data[65]`` (run r24) and release 1.1 +3.2 ps on ``post_valid`` (run r19). The SRAMs' write data stand at +14.0 ps in run r29 (``wd_in[35]`` of engine 2's metric SRAM), although the flow repairs their hold with 20 ps of extra margin, and the flow's ECO stage turned one buffer on the path to that SRAM's ``wd_in[40]`` (``place10834``) into a ``HB2xp67_ASAP7_75t_R`` delay cell. Release 2.0's ECO stage swapped no cell.
- The worst slew is 282 ps at SS against 320 ps in run r29. The flow repairs the ``scan_en`` tree with a 25% margin (worst net 242.2 ps) and repairs slew and capacitance again after the global-route stage's incremental route, which in run r18 had left one net at 336.5 ps.
- Synthesis gives 85,471 cells in run r29, 82,617 of them logic cells, against the 52,000 of the statement of work (specification, section Function). The placed design holds 93,525 logic and spare cells, 986 of them spares.
