Posterior queue depth and the throughput figure
===============================================

The first bench run of the complete RTL (commit 53cd362 with the bench of commit 1828196) failed ``test=sustained``: twelve groups took 9,408 cycles instead of 9,216, and the run printed ``FIGURE msym_per_s 1044.9``.

::

   passes are not back to back: twelve groups took 9408.0 cycles

Every pass that consumed posteriors and followed another such pass started one window late. At the pass switch the sequencer needs the first beat of the next posterior frame in the queue while the last three beats of the running pass are still there. With four entries the queue was full with those beats and one more of the running frame, so the next frame's first beat arrived one edge after the decision, and the pass waited for the next window boundary.

The queue was deepened to eight entries. The same run then printed ``FIGURE msym_per_s 1066.7`` and passed, and the slowed-sequencer fault still fails it.

.. list-table::
   :header-rows: 1

   * - run
     - posterior queue
     - cycles for 12 groups
     - M symbols/s
   * - before
     - 4 entries
     - 9,408
     - 1,044.9
   * - after (commit 1828196)
     - 8 entries
     - 9,216
     - 1,066.7

The same round fixed two more failures of the bench. ``test=idle`` and ``test=registers`` read a slot as loading as soon as the loader had chosen it, and the slot now reads loading from its first accepted word, as the interface states. ``test=reset_reg`` lost a request raised in the first ``clk_reg`` cycle after the port reset, because the port sampled the request during the synchronizer's last reset edges. A request now counts as seen low if it was low at any edge while the reset was applied.
