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
