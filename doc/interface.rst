Interface
=========

The slice exchanges data with carrier recovery on its west edge and with the LDPC decoder on its east edge, and is controlled through a register port on its north edge. All three data links are valid/ready links on ``clk``. The register port is a four-phase handshake on ``clk_reg``, which is asynchronous to ``clk``.

``N`` is the engine count ``NUM_ENGINES``, set in the package ``dsd_pkg``. The delivered slice has ``N`` = 4.

Ports
-----

Every output is driven directly by a flip-flop, and no combinational path runs from an input port to an output port. The valid and data inputs of the metric and posterior links go only to the first register behind the port, to its data input or to the enable of its clock gate. ``ext_ready`` is the one link input that acts in the cycle in which it is sampled (section Link timing).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, held at least 8 cycles
   * - ``met_valid``
     - in
     - 1
     - ``clk``
     - metric word offered
   * - ``met_ready``
     - out
     - 1
     - ``clk``
     - metric word accepted when both are high
   * - ``met_data``
     - in
     - 128
     - ``clk``
     - four symbols' quadrant metrics
   * - ``post_valid``
     - in
     - 1
     - ``clk``
     - posterior beat offered
   * - ``post_ready``
     - out
     - 1
     - ``clk``
     - posterior beat accepted when both are high
   * - ``post_llr``
     - in
     - 12N
     - ``clk``
     - posterior LLRs of one position, all engines
   * - ``ext_valid``
     - out
     - 1
     - ``clk``
     - extrinsic beat offered
   * - ``ext_ready``
     - in
     - 1
     - ``clk``
     - extrinsic beat taken when both are high
   * - ``ext_llr``
     - out
     - 12N
     - ``clk``
     - extrinsic LLRs of one position, all engines
   * - ``ext_slot``
     - out
     - 2
     - ``clk``
     - slot of the group
   * - ``ext_pos``
     - out
     - 8
     - ``clk``
     - symbol position in the frame
   * - ``ext_pass``
     - out
     - 2
     - ``clk``
     - pass that produced the beat (0, 1 or 2)
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - ``clk_reg``
     - register port reset, active low, held at least 8 cycles
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``clk_reg``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access complete
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs

LLR buses
~~~~~~~~~

An LLR is a 6-bit two's complement number, positive when a bit value of 1 is more likely. Bits [12e+5:12e] of ``post_llr`` and ``ext_llr`` carry bit b0 of the symbol of engine e, and bits [12e+11:12e+6] carry bit b1. The bit pair of a symbol is the Gray code of the quadrant step d = (q - q_prev) mod 4: d = 0 is (b0, b1) = (0, 0), 1 is (1, 0), 2 is (1, 1) and 3 is (0, 1).

A posterior on ``post_llr`` may take any value from -32 to +31. The extrinsics on ``ext_llr`` are saturated to a range that depends on the release. The slice stores each extrinsic that it sends and subtracts it from the posterior of the same bit in the next pass of the group, and the range of that pass's prior follows from it.

.. list-table::
   :header-rows: 1

   * - release
     - ``ext_llr``
     - prior of the next pass
   * - 1.0 to 2.0
     - -32 to +31
     - -63 to +63
   * - 2.1
     - -31 to +31
     - -63 to +62

From release 2.1 the slice never sends -32, because that value has no negation in six bits and gave the saturated extrinsics a bias toward one bit value.

Metric words
~~~~~~~~~~~~

A metric word holds four consecutive symbols of one frame. Bits [32j+8q+7:32j+8q] hold the unsigned metric M[q] of quadrant q for symbol j of the word, and symbol 0 is the earliest. A larger metric means a more likely quadrant.

Link transfers
--------------

A beat is transferred on a rising edge of ``clk`` at which valid and ready are both high. The sender must hold valid and the data stable until the beat is transferred. The slice never withdraws ``ext_valid`` or changes the extrinsic beat before it is taken, and it may raise or drop ``met_ready`` and ``post_ready`` in any cycle. A core reset is the only exception to both rules (section Core reset).

Metric link
~~~~~~~~~~~

Carrier recovery delivers whole groups. A group is ``N`` frames of 64 words, in engine order, and the words of a frame arrive in symbol order, so word i of frame e carries symbols 4i to 4i + 3 of engine e. The slice stores each group in a slot. The first group after reset goes to slot 0, and each later group to the next slot in the order 0, 1, 2, 3, 0. The slice waits for that slot to become free and never skips to another one, so the slot of a group is its load count after reset modulo 4.

Once the words of the previous group are stored, the slice starts the next group in the first ``clk`` cycle in which ``run`` is 1 and the group's slot is free, and raises ``met_ready`` in the next cycle. A ``met_ready`` that is high before the first word of a group has been accepted therefore shows that the group has started. A started group is loaded to its end and gets its three passes, whatever ``run`` does later. Passes never depend on ``run``.

