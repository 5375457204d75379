Design review
=============

The slice architecture was reviewed against the statement of work before any design work, by reading only. The review worked concrete cases through the plan, recomputed its budgets and reported only faults that it could show with a failing case. The plan was then changed as stated below, and no requirement was relaxed. Findings DR13 and DR14 came later, from the coverage report and the four-state run, and changed the plan in the same way. Findings DR15 to DR17 came from a second review of the plan, MR1 to MR5 from the review of the monitor access of release 1.1, SR1 to SR4 from the review of the 900 MHz grade of release 2.0, and ER1 to ER6 from the review of the spare cells and ECO 1 of release 2.1. Each finding names the test or run that covers it, and the last column states whether that coverage has run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Throughput was to be measured from the first to the last third-pass beat over eight groups. Third passes leave in bursts of four within the rotation, so a correct slice reads 1.6 G symbols/s and one that idles one cycle in five still passes.
     - serious
     - Measure between the last third-pass beat of group g and that of group g + k, with k a multiple of four and at least eight, as k x N x 256 symbols.
     - ``test=sustained`` printing ``FIGURE msym_per_s``, and a run with a sequencer slowed to one idle cycle in five, which must fail the goal
     - run: ``test=sustained`` prints 1,066.7 M symbols/s and fails with the slowed-sequencer fault (``signoff run --only bench,faults``, commit 909f643)
   * - DR2
     - The backward register must load a start vector every 16 cycles and the forward register zero at symbol 0 of each back-to-back pass, so a selection lands on the one-cycle loop that was to hold only the register. A bubble instead costs 1/17 of the throughput and makes the latency 43 cycles.
     - serious
     - The start value is a fifth input of the final one-hot selection of the maximum, with a registered select, and the trial synthesis of ``dsd_acs`` includes it.
     - placed timing of the ``dsd_acs`` paths at SS in the trial run, and ``test=sustained``
     - run: recursion group +34.8 ps at SS after detailed placement (run r05), and +29.3 ps at SS on the extracted routed layout of run r09, where the whole block met setup by +18.1 ps in signoff's timing
   * - DR3
     - An engine reads word 17 in cycle t and ``ext_ready`` falls. The gated word register does not capture, the loader writes the same SRAM at t + 1, and the word register later takes the loader's data.
     - serious
     - Every SRAM read is captured at the next edge by a register gated only by the read, whatever the stall.
     - ``test=stalls`` with loading that overlaps output stalls, checked bit-exactly
     - run: ``test=stalls`` with two seeds passes bit-exactly (commit 909f643)
   * - DR4
     - The metric read is internal, so the testbench cannot time it, and the budget of 1 + 16 + 16 + 9 cycles is exactly 42, so one added repeater stage breaks the bound unseen.
     - minor
     - Design budget of 41 cycles, measured by the project's latency script from the read strobes of the metric SRAM wrappers.
     - latency script on ``test=latency``, also run once with two extra output registers, which must fail (one extra register uses the reserve and still passes)
     - run: latency check gives 41 cycles and fails at 43 with the two-stage fault (commit 909f643)
   * - DR5
     - The core performs a write of ``run`` = 1 and raises its completion, then ``rst_n`` clears the core side while ``reg_req`` is still high. The core performs the write again after the reset, and ``reg_ack`` can fall and rise within one request.
     - serious
     - The handshake phase lives on the ``clk_reg`` side, which withdraws its request when the completion arrives and holds ``reg_ack`` until ``reg_req`` falls. The core's done flag, which marks a performed access, is cleared only by a low request and never by ``rst_n``. The completion flag is reset and follows the request again after the reset.
     - ``test=reset_core`` with ``rst_n`` pulsed inside a register access at each handshake phase
     - run: ``test=reset_core`` passes (commit 909f643)
   * - DR6
     - After a core reset alone, carrier recovery resumes in mid-group and the LDPC decoder returns posteriors of a pass from before the reset. Neither link carries a marker, so every later frame is misaligned.
     - serious
     - ``rst_n`` is the reset of the core clock domain, which carrier recovery and the LDPC decoder also use, so they are reset with the slice. Every link restarts empty, the metric link at a group boundary.
     - ``test=reset_core`` in mid-traffic with the link models reset by ``rst_n``, then bit-exact traffic and a transfer in the first cycle after the reset
     - run: ``test=reset_core`` passes (commit 909f643)
   * - DR7
     - Unit gates open only with work in flight, so during a synchronous reset the queue pointers and loader counters behind them are never clocked and keep random values, and ``ext_valid`` is X in the four-state run.
     - serious
     - Every clock-gate enable includes its domain's synchronized reset, and each reset is held at least 8 cycles.
     - four-state Icarus run with no control output X after reset, and gate-level runs from random initial states
     - run: the four-state run passes and fails on its fault (commit 909f643); gate-level runs from three random starts and from all ones pass on the synthesized netlist and on the final netlist of run r09 (signoff's gatesim)
   * - DR8
     - At 54% utilization the die is about 197 x 152 um, so extrinsic bank 0 at x 183 to 200 and the north row at y 71 to 155 lay outside it, while 200 x 155 um gives only 52%.
     - serious
     - Die of about 197 x 152 um, macro positions derived from the die edges, and 10 um clearances or back-to-back abutment.
     - floorplan check script in CI (utilization, outline, macro legality and clearances, keep-out)
     - run: floorplan check passes on the trial placement (run r05) and on the placement of run r07
   * - DR9
     - Facing west, the 139 pins of the boundary SRAM look into a 3.3 um slot against the back of metric SRAM 2, where no cell fits.
     - serious
     - Boundary SRAM in MY, abutting metric SRAM 2 back to back, with its pins facing east toward engines 1 and 3.
     - global-route overflow report of the trial placement
     - run: no overflow in the global-route estimate after placement (run r05) nor in global routing after the clock tree and repair (run r07), and detailed routing of run r09 ended with no violation, which signoff's routing check confirms
   * - DR10
     - In a second pass ``post_valid`` drops for one cycle, the posterior queue empties, the prior unit's gate closes, and the queue can no longer take the next beat, so the slice deadlocks. The output queue locks the same way with ``ext_ready`` low.
     - serious
     - The link side of each queue is clocked by the link handshake, never by the pipeline advance.
     - ``test=stalls`` with random valid and ready on every link
     - run: ``test=stalls`` with two seeds passes (commit 909f643)
   * - DR11
     - The clock pin at the center of the north edge (x = 100 um) lies on metric SRAM 1, which touches that edge.
     - minor
     - Clock pin at about x = 116 um, just east of metric SRAM 1.
     - floorplan check script (pin sides and positions)
     - run: floorplan check passes with the clock pin at x = 137.05 um of a 232.774 um die (run r05)
   * - DR12
     - With a synchronized reset, ``met_ready`` and ``post_ready`` stay high for up to three edges after ``rst_n`` falls, so the statement that they are low while it is asserted was false.
     - minor
     - The specification states the three-edge window, and beats taken in it are dropped with the groups.
     - ``test=reset_core``
     - run: ``test=reset_core`` passes (commit 909f643)
   * - DR13
     - The extrinsic write buffer of the plan never holds an entry. The prior unit reads in cycles with an odd forward offset and the output unit writes in cycles with an even one, so a write never meets a read, and the buffer and its arbiter are logic that no input can reach. Line coverage of the bench showed the buffer's branches unreached.
     - minor
     - Buffer and arbiter removed. An assertion in the extrinsic store fails any simulation in which a read and a write fall in one cycle.
     - every bench run (the assertion) and ``test=stalls``
     - run: the assertion holds in all nine bench runs (commit 909f643)
   * - DR14
     - At power-up the core reset can end before the ``clk_reg`` side of the register port has been reset. The core then samples the port's request flop in its power-up state and may perform an access with a random address and data, such as a write of ``run``.
     - serious
     - The interface requires both resets to be held for at least 8 ``clk_reg`` cycles at power-up, so the port is reset before the core leaves reset.
     - four-state run (tests/fourstate), which fails with a core reset of 12 ``clk`` cycles and passes with 96
     - run: four-state run passes with the specified power-up reset (commit 6275cce)
   * - DR15
     - The boundary SRAM has fixed access offsets and no arbiter. Pass 1 of group A ends its last forward step in cycle 0 and writes the boundaries of its window 15 in cycles 19 and 20. Pass 2 of group B, following at once, reads its window-0 boundaries in cycles 14 and 15. If B's first posterior beat comes 5 cycles late and B starts 5 cycles late, the read falls in cycles 19 and 20 and meets the write.
     - serious
     - None needed. A pass starts only on a window boundary of the running window counter, so a late posterior beat delays it by whole windows and the offsets hold. Interface states the resulting start times at the ports, and the boundary SRAM text says why no change of pass can move a read onto a write.
     - ``test=pass_gaps``, which offers the first posterior beat of 192 passes from 8 cycles early to 39 cycles late after each change from pass 0 to 1, 1 to 1, 1 to 2 and 2 to 2
     - run: passes bit-exactly with every start on the window grid (RTL of commit 909f643). It failed with two sequencer faults applied by hand and not kept as fault patches: a posterior pass allowed to start in any idle cycle, and two queued beats needed to start one.
   * - DR16
     - The decoder's buffering was unspecified. A decoder with room for two groups lowers ``ext_ready`` when full. The first passes of groups A and B fill it, the sequencer starts the first pass of group C, the output queue fills and every engine stalls. The slice then takes only the beats of A's frame that its posterior queue holds, because the second pass of A waits for the end of C's pass, which waits for ``ext_ready``.
     - serious
     - Interface requires that ``ext_ready`` never depends on the acceptance of posterior beats. That needs room for 4 x 256 extrinsic beats, each freed when the posterior beat of its position is accepted, or five frames if a frame is freed only at its last posterior beat.
     - the LDPC model's room check in every bench run, and ``test=ldpc_hold``, in which the model returns no posterior frame until all groups wait for one
     - run: passes with room for four groups. With ``+ldpc_room=3`` the room check fails, and with the check taken out a model with room for two or three groups deadlocks the slice (RTL of commit 909f643).
   * - DR17
     - The core writes ``run`` and raises its completion, which needs two to three ``clk_reg`` cycles to cross and withdraw the internal request. ``rst_n`` falls in that interval for the minimum of 8 cycles. If the reset clears the completion while the request is still high, the core writes ``run`` again after the reset. If the completion is not reset, it can be acknowledged during the reset.
     - serious
     - The done flag keeps a performed access through the reset (DR5). Interface states that such an access is acknowledged exactly once, possibly while ``rst_n`` is still low, is not performed again, and that the reset clears its effect, so ``run`` reads 0 afterwards.
     - ``test=reset_crossing``, with the 8-cycle reset falling in each ``clk`` cycle across a write of ``run``, a read of ``control`` and a write of ``config``
     - run: passes (RTL of commit 909f643). 23 of 80 resets fell between a performed write of ``run`` and its ``reg_ack``, and 8 of those writes were acknowledged while ``rst_n`` was low.
   * - MR1
     - Each M9 strap was to land on one M7 shape of its own width. A shape 1.6 um across breaks the deck's maximum M7 width of 0.64 um (M7.W.2) and is not in the M7 width table (0.032 to 0.544 um), so all six landings would be markers and the abstract would publish pins of an illegal width.
     - serious
     - Each strap lands on M7 fingers of 0.544 um on M7 tracks, two under a whole strap and one under each strap that crosses the keep-out only in part, and the fingers are the abstract's pin shapes.
     - the sign-off run's drc and routing checks on the final database, with the deck windows over the keep-out named in the run record
     - run r16 (commit aafc8a8): routing and drc pass, and the floorplan check finds ten 0.544 um fingers. The sign-off deck's report does not say which of its 87 windows were drawn, so the flow's deck was run on a clip of the final GDS over the keep-out and corridor (no marker of a judged rule inside the keep-out or the corridor). Run r19 (release 1.1, commit 729b53a): routing and drc pass again and the floorplan check finds the same ten fingers; the clip was not run again. Run r24 (release 2.0, commit e9d4f98): the flow's deck on the same clip of its GDS marked no judged rule inside the keep-out or the corridor
   * - MR2
     - The corridor was to free M6 as well. Slice wires kept on M6 under an abstract that opens M6 let a chip jog on M6 short a monitor line, and blocking M6 over the 64.6 um of the corridor takes about 1,000 horizontal tracks across x = 93 um. A horizontal layer gives a vertical corridor no tracks along its length.
     - serious
     - The corridor is on M5 and M7 only. M6 stays the slice's and stays obstructed in the abstract, and the chip changes layers over the keep-out.
     - floorplan check on the final database and the abstract
     - run r16: no signal wire or via on M5 and M7 in the corridor (129 M6 wire shapes of the slice cross it), and the abstract obstructs M6, M8 and M9 over it. Run r19 (release 1.1): the same, with 130 M6 wire shapes crossing it
   * - MR3
     - The grid was to be built before the routing blockages. A 2 um corridor cannot fall between straps 2.7 um apart, so up to about 120 stacks from M8 to the M2 rails would leave M5 to M7 metal in it, each a short to a monitor line on M5.
     - serious
     - The blockages are drawn at the floorplan stage and the grid is built around them, so the straps that overlap the corridor get no rail stack north of the keep-out and the rows under it are fed along M2. The region check counts supply shapes.
     - floorplan check (supply shapes in both regions), the grid stage's own check, and the sign-off grid and IR checks
     - run r16: the grid stage reports the 239 stacks as obstructed, the floorplan check finds no supply shape on M5 to M7 in the corridor, and the sign-off grid and IR checks pass (2.00% and 1.85%). Run r19 (release 1.1): the floorplan check finds no supply shape on M5 to M7 in the corridor, and the grid and IR checks pass at 2.00% and 1.85%
   * - MR4
     - The monitor is supplied through the slice's straps and fingers, so its supply starts at the slice's drop there and its current adds to that drop, and the integration notes gave the chip no figure for it.
     - serious
     - Integration gives the drop at the fingers from the IR voltage map and an estimate for a monitor of up to 1 mW, and the chip keeps the monitor's stack and grid within what its budget leaves above it.
     - the sign-off IR check, and the drop at the fingers read from its voltage map
     - run r16: the voltage map holds no node of the fingers, so integration bounds their drop by the cell pins beside the keep-out (at most 0.43 to 0.98 mV on VDD and 0.55 to 0.63 mV on VSS, from make finger-drop) and estimates a 1 mW monitor's share by hand (about 0.6 and 1.5 mV). Run r19 (release 1.1): make finger-drop gives the same least drops
   * - MR5
     - CI stops at global placement, before routing, fill and the abstract exist, so a region check of the final database either fails every landing or passes whatever routing does.
     - minor
     - CI checks the settings and the placed database (blockages at the queried positions, no supply shape on M5 to M7 in the regions), and ``make signoff`` also checks the final database and the abstract.
     - the floorplan check in CI and under ``make signoff``, each part seen to fail on a bad input
     - run: CI passes on the placed database and its eight new bad inputs fail on exactly their items (commit aafc8a8); the final database and the abstract pass in run r16 and in run r19 (release 1.1, commit 729b53a), whose make signoff ran the check as one of its steps
   * - SR1
     - The boundary of a window (beta at its first symbol) exists only at the output of the maximum in the window's last backward step, in the cycle in which the beta register loads the next window's start, so reading the register one cycle later stores that start. Pass 1 hides it, because zero priors make every backward metric equal. In pass 2, with symbol 16's metrics (100, 0, 0, 0) and a prior of +20, the boundary normalizes to (0, 20, 20) but (0, 0, 0) is stored, and pass 3's extrinsics of window 0 differ from the model.
     - serious
     - Side registers take the beta register and the step's registered branch metrics at the edge that ends the last backward step. A separate add and maximum outside the loop forms the boundary from them, registered one edge later and normalized in the boundary store.
     - bit-exact bench runs over three passes with non-zero priors, and the fault ``boundary_from_next_start``, which stores the register's next value as the boundary
     - run: every bench run passes and the fault is caught (commit 03b68d3, 8 of 8 faults). The boundary step has +78.6 ps at detailed placement at 1.111 ns (run r21), +15.3 ps at global route in run r22, whose sign-off run at 900 MHz passed, and +19.7 ps on the final database of release 2.0 (run r24), where it is the worst setup path of the block
   * - SR2
     - A registered ``ext_ready`` breaks the extrinsic link. With ready low in cycles 0 to 9 and high from 10, beat A is taken at the end of cycle 10, but an output register driven by the ready of cycle 9 shows A again, and the partner takes it twice. Advancing on a guess drops A when ready falls in cycle 10.
     - serious
     - ``ext_ready`` stays the one link input that acts in its own cycle, on the output register's load enable and the read pointer of a two-entry stage behind it. The metric and posterior inputs go only to the registers at the port, and their ready outputs come from registers.
     - ``test=stalls`` with random ready on the extrinsic link, and the input port group of the worst-path report
     - run: both stall runs pass (commit 439ede3). At detailed placement at 1.111 ns the input ports have +130.5 ps (run r21, ``met_valid`` into the transfer flag), and +70.2 ps setup and +8.3 ps hold on the final database of release 2.0 (run r24)
   * - SR3
     - The throughput floor of 1,170 M symbols/s was too low for 52 slices: 52 x 1,170 M is 60.8 G symbols/s, which covers 30.4 GBd, not the line's 62 G.
     - moderate
     - The floor is 1,193 M symbols/s (62 G / 52). The pass rotation gives 1,200.1 M at 1.111 ns, so about four cycles in 768 may be lost.
     - the goal on ``bench_msym_per_s`` in the configuration ``dsd_slice_900``
     - run: ``test=sustained`` reads 1,199.0 M symbols/s at 1.111 ns (commit 03b68d3, and release 2.0 in run r24)
   * - SR4
     - The trial-placement gate let through a loop that the flow cannot close. At -95 ps, a flatter maximum that gains only 60 ps leaves the loop at -35 ps, inside 5% of the period, and once its cells are SLVT the flow has nothing left to give it. Removing the clock tree's delay chain gives the loop nothing, because its launch and capture share the clock path and the common part is credited back.
     - moderate
     - The recursion loop and the boundary step must have non-negative slack at placement after the loss from placement to routing that release 1.1 recorded on the loop. Every other group keeps the 5% rule. The delay chain is taken to help only the port paths.
     - the trial placement's worst-path report at 1.111 ns, recorded before the full flow
     - run r21: release 1.1 gained 76.1 ps on the loop from detailed placement to routing, so no loss is credited. The loop has +145.7 ps and the boundary step +78.6 ps at detailed placement, and the worst other path -4.5 ps, with no loop cell off RVT. In the full run r22 the loop kept +23.9 ps at global route, and sign-off read +12.8 ps of setup at SS on the whole block. In release 2.0 (run r24) the loop ends at +113.2 ps and the block at +19.7 ps
   * - ER1
     - ECO 1 does not fit in two cells and two levels. Bit 0 becomes b0 OR (b5 AND NOT b4..b1), a function of six bits. From NAND2, NOR2, AND2, OR2, AO21, OA21, AOI22, XOR2 and MUX2 the smallest circuit is four cells in three levels (32 cells in all), about 45 ps at SS plus wire, against +47.1 ps for the whole LLR group in run r24, and the base can no longer be resized once on masks.
     - serious
     - The island adds NAND3, NOR3 and NOR4, so a field takes one NOR4 and one AO21 in two levels. Two islands stand beside each lane's ``extrinsic`` register, and the base flow holds the 48 ``extrinsic`` registers to 80 ps of setup slack at SS during every repair, reported at every stage with the nearest islands.
     - the base's slack at the eight bit-0 endpoints at placement and on the final database, and the ECO's slack there in its sign-off runs at both grades
     - run r29 (clean checkout of 4eada1b): 363.7 ps at SS on the worst of the eight endpoints on the final database (80 ps asked); after ECO 1, 228.0 ps at 1.111 ns and 367.0 ps at 1.25 ns in the ECO stage's report, and both ECO sign-off runs passed slack (+13.7 ps and +152.7 ps on the whole block). ``dsd_slice_eco1`` ended SIGNOFF PASS inside ``make signoff``, and ``dsd_slice_900_eco1`` SIGNOFF PASS with 30 checks passed when run again on the same build, after its run inside ``make signoff`` was stopped by the out-of-memory killer
   * - ER2
     - The ECO's bench reads the base's vectors. The locked bench opens ``tests/cases/extrinsics.hex`` by that path from the project root, and 40,031 of its 147,456 fields are -32, the first in group 0, pass 1, position 1, where the patched RTL sends -31, so bench and gate simulation fail in the first window. With only the RTL taken from the copy, the fault patches still change ``rtl/`` and none reaches the ECO's checks.
     - serious
     - The ECO configurations take RTL, vectors and bench from the patched copy under ``build/eco1/src``. The copy's bench differs from the locked one only in the vector paths, which a check of ``make eco1-src`` enforces, and each fault's build remakes the copy.
     - ``signoff run --only lock,design,bench`` of both ECO configurations in CI, the bench-path check and its two bad inputs in CI, and the ECO configurations' faults check
     - run in CI since the commit that adds ECO 1: both ECO configurations pass lock, design and bench, and the bench-path check rejects both bad inputs. In run r29 the faults check of ``dsd_slice_900_eco1`` caught 9 of 9, the unpatched RTL and the three-lane ECO among them
   * - ER3
     - Routing only the touched nets reroutes the block. With eight nets' wires removed in run r13, the detailed router took up every net and was stopped at 33 GB. The router moves clock trunks and neighbours whatever their wire type, and in run r23 a whole global route moved untouched clock branches by up to 20 ps. The ECO may add no buffer to recover the port-register balance (18.5 of 30 ps) or hold at FF (+8.3 ps).
     - serious
     - The ECO's nets are routed in a scratch session from the base's DEF with every other net held as special wiring, and spliced into the base's DEF. The ``[frozen]`` table keeps the wires of M1 to M9 with only the ECO's nets excepted by name.
     - the ``[frozen]`` check of both ECO configurations, and their clock and hold figures against the base's
     - run r29: the frozen check passed 22 of 22 items in both ECO configurations (73 nets rerouted, every other wire of M1 to M9 unchanged), hold at FF stayed at +12.4 ps, and the routing check passed. The router of the scratch session does not hold its wires to the corner spacing of the held nets, so the stage checks each splice and routes again with shapes over the faults; in r28 and r29 the rounds found 5 faults, then 1, then none. In run r26, before the rounds, the routing check failed on four such faults
   * - ER4
     - A dont_touch spare ``BUFx2`` stops detailed placement. The flow's port-buffer step takes every dont_touch ``BUFx2_ASAP7_75t_R`` as a port buffer and stops when one drives no port net.
     - moderate
     - Spares are named ``spare_*``, and no flow query for port buffers, clock cells or scan flops takes a spare. The port-buffer step and the step that frees the port buffers for repair pass over them.
     - the base's flow through detailed placement in CI
     - run in CI and in runs r26, r28 and r29: the flow reaches detailed placement with the 58 islands, and no step took a spare
   * - ER5
     - The floorplan check fails on the spare flops. Its scan items fail on every sequential cell that is neither a scan flop nor a chained lockup latch.
     - moderate
     - The scan items, the growth allowance, the gated share, the SLVT share and the clock-tree check list the spares apart. The floorplan check judges the islands in three items of their own and fails on an island in the keep-out, the corridor or an SRAM halo.
     - the floorplan check on the base's placed and final databases, and its bad input with an island over the keep-out
     - run on the placed database in CI, and in run r29 on the base's and the ECO's final databases (pass, 986 spares apart, 16 in use after the ECO); the bad input fails on the spare placement item alone. The views' SDC read-back and the scan check, which failed on the spare flops in run r26, passed in r28 and r29
   * - ER6
     - An ECO configuration has no locked limits of its own name, while the lock says a configuration includes the locked limits of its name.
     - minor
     - ``dsd_slice_900_eco1.limits.toml`` and ``dsd_slice_eco1.limits.toml`` are locked with the bars of the base configuration of their grade, copied unchanged, and each ECO configuration includes the one of its name.
     - ``signoff lock`` in every sign-off run
     - run: ``signoff lock`` passes with both files copied, and in every sign-off run of r29
