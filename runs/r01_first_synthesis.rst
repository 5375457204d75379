First synthesis and the engine count
====================================

The whole slice was synthesized with four engines by ``make -f flow/Makefile synth`` (RVT cells at SS, flops mapped to ``DFFHQNx1``, clock gates kept). The per-unit table comes from ``build/flow/reports/1_synth_units.txt`` of the run at commit 909f643.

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

The count is 69% above the 52,000 cells of the statement of work, whose figure assumed about 7,000 um2 of cells. The reversal buffers and the two recursions of each engine hold two thirds of the flops, and each engine's 16-entry buffer read multiplexer and two four-state recursions make up most of its logic.

The engine count stays at four. Three engines would give 0.80 G symbols/s, below the specification's goal of 1,040 M symbols/s for the sustained run, and five engines would need an eighth SRAM against the seven of the statement of work. The specification's limits set the planned size at 104,000 cells, so the synthesized netlist is within the size check's 1.5 times that figure. The gap to the statement of work's 52,000 cells is listed as an open item.
