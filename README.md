# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro clocked at 800 MHz with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts.

![placed layout](runs/images/placed.png)

The picture is the global placement of the CI run at commit bcb54ff: the metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor. The RTL is not frozen and the block is not signed off. Clock tree, routing, GDS and the whole sign-off run are the next steps.

## Targets and results

Figures come from the runs named in the last column, on the commit given there.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | `test=sustained`, commit 909f643 |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, commit 909f643 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 9 of 9 runs, coverage passed, mutants passed with 3 survivors, 3 of 3 faults caught | `make verify`, commit 909f643 |
| standard cells | about 52,000 | 87,783 after synthesis | r01 |
| setup slack at SS after placement, ideal clocks | within 5% of 1.25 ns (at least -62 ps) | -19.8 ps after detailed placement, recursion loop +34.8 ps (r05); -33.0 ps after global placement in CI (commit bcb54ff) | r05 |
| outline | width 1.3 x height, 54% starting utilization | 232.774 x 179.040 um, 54.3% planned, 52.1% placed | r05 |
| keep-out, pins, macros, layers | as the plan | all items pass | `make floorplan-check`, r05 |
| global-route overflow after placement | none | 0 | r05 |
| clock tree, routing, DRC, LVS, IR drop, power ratios, scan chains | see the specification | not run yet | |

## Open items

- The synthesized netlist has 87,783 cells against the 52,000 of the statement of work (r01). The specification's limits give 104,000 cells as the planned size, which the size check uses. Both figures are listed in signoff/pending.
- No routed layout exists, so every layout, deck, timing and power check of the sign-off tool is still open.
- The worst placed paths are the reversal buffer's read address in each engine and `met_valid` to `met_ready`; placed slack moved between -20 and -56 ps with the flow's scan enable constraint, and the scan enable net needs a buffer tree (r05).
- Three mutants survive the draw; they change nothing that a test at the ports can see (r04).

## Use

The project needs the EDA tools of this machine (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout), Python 3 with NumPy, and the sign-off tool `signoff`, which is the project's sign-off and judges every check it names. `$FLOW_HOME` must point at the OpenROAD flow scripts' `flow` folder, whose ASAP7 platform views are used where they lie.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, vector check, sign-off verification, latency and four-state checks, the flow through global placement, the floorplan check and the early sign-off run |
| `make verify` | `signoff run` on lock, design, bench, coverage, mutants and faults |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate` | the project's latency check and four-state reset check |
| `make -f flow/Makefile dpl` | synthesis to detailed placement in `build/flow` |
| `make early` | `signoff run --early` on the global placement |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | vectors (`cases/`), the latency and four-state checks, and the deliberate faults |
| `sim/` | behavioural models of the kit's clock gate and SRAMs for the project's own simulations |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement |
| `scripts/` | CI driver and the floorplan check |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
