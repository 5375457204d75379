# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro clocked at 800 MHz with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts.

![global route](runs/images/global_route.png)

The picture is the global-routed database of run r07 at commit c4c6563: the metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor. The block is not signed off. The flow now runs from synthesis through scan stitching, clock tree, repair, global and detailed routing to the final database and the hand-off views, but the first detailed routing (run r07) had not finished when these figures were taken, so there is no GDS, no extracted timing and no whole sign-off run yet. The RTL is not frozen: the freeze waits for the first routed and extracted sign-off run, which may still call for RTL changes.

## Targets and results

Figures come from the runs named in the last column, on the commit given there.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | `make verify`, commit c4c6563 |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, commit 909f643 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 100% of lines (464) and branches (161), 30 of 30 and 20 of 20 mutants with the SRAM access monitor (28 of 30 and 19 of 20 by the design's bench alone), 3 of 3 faults caught | `make verify`, r04 |
| standard cells | about 52,000 | 87,783 after synthesis (r01), 98,636 after global route (r07) | r01, r07 |
| setup slack at SS | not negative after extraction | -3.8 ps at global route with estimated parasitics (TNS -16.4 ps); not extracted yet | r07 |
| hold slack at FF | not negative after extraction | +7.4 ps at global route with estimated parasitics | r07 |
| outline | width 1.3 x height, 54% starting utilization | 232.774 x 179.040 um, 54.3% planned, 53.8% at global route | r07 |
| global-route overflow | none | 0 | r07 |
| detailed routing | no violation | not finished: 21,323 router violations after the first of its iterations | r07 |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,515 and 1,516 flops, one lockup latch; the shift simulation passes on the global-routed netlist | `make floorplan-check`, `make scan`, r07 |
| gated flops | at least 90% | 97.0% | `make gated-share`, r07 |
| SLVT cells | at most 32% | 0.5% | `make slvt-share`, r07 |
| port registers | within 30 ps of the mean clock arrival | 79.5 ps at global route (r07); 25.4 ps at global route with the balance of commit 5eb76be (r08) | `make port-skew`, r07, r08 |
| keep-out, pins, macros, layers | as the plan | all items pass | `make floorplan-check`, r07 |
| idle and half-load power | at most 15% and 58% of full load | not run: needs the routed layout | |
| IR drop | at most 3% | not run: needs the routed layout | |
| DRC, LVS | clean | not run: no GDS yet | |

## Open items

Every miss stands in `signoff/pending` with its figure, the project's own checks under keys without a colon.

- Detailed routing of the first pass did not finish in its session (r07), so every check that needs the final database, the GDS or extracted parasitics is open. The router now runs on 14 threads.
- Port registers: the tree builder's delay chains left the free register tree about 80 ps after the mean clock arrival (r07). The clock-tree stage now moves late port-register branches up the tree; in a trial run of that stage through global route the worst port register was 25.4 ps from the mean, for 7 ps less setup slack (r08). Extraction of the routed layout has yet to confirm it.
- The M8 rail over the top row reaches y = 179.11 um and the M9 straps 179.05 um, past the die's top edge at 179.04 um, so the grid script must clip them before the GDS and the abstract are judged.
- The synthesized netlist has 87,783 cells against the 52,000 of the statement of work (r01). The specification's limits give 104,000 cells as the planned size, which the size check uses.
- The SRAM access schedule is checked by a second bench of the same top, with probes bound into the SRAM macro models. It catches the two mutants that the design's bench cannot see at the ports (the pass term of the boundary store's read request stuck at 1, and the output unit's write request stuck at 1), so the draw gives 30 of 30 and 20 of 20. A release counts only the design's bench, which catches 28 of 30 and 19 of 20 (r04).
- Sign-off on the global-routed database passed placement, macros, grid, size, equivalence, the RTL comparison and the gate-level bench, and, once the lockup latch, the unread write-data bits and the register crossings were listed in the configuration, structure and crossings (r07). Timing, power and drop need the extracted routed layout.

## Use

The project needs the EDA tools of this machine (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, `tclsh`), Python 3 with NumPy, and the sign-off tool `signoff`, which is the project's sign-off and judges every check it names. `$FLOW_HOME` must point at the OpenROAD flow scripts' `flow` folder, whose ASAP7 platform views are used where they lie.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, vector check, sign-off verification (bench, coverage, mutants, faults), latency and four-state checks, the flow through global placement, the floorplan and chain check, the bad inputs of the project's own checks, and the early sign-off run |
| `make signoff` | hours: the flow to GDS and the hand-off views, `signoff run` on both modes at every corner, the scan shift simulation, the latency, four-state and floorplan checks and the project's checks of the targets that `signoff` does not measure |
| `make verify` | `signoff run` on lock, design, bench, coverage, mutants and faults |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate`, `make scan` | the latency check, the four-state reset check and the scan shift simulation of the final netlist |
| `make clock-tree`, `port-skew`, `gated-share`, `slvt-share`, `power-ratios`, `ir-sources-check` | the project's own checks on the final database; `make own-checks-bad` shows each failing on its bad input |
| `make -f flow/Makefile final views` | synthesis to the routed database, then GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/flow/views` |
| `make early` | `signoff run --early` on the global placement |

`build/` is a link to a folder under `/var/cache` on the development machine; a clean checkout builds into a plain folder. Every flow stage keeps the hashes of its inputs and is redone only when their content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | vectors and bad inputs (`cases/`), the latency, four-state and scan checks, and the deliberate faults |
| `sim/` | behavioural models of the kit's clock gate and SRAMs for the project's own simulations |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, repair, routing, final database and views |
| `scripts/` | CI and sign-off drivers, the floorplan and chain check, and the checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the specification's limits, the IR source points and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
