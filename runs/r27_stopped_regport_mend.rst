Register-port mend, stopped run
===============================

Run r27 is ``make signoff`` on a clean clone of commit 3589125 (the register port acknowledges a completion only while ``reg_req`` is high) with an empty build folder, started at 21:00 on 23 December. It was stopped at 21:31, after detailed placement and before any sign-off run, for two faults that it would have met later:

- The configuration had no answer for the locked bench's new ``reset_reg`` case on a netlist. ``signoff run signoff/dsd_slice_900.toml --only gatesim``, run on r27's synthesized netlist in another tree, failed ``synth/test=reset_reg`` from all four starts ("reg_ack rose while reg_req was low", 7542.836 ns), and the mutants check of ``make verify`` on the same commit stopped on the run with no mutant on, which fails the same way on the RTL as Yosys reads it. The bench drops ``reg_req`` by a nonblocking assignment at the ``clk_reg`` edge at which the completion can arrive. In Verilator the RTL's port and the bench's monitor both read the new value at that edge (a run with a probe showed the port in its wait state with the completion, reading ``reg_req`` low and going idle), while a netlist's flops read ``reg_req`` through continuous assignments that still hold the old value. The netlist's port then acknowledges at that edge, and the monitor, which has read the new value, reports an acknowledge raised while ``reg_req`` was low. Commit efeaa29 puts the port under ``[[mutants.keep]]`` (the no-mutant runs then pass) and lists gatesim's ``reset_reg`` items in ``signoff/pending`` as a tool item; commit 2aab965 adds ``make regport-sim``, which drives the inputs between edges and passes on the RTL and on r27's synthesized netlist, and fails on the port before the mend.
- The ``[frozen]`` table of the ECO configurations named the D nets of release 2.0's netlist, whose synthesized names the mended netlist changes. The ECO edit, run on r27's detailed-placement database, found the same 73 nets under new names, and commit efeaa29 carries the table generated from that list.

The next run, r28, is ``make signoff`` on a clean clone of 513a956.

Correction, after run r29
-------------------------

The fault was in the locked bench's last ``reset_reg`` case, not in the simulator or the design. The case dropped ``reg_req`` and ``rst_reg_n`` by nonblocking assignments just after a rising edge of ``clk_reg``, so that the RTL and the monitor read the new ``reg_req`` at that edge while a netlist's flops read the old one. The corrected case changes both at a falling edge of ``clk_reg``. With it, gatesim passes ``reset_reg`` on both netlists and the mutants check draws from the register port; the ``tool:`` row, the mutants keep and ``make regport-sim`` were removed in commit 4eada1b (runs/r29_release_2_1.rst).
