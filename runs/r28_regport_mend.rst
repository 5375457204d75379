Register-port mend and ECO 1, from a clean checkout
===================================================

Run r28 is ``make signoff`` on a clean clone of commit 513a956 with an empty build folder, lying beside the specification's limits, started at 21:36 on 23 December and left undisturbed. It rebuilds the base of release 2.0 with the 58 spare islands and the mended register port, which acknowledges a completion only while ``reg_req`` is high, signs it off at both grades, applies ECO 1 on its final database and signs that off at both grades. Run r27, on the commit before the sign-off fixes below, was stopped after detailed placement (runs/r27_stopped_regport_mend.rst).

``make signoff`` ended after 3 h 57 min (21:36 to 01:33) with 17 of 23 steps passed. The flow took 7,663 s, detailed routing 63 min 26 s at a peak of 36.2 GB. Every sign-off run ended SIGNOFF OPEN: 28 checks passed in each base configuration and 29 in each ECO configuration, and the one open item in all four is gatesim's ``reset_reg`` case, which ``signoff/pending`` lists as a tool item. ``make signoff`` counts an OPEN run as a failed step, so those four steps failed, and so did the port-register check in both modes (32.4 ps against 30 ps). Release 2.1 is therefore not made.

The register port on a netlist
------------------------------

The locked bench's new case at the end of ``test=reset_reg`` raises a read and drops ``reg_req`` with ``rst_reg_n`` 0 to 8 ``clk_reg`` edges later. It passes on the RTL and fails on both netlists in every configuration, from every start:

::

   fail synth/test=reset_reg: fails from seed1, seed2, seed3, ones: BENCH FAIL reg_ack rose while reg_req was low (at 7542.836 ns)
   fail final/test=reset_reg: fails from seed1, seed2, seed3, ones: BENCH FAIL reg_ack rose while reg_req was low (at 7542.836 ns)

The bench drops ``reg_req`` by a nonblocking assignment at the edge at which the completion may reach the port. In Verilator the RTL's processes and the bench's monitor read the new value at that edge, but a netlist's flops read ``reg_req`` through continuous assignments that still hold the old one, so the netlist's port acknowledges at that edge, as a flop in silicon would, and the monitor, which has read the new value, reports the acknowledge as raised while ``reg_req`` was low. No flop can see a change made at its own edge, so no design passes this case on a netlist in that simulator. ``make regport-sim`` stands in: its bench drives the inputs 1 ns after an edge and samples 4 ns after it, and over four rounds of leads 0 to 8 it drops 24 reads at a register-port reset and ends 12 after their acknowledge.

.. list-table:: ``make regport-sim`` (``tests/regport``)
   :header-rows: 1

   * - design
     - result
   * - RTL of 513a956
     - pass
   * - synthesized netlist of r28
     - pass
   * - final netlist of r28
     - pass
   * - the port before the mend (``make regport-sim-bad``)
     - fails with "reg_ack rose while reg_req was low", as it must

The mutants check simulates ``dsd_reg_port`` as written (``[[mutants.keep]]``), because its run with no mutant on fails in the same way on the RTL as Yosys reads it. It drew 30 of 30 and 20 of 20 mutants elsewhere, 90% of each by the design's bench alone.

The base
--------

.. list-table:: Base at 1.111 ns, ``dsd_slice_900`` (SIGNOFF OPEN, 28 passed), against run r26 (SIGNOFF PASS)
   :header-rows: 1

   * - figure
     - r26
     - r28
   * - setup, func, SS
     - +12.5 ps
     - +16.0 ps
   * - setup, shift, SS
     - +573.8 ps
     - +571.8 ps
   * - hold, FF
     - +8.3 ps
     - +12.4 ps
   * - setup at 1.25 ns (``dsd_slice``, SIGNOFF OPEN, 28 passed)
     - +151.5 ps
     - +155.0 ps
   * - IR drop, VDD
     - 2.23% (1.99% at 1.25 ns)
     - 2.23% (1.99% at 1.25 ns)
   * - power, sustained workload
     - 70.7 mW (63.0 mW at 1.25 ns)
     - 70.5 mW (62.8 mW at 1.25 ns)
   * - cells after synthesis, placed cells, cell area, utilization
     - 85,507, 93,696, 13,168.1 um2, 54.1%
     - 85,471, 93,525, 13,163.1 um2, 54.1%
   * - cell growth since scan
     - 11.5%
     - 11.5%, spares apart
   * - wire, vias
     - 566,491 um, 920,201
     - 565,042 um, 921,861
   * - router violations, open nets
     - 0, 0
     - 0, 0 of 92,553

