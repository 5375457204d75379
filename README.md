# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um, clocked at 800 MHz, with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. The DSP places 60 of them.

<img src="runs/images/final_layout.png" width="600" alt="final layout of release 1.0, run r15">

The picture is the final database of run r15, release 1.0 (commit 885c9dd), before fill. The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the empty square is the keep-out of the thermal and process monitor.

**Release 1.0 is commit 885c9dd, signed off.** Run r15 is `make signoff` as one command on a clean checkout of that commit with an empty build folder: its sign-off run `signoff run signoff/dsd_slice.toml -j 8 --record` ended SIGNOFF PASS with 29 checks passed, the lock among them, and all 16 steps of `make signoff` passed. `signoff run signoff/dsd_slice.toml --release` on the same build then ended SIGNOFF PASS with 30 checks passed (runs/r15_release_1_0.rst). Runs r13 and r14 led to it: r13, the first full run at commit fdb7eca, missed hold by 0.36 ps at FF on one SRAM's write data (runs/r13_closure_run.rst), and r14 resumed r13's build at the ECO stage of commit 885c9dd and passed (runs/r14_eco_hold_run.rst).

## Targets and results

Figures come from run r15, release 1.0 (commit 885c9dd, a clean checkout with an empty build folder), unless the last column names another run. Its sign-off run is `signoff run signoff/dsd_slice.toml -j 8 --record` inside `make signoff`; every figure below equals run r14's.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | r15 sign-off run (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, r15 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 items, 100% of lines and branches, 30 of 30 and 20 of 20 mutants with the SRAM access monitor (28 of 30 and 19 of 20 by the design's bench alone), 7 of 7 faults caught | r15 sign-off run |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 89,177 after synthesis, 85,315 logic cells and 94,327 placed cells on the routed layout | r15 |
| setup | met in both modes at every corner, extracted, 5% OCV | +14.5 ps at SS (TT +214.0, FF +289.3); shift mode +674.2 ps at SS | r15 sign-off run |
| hold | met in both modes at every corner | +2.1 ps at FF on an SRAM's write data (SS +41.7, TT +20.6), both modes | r15 sign-off run |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.7% planned, 54.1% routed (13,177 um2 of cells) | r15 (goals, `make floorplan-check`) |
| detailed routing | no violation | 0 router violations, 0 of 94,289 signal nets open, no short | r15 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker (87 of 432 windows drawn); LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r15 sign-off run |
| IR drop | at most 3% | 2.00% (VDD), 1.85% (VSS) at the sustained workload's 66.4 mW | r15 sign-off run |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 316.5 ps at SS (limit 320 ps); every port, the scan ports included, has its buffer | r15 sign-off run |
| clock-pin slew | at most 60 ps at TT | 35.7 ps | r15 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,516 flops, one lockup latch; the shift simulation passes on the final netlist | `make floorplan-check`, `make scan`, r15 |
| gated flops | at least 90% | 97.0% | `make gated-share`, r15 |
| SLVT cells | at most 32% | 0.4% of cells | `make slvt-share`, r15 |
| port registers | within 30 ps of the mean clock arrival | 22.4 ps in both modes (own check at SS); 23.2 ps in signoff's clocks check | `make port-skew`, r15 |
| keep-out, pins, macros, layers | as the plan | all items pass | `make floorplan-check`, r15 |
| idle and half-load power | at most 15% and 58% of full load | idle 5.4%, half load 53.6% of 39.8 mW of standard cells at TT, over each run's steady-state window (SRAMs' 26.6 mW left out) | `make power-ratios`, r15 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes | `make -f flow/Makefile views-check`, r15 |

## Closed and open