Extrinsic link
~~~~~~~~~~~~~~

Each group goes through three passes (0, 1 and 2). Every pass sends 256 beats, one for each symbol position, carrying the extrinsic LLRs of all engines for that position. ``ext_slot`` names the group's slot and ``ext_pass`` the pass.

Within a pass, positions are sent in 16 windows of 16 positions. Windows are sent in ascending order and the positions of a window in descending order, so a pass sends positions 15, 14, ... 0, 31, 30, ... 16, and so on up to 255, 254, ... 240. Every beat of a pass is sent before the first beat of the next pass.

Passes of different groups follow each other back to back. Passes that consume posteriors are taken before first passes of new groups.

Posterior link
~~~~~~~~~~~~~~

After pass 0 and pass 1 of a group, the LDPC decoder returns a posterior frame for that group: 256 beats in ascending position order, each carrying the posterior LLRs of all engines for that position. Posterior frames must be returned in the order in which the slice sent the corresponding passes. The beats carry no slot or pass field, so the order is the only framing.

The slice accepts no beat of a posterior frame before the last extrinsic beat of the group's previous pass has been transferred. ``post_ready`` is low while no pass is awaiting posteriors. The decoder may offer a frame earlier, for example while that pass still runs. The beat then waits with ``post_valid`` high and is taken as the first beat of the frame once the pass has finished. This also holds right after the last beat of the frame before it.

The LDPC decoder must never make ``ext_ready`` depend on ``post_ready`` or on the slice accepting posterior beats. It may lower ``ext_ready`` for its own work, but it must take every extrinsic beat of every pass while its posterior beats wait. Every slot can hold a group that waits for its posterior frame, and the group whose frame is being returned sends its next pass while the slice is still taking that frame. The decoder therefore needs room for 4 x 256 beats of first- and second-pass extrinsics, where a beat holds its place from its transfer until the posterior beat of the same group and position has been accepted. A decoder that frees a frame only when its last posterior beat has been accepted needs room for five frames.

With less room the two blocks can deadlock. The first passes of groups A and B fill a decoder with room for two frames, and the slice starts the first pass of group C, whose beats the decoder refuses. The output queue fills and every engine stalls. The decoder offers A's posterior frame, but the slice takes only the beats that its posterior queue can hold, because the second pass of A can start only after the pass of C ends, and that pass waits for ``ext_ready``.

Link timing
~~~~~~~~~~~

At the edge of a metric or posterior transfer the data is written straight into an entry of the queue behind the port, and a flag records the transfer. The rest of the slice sees the transfer from that flag, one edge later. ``met_ready`` and ``post_ready`` come from registers, and each is set at an edge without the valid of that edge, so the slice counts every edge at which ready was high as a transfer. Where valid was low at such an edge, ready can be low for one cycle in which it would otherwise be high. This happens when only the last word of a group is missing, when only the last beat of the last posterior frame that the slice awaits is missing, and when the queue behind the port is nearly full. No beat is lost, and in the first two cases ready is high again in the next cycle.

At an edge at which ``ext_valid`` and ``ext_ready`` are both high, the output register loads the next beat, or ``ext_valid`` falls if no beat is waiting. ``ext_ready`` drives only the load enable of the output register and the read pointer of the two-entry stage behind it. The rest of the slice sees the transfer one edge later, from the output register and the read pointer.

.. list-table::
   :header-rows: 1

   * - port
     - register at the port
     - timing
   * - ``met_valid``
     - transfer flag
     - the loader counts the word from the next edge
   * - ``met_data``
     - one of two queue entries, loaded at the transfer
     - the word can be stored in the metric memory from the next cycle
   * - ``met_ready``
     - ready register
     - set at each edge from the transfers up to the previous edge
   * - ``post_valid``
     - transfer flag
     - the sequencer counts the beat from the next edge
   * - ``post_llr``
     - one of eight queue entries, loaded at the transfer
     - the beat can be read by the prior subtraction from the next cycle
   * - ``post_ready``
     - ready register
     - set at each edge from the transfers up to the previous edge
   * - ``ext_ready``
     - none
     - acts at the edge of the transfer
   * - ``ext_valid``, ``ext_llr``, ``ext_slot``, ``ext_pos``, ``ext_pass``
     - output register
     - takes the next beat at the edge of a transfer, or as soon as one waits while ``ext_valid`` is low