The extrinsic registers kept their margin for ECO 1: bit 0 of each field had 363.7 ps of setup at SS on the final database (80 ps asked), all 48 registers 345.1 ps.

The flow's ECO stage, which release 2.0 did not need, turned one buffer into a delay cell for hold (``eco: 1 buffers became delay cells for hold``), and left two hold endpoints under 5 ps in its own timing. Sign-off read hold at FF of +12.4 ps, from ``u_prior.prior1[3]`` into ``g_engine[0].u_engine.entry_write[3]``.

ECO 1
-----

The ECO stage of 513a956 took 37 min beside the base's sign-off runs. It used 16 spares (8 ``NOR4xp75``, 8 ``AO21x1``) from 9 islands, at most 3.0 um from the centre of their field's registers, and rerouted 73 nets with 133.9 um of wire added. Its routing rounds found 5 faults after the first splice, 1 after the second (a corner-spacing fault on M3 between ``_075554_`` and the tie net ``spare_7_low``) and none after the third, which was kept. In both ECO configurations the routing check passed (0 of 92,569 signal nets open, no violation, no short), the frozen check passed 22 of 22 items (no cell added, removed, resized or moved, 73 nets rerouted), and so did equivalence with the patched RTL's synthesis and the faults (9 of 9 at 900 MHz, among them the three-lane ECO and the unpatched RTL, and 7 of 7 at 800 MHz).

::

   period 1111 ps: worst of the eight: setup 363.7 -> 228.0, hold 44.6 -> 60.2
   period 1250 ps: worst of the eight: setup 502.7 -> 367.0, hold 44.6 -> 60.2
   worst of the block (1111 ps): setup 12.4 -> 12.3, hold 12.4 -> 12.4

.. list-table:: ECO 1, sign-off figures
   :header-rows: 1

   * - figure
     - ``dsd_slice_900_eco1``
     - ``dsd_slice_eco1``
   * - verdict
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF OPEN, 29 passed
   * - setup at SS, hold at FF
     - +13.5 ps, +12.4 ps
     - +152.5 ps, +12.4 ps
   * - power, sustained workload
     - 71.4 mW
     - 63.6 mW

runs/signoff.csv holds the figures of the four sign-off runs. The pictures are ``runs/images/r28_final_layout.png`` (the base's final layout), ``runs/images/r28_spare_islands.png`` (the ECO's final layout, each island framed in red) and ``runs/images/r28_eco1_lane0.png`` (lane 0's ECO nets over the dimmed base).

Own checks
----------

The own checks ran on the base's final database. They passed but for the port registers: scan (eight chains of 1,597 to 1,598 flops, 58 spare flops outside them), latency (41 cycles), four-state, both floorplan checks, clock tree, ``scan_en`` timing (hold +130.6 ps at SS and +49.4 ps at FF), gated share 97.1%, SLVT share 1.0%, power ratios (idle 6.0%, half load 54.1% of 40.731 mW), power by unit, worst paths and the IR source points. ``make regport-sim`` is not a step of 513a956's ``make signoff``; it was run from the working tree on r28's netlists, with the results above, and is a step of ``make signoff`` since commit 2aab965.

::

   749 port registers, largest offsets from their clock's mean
     g_engine[2].u_engine.word[1]$_DFF_P_/CLK                     scan_in[0]     clk        +32.4 ps
     g_engine[3].u_engine.entry[873]$_DFF_P_/CLK                  scan_in[1]     clk        -21.8 ps
   port register skew FAIL: worst 32.4 ps at g_engine[2].u_engine.word[1]$_DFF_P_/CLK (limit 30 ps)

The register off by 32.4 ps is the first flop of scan chain 0, behind ``scan_in[0]``. The global-route stage, which balances the port registers with the route's wires, had every port register within -16.5 to +13.3 ps; detailed routing moved this one. Every register of the links and the register port is within 11.9 ps. Sign-off's own port-skew bound (55.6 ps) passed.

Not done
--------

The ``--release`` runs were started after ``make signoff`` and stopped, since every configuration has an open item and a release run admits none. No change was made after the run to recover the port register.

Correction, after run r29
-------------------------

The fault was in the locked bench's last ``reset_reg`` case, not in the simulator or the design. The case dropped ``reg_req`` and ``rst_reg_n`` by nonblocking assignments just after a rising edge of ``clk_reg``, so that the RTL and the monitor read the new ``reg_req`` at that edge while a netlist's flops read the old one. The corrected case changes both at a falling edge of ``clk_reg``. With it, gatesim passes ``reset_reg`` on both netlists and the mutants check draws from the register port; the ``tool:`` row, the mutants keep and ``make regport-sim`` were removed in commit 4eada1b (runs/r29_release_2_1.rst).
