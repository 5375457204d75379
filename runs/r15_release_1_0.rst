Release 1.0
===========

Release 1.0 is commit 885c9dd. Run r15 is ``make signoff`` as one command on a clean clone of that commit with an empty build folder, started at 04:06 and ended at 07:36, and then ``signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`` on the same build, started at 07:12 when the sign-off run inside ``make signoff`` had ended and ended at 07:47. It ran while the project's own checks of ``make signoff`` (scan simulation to IR source points) were still running; it reads none of their outputs. The clone lay beside the specification's limits, so both sign-off runs compared the lock, and both passed it.

Results
-------

- ``make signoff``: all 16 steps passed: the flow, views-check, the sign-off run, the scan shift simulation, latency, four-state, the floorplan and chain check, the clock tree, port skew in both modes, the gated-flop and SLVT shares, power ratios, power by unit, worst paths and the IR source points. The flow took 150 minutes to the views and the sign-off run 32 minutes.
- The sign-off run inside it (``-j 8 --record``): SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt, levels and record had nothing to judge (nothing is frozen, the kit has no antenna rules, no committed view is listed for rebuilding, no macro is a hardened block, and record wrote 17 figures to runs/signoff.csv, the same values as run r14's).
- ``signoff run --release``: SIGNOFF PASS with 30 checks passed, the lock and record among them (record compared the 19 figures of runs/signoff.csv with the build); frozen, antenna, rebuilt and levels had nothing to judge, for the reasons above. signoff/pending is empty.

Every figure of the sign-off run equals run r14's: setup +14.5 ps at SS (TT +214.0, FF +289.3), hold +2.1 ps at FF on ``wd_in[81]`` of engine 2's metric SRAM (SS +41.7, TT +20.6), shift mode +674.2 ps of setup at SS, clock-pin slew 35.7 ps at TT, port registers 23.2 ps from the mean, IR drop 2.00% (VDD) and 1.85% (VSS), 66.4 mW at the sustained workload, 85,315 logic cells and 94,327 placed cells in 13,177 um2, 603,472 um of wire, 0 router violations, LVS and routing clean, no judged deck marker. The project's own checks gave idle 5.4% and half load 53.6% of 39.838 mW, a gated-flop share of 97.0%, an SLVT share of 0.4%, port-register skew of 22.4 ps in both modes and 41 cycles of latency.

The flow repeated run r13's stages and r14's ECO: the router ended with 0 violations, and the ECO stage swapped the same 118 cells one Vt lower for setup and the same five BUFx2 for HB2xp67 for hold, leaving +14.5 ps of setup and +2.1 ps of hold in the flow's session. The databases of synthesis, floorplan, global and detailed placement are byte-identical to r13's; from the clock-tree stage on they are not, because its balance rounds visited the gates in another order, while the logs of the clock-tree and repair stages are the same.

Margins
-------

The release stands with two thin margins, both listed in the README: hold +2.1 ps at FF on an SRAM's write data, where no buffer on the path qualified for the ECO's swap, and the worst slew at SS, 316.5 ps against 320 ps. Routing took about 17 ps of hold from the SRAMs' write data after the global-route repair, and the flow keeps no margin for that before routing.

Against run r10
---------------

Run r10 (commit 4f88ee9) was the recorded sign-off run before the closure work. The per-unit power table before and after the gate change is in runs/r12_closure_run.rst.

=========================  ===================================  ===================================
figure                     run r10                              run r15, release 1.0
=========================  ===================================  ===================================
verdict                    OPEN, 27 passed                      PASS, 29 passed; --release PASS, 30
setup, SS                  +24.2 ps                             +14.5 ps
hold, worst corner         +10.0 ps at FF                       +2.1 ps at FF
clock-pin slew (TT)        67.4 ps, 14 pins (limit 60)          35.7 ps
port buffers               scan_in[7] without one               every port buffered
port registers (signoff)   21.8 ps                              23.2 ps
IR drop VDD / VSS          1.98% / 1.84%                        2.00% / 1.85%
power (sustained)          64.1 mW, whole run                   66.4 mW, over the window
idle / full load           8.6% whole run, 7.9% over windows    5.4% over windows
half load / full load      58.2% whole run, 56.5% over windows  53.6% over windows
hold buffers, tree / grt   1,458 / 146                          910 / 60
placed cells, cell area    93,458, 13,114 um2                   94,327, 13,177 um2
=========================  ===================================  ===================================
