Specification
=============

The slice ``dsd_slice`` is the iterative differential soft decoder of a 200G coherent DSP. It is built as one flat ASAP7 hard macro clocked at 900 MHz, and the same layout also serves an 800 MHz grade (section Speed grade of 900 MHz). It has about 88,000 standard cells after synthesis and seven single-port SRAMs. What is seen at its ports and registers is specified in Interface. This document specifies what lies behind them and how the macro is built.

Function
--------

The DSP carries 60 slices for a DP-16QAM line near 31 GBd. The quadrant of every 16QAM symbol is differentially encoded, and the slice decodes that encoding as an inner code of rate one. Its trellis has four states, the quadrant of the previous symbol, and each symbol is one trellis step whose data is the change of quadrant. The slice runs windowed max-log forward and backward recursions over this trellis and trades soft bits with the LDPC decoder beside it. Every frame gets three passes. The first pass has no prior. The second and third take as prior the posterior that the LDPC decoder returned after the previous pass, less the extrinsic that the slice sent in that pass.

At the rate given in Interface, section Throughput and latency, 60 slices decode 64 G symbols/s, which covers the 62 G symbols/s of two polarizations at 31 GBd. In the 100G mode the line runs at half the baud and half of the slots stay empty.

The decoding follows the max-log BCJR detector of *Implementation requirements for Gbit/s optical receivers with Turbo detection and LDPC decoding*, section Receiver Structure and System Model, subsection BCJR equalizer and its implementation. That section also gives the reason for splitting a frame into windows that start from approximate boundary metrics. The trellis over quarter-phase steps is of the kind described in *Sphere Constrained Block DFE with Per-Survivor Intra-Block Processing for CCK Transmission Over ISI Channels*, section Sphere Constrained Block DFE with Per-Survivor Intra-Block Processing, subsection Optimum Decoding of CCK Codewords using a Trellis.

The engine count ``NUM_ENGINES`` (N below) sets both the throughput and the area, and it is 4. Every frame takes three passes through one engine at one symbol per cycle, so N engines decode N x 800 / 3 M symbols/s. Four engines give 1,067 M symbols/s, which meets the specification's limit of 1,040 M symbols/s for the sustained run, and each needs its own metric SRAM, which with the two extrinsic banks and the boundary store makes the seven SRAMs. Three engines would give 800 M symbols/s, and five would need an eighth SRAM.

The planned size is the measured one at four engines. The first synthesis (run r01) gave the cells below, about 1.7 times the 52,000 standard cells of the statement of work, which assumed about 7,000 um2 of cells. The reversal buffers and the two recursions of each engine hold two thirds of the flops, and each engine's 16-entry buffer read multiplexer and its two four-state recursions make up most of its logic. Run r10 placed and routed about 84,000 logic cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - engine (each of 4)
     - 14,206
     - 2,024
     - 1,874
   * - LLR lane (each of 4)
     - 5,881
     - 534
     - 702
   * - prior unit
     - 2,658
     - 539
     - 361
   * - extrinsic store (with 2 SRAMs)
     - 584
     - 258
     - 2,846
   * - boundary store (with its SRAM)
     - 345
     - 106
     - 740
   * - output unit
     - 1,242
     - 468
     - 199
   * - metric loader
     - 730
     - 282
     - 126
   * - sequencer, registers, register port, synchronizers
     - 1,720
     - 322
     - 216
   * - whole slice
     - 87,783
     - 12,124
     - 20,310 (11,181 of standard cells)

Frames, slots and passes
------------------------

A frame is 256 symbols and belongs to one engine. Each engine keeps four frame slots in its own metric SRAM, and a group is the N frames that share a slot. The engines run in lockstep on the same group, pass and position, one symbol per engine per cycle, so a pass over a group takes 256 cycles. Within a pass a frame is split into 16 windows of 16 symbols, and window w holds positions 16w to 16w + 15.

The loader fills the slots in the order given in Interface, section Metric link. It samples ``run`` once per group, before the first word, and finishes every group that it has started. A group is ready for its first pass when its last word has been written. Its slot becomes free when the last beat of its third pass has been transferred.

The sequencer runs passes back to back. The forward recursion of the next pass starts in the cycle after the last forward step of the current pass, while the last window of the current pass is still in the backward recursion and the LLR lanes. The next pass is chosen at the edge e_f(0) - 6 of the schedule under Pipeline, when its first position enters the prior unit. The sequencer takes, in this order:

1. the next pass of the group at the head of the posterior order, if the posterior queue holds a beat of that group's frame that no position of the running pass still needs,
2. the first pass of the oldest loaded group that has not started,
3. no pass. The window counter keeps running and the choice is made again at the end of every window, so the engines always start a pass on a window boundary.

Posterior passes go first because the LDPC decoder holds their frames until the slice takes them. The sequencer also starts first passes while other groups wait for their frames, so it relies on the decoder taking extrinsic beats whatever happens on the posterior link (Interface, section Posterior link). If the decoder stopped taking them until the slice had accepted a posterior frame, the output queue would fill, every engine would stall, and the pass that needs that frame could never start (Design review, finding DR16). The posterior order is the order in which first and second passes finished. A pass has finished when its last beat has been transferred and its extrinsic words have been written. Posterior beats of a group are accepted only after its pass has finished, so ``post_ready`` is low while no finished pass awaits its frame. A pass that consumes posteriors takes one beat per position, at its prior subtraction.

With the link partners keeping up, four groups rotate through twelve passes with no idle cycle. If the posterior queue has no beat for the next position, or the output queue has no room, every engine stalls together.

Arithmetic
----------

