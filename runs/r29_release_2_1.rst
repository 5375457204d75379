Register-port mend signed off, port registers balanced after routing, from a clean checkout
============================================================================================

Run r29 is ``make signoff`` on a clean clone of commit 4eada1b with an empty build folder, started at 03:12 on 24 December and left undisturbed. It rebuilds the base of run r28 (release 2.0's design with the 58 spare islands and the mended register port), signs it off at both grades, applies ECO 1 on its final database and signs that off at both grades, then runs the project's own checks on the final database of the base and of the ECO. Against r28, commit 4eada1b changes three things:

- The locked testbench's last ``reset_reg`` case drops ``reg_req`` and ``rst_reg_n``, and releases ``rst_reg_n``, at a falling edge of ``clk_reg``, so that the RTL, a netlist and the bench's monitor read ``reg_req`` at the same edge. ``signoff/pending`` is empty, the register port is back in the mutants' draw, and ``make regport-sim`` is gone, since gatesim now runs the case on both netlists.
- The flow's ECO stage on the routed database balances the port registers once more with the routed wires (flow/port_balance.tcl): a port register more than 20 ps from its clock's mean arrival at SS has the clock cells of its own branch, up to its clock gate, stepped one threshold voltage at a time. Every threshold voltage of a cell has the same outline and pins, so no wire changes.
- ``make signoff`` runs the own checks on the ECO's final database as well as on the base's, with the ECO's patched copy for the latency and four-state checks.

``make signoff`` ended after 4 h 13 min (03:12 to 07:25) with 34 of 35 steps passed. The flow took 7,329 s, detailed routing 63 min 54 s at a peak of 36.2 GB. ``dsd_slice_900`` and ``dsd_slice`` on the base ended SIGNOFF PASS with 29 checks passed, ``dsd_slice_eco1`` with 30, and every own check passed on both final databases. The failed step is the sign-off run of ``dsd_slice_900_eco1``. At 06:43, once the base configurations had passed, the two ``--release`` runs of the base were started by hand in the same tree beside the sign-off run of ``dsd_slice_900_eco1``, the last one still running. At 06:44 the kernel's out-of-memory killer stopped the ``signoff`` process of ``dsd_slice_900_eco1`` (10.2 GB resident) while its faults check was rebuilding the three-lane ECO in two copies at once; its log ends after the goals check, with no verdict. The ``--release`` runs were then stopped, and at 06:55 ``signoff run signoff/dsd_slice_900_eco1.toml --out build/signoff/dsd_slice_900_eco1 -j 7 --record`` was run again on the same build, beside the last own checks of ``make signoff`` and nothing else. It ended SIGNOFF PASS with 30 checks passed at 07:51, its faults check 9 of 9 in 2,022 s. Every configuration of the layout has therefore passed sign-off, but not inside one ``make signoff``, so release 2.1 is not made.

Port registers
--------------

Detailed routing left the first register of scan chain 0 (``g_engine[2].u_engine.word[1]``, behind ``scan_in[0]``) at +32.5 ps from the mean at SS, as in r28 (+32.4 ps). The ECO stage's balance took four rounds and stepped six clock cells:

::

   port balance round 0: worst 32.5 ps from the mean
   port balance: g_engine[2].u_engine.word[1]$_DFF_P_ +32.5 ps, clkbuf_4_0__f_g_engine\[2\].u_engine.u_word_gate.gated_clk from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   port balance: g_engine[3].u_engine.entry[873]$_DFF_P_ -21.8 ps, clkbuf_3_2_0_g_engine\[3\].u_engine.entry_clk\[5\] from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   port balance: g_engine[3].u_engine.entry[881]$_DFF_P_ -20.4 ps, clkbuf_3_0_0_g_engine\[3\].u_engine.entry_clk\[5\] from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   port balance round 1: worst 29.5 ps from the mean
   port balance: g_engine[2].u_engine.word[1]$_DFF_P_ +29.5 ps, clkbuf_3_0_0_g_engine\[2\].u_engine.u_word_gate.gated_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL
   port balance round 2: worst 25.8 ps from the mean
   port balance: g_engine[2].u_engine.word[1]$_DFF_P_ +25.8 ps, clkbuf_0_g_engine\[2\].u_engine.u_word_gate.gated_clk from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   port balance round 3: worst 22.1 ps from the mean
   port balance: g_engine[2].u_engine.word[1]$_DFF_P_ +22.1 ps, g_engine\[2\].u_engine.u_word_gate.u_icg from ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL
   port balance round 4: worst 19.7 ps from the mean
   port balance: 6 clock cells changed Vt

After the balance the stage's own timing read +16.27 ps of setup and +3.78 ps of hold, before and after its other swaps, and its hold swap was the one of r28 (``place10834`` to ``HB2xp67_ASAP7_75t_R``). The same script, run on r28's routed database before this run, gave the same six swaps and 19.7 ps from ``make port-skew`` in both modes.

``make port-skew`` on the final database then read 19.7 ps in both modes, on the base and on the ECO, at ``g_engine[1].u_engine.entry_write[31]`` (before ``scan_out[6]``, -19.7 ps), with the first flop of chain 0 at +18.1 ps. Signoff's clocks check read 19.7, 19.0 and 21.5 ps at SS, TT and FF (its bar 55.6 ps).

::

   749 port registers, largest offsets from their clock's mean
     g_engine[1].u_engine.entry_write[31]$_DFF_P_/CLK             scan_out[6]    clk        -19.7 ps
     g_engine[2].u_engine.word[1]$_DFF_P_/CLK                     scan_in[0]     clk        +18.1 ps
     g_engine[2].u_engine.entry[657]$_DFF_P_/CLK                  scan_in[2]     clk        +15.7 ps
   port register skew PASS: worst 19.7 ps at g_engine[1].u_engine.entry_write[31]$_DFF_P_/CLK (limit 30 ps)

The base
--------

.. list-table:: Base at 1.111 ns, ``dsd_slice_900`` (SIGNOFF PASS, 29 passed), against run r28 (SIGNOFF OPEN)
   :header-rows: 1

   * - figure
     - r28
     - r29
   * - setup, func, SS
     - +16.0 ps
     - +13.7 ps (``met_data[2]`` into ``u_metric_loader.g_queue[0].value[2]``)
   * - setup, shift, SS
     - +571.8 ps
     - +569.4 ps
   * - hold, FF
     - +12.4 ps
     - +12.4 ps
   * - setup at 1.25 ns (``dsd_slice``, SIGNOFF PASS, 29 passed)
     - +155.0 ps
     - +152.7 ps
   * - signoff's port skew at SS, TT, FF (bar 55.6 ps)
     - 32.4, 27.3, 24.5 ps
     - 19.7, 19.0, 21.5 ps
   * - IR drop, VDD
     - 2.23% (1.99% at 1.25 ns)
     - 2.23% (1.99% at 1.25 ns)
   * - power, sustained workload
     - 70.5 mW (62.8 mW at 1.25 ns)
     - 70.5 mW (62.8 mW at 1.25 ns)
   * - cells after synthesis, placed cells, cell area, utilization
     - 85,471, 93,525, 13,163.1 um2, 54.1%
     - the same
   * - wire, vias
     - 565,042 um, 921,861
     - 565,035 um, 921,834
   * - router violations, open nets
     - 0, 0 of 92,553
     - 0, 0 of 92,553
   * - gatesim
     - 22 of 24 (``reset_reg`` failed on both netlists)
     - 24 of 24
   * - mutants
     - 30 of 30 and 20 of 20, none in the register port
     - 30 of 30 and 20 of 20, register-port mutants among them

Setup at SS moved from +16.0 to +13.7 ps on the same path, from ``met_data[2]``. That path was not traced further: the two layouts differ from the tree stage on (below), so the change is not the balance's alone. Detailed routing took 63 min 54 s at a peak of 36.2 GB, with 0 violations.

The databases of r28 and r29 are byte-identical up to the spare stage and differ from the tree stage on, although those stages' inputs are the same: the tree stage's balance visits the branches in an order that follows the addresses of their database objects (it sorts their Tcl handles), and its log lists the same moves in another order. The global-route balance then read the same range in both runs (-16.5 to +13.3 ps).

ECO 1
-----

The ECO stage took 16 spares (8 ``NOR4xp75``, 8 ``AO21x1``) from 9 islands, at most 3.0 um from their field's registers, and rerouted 73 nets with 133.9 um of wire added. Its routing rounds found 5 faults after the first splice, 1 after the second and none after the third, which was kept, as in r28.

::

   period 1111 ps: worst of the eight: setup 363.7 -> 228.0, hold 44.6 -> 60.2
   period 1250 ps: worst of the eight: setup 502.7 -> 367.0, hold 44.6 -> 60.2

.. list-table:: ECO 1, sign-off figures
   :header-rows: 1

   * - figure
     - ``dsd_slice_900_eco1``
     - ``dsd_slice_eco1``
   * - verdict
     - SIGNOFF PASS with 30 checks passed (run again on the same build)
     - SIGNOFF PASS, 30 passed, inside ``make signoff``
   * - setup at SS, hold at FF
     - +13.7 ps, +12.4 ps
     - +152.7 ps, +12.4 ps
   * - frozen
     - 22 of 22 (73 nets rerouted, no cell changed)
     - 22 of 22 (73 nets rerouted, no cell changed)
   * - faults
     - 9 of 9
     - 7 of 7
   * - power, sustained workload
     - 71.4 mW
     - 63.6 mW

runs/signoff.csv holds the figures of the four sign-off runs. The pictures are ``runs/images/r29_final_layout.png`` (the base's final layout), ``runs/images/r29_spare_islands.png`` (the ECO's final layout, each island framed in red) and ``runs/images/r29_eco1_lane0.png`` (lane 0's ECO nets over the dimmed base).

Own checks
----------

The own checks ran on both final databases, each layout into ``build/own`` and ``build/own-eco1``, and every one passed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO 1
   * - scan shift
     - eight chains of 1,597 to 1,598 flops, 58 spare flops outside them
     - the same
   * - latency
     - 41 cycles over 24,576 symbols
     - 41 cycles, on the patched copy
   * - four-state
     - pass
     - pass, on the patched copy
   * - floorplan
     - pass
     - pass
   * - clock tree
     - pass, ``clk`` skew 94.0 ps over 12,755 sinks
     - the same
   * - port registers, func and shift
     - 19.7 ps
     - 19.7 ps
   * - ``scan_en`` timing, hold at SS and FF
     - +128.1 ps, +50.6 ps
     - +128.1 ps, +50.3 ps
   * - gated share, SLVT share
     - 97.1%, 1.0%
     - 97.1%, 1.0%
   * - power ratios (idle, half load)
     - 6.0%, 54.1% of 40.734 mW
     - 5.9%, 53.9% of 41.590 mW
   * - power by unit, worst paths
     - pass, written
     - pass, written
   * - IR source points
     - pass (one grid for both)
     - 

Hold at FF on the base: ``post_valid`` +20.5 ps (r28: +19.5 ps), ``reg_wdata[0]`` +19.4 ps, ``met_data`` at least +41.3 ps, the SRAMs' write data +14.0 ps. The ``scan_en`` tree's worst net is 242.2 ps at SS (``make tree-slews``). The drop beside the monitor's fingers (``make finger-drop``) is the same as in r28 to the hundredth of a millivolt.

The pin table (doc/generated/pins.rst) was written from r29's final database. The flow's deck was not run on the keep-out clip for r29.