A pass ends when the slice has seen its last extrinsic beat leave and has written its extrinsic words. If that beat is transferred at edge T and the slice awaits no other posterior frame, ``post_ready`` rises at edge T + 3 or T + 4, so the first beat of the pass's posterior frame can be transferred from edge T + 4 or T + 5. After a third pass the group's slot is free from edge T + 3 or T + 4.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With the LDPC decoder neither stalling ``ext_ready`` nor starving ``post_valid``, and metric groups offered in time, the slice starts passes back to back and sends ``N`` x 256 symbols every 768 cycles on average, which is 1.067 G symbols/s at 800 MHz with four engines.

Under the same conditions, the extrinsic of a symbol is transferred within 42 cycles of the clock edge at which the slice reads the metric word that holds the symbol from its metric memory. The read is internal, so the bound is measured by the project's own latency check.

A pass starts only on a boundary of the slice's 16-cycle window grid, which advances in every cycle in which the slice does not stall, whether or not a pass runs. A pass that had to wait therefore starts whole windows late and never a few cycles late. When neither link stalls the slice, the first beat of a pass leaves 256 + 16m cycles after the first beat of the pass before it, with m >= 0 idle windows. For a pass that consumes posteriors and is not preceded by a first pass that the slice starts meanwhile, let t be the edge at which its first posterior beat is transferred, counted from the edge at which the last beat of the pass before it is transferred. Then m = 0 if t <= -29, and m = ceil((t + 29) / 16) otherwise.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on ``clk_reg``:

1. The requester sets ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``. These must stay stable while ``reg_req`` is high.
2. The slice performs the access once in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises until ``reg_ack`` falls.
3. The requester drops ``reg_req``.
4. The slice drops ``reg_ack``. The requester may raise ``reg_req`` for the next access after it has seen ``reg_ack`` low.

``reg_ack`` never rises while ``reg_req`` is low.

Registers
~~~~~~~~~

Registers are 16 bits wide. Bits that are not listed read as 0 and ignore writes. A write to a read-only register or to an unused address is acknowledged and has no effect, and a read of an unused address returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0
     - ``control``
     - read/write
     - 0x0000
     - bit 0 ``run``: 1 lets the loader start new groups
   * - 0x1
     - ``group_state``
     - read only
     - 0x0000
     - bits [4g+3:4g] hold the state of slot g, coded as below
   * - 0x2
     - ``groups_loaded``
     - read only
     - 0x0000
     - groups whose last metric word has been accepted, modulo 2^16
   * - 0x3
     - ``groups_done``
     - read only
     - 0x0000
     - groups whose last third-pass beat has been transferred, modulo 2^16
   * - 0x4
     - ``config``
     - read only
     - ``N``
     - bits [3:0] the engine count ``N``, bits [7:4] the slot count (4)