Position k of a frame moves the trellis from state S_k to state S_k+1, where S_k is the quadrant of symbol k - 1 and S_k+1 that of symbol k. The state before symbol 0 is unknown. The step data is d = (s' - s) mod 4 for a step from s to s', and it carries the bit pair (b0, b1) in the Gray map of Interface, section LLR buses. With the symbol's quadrant metrics M_k and priors La0_k and La1_k the branch metric is::

   P_k(d)         = b0(d) La0_k + b1(d) La1_k          P_k = (0, La0_k, La0_k + La1_k, La1_k)
   gamma_k(s, s') = M_k[s'] + P_k((s' - s) mod 4)

The recursions are::

   alpha_0(s)     = 0
   alpha_k+1(s')  = max over s  of  alpha_k(s) + gamma_k(s, s')
   beta_k(s)      = max over s' of  gamma_k(s, s') + beta_k+1(s')

State metrics are 10-bit two's complement and every sum wraps modulo 1024. There is no correction term and no normalization inside the recursions. A candidate x beats a candidate y when bit 9 of (x - y) mod 1024 is 0 and the difference is not zero. On a tie the lower predecessor state is selected (the lower s forward, the lower s' backward). Equal candidates have the same value, so the tie rule does not change any output. It only keeps the selection one-hot.

The backward recursion of window w starts from a start vector that stands for beta_16w+16. It is zero in the first pass and in window 15. Otherwise it is the boundary that the previous pass of the same group stored for window w. The recursion then computes beta_16w+15 down to beta_16w, so the backward metrics inside a window are not those of a full-frame recursion. The reference model runs the same windows and start vectors, so results are compared bit-exactly.

The prior is La = posterior - extrinsic of the previous pass of the same group, per bit. Both are 6-bit LLRs in -32 to 31, so La lies in -63 to 63 and is exact in 7 bits. La is zero in the first pass. The second pass uses the posterior frame returned after the first and the extrinsics of the first. The third pass uses those of the second.

Modular comparison is exact when the candidates of one comparison lie within 511 of each other. The bounds follow from three facts:

- The entries of P_k lie within 126 of each other, because they differ by at most the sum of the magnitudes of La0 and La1.
- Every alpha_k+1(s') lies between A + M_k[s'] + min P_k and A + M_k[s'] + max P_k, where A is the largest alpha_k. The forward metrics of one symbol therefore span at most 255 + 126 = 381.
- Every beta_k(s) is the maximum over s' of B(s') + P_k(d) with B(s') = M_k[s'] + beta_k+1(s'), so it lies between max B + min P_k and max B + max P_k. The backward metrics of one symbol, including every start vector, span at most 126.

The four candidates of a forward comparison, alpha_k(s) + P_k(d) for one s', then span at most 381 + 126 = 507. Those of a backward comparison, M_k[s'] + beta_k+1(s') + P_k(d) for one s, span at most 255 + 126 + 126 = 507. Both are inside 511, so the wrap never changes a decision. The bound depends on the prior being no wider than 7 bits.

The LLR of symbol k takes alpha_k, gamma_k and beta_k+1 (the start vector for the last symbol of a window). The sum alpha + gamma + beta over the sixteen transitions can span 381 + 381 + 126 = 888, which the 10-bit wrap cannot order. The LLR lane therefore first subtracts the state-0 metrics modulo 1024 and then works in 12-bit two's complement without wrap::

   alpha_n(s)  = (alpha_k(s)    - alpha_k(0))   mod 1024, read as signed     -381 .. 381
   beta_n(s')  = (beta_k+1(s')  - beta_k+1(0))  mod 1024, read as signed     -126 .. 126
   t(s, s')    = alpha_n(s) + gamma_k(s, s') + beta_n(s')                    -633 .. 888
   L_b         = max of t with bit b = 1  -  max of t with bit b = 0        -888 .. 888
   Le_b        = sat6(L_b - La_b)

Bit b0 is 1 for d = 1 and 2, and b1 for d = 2 and 3. The branch metric lies in -126 to 381, and L_b - La_b in -951 to 951, so 12 bits hold every value exactly. sat6 limits to -32 to 31. The extrinsic Le is sent on ``ext_llr`` and stored for the next pass.

When the backward recursion of window w (w >= 1) reaches beta_16w, the engine stores it for window w - 1 of the next pass. The third pass stores nothing. The boundary is stored normalized as bnd(s) = (beta_16w(s) - beta_16w(0)) mod 1024 read as signed, for s = 1 to 3. It lies in -126 to 126 and is kept in 8 bits. The start vector is rebuilt as (0, bnd(1), bnd(2), bnd(3)) sign-extended to 10 bits. Adding one constant to every start value adds the same constant, modulo 1024, to every backward metric of the window, because each step is a maximum of sums and each comparison sees only a difference. The LLR lane and the next boundary both subtract the state-0 metric, so the normalized boundary gives exactly the outputs of the raw one.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - contents
   * - metric store
     - ``dsd_metric_loader``, ``dsd_sram_256x128``
     - input register and queue, write-address and group counters, one 256x128 SRAM per engine
   * - prior unit
     - ``dsd_prior``, ``dsd_extrinsic_store``
     - posterior input register and queue, two 256x128 extrinsic banks, the subtraction, the prior bus to the engines
   * - window engine
     - ``dsd_engine``, ``dsd_acs``
     - metric word and hold registers, branch metrics, forward recursion, 16-entry reversal buffer, backward recursion, boundary capture
   * - boundary store
     - ``dsd_boundary_store``, ``dsd_sram_256x64``
     - one 256x64 SRAM for all engines, with its access schedule
   * - output unit
     - ``dsd_llr_lane``, ``dsd_output``
     - one LLR lane per engine, extrinsic packing and bank writes, output queue
   * - frame sequencer
     - ``dsd_sequencer``, ``dsd_regs``, ``dsd_reg_port``
     - slot states, pass choice, window counter, stall, registers, register port
   * - wrappers
     - ``dsd_clock_gate``, ``dsd_sync``
     - kit clock gate with test enable, two-flop synchronizer

The package ``dsd_pkg`` holds ``NUM_ENGINES`` and the widths. Engine e and its metric SRAM are instantiated as ``g_engine[e]`` in ``dsd_slice``, and the SRAM wrapper instance is ``g_engine[e].u_metric_ram``.

Pipeline
--------

The engines run one schedule, kept by the sequencer as a tag of slot, pass and position that moves down the pipeline with the data. The table gives the edges of one symbol relative to e_f(k), the edge at which alpha_k+1 is registered, with j = k mod 16 the forward offset in the window.

.. list-table::
   :header-rows: 1

   * - edge
     - registered at this edge
   * - e_f(k) - 5
     - extrinsic bank read of the word of positions k and k + 1, k even, in the second and third passes
   * - e_f(k) - 4
     - extrinsic word captured
   * - e_f(k) - 3
     - La = posterior - extrinsic, with the posterior beat of position k taken from the queue. Metric SRAM read of word k[7:2] when k mod 4 = 0.
   * - e_f(k) - 2
     - prior bus (La0, La1 and La0 + La1 of every engine) and metric word register
   * - e_f(k) - 1
     - forward branch metrics, 16 x 10 bits, with copies of M_k, La0_k and La1_k
   * - e_f(k)
     - alpha_k+1, and the reversal buffer entry with alpha_k, M_k, La0_k and La1_k
   * - e_f(k) + 31 - 2j
     - backward branch metrics from the buffer entry, with alpha_k and the priors
   * - e_b(k) = e_f(k) + 32 - 2j
     - beta_k and LLR stage 1
   * - e_b(k) + 1 to e_b(k) + 4
     - LLR stages 2 to 5
   * - e_b(k) + 5
     - output register, driving ``ext_llr``
   * - e_b(k) + 6
     - beat transferred

The metric word register is captured at every read. Symbol 3 of a word is copied into a 32-bit hold register at the edge at which symbol 2 enters the forward branch metrics, because the next read may overwrite the word register before symbol 3 is used when a stall falls between them. The LLR lane forms the normalized metrics in stage 1, the sixteen sums and the first level of the maxima in stage 2, the four maxima in stage 3, the two LLRs in stage 4 and the extrinsic with saturation in stage 5.

The backward recursion of window w runs while the forward recursion runs window w + 1, one cycle behind it. The reversal buffer is a single set of 16 entries. In window w the entry of offset j is (dir_w ? 15 - j : j), and dir toggles at every window, across pass boundaries too. In forward offset j of window w + 1 the buffer is read for symbol 16w + 15 - j, at the same entry that the forward recursion writes in that cycle, so every entry is read in the cycle in which it is overwritten. The output of a window therefore leaves in descending position order. At the last backward step of a window the beta register loads the start vector of the next window, so beta_16w, the output of that step's maximum, is never registered in the loop. At the same edge, side registers take the beta register and the step's backward branch metrics, and a separate add and maximum outside the loop (the boundary step) forms beta_16w from them, registered one edge later. The boundary store normalizes it to state 0 and writes it at forward offset 8 or 9 of the next window (Design review, finding SR1).

A pass switch keeps the schedule unbroken. With E = e_f(255) of pass P:

.. list-table::
   :header-rows: 1

   * - edge
     - pass P
     - pass P + 1
   * - E - 5
     -
     - chosen, first extrinsic bank read at the next edge
   * - E - 2
     -
     - first posterior beat taken, first metric read
   * - E
     - alpha_256 discarded, buffer entry of symbol 255
     - alpha register loads zero
   * - E + 1
     - beta register loads the zero start vector of window 15
     - alpha_1
   * - E + 17
     - side registers take the last backward step of window 15
     - beta register loads the start vector of window 0
   * - E + 18
     - beta_240 registered by the boundary step
     -
   * - E + 23
     - last beat (position 240) transferred
     -
   * - E + 24
     -
     - first beat (position 15) transferred

A forward or backward step is an addition, a four-way maximum and a wrap in one cycle, with the branch metrics already registered. The recursions also restart. The backward register loads a start vector at the end of every window, and the forward register loads zero right after the last step of every pass. The start value is a fifth input of the final one-hot selection of the maximum, and its select is registered, so the restart adds no gate level to the loop beyond a wider selection (Design review, finding DR2). ``dsd_acs`` is synthesized with this input from the first trial.

Every stall comes from one signal, ``advance``, which is decoded from registers only: the posterior queue level with the tag of the stage that takes a posterior, and the output queue occupancy with the tag of the last LLR stage. No input port feeds it. It reaches the datapath only through clock-gate enables and SRAM chip enables, never through a multiplexer in a recursion loop. All edges in the tables count advancing cycles only. Every SRAM read is captured at the next edge by a register whose clock gate is enabled by the registered read strobe, whatever ``advance`` does (Design review, finding DR3). An SRAM output holds only until the next access, and the kit's model drives X in a cycle without chip enable, so a word read just before a stall would otherwise be lost to the next user of the SRAM.

Each link has a queue at its edge. The link side of the queue (the edge and skid registers and the pointer on that side) is clocked whenever a beat is transferred on the link, because the handshake is part of every clock-gate enable above it, and never waits for ``advance``. An empty or full queue can therefore always take or give the next beat (Design review, finding DR10). Every ready output is registered.

Latency
-------

The bound of Interface, section Throughput and latency, is 42 cycles from the read edge of a metric word to the transfer of each of its symbols, when the LDPC decoder neither stalls nor starves the slice. The worst symbol is the first of a window. Its word is read at the start of the window and its LLR is the last of the window. The design budget is 41 cycles, which keeps one register in reserve for a repeater stage found in layout. With r = e_f(16w) - 3 the read edge of symbol 16w:

.. list-table::
   :header-rows: 1

   * - edges
     - registers
     - cycles
   * - r + 1
     - metric word register (the SRAM read)
     - 1
   * - r + 2
     - forward branch metrics
     - 1
   * - r + 3 to r + 18
     - alpha_16w+1 to alpha_16w+16, the forward recursion across the window
     - 16
   * - r + 19
     - backward branch metrics from the reversal buffer
     - 1
   * - r + 20 to r + 35
     - the backward recursion across the window, with LLR stage 1 of symbol 16w at r + 35
     - 16
   * - r + 36 to r + 39
     - LLR stages 2 to 5, prior subtraction and saturation in stage 5
     - 4
   * - r + 40
     - output register
     - 1
   * - r + 41
     - transfer
     - 1
   * - 
     - total
     - 41

Symbol k of a window leaves at e_f(k) + 38 - 2j, and its word was read at e_f(k) - 3 - (k mod 4), so its latency is 41 - 2j + (k mod 4). Only j = 0 reaches 41. The prior path lies beside the metric path and adds nothing. A further register anywhere on this path uses the reserve.

The read is internal, so the bound is measured by the project's own latency script. It watches the read strobes of ``g_engine[e].u_metric_ram`` (a rising ``clk`` edge with ``ce`` = 1 and ``we`` = 0, address {slot, word}) and the output handshake in ``test=latency``. Each beat is matched to the latest read of its slot and word, and the script fails if any beat leaves more than 42 cycles after that read.

Memories
--------

Every SRAM is single-ported and sits behind its wrapper. A read is captured as stated under Pipeline. The loads below are for four engines with back-to-back passes.

.. list-table::
   :header-rows: 1

   * - memory
     - address and word
     - accesses
     - load
   * - metric SRAM, one per engine
     - {slot, word}, word i holds positions 4i to 4i + 3
     - engine read every 4 cycles with priority, loader writes in the other cycles
     - reads 25%, writes 64 per group
   * - extrinsic bank 0 and 1
     - bank = position bit 1, address {slot, position[7:2]}, position k (even) in bits [12N-1:0] and k + 1 in [24N-1:12N]
     - prior read every 4 cycles with priority, output write every 4 cycles
     - 50% in the second pass
   * - boundary SRAM
     - {engine pair, slot, window}, engines 2p and 2p + 1 in bits [23:0] and [47:24]
     - one read and one write per engine pair per window
     - 25% in the second pass, 38% with five engines

The engines read only slots whose group is fully loaded, and the loader writes only a free slot, so the two never meet on one address. When a read takes the cycle the loader holds its word and ``met_ready`` falls. At three loader cycles in four a group loads in about 340 cycles, well inside the 768 cycles of the rotation.

The first pass writes the extrinsic banks and reads nothing. The second reads and writes, and the third reads only. A word is written once its even position has left the LLR lanes. A read and a write never fall in the same cycle, so the banks need no arbiter. The prior unit reads in the cycles in which the issue stage holds an even position, which are the cycles with an odd forward offset j, while the output unit writes in the cycle after the LLR lanes deliver an even position, which is a cycle with an even j. The tags of all stages advance together, so the two parities hold through stalls and pass switches. An assertion in the extrinsic store checks it in every simulation. The old extrinsic of a position is always read before the new one is written, because its read precedes the forward step and its write follows the backward step of the same pass. A later pass of the same group reads only after the pass before it has finished.

The boundary SRAM holds 3 x 8 bits per engine, so two engines share one 64-bit word. Its accesses sit at fixed forward offsets j of every window. Engine pair p reads at j = 2 + p the start vector of the window that the forward recursion is running, which the backward recursion loads at the end of the next window's first cycle. Pair p writes at j = 8 + p the boundary beta_16v that the backward recursion of window v captured at the end of j = 0, into window v - 1 under the slot of its own pass. Reads and writes therefore never fall in the same cycle. This holds across every change of pass, because a pass starts only on a window boundary of the running window counter, so a pass whose first posterior beat or metric group comes late starts whole windows late with the same offsets (Design review, finding DR15). A window's boundary is read before the same pass overwrites it, because the write into window v - 1 comes three windows after the same pass read it. First passes read nothing, third passes write nothing, and window 15 reads nothing. Four engines use 128 words and five use 192.

Clocks, resets and modes
------------------------

The clocks and their periods per mode are given in Interface, section Clocks and modes. Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5% derates on cells and nets and 10% on the SRAMs, which have a typical view only. SRAM figures are therefore estimates. The ports are constrained per interface:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - metric link (``met_*``)
     - ``clk``
     - 650 ps
     - 650 ps
   * - posterior link (``post_*``)
     - ``clk``
     - 450 ps
     - 450 ps
   * - extrinsic link (``ext_*``)
     - ``clk``
     - 450 ps
     - 450 ps
   * - register port (``reg_*``)
     - ``clk_reg``
     - 4 ns
     - 4 ns

Every crossing between ``clk`` and ``clk_reg`` passes through a ``dsd_sync`` or is data held stable while a synchronized control qualifies it. The crossings carry a ``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns) and a hold false path, so the qualified data settles before the control that enables it.

``rst_n`` and ``rst_reg_n`` each pass a ``dsd_sync`` in their own domain and act synchronously from the third edge of their clock (Interface, section Resets), because no ASAP7 scan flop has an asynchronous reset. Only control state is reset. Every clock-gate enable includes its domain's synchronized reset, so that the reset value reaches control flops behind closed gates (Design review, finding DR7). Each reset must be held at least 8 cycles of its clock to pass the synchronizer and the nested gates. At power-up both are applied together for at least 8 ``clk_reg`` cycles.

The phase of the register handshake is kept on the ``clk_reg`` side (Design review, finding DR5). That side raises an internal request only when ``reg_req`` is high and the returned completion is low, and holds address, write enable and data in registers. After its own reset it first waits until it has seen ``reg_req`` low. The request reaches ``clk`` through one ``dsd_sync``. The core performs the access in the cycle in which the synchronized request is high, its done flag is low and the core is out of reset, and loads the read data into a holding register in that cycle. The done flag and a completion flag both follow the synchronized request one cycle later. The completion returns through a second ``dsd_sync``. On seeing it the ``clk_reg`` side withdraws its request at once. If ``reg_req`` is high at that edge, it takes the read data, raises ``reg_ack`` and holds it until ``reg_req`` falls; if ``reg_req`` is low, as when the requester drops it at a register-port reset, the acknowledge is lost, the read data register keeps its value and the side returns to idle, where it waits for the completion to fall.

The completion flag is reset by ``rst_n``, but the done flag keeps its value through a core reset for as long as the synchronized request stays high, and the request synchronizer and the read-data register have no reset. A core reset between an access and the return of its completion would otherwise clear the done flag while the request is still high, and the access would be performed a second time. An access already performed is therefore acknowledged once and not repeated, and a pending one is performed once after the reset. A completion that has entered the ``clk_reg`` synchronizer before the reset cleared the flag still raises ``reg_ack`` if ``reg_req`` is high, and ``reg_ack`` can then rise while ``rst_n`` is low (Design review, finding DR17). Otherwise the completion flag rises again after the reset, because it follows the synchronized request. The done flag is defined at power-up because ``rst_reg_n`` clears the request, and the flag clears while the synchronized request is low.

In the ``shift`` mode the tester drives both clock ports from one 100 MHz source and holds ``scan_en`` at 1. ``scan_en`` is the test enable of every ``dsd_clock_gate``, so every gate passes the clock. ``scan_en`` is 0 in the ``func`` mode.

Power intent
------------

Clock gates sit at three levels. Each engine has its own gate, enabled while ``advance`` is high and one of the engine's stages holds a symbol of a pass, from the branch metrics to the backward step. It closes as soon as the last backward step of a pass is done, and it opens again with the first branch metric of the next. The prior unit, the output unit and the boundary store each have a unit gate, enabled while the pipeline holds work or their link transfers a beat. Below these, each reversal-buffer entry, each queue entry and each pipeline register bank has its own gate, so only one buffer entry is clocked per cycle. The loader has only its queue-entry gates, which open on the metric handshake. The sequencer, the synchronizers, the link valid flags and the register port stay on the free clock. At least 90% of the flops must be behind a gate, and 95% is planned.

Operand isolation is applied at the registers that feed the recursion and LLR adders. They are gated with their datapath, and the metric and prior inputs of the branch-metric registers are forced to zero while the engine is idle. The isolation sits one stage before the loop, so the loop itself carries no isolation gate. The reversal buffer takes its phase from a sequencer register that is parked at 0 while no window is being written or read, so the read multiplexer does not cycle through stale entries between passes.

At idle, with the clock running and no frames, only the ungated flops, the clock tree above the gates and leakage draw power. Standard-cell power at idle must be at most 15% of full load, and at half load at most 58%. Half load is about half of full load plus half of idle, so 58% allows an idle share of 16% at most. The design aims at an idle share below about 10%, which keeps three points of margin on the half-load target for the activity that the linear estimate misses, such as pass starts and queue traffic. Power is analysed at the typical corner from the activity of the bench runs. The full-load figure comes from ``test=sustained``, and the idle and half-load figures from ``test=idle`` and ``test=halfload``.

Test
----

Scan replaces every flop with ``SDFHx1``, the kit's scan flop, which has only an inverted output ``QN``. The 320 state-metric registers of the recursion are later sized to ``SDFHx4``, which has the same pins (section Speed grade of 900 MHz). Stitching from ``QN`` inverts the data at each flop, so the shift simulation expects each chain's output inverted once for every such flop. Eight chains are stitched by placement, and the longest must be at most 10% longer than the shortest. A lockup latch is inserted where a chain passes from a ``clk_reg`` flop to a ``clk`` flop, because in ``shift`` the ``clk`` tree is the deeper of the two and would otherwise give a hold race. No chain ends on the first stage of a synchronizer. The SRAMs are not in the chains. A scan shift simulation passes a pattern through every chain.

The testbench is written from this specification and Interface, and checks every output bit-exactly against vectors from the reference model. The vectors are committed with their generator. All runs together take less than 40 s on RTL.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - passes when
   * - ``test=sustained``
     - groups offered back to back, LDPC model neither stalls nor starves
     - all beats match and ``FIGURE msym_per_s`` meets the specification's limit
   * - ``test=idle``
     - clock running, no frames, under 50,000 cycles
     - no beat leaves and the run gives the idle activity
   * - ``test=halfload``
     - groups offered at half the sustained rate, under 50,000 cycles
     - all beats match
   * - ``test=latency``
     - as sustained, watched by the latency script
     - no beat later than 42 cycles
   * - ``test=stalls``
     - random valid and ready on every link, loading that overlaps output stalls
     - all beats match and no deadlock
   * - ``test=reset_core``
     - ``rst_n`` pulsed in mid-traffic and inside register accesses at each handshake phase, with the link models reset by it. Posterior frames are offered from the start of their pass. One pulse falls while an extrinsic beat waits with ``ext_ready`` low, which stays low after it, and carrier recovery and the LDPC model offer beats through that reset. Accesses are raised while ``rst_n`` is low
     - Interface, section Core reset, holds, no posterior beat is taken before its pass has finished, and traffic and a transfer in the first cycle after reset match
   * - ``test=reset_reg``
     - ``rst_reg_n`` pulsed inside accesses and in mid-traffic, and a request raised at each ``clk_reg`` edge of a 10-cycle reset and in the two cycles after it
     - Interface, section Register port reset, holds for every edge and the core traffic matches
   * - ``test=registers``
     - every register and address, accesses that meet loader and sequencer events, and ``run`` cleared at 30 points of loading and passes and set again while passes run
     - values as in Interface, section Registers, and the groups started before each clear, and no others, are loaded and match
   * - ``test=pass_gaps``
     - 96 groups, two loaded at a time, no stalls. The first posterior beat of each pass comes 8 cycles early to 39 cycles late in steps of one cycle, for each change from pass 0 to 1, 1 to 1, 1 to 2 and 2 to 2
     - all beats match, and every pass starts after the idle windows given in Interface, section Throughput and latency
   * - ``test=ldpc_hold``
     - 12 groups. The LDPC model returns no posterior frame until every group in the slice waits for one, with random ``ext_ready`` and long stalls
     - all beats match, and all four groups wait together at least six times
   * - ``test=reset_crossing``
     - ``rst_n`` held for 8 cycles, falling in each ``clk`` cycle from before the request to after ``reg_ack`` of a write of ``run``, a read of ``control`` and a write of ``config``
     - one ``reg_ack`` per access, ``run`` and the read data as in Interface, section Core reset, at least one reset between a performed access and its ``reg_ack``, then matching traffic

The bench's LDPC model takes extrinsic beats independently of its posterior link and has the room that Interface, section Posterior link, requires. Every run fails if the model would need more, and ``test=ldpc_hold`` fails with ``+ldpc_room=3`` (room for three frames).

The throughput is measured between the last third-pass beat of group g and the last third-pass beat of group g + k, with k a multiple of four and at least eight, as k x N x 256 symbols over that time (Design review, finding DR1). The third passes leave in bursts within the rotation, so a window that starts or ends at another event misstates the rate. A short four-state simulation in Icarus checks that no control output is X after reset.

Floorplan and clocking
----------------------

The die is a rectangle of width W = 1.3 H, sized for 54% utilization of cells and macros. The SRAMs are 16.72 x 84 um (256x128) and 16.72 x 42 um (256x64), so six large and one small take 6 x 1,404.5 + 702.2 = 9,129 um2. With about 7,000 um2 of cells after scan and clock tree the core needs 16,130 / 0.54 = 29,870 um2, which gives H = 151.6 um and W = 197.1 um, about 197 x 152 um in the plan. The outline is fixed from the measured cell area at RTL freeze, and every position below is derived from the die edges so that it moves with the outline.

Every SRAM has its pins on one long side on M4 and stays unrotated (R0 or MY), so the pins are reached in the preferred direction. Two 84 um SRAMs cannot share a column in a die of 152 to 179 um. The six large ones therefore alternate between a north row touching the north edge (y from H - 84 to H) and a south row touching the south edge (y from 0 to 84), each in its own x range. Macros either abut back to back or leave at least 10 um to each other, to the keep-out and to the die edge, so that no strip of rows is left that the placer cannot reach. The keep-out for the thermal and process monitor is 14 x 14 um centered at X_k = 0.4 W and 0.6 H, which is x 86.1 to 100.1 and y 100.4 to 114.4 um on this die. The macros next to it are placed from X_k, and the rest from them or from the east edge.

The RTL is frozen at commit 909f643, the last change to the RTL. Its synthesized netlist has 11,066.8 um2 of cells (12,124 flops), and the scan flops and ties bring it to 12,017.0 um2. With the 12% allowance for the tree and repair and the 9,129.1 um2 of the SRAMs, the core at 54% utilization is 41,830 um2, which at the 1.3 aspect gives the die of 232.774 x 179.040 um, with the height rounded to a common multiple of the row height and the M4 pitch (2.16 um). The core keeps one row clear of the north and south edges and one site clear of the sides. The routed layout of run r09 has 13,170 um2 of cells, and signoff reads 54.1% utilization on it. Each macro's west edge is derived from the keep-out center X_k = 0.4 W and from the die edges, then snapped to the placement grid. The x positions below are those of this die.

.. list-table::
   :header-rows: 1

   * - macro
     - row
     - west edge at
     - x (um)
     - orientation
     - pins face
   * - metric, engine 0
     - north
     - X_k - 60.44
     - 32.62 to 49.34
     - MY
     - east, engine 0
   * - metric, engine 2
     - south
     - X_k - 33.72
     - 59.35 to 76.07
     - R0
     - west, engine 2
   * - boundary
     - south, y 0 to 42
     - abutting metric SRAM 2
     - 76.07 to 92.79
     - MY
     - east, engines 1 and 3
   * - metric, engine 1
     - north
     - X_k + 17.00
     - 110.16 to 126.88
     - MY
     - east, engine 1
   * - metric, engine 3
     - south
     - X_k + 43.72
     - 136.89 to 153.61
     - R0
     - west, engine 3
   * - extrinsic bank 1
     - south
     - abutting metric SRAM 3
     - 153.61 to 170.33
     - MY
     - east, output and prior units
   * - extrinsic bank 0
     - north
     - W - 16.72
     - 216.05 to 232.77
     - R0
     - west, output and prior units

Metric SRAM 2 and the boundary SRAM abut back to back, as do metric SRAM 3 and extrinsic bank 1. Metric SRAMs 0 and 2, metric SRAM 2 and the keep-out, the keep-out and metric SRAM 1, and metric SRAMs 1 and 3 are each 10 um apart in x, which is the least clearance. The north row starts at y = 95.04 um and the south row ends at y = 84 um, so the rows are 11 um apart, and the floorplan check measures every spacing on the placed database. The plan's table, written for a 197 um die, placed metric SRAM 3 5.3 um from extrinsic bank 1 and metric SRAM 2 4.1 um from the keep-out, which is why the positions are derived from the keep-out.

The engines sit beside their SRAMs around the keep-out, the loader is at the west edge, and the output and prior units are between the two extrinsic banks at the east.

The keep-out has a hard placement blockage, no rows, and routing blockages on M1 to M7, so the followpin rails stop at its edges (section Monitor access). The metric pins sit in the middle of the west edge. The LDPC pins are on the east edge below extrinsic bank 0 (y below H - 84). The register, scan, clock and reset pins are on the north edge in the gap between metric SRAM 1 and extrinsic bank 0 (x from 126.9 to 216.1 um on this die), with ``clk`` at x = 137.1 um, the plan's 116 um of 197 scaled to the die.

Signals are routed on M2 to M7. The power grid is followpin rails on M1 and M2, M8 rails over the M2 rails, and vertical M9 straps 1.6 um wide, one of each net every 5.4 um, with two-column via stacks down to the rails and, over each SRAM, down to its M4 supply pins in the same columns. An SRAM's current runs along the straps that cross it to the nearest rows, which is why the straps are twice as dense as the bumps need. The IR analysis feeds each rail at the chip's bumps, modelled as source points on the M9 straps under each bump of a 50 um grid per rail, with the VDD and VSS grids offset by half a pitch. The SRAMs are counted at 1.6 mW (256x128) and 0.9 mW (256x64). Static drop must stay within 3% on each rail.

Monitor access
~~~~~~~~~~~~~~

The chip places its thermal and process monitor in the keep-out, supplies it from the slice's grid and brings its signals out through a corridor to the north edge. Release 1.0 blocked the keep-out on M1 to M4 only, so the slice's wires on M5 and M6 and its M8 and M9 supply crossed it, and the abstract obstructed every other layer over the whole outline. The monitor could be placed but neither supplied nor read.

Over the keep-out (x 86.110 to 100.110 um, y 100.424 to 114.424 um) the slice draws no signal wire, via or fill on M1 to M7. Its M9 straps stay. Six straps cross the keep-out, three of each net, two of them only in part (VDD at x 85.654 to 87.254 and VSS at 99.154 to 100.754 um). M7 takes no shape wider than 0.64 um (deck rule M7.W.2) and only the widths of its width table, 0.032, 0.16, 0.288, 0.416 and 0.544 um, so a strap of 1.6 um cannot land on one M7 shape. Each strap instead gets fingers of 0.544 um, centered on M7 tracks inside the strap and at least 0.1 um inside the keep-out, 0.072 um apart (the M7 spacing for wide metal), so two fit under a whole strap (2 x 0.544 + 0.072 = 1.16 um) and one under each strap that crosses the keep-out only in part, ten in all. They run from y = 101.440 to 113.408 um, 1 um inside the keep-out's south and north sides with their ends on the deck's 32 nm grid, which leaves a band of about 1 um at each side where the chip can change layers. M8 bars of the rails' 0.2 um width, one every 1 um along the fingers, join each strap to its fingers with two rows of V8 cuts to the strap and two rows of V7 cuts to each finger. The fingers are shapes of the ``VDD`` and ``VSS`` pins in the abstract, and the chip drops its monitor's supply from them to M4 with its own stacks. An M8 rail that reached the bars would be cut back to the keep-out's edges. On this floorplan the only M8 rail over the keep-out is the one of the row at y = 114.48 um, which overlaps its north side by 0.156 um and stays clear of the bars, so none is cut.

The corridor is 2 um wide, centered on the keep-out's x center (x 92.110 to 94.110 um), and runs from the keep-out's north side (y = 114.424 um) to the die's north edge. It is on the vertical layers M5 and M7 only, where the slice draws no wire, via, supply shape or fill. M6 is horizontal and gives a vertical corridor no tracks along its length, so it stays the slice's and stays obstructed in the abstract, and the chip changes layers over the keep-out, where M1 to M7 are open. A chip wire of minimum width centered on a track must keep the minimum spacing to the abstract's obstruction on either side. M5 (pitch 48 nm, offset 12 nm, width and spacing 24 nm) then has 40 usable tracks, from x = 92.172 to 94.044 um, and M7 (pitch 64 nm, offset 16 nm, width and spacing 32 nm) has 30, from x = 92.176 to 94.032 um. The north-edge pins start at x = 137 um, so none meets the corridor. The corridor crosses the standard-cell rows between metric SRAMs 0 and 1, whose cells and M1 to M4 wiring stay, and only the slice's vertical routes on M5 and M7 move aside.

Both regions are routing blockages that the floorplan stage draws from the settings, at the position of the keep-out as the database gives it. The grid is built after them and treats them as obstructions, so no stack from the M8 rails down to the followpin rails lands in the corridor. The two straps that overlap the corridor, VDD at x 91.054 to 92.654 um and VSS at x 93.754 to 95.354 um, get none of their 120 and 119 rail stacks north of the keep-out (the grid stage reports each as obstructed), and the rows under the corridor are fed along their M2 rails from the straps of the same net 5.4 um to either side. The abstract is written from the same settings, not from what the router used. It opens M1 to M7 and the implant layers over the keep-out, with the fingers as pin shapes, opens M5 and M7 over the corridor, and keeps M6 over the corridor and M8 and M9 everywhere. The floorplan check holds the settings and the placed database in CI, and the final database and the abstract under ``make signoff``.

The IR analysis and its source points are unchanged, and the monitor's current, which the slice does not know, is left out of it. Integration gives the drop at the fingers from the analysis and an estimate for a monitor of up to 1 mW.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs hold on the SRAMs' inputs with 20 ps more margin than elsewhere, as a hold uncertainty on the SRAMs' clock pins during repair. In run r13 the repair at global route left every endpoint at 17.4 ps or more with estimated wires, and detailed routing took the write data of engine 0's metric SRAM to -0.36 ps at FF, a loss of 17.8 ps. The margin covers that loss, so the routed layout meets hold without the ECO stage's buffer swaps. The scan inputs keep their own margin of 30 ps for the reason given in the flow.

The clock enters at the north edge at 0.59 W (x = 137.1 um on this die, 116 um of the plan's 197), just east of metric SRAM 1 and near the center of the register mass. The tree is built with M5 wire parasitics, and the SRAM clock pins hang on the register tree rather than on a separate macro tree. The registers at the ports must receive the clock within 30 ps of their mean arrival. The flow balances them three times. After the tree is built, with wires estimated from the placement, and again after the first global route, with its wires, a late port register's branch takes its clock from a net higher in the tree and an early one gets delay cells in front of it, until each lies within 15 ps of the mean at SS. Detailed routing moves the arrivals again: in run r28 it took the first register of scan chain 0 to +32.4 ps, after the global-route stage had left every port register within -16.5 to +13.3 ps. The flow's ECO stage on the routed database balances them once more with the routed wires: a port register more than 20 ps from the mean at SS has the clock cells of its own branch, up to and including its clock gate, stepped one threshold voltage at a time, to a faster one where it is late and a slower one where it is early. Every threshold voltage of a cell has the same outline and pins, so no wire changes. Cells are RVT first, with LVT and SLVT only where timing needs them, and SLVT at most 32% of cells.

Speed grade of 900 MHz
----------------------

Release 2.0 closes the same slice with ``clk`` at 1.111 ns at SS, on the same outline, with the same macro and pin positions, keep-out, monitor access and function. One layout serves both grades. The configuration ``dsd_slice_900`` judges it at 1.111 ns and ``dsd_slice`` at 1.25 ns, both from the same constraints, whose period is the variable ``clk_period`` (1,111 ps unless the configuration sets it). The crossings between ``clk`` and ``clk_reg`` and the resets are bounded by one core period in each grade. Every other limit is as at 800 MHz. At 1.111 ns a slice decodes 1,024 symbols every 768 cycles, 1,200.1 M symbols/s, against a floor of 1,193 M symbols/s (52 slices for 62 G symbols/s), and the bench reads 1,199.0 M symbols/s because it rounds the half period to 1 ps.

The budget at 1.111 ns starts from release 1.1's worst setup path of each group (run r19, SS, 5% derates) less the 139 ps by which the period shrinks.

.. list-table::
   :header-rows: 1

   * - group
     - slack at 1.25 ns
     - at 1.111 ns
     - change
   * - recursion loop
     - +43.6 ps
     - -95 ps
     - registers SDFHx4 on LVT, maximum written as six differences of the candidate sums, loop cells stepped to LVT and SLVT where a loop path misses at placement
   * - boundary capture
     - +12.4 ps
     - -127 ps
     - boundary step outside the loop
   * - input ports
     - +63.1 ps
     - -76 ps
     - metric and posterior inputs written into their queues at the port edge with a transfer flag, ``ext_ready`` on the output register's load and a two-entry stage's read pointer only
   * - LLR adders
     - +121.8 ps
     - -17 ps
     - repair
   * - SRAM write data, address
     - +134.4, +136.3 ps
     - -5, -3 ps
     - repair, with the SRAM hold margin kept

The recursion keeps its add, four-way maximum and wrap in one cycle. Its 320 state-metric registers are the strongest scan flop (SDFHx4) on LVT, because the SDFHx1 on RVT took 290 ps, with a 183 ps output slew and two buffers, before the first gate of the loop. After global placement the flow steps the cells of every loop path under 30 ps of slack from RVT to LVT and then to SLVT. Every other cell starts on RVT, and the repair after the tree may step any cell down, with SLVT at most 32% of cells.

The link changes add no data cycle. A metric word or posterior beat is written into its queue entry at the transfer edge and counted by the rest of the slice one edge later, from a transfer flag, and each ready output comes from a register (Interface, section Link timing). The boundary is ready one edge later than before, still ahead of the boundary store's write phases (forward offsets 8 and 9), so the 256x64's reads and writes keep their slots. The latency stays at 41 cycles.

Dynamic power grows with the clock by 12.5%, and the LVT registers add leakage, which also counts at idle. From release 1.1's figures the plan expects about 75 mW at full load, idle under 10% of full-load standard-cell power (release 1.1: 5.4%), and an IR drop of about 2.3% (release 1.1: 2.00%) with the SRAMs counted at 1.8 mW (256x128) and 1.02 mW (256x64), their 800 MHz figures scaled with the clock. The trial placement (run r21) has 12,468 um2 of cells at 52.0% utilization, against 52.5% for release 1.1 at the same stage. Release 2.0 (run r24) measured 70.7 mW at full load, idle at 6.0% and half load at 54.0% of 40.9 mW of standard cells, an IR drop of 2.23%, and 13,053 um2 of cells at 53.8% utilization on the routed layout.

Spare cells and metal-only ECO 1
--------------------------------

Release 2.1 adds spare cells to the base layers of release 2.0, so that a logic fix after masks needs new metal only, and makes the first functional change of the slice, ECO 1, in that way. The base of release 2.1 is release 2.0's RTL, constraints and flow with the spare islands added after global placement, closed at 1.111 ns and signed off in ``dsd_slice_900`` and ``dsd_slice``. It is the frozen start of the ECO.

Spare islands
~~~~~~~~~~~~~

An island holds one of each of the following RVT cells, enough for any two-level function of four inputs, a buffer and a register. The kit has no 2:1 multiplexer.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - ``inv1``, ``inv2``
     - ``INVx1``, ``INVx2``
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
   * - ``nand2``, ``nand3``
     - ``NAND2x1``, ``NAND3x1``
   * - ``nor2``, ``nor3``, ``nor4``
     - ``NOR2x1``, ``NOR3x1``, ``NOR4xp75``
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
   * - ``ao21``, ``oa21``, ``aoi22``, ``xor2``
     - ``AO21x1``, ``OA21x2``, ``AOI22x1``, ``XOR2x1``
   * - ``dff``
     - ``DFFHQNx1``
   * - ``tie``
     - ``TIELOx1``

A spare is named ``spare_<island>_<kind>``, and the tie-low net ``spare_<island>_low``, since a net named like the tie cell would clash with it in a Verilog netlist. Every input of the island, the flop's ``D`` and ``CLK`` included, is on the tie net, and every output is open, so the clock tree sees no new sink and no scan chain takes the flop. The 17 cells stand in two rows, about 3.9 um wide, and are fixed and dont_touch. No query of the flow that looks for port buffers, clock cells or scan flops takes a cell whose name starts with ``spare_``, because a dont_touch ``BUFx2`` would otherwise pass for a port buffer.

The spare stage places an island at the center of each 6-bit field of each LLR lane's ``extrinsic`` register (eight islands) and of the output unit, the prior unit, the sequencer and the register block (four), each as near as the rows allow and within 10 um. The others stand on a grid of 25 um over the core, each within 5 um of its grid point. No island may touch the keep-out, the corridor or the 2 um halo of an SRAM, with 1 um of clearance to each, or the 3 um band along the core's edges where detailed placement puts the port buffers. A grid of 20 um gave 101 islands of 1,717 cells (1.95% of the logic cells) on release 2.0's placement, which is why the pitch is 25 um. The slice then has 58 islands of 986 cells and 115.9 um2, 1.1% of the logic cells, which raises utilization by 0.3 points.

The spares serve the ECO alone and are counted apart from the design's cells. The floorplan check's growth allowance of 12% since scan covers the functional cells, and the spares have a utilization line of their own. The check fails on an island inside the keep-out, the corridor or an SRAM halo, on an island that lacks a kind or holds a cell that is not fixed and dont_touch, on a spare share outside 0.5% to 1.5% of the cells, and on a lane with fewer than two islands within 10 um of its ``extrinsic`` registers. The scan items, the gated-flop share, the SLVT share and the clock-tree check count functional cells and flops and report the spares on lines of their own.

ECO 1 adds up to three gate levels ahead of the extrinsic registers, and once the base is on masks no cell can be resized. Every setup repair of the base flow therefore holds the 48 ``extrinsic`` registers of the four lanes to 80 ps of setup slack at SS, as a setup uncertainty on their clock pins for the length of the repair, so that bit 0 of each field keeps at least 70 ps. All six bits of a field are held because ECO 1 reads all of them. The stage reports give the slack at the eight bit-0 endpoints and the nearest islands from global placement on.

ECO 1
~~~~~

ECO 1 makes the extrinsic saturation symmetric. The last stage of each LLR lane saturates the extrinsic to -31..+31 instead of -32..+31, for ``ext_llr`` and for the value stored in the extrinsic banks, which the next pass's prior subtracts. A clip at -32 biases the saturated soft output toward one bit value, and -32 has no negation in six bits. The prior still fits its seven bits, at -63..+62 (Interface, section LLR buses).

In gates, bit 0 of each saturated field becomes b0 OR (b5 AND NOT (b1 OR b2 OR b3 OR b4)), where bk is the data at bit k of the field's register. That is one ``NOR4xp75`` of bits 1 to 4 and one ``AO21x1`` (A1 from bit 5, A2 from the NOR4, B from the old bit 0) per field, 16 spares in all, taken from the islands nearest to each field. The frozen design's RTL, tests and scripts stay as they are, so that make rebuilds the base. The RTL, model and model-test change is the patch ``eco/eco1.patch``, which make applies to a copy of the sources under ``build/eco1/src``, whose vectors the committed generator then writes from the patched model. The copy's testbench differs from the locked testbench only in the paths of its vectors.

ECO stage
~~~~~~~~~

The ECO is a stage of its own on the base's final database, in ``build/eco1/flow``, and adds, moves, resizes and removes no cell. The edit session finds the four lanes' ``extrinsic`` registers and the nets on their ``D`` pins by name, takes for each field the unused ``NOR4xp75`` and ``AO21x1`` nearest to the centre of its six registers, and moves their inputs from the island's tie net to the data nets. A spare is dont_touch, so it is released for its own edit and marked again after it. The session writes the edited block as DEF, with the dont_touch marks and the floorplan's block properties beside it, because the DEF does not carry them.

The routing session reads that DEF, holds every net but the ECO's as special wiring with the shapes of its routed wires, and routes the ECO's nets alone inside windows 10 um around their pins, the rest of the die blocked on every routing layer. The detailed router would otherwise take up every net of the block again and move clock trunks and neighbours, whatever their wire type. Every ECO net loses its wire and is routed again. The splice copies the routed nets' wiring, and the vias that the router made for them, into the edited DEF and nothing else. The router does not hold its wires to the corner spacing of special wiring, so each splice is checked with the router's rules while every net is regular again, and a fault between an ECO net and a held net comes back in the next round as a special shape of the held net over the fault, from which the router keeps its spacing. The stage runs up to four rounds. If a fault remains after the fourth, its splice is kept and the faults are listed in ``reports/eco1_faults.tsv``, so that the ECO's database is built and signoff's routing check judges it. The check reads design rules only, not connectivity, so opens are left to signoff's routing check. The final session reads the kept splice back into the ECO's final database, GDS and views, with the layer resistances that the base's stages set in its technology. The kit's LEF has no antenna rules, so antennas can only be fixed by routing, and hold must be met without new buffers, which the stage cannot add.

The stage's report gives the slack at the eight endpoints on the base's and the ECO's final databases at both grades, the nets rerouted, the wire added and the spares used (``make eco1`` writes it to ``build/eco1/flow/reports/eco1.txt``).

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The configurations ``dsd_slice_900_eco1`` and ``dsd_slice_eco1`` include the locked limits of their own names, which carry the bars of the base configuration of the same grade. Both compare the ECO's final netlist with the synthesis of the patched RTL, and take RTL, vectors and testbench from the patched copy. Their ``[frozen]`` table starts from the base's final database and keeps the pins, the outline, the base layers (every cell in its place, fill too), the clock tree and the wires and vias of M1 to M9, except on the ECO's nets, which it names one by one with the reason for each. The nets carry the base's synthesised names, so the table is generated from the ECO stage's net list (``make eco1-frozen``), and the stage fails when the committed table and its net list disagree. Goals hold the added, removed, resized and moved cells at zero.

Two faults plant an ECO on three lanes only, which must fail the equivalence check and the gate-level simulation, and one plants a patch without its RTL part, which leaves the copy at -32 and must fail the testbench against the ECO's vectors. Each fault's build remakes the patched copy.
