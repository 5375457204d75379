Runs
====

One row per run that decided something. Slack is at SS with ideal clocks until the clock tree exists. Area is the standard-cell area without the 9,129 um2 of SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - 909f643
     - synthesis
     - 
     - 
     - not run
     - 
     - not run
     - 11,181
   * - r05 trial placement
     - bcb54ff
     - detailed placement
     - -19.8
     - -83.7
     - not run
     - 0
     - not run
     - 12,550

Records of the runs that changed the design:

- r01: first synthesis and the engine count
- r02: posterior queue depth and the throughput figure
- r03: four-state run and the power-up reset order
- r04: extrinsic write buffer removed
- r05: trial placement at 800 MHz