Closed since run r12, in release 1.0: the 144 unwired nets (the ECO keeps every wire and swaps Vt by `swapMaster` alone), the hold miss on `scan_in[6]` (the flow repairs the scan inputs against a budget 30 ps tighter than the modes'), and the hold that routing took from the SRAMs' write data in r13 (the ECO swaps BUFx2 for the delay cell of the same outline where the vias stay on the pins). `signoff/pending` is empty.

Open:

- Thin margins in release 1.0 (r15, as in r14): hold +2.1 ps at FF on `wd_in[81]` of engine 2's metric SRAM, and the worst slew 316.5 ps at SS against 320 ps. The flow keeps no margin for the hold that detailed routing takes from the SRAMs' write data (17 ps in r13); the ECO's swaps cover it in this run.

Other limits:

- The routed layout has about 85,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the 17 rules that stock blocks also break are not judged.
- A release counts only the design's bench for mutants, which catches 28 of 30 and 19 of 20; the SRAM access monitor that catches the other two stands in a second bench (r04).
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- The monitor's keep-out is open on M1 to M4, M7 and the implants in the abstract, but the slice's wiring on M5 and M6 and its supply straps on M8 and M9 cross it, so the abstract gives the chip no path from the monitor to the slice's edge (integration notes, section Keep-out of the thermal and process monitor).
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes.
- The sign-off runs of r13 and r14 ran in a clone without the specification's limits beside it, so their lock check had nothing to compare; r15's did compare them and passed.

## Hand-off views

`make signoff` builds every view from the final database into `build/flow/views`, and `make -f flow/Makefile views` builds them alone once the flow has run. `make -f flow/Makefile views-check` reads each one back with the tool that consumes it. The integration notes (doc/integration.rst) give their use, the pin table and the known limits, and the power note (doc/power.rst) the power figures.

| view | file | made by |
|---|---|---|
| layout | `dsd_slice.gds` | KLayout from the final DEF, with the SRAMs as the kit's abstract cells |
| abstract | `dsd_slice.lef` | OpenROAD, with obstructions over the outline except the monitor keep-out on the layers that the slice leaves free there |
| timing models | `dsd_slice_SS.lib`, `dsd_slice_TT.lib`, `dsd_slice_FF.lib` | OpenROAD's timing model, one session per corner, from the functional constraints without derates, loads or driving cells |
| netlist | `dsd_slice.v` | the final database, with the scan chains and the port buffers |
| parasitics | `dsd_slice.spef` | OpenROAD's extraction with the kit's one set of RC rules, which serves every corner |
| constraints | `dsd_slice_func.sdc`, `dsd_slice_shift.sdc` | the two modes, written from the final database |

## Use

The project needs the EDA tools of this machine (Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus, KLayout, `tclsh`), Python 3 with NumPy, and the sign-off tool `signoff`, which is the project's sign-off and judges every check it names. `$FLOW_HOME` must point at the OpenROAD flow scripts' `flow` folder, whose ASAP7 platform views are used where they lie.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: model tests, vector check, sign-off verification (bench, coverage, mutants, faults), latency and four-state checks, the flow through global placement, the floorplan and chain check, the bad inputs of the project's own checks, and the early sign-off run |
| `make signoff` | hours: the flow to GDS and the hand-off views, the views' read-back, `signoff run --record` on both modes at every corner, the scan shift simulation, the latency, four-state and floorplan checks, and the project's checks of the targets that `signoff` does not measure |
| `make verify` | `signoff run` on lock, design, bench, coverage, mutants and faults |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate`, `make scan` | the latency check, the four-state reset check and the scan shift simulation of the final netlist |
| `make clock-tree`, `port-skew`, `gated-share`, `slvt-share`, `power-ratios`, `ir-sources-check` | the project's own checks on the final database; `make own-checks-bad` shows each failing on its bad input |
| `make power-units`, `make worst-paths` | the power of the three workloads by unit, and the worst setup and hold path of each group of paths |
| `make -f flow/Makefile final views` | synthesis to the routed database, then the hand-off views in `build/flow/views` |
| `make -f flow/Makefile views-check`, `pin-table RUN=NAME` | the views read back by their consumers, and the integration notes' pin table from the final database |
| `make early` | `signoff run --early` on the global placement |

`build/` is a link to a folder under `/var/cache` on the development machine; a clean checkout builds into a plain folder. Every flow stage keeps the hashes of its inputs and is redone only when their content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file |
| `tb/` | the self-checking bench, and the SRAM access probes of the second bench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | vectors and bad inputs (`cases/`), the latency, four-state and scan checks, and the deliberate faults |
| `sim/` | behavioural models of the kit's clock gate and SRAMs for the project's own simulations |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, repair, routing, ECO, final database and views |
| `scripts/` | CI and sign-off drivers, the floorplan and chain check, the views' read-back, and the checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the specification's limits, the IR source points and the pending list |
| `doc/` | specification, interface, integration notes, power note, design review |
| `runs/` | run table, run records and layout pictures |
