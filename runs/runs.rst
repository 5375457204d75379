Runs
====

One row per run that decided something. Slack is at SS with ideal clocks until the clock tree exists, and with estimated parasitics until a routed layout is extracted. Hold is at FF. Area is the standard-cell area without the 9,129 um2 of SRAM.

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
   * - r06 scan chains and first clock tree
     - 7d990a8
     - repair after the clock tree
     - +13.5
     - 0.0
     - +20.0 (7,567 endpoints repaired)
     - 
     - not run
     - 13,854
   * - r07 first route
     - c4c6563
     - global route; detailed route stopped in its second iteration
     - -3.8
     - -16.4
     - +7.4
     - 0
     - 21,323 router violations after the first iteration
     - 13,230
   * - r08 port-register balance, trial
     - c4c6563 with a trial balance script
     - global route
     - -4.0
     - -17.7
     - +14.6
     - 0
     - not run
     - 13,243
   * - r08 port-register balance, second trial
     - 5eb76be
     - global route
     - -10.6
     - -45.5
     - +5.9
     - 0
     - not run
     - 13,253
   * - r09 first routed layout and sign-off run
     - 1846927, fill of d4abab9
     - GDS and views; whole sign-off run
     - +18.1 (signoff, extracted)
     - 0.0
     - +6.2 (functional); -314 in shift
     - 0
     - 0 router violations; 3,365 deck markers
     - 13,170
   * - r10 sign-off fixes
     - 4f88ee9
     - GDS and views; whole sign-off run
     - +24.2 (signoff, extracted)
     - 0.0
     - +10.0
     - 0
     - 0 router violations; no judged deck marker
     - 13,114
   * - r11 closure attempt, split engine gates
     - 3795698
     - global route; stopped in detailed routing
     - -60.5
     - -623.9
     - +14.2
     - 0
     - not run
     - 13,403
   * - r12 closure run, one engine gate
     - 7c88b7d, ECO onwards cb50681
     - GDS and views; whole sign-off run (SIGNOFF FAIL)
     - +15.9 (signoff, 144 nets unwired)
     - 0.0
     - -4.4 at SS on scan_in[6]
     - 0
     - 0 router violations; 144 open nets; no judged deck marker
     - 13,177
   * - r13 closure run from a clean checkout
     - fdb7eca
     - GDS and views; whole sign-off run (SIGNOFF FAIL)
     - +14.5
     - 0.0
     - -0.36 on an SRAM's write data
     - 0
     - 0 router violations; no judged deck marker
     - 13,177
   * - r14 r13 resumed at the ECO stage
     - 885c9dd
     - GDS and views; whole sign-off run (SIGNOFF PASS)
     - +14.5
     - 0.0
     - +2.1
     - 0
     - 0 router violations; no judged deck marker
     - 13,177
   * - r15 release 1.0 from a clean checkout
     - 885c9dd
     - GDS and views; whole sign-off run (SIGNOFF PASS) and --release
     - +14.5
     - 0.0
     - +2.1
     - 0
     - 0 router violations; no judged deck marker
     - 13,177
   * - r16 monitor access from a clean checkout, build disturbed
     - aafc8a8
     - GDS and views; whole sign-off run (SIGNOFF PASS) and --release
     - +25.8
     - 0.0
     - +8.9
     - 0
     - 0 router violations; no judged deck marker
     - 13,209
   * - r17 release attempt with the scan_en slew margin
     - d07b580
     - GDS and views; whole sign-off run (SIGNOFF PASS) and --release; views-check failed
     - +16.1
     - 0.0
     - +8.9
     - 0
     - 0 router violations; no judged deck marker
     - 13,211
   * - r18 release attempt with the port buffers at their pins
     - 2a459ca
     - GDS and views; whole sign-off run (SIGNOFF FAIL, slew at SS on one net)
     - +10.1
     - 0.0
     - +3.3
     - 0
     - 0 router violations; no judged deck marker
     - 13,211
   * - r19 release 1.1 from a clean checkout
     - 729b53a
     - GDS and views; whole sign-off run (SIGNOFF PASS) and --release; every step of make signoff passed
     - +12.4
     - 0.0
     - +3.2
     - 0
     - 0 router violations; no judged deck marker
     - 13,214
   * - r20 rebuild of release 1.1 from a later commit
     - 5bd2ee1
     - GDS and views; whole sign-off run (SIGNOFF PASS) and --release; every step of make signoff passed, databases equal to r19's
     - +12.4
     - 0.0
     - +3.2
     - 0
     - 0 router violations; no judged deck marker
     - 13,214
   * - r21 trial placement at 900 MHz
     - 03b68d3
     - detailed placement, 1.111 ns
     - -4.5
     - -10.1
     - not run
     - 0
     - not run
     - 12,468
   * - r22 full run at 900 MHz
     - 03b68d3
     - sign-off of both grades
     - +12.8
     - 0.0
     - +4.3
     - 0
     - 0 router violations; no judged deck marker
     - 13,112
   * - r23 attempt with the shorter clock tree
     - c06d871
     - detailed routing, stopped
     - +14.7
     - 0.0
     - not run
     - 0
     - not run
     - 13,224
   * - r24 release 2.0 from a clean checkout
     - e9d4f98
     - sign-off of both grades and --release
     - +19.7
     - 0.0
     - +8.3
     - 0
     - 0 router violations; no judged deck marker
     - 13,053
   * - r25 base with spare islands (development tree)
     - 638af71 (flow), later ECO stages
     - sign-off of both base grades; ECO 1 stage trials
     - +12.4
     - 0.0
     - +8.2
     - 0
     - 0 router violations; ECO trials as in the r26 record
     - 13,168
   * - r26 release 2.1, first attempt, from a clean checkout
     - ec25654
     - make signoff, 18 of 23 steps
     - +12.5
     - 0.0
     - +8.3
     - 0
     - base clean; ECO: 4 Corner Spacing faults on lane 3's nets
     - 13,168
   * - r27 register-port mend, from a clean checkout
     - 3589125
     - stopped after detailed placement
     - 
     - 
     - not run
     - 
     - not run
     - 
   * - r28 register-port mend and ECO 1, from a clean checkout
     - 513a956
     - make signoff; every sign-off run SIGNOFF OPEN on gatesim's reset_reg (tool item)
     - +16.0
     - 0.0
     - +12.4
     - 0
     - 0 router violations; ECO routing clean in its third round
     - 13,163
   * - r29 register-port mend signed off, port registers balanced after routing, from a clean checkout
     - 4eada1b
     - make signoff, 34 of 35 steps; both base configurations and dsd_slice_eco1 SIGNOFF PASS, dsd_slice_900_eco1 stopped by the out-of-memory killer and SIGNOFF PASS with 30 checks passed when run again on the same build
     - +13.7
     - 0.0
     - +12.4
     - 0
     - 0 router violations; ECO routing clean in its third round
     - 13,163

