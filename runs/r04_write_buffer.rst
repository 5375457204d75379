Extrinsic write buffer removed
==============================

The first line coverage of all bench runs (``signoff run ... --only coverage`` at commit 1a6af0f) passed, with only the extrinsic store's write buffer left unreached::

   rtl/dsd_extrinsic_store.sv:39  cond_then  assign head_bank = head_from_buffer ? ...
   rtl/dsd_extrinsic_store.sv:75  if         if (push) begin
   rtl/dsd_extrinsic_store.sv:79  if         if (head_go && head_from_buffer) begin

The mutant draw of the same commit left three survivors in that buffer (its write pointer, read pointer and bank compare). The buffer never receives an entry because a read and a write never fall in one cycle. The prior unit reads when the issue stage holds an even position, which is a cycle with an odd forward offset, and the output unit writes in the cycle after the lanes deliver an even position, which is a cycle with an even offset. The tags of all stages advance together, so this holds through stalls and pass switches.

The buffer and its arbiter were removed (commit 909f643), and an assertion in the extrinsic store now fails any simulation in which a read and a write share a cycle. It was seen to fire on a copy with the condition changed. All nine bench runs pass, and the extrinsic store went from 1,500 to 584 cells.

After the change three mutants of the draw survive, none of which a test at the ports can see:

- ``u_boundary_store.read_wanted`` with the pass term stuck at 1 adds boundary reads in the first pass, whose data the zero start vector never uses.
- ``u_sequencer.expect_slot`` written when no pass finishes and kept when one does gives the same contents, because ``done_slot`` already holds the finished slot's number in the cycles before.
- ``u_extrinsic_store`` bank 1 written in every cycle rewrites the last word, and in a read cycle overwrites the word just read, which the same pass always rewrites before any read and the third pass never reads again.

Survivors answered by an access monitor
---------------------------------------

The two survivors that change only SRAM accesses are answered by a second bench of the same top. It repeats the twelve runs with probes bound into the SRAM macro models and checks the access schedule that the specification's Memories section gives. Every access must belong to a slot that holds a group. A metric word is written once and read by each of the three passes, and an extrinsic or boundary word is written by the first pass, read and rewritten by the second and read by the third. Reads and writes must keep the least spacing that their offsets imply, and a group must have made every access of its life when it leaves its slot. The design's bench may not reach inside the design and is the one that gatesim runs on netlists, so the probes stand only in the second bench, and a release does not count it.

On the unchanged RTL the counts match the schedule. In ``test=sustained`` (20 groups) each metric SRAM takes 3,840 reads and 1,280 writes, each extrinsic bank 2,560 of each and the boundary SRAM 1,200 of each. The two mutants now fail::

   BENCH FAIL boundary SRAM read of address 00: access 1 of the word by the group in slot 0, where the order is WRWR (at 549.375 ns)
   BENCH FAIL extrinsic bank 1 write of address ff while slot 3 holds no group (at 4.375 ns)

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - with the second bench
     - design's bench alone
   * - all modules
     - 29 of 30
     - 30 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 20 of 20
     - 19 of 20

The boundary chip enable held at 1 was set aside as a change to idle RAM pins before, and is now caught, so it stays in the draw and the design's bench alone shows 28 of 30. Hand-made copies of the RTL with each mutation, with a metric read before its group is loaded, and a bench copy without the probe of the 256x64 macro each made the monitor fail. The exact cycle of each access within its window is not checked, because the window grid is not seen at the ports, and the specification does not say whether an SRAM may be accessed in the cycles before a core reset acts, so the monitor allows those.