The state of a slot is a 4-bit code. Bits [1:0] give the phase: 0 free, 1 loading (from the edge after the transfer of the group's first word until its last word is stored), 2 waiting for its next pass, 3 running a pass (from the choice of the pass until its last beat has been transferred and its extrinsic words are written). Bits [3:2] give the number of passes that the group has completed (0 to 2). A slot whose group is waiting after one or two passes is waiting for its posterior frame. A slot returns to code 0 after the last beat of its third pass.

Concurrent events
~~~~~~~~~~~~~~~~~

A read returns the value of the register in the ``clk`` cycle in which the slice performs the access. That cycle lies between the rise of ``reg_req`` and the rise of ``reg_ack``, and the order of the access and a core event within that span is free. The table gives the outcome where both fall on one resource.

.. list-table::
   :header-rows: 1

   * - access
     - meets
     - outcome
   * - read of a counter or of ``group_state``
     - an increment or a change of slot state in the same ``clk`` cycle
     - the value before the change
   * - write of ``run``
     - the loader's start of a group in the same ``clk`` cycle
     - the loader uses the old value of ``run``
   * - write of ``run`` = 0
     - a group that is loading, or that has started and has no word accepted yet
     - the group is loaded to its end and decoded. No later group starts until ``run`` is written to 1, so ``met_ready`` rises at no further group boundary.
   * - write of ``run`` = 1
     - passes running, the next slot busy
     - the loader starts the next group when its slot becomes free. The passes are not affected.
   * - write of ``run``
     - a running pass
     - no effect on any pass

Contended resources
-------------------

The following internal resources have more than one user. None of them affects the data that leaves the slice, which is always that of the reference model.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - metric memory of one engine
     - engine read, loader write
     - the engine read has priority. The loader holds its word and writes in the next free cycle, and ``met_ready`` falls while its word is held. The engine reads only slots of groups that are fully loaded and the loader writes only a free slot, so the two never meet on one address.
   * - extrinsic bank
     - prior unit read, output unit write
     - reads and writes fall in cycles of opposite parity in the window, so they never meet. A position's old extrinsic is always read before its new one is written, because the read precedes the position's forward step and the write follows its backward step.
   * - boundary memory
     - engine pair read, engine pair write
     - reads and writes run at fixed offsets in each window and never fall in the same cycle. A pass that waits starts whole windows late (section Throughput and latency), so the offsets also hold across every change of pass. A pass reads the boundaries that the previous pass of the same group wrote and writes those of the next pass, and a window's boundary is read before the same pass overwrites it.
   * - control register ``run``
     - register write, loader sampling
     - as stated under concurrent events.
   * - counters and group states
     - register read, sequencer update
     - as stated under concurrent events.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_reg_n`` the ``clk_reg`` domain. Each is synchronized by two flip-flops in its own domain, so it acts on the third rising edge of its clock after the pin changes, and must be held low for at least 8 cycles of its clock. At power-up both must be applied together and held for at least 8 cycles of ``clk_reg`` (80 ns), so that the register port's side is reset before the core leaves reset and no access is performed from its power-up state; ``reg_req`` must also be low at one ``clk_reg`` edge of that reset after the first.

Core reset
~~~~~~~~~~

``rst_n`` is the reset of the DSP's core clock domain and also resets carrier recovery and the LDPC decoder. While it is low:

- ``met_ready``, ``post_ready`` and ``ext_valid`` fall within three rising edges of ``clk`` after ``rst_n`` falls and stay low until the reset has ended, whatever ``met_valid``, ``post_valid`` and ``ext_ready`` do. Beats transferred in those edges are dropped, together with every group, posterior and extrinsic in flight. An extrinsic beat that waits with ``ext_ready`` low is withdrawn without a transfer.
- the registers return to their reset values, so ``run`` is 0, every slot is free and the counters are 0.
- no register access is performed. An access that the core had not performed when the reset acted is performed once after the reset, on the reset values, and acknowledged then. An access that the core had performed before the reset acted is acknowledged exactly once and is never performed again. Its ``reg_ack`` rises within three rising edges of ``clk_reg`` after ``rst_n`` falls if its completion was already crossing to ``clk_reg``, and otherwise after the reset. The reset clears what such an access wrote, so a write of ``run`` performed before the reset leaves ``run`` at 0, and a read returns the value from before the reset.

An access whose ``reg_req`` rises after ``rst_n`` falls, or less than 4 ns before, is always performed after the reset, and one whose ``reg_req`` rises more than 25 ns before it is always performed before the reset, because ``reg_req`` is captured at an edge of ``clk_reg`` and then crosses to ``clk``. For a request that reaches the core near the edge at which the reset acts, the synchronizers decide which of the two cases applies, and only the outcome (the acknowledge once, and the value of ``run`` or the read data) shows it.

After the reset, every link restarts empty: the metric link at a group boundary with slot 0 next, and the posterior link with no frame expected. The first transfer that the slice can accept after the reset is a register access, in the first ``clk_reg`` cycle. ``met_ready`` rises only after ``run`` has been written to 1, and ``post_ready`` only after a pass 0 has been sent. ``ext_ready`` may stay low across the reset, and the first beat offered after it is position 15 of pass 0 of slot 0.

A beat that a link partner offers from the fourth rising edge of ``clk`` after ``rst_n`` falls until the reset has ended is not taken, and the partner need not hold it after the reset. Carrier recovery may keep offering the first word of a group through the reset, and the slice takes it as word 0 of the group in slot 0 once ``run`` has been written to 1. The LDPC decoder must not offer a beat from before the reset after it, because the slice would take that beat as the first posterior beat of its first pass 0.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` resets only the ``clk_reg`` side of the register port. ``reg_ack`` is low from the third edge of ``clk_reg`` after ``rst_reg_n`` falls until an access completes after the reset. The core keeps its registers and its traffic, and the links are not affected.

The port samples ``reg_req`` at every rising edge of ``clk_reg``. After the reset it ignores a request until it has sampled it low at the second edge after ``rst_reg_n`` falls or at a later edge. Edge 1 is the first rising edge of ``clk_reg`` after ``rst_reg_n`` falls, and the reset acts at edge 3.

.. list-table::
   :header-rows: 1

   * - ``reg_req``
     - outcome
   * - high at edge 2 and at every later edge of the reset, including a request in progress when ``rst_reg_n`` fell
     - performed at most once. ``reg_ack`` is low from edge 3 and does not rise for this request, which is ignored after the reset until it has fallen.
   * - low at edge 2 or at a later edge, then raised during the reset
     - performed once after the reset and acknowledged
   * - raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises, or later
     - performed once and acknowledged

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
   * - ``clk_reg``
     - ``clk_reg``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, same source as ``clk``

In shift mode ``scan_en`` is 1 and every clock gate passes the clock. Scan inputs and outputs are on the north edge. ``scan_out`` is 0 in functional mode until the chains are stitched.