Records of the runs that changed the design:

- r01: first synthesis and the engine count
- r02: posterior queue depth and the throughput figure
- r03: four-state run and the power-up reset order
- r04: extrinsic write buffer removed
- r05: trial placement at 800 MHz
- r06: scan chains and the first clock tree
- r07: first pass to global route, and detailed routing cut short
- r08: port registers pulled to the mean arrival (trial)
- r09: first routed layout and first whole sign-off run
- r10: the fixes of r09 rebuilt from synthesis, and the sign-off run that is recorded
- r11: closure attempt from a clean checkout with split engine gates, stopped at global route
- r12: closure run from a clean checkout; power, clock slew and port buffers met, ECO left 144 nets unwired
- r13: closure run from a clean checkout with the ECO's Vt swaps that keep the wires; one hold miss of 0.36 ps at FF
- r14: r13 resumed at the ECO stage with the hold swaps; SIGNOFF PASS
- r15: release 1.0, make signoff from a clean checkout of 885c9dd and the --release run
- r16: monitor access, make signoff from a clean checkout of aafc8a8, stopped at its floorplan step after a make run from another tree re-ran stages in its build; not release 1.1
- r17: make signoff from a clean checkout of d07b580, undisturbed; SIGNOFF PASS and --release PASS, views-check failed on post_ready's model figure; not release 1.1
- r18: make signoff from a clean checkout of 2a459ca, undisturbed; views-check passed, SIGNOFF FAIL on the slew of g_engine[2].lane_gamma[2] (336.5 ps against 320 ps at SS); not release 1.1
- r19: release 1.1, make signoff from a clean checkout of 729b53a, undisturbed, every step passed, and the --release run
- r20: make signoff from a clean checkout of 5bd2ee1 (release 1.1 with views-check at every corner), every step passed, --release PASS, every database byte-identical to r19's
- r21: trial placement at 900 MHz; recursion loop +145.7 ps and boundary step +78.6 ps at detailed placement
- r22: make signoff from a clean checkout of 03b68d3 at 900 MHz; SIGNOFF PASS in both configurations, port-register skew (37.5 ps) and the cell growth after scan (12.004%) missed; not release 2.0
- r23: make signoff from a clean checkout of c06d871 (shorter clock tree), stopped in detailed routing after its global-route database gave a port register at +33.0 ps with the route's wires; not release 2.0
- r24: release 2.0, make signoff from a clean checkout of e9d4f98 (the port registers balanced again at global route), undisturbed, every step passed in both configurations, and the --release runs
- r25: development run of the base with 58 spare islands (not a release); SIGNOFF PASS in both base configurations, and the ECO stage's trials on its final database (equivalence, frozen and placement passed; routing rounds clean on the third)
- r26: first attempt at release 2.1, make signoff from a clean checkout of ec25654; the base SIGNOFF PASS at both grades, both ECO configurations SIGNOFF FAIL on four corner-spacing faults of the ECO's routing, views-check and the scan check failed on the spare flops; not release 2.1
- r27: make signoff from a clean checkout of 3589125 (the register-port mend), stopped after detailed placement: gatesim's reset_reg case fails on any netlist in signoff's simulator, and the [frozen] table named release 2.0's nets
- r28: make signoff from a clean checkout of 513a956; the base and ECO 1 SIGNOFF OPEN at both grades on gatesim's reset_reg alone (a tool item), ECO routing, frozen and equivalence passed, the port registers 32.4 ps from the mean against 30 ps; not release 2.1
- r29: make signoff from a clean checkout of 4eada1b (the corrected reset_reg case, the port registers balanced in the ECO stage after routing); every step passed but the sign-off run of dsd_slice_900_eco1, which the out-of-memory killer stopped while the base's --release runs ran beside it, and which SIGNOFF PASS with 30 checks passed when run again on the same build; port registers 19.7 ps; not release 2.1
