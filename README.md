# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um, clocked at 800 MHz, with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. The DSP places 60 of them.

<img src="runs/images/final_layout.png" width="600" alt="final layout of run r16">

The picture is the final database of run r16 (commit aafc8a8), before fill. The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor, with its corridor running north to the edge. The keep-out itself is drawn in runs/images/r16_keepout.png: ten M7 supply fingers under the six M9 straps that cross it, and no signal wire in it or on M5 and M7 in the corridor.

**Release 1.0 is commit 885c9dd, signed off.** Run r15 is `make signoff` as one command on a clean checkout of that commit with an empty build folder, and `signoff run signoff/dsd_slice.toml --release` on the same build; both ended SIGNOFF PASS (runs/r15_release_1_0.rst). Release 1.0 builds from its own commit: `git worktree add ../dsd-1.0 885c9dd`, link `build/` in that folder to an empty folder, and run `make signoff` there. Its abstract gives the chip no access to the monitor.

**Release 1.1, the monitor access, is not made yet.** Commit aafc8a8 gives the monitor its supply fingers and corridor and repairs the SRAMs' hold with a margin. Run r16 built it with `make signoff` from a clean checkout and its sign-off run ended SIGNOFF PASS with 29 checks passed, the lock among them, and `signoff run --release` on the same build ended SIGNOFF PASS with 30. A make run from the working tree re-ran stages inside that build while the sign-off run was going on, so `make signoff` was stopped at its floorplan step and the remaining steps ran one by one (runs/r16_monitor_access.rst). Release 1.1 needs a `make signoff` that runs undisturbed from one clean checkout. Run r17 was that run for commit d07b580, which adds a tighter slew margin on the `scan_en` tree: SIGNOFF PASS (29) and `--release` PASS (30), but the project's views-check failed, the slow timing model reading `post_ready` 5.51 ps optimistic against the flat netlist (tolerance 5 ps), because that port's buffer stood 89 um from its pin (runs/r17_release_attempt.rst). Commit 2a459ca moves every port buffer beside its pin. Run r18 built it the same way: views-check passed (the slow model within 0.19 ps of the flat netlist at every port), and the sign-off run ended SIGNOFF FAIL on the slew at SS, 336.5 ps against 320 ps on the five loads of `g_engine[2].lane_gamma[2]`, a net that the global-route stage's incremental route made long after its last repair (runs/r18_release_attempt.rst).

## Targets and results

Figures come from run r16 (commit aafc8a8, a clean checkout with an empty build folder), unless the last column names another run. Its sign-off run is `signoff run signoff/dsd_slice.toml -j 8 --record` inside `make signoff`. The own checks after the floorplan step ran by hand in the same clone, with the same commands.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | r16 sign-off run (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, r16 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 items, 100% of lines and branches, 30 of 30 and 20 of 20 mutants with the SRAM access monitor (28 of 30 and 19 of 20 by the design's bench alone), 7 of 7 faults caught | r16 sign-off run |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 89,177 after synthesis, 85,315 logic cells and 94,647 placed cells on the routed layout | r16 |
| setup | met in both modes at every corner, extracted, 5% OCV | +25.8 ps at SS (TT +214.4, FF +292.3); shift mode +677.1 ps at SS | r16 sign-off run |
| hold | met in both modes at every corner | +8.9 ps at FF on `met_data[13]` (SS +44.4, TT +25.2), both modes; +8.9 ps before the ECO stage, which swapped no buffer for hold | r16 sign-off run |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.7% planned, 54.2% routed (13,209 um2 of cells) | r16 (goals, floorplan check) |
| monitor keep-out and corridor | free of the slice on M1 to M7 and on M5 and M7, supply fingers of legal width, the abstract open over both | no wire, via, fill or supply shape of the slice in either region but the ten 0.544 um M7 fingers and their cuts; the abstract opens M1 to M7 over the keep-out and M5 and M7 over the corridor, with the fingers as VDD and VSS pin shapes | floorplan check and views-check, r16 |
| detailed routing | no violation | 0 router violations, 0 of 94,609 signal nets open, no short | r16 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker (87 of 432 windows drawn); LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r16 sign-off run |
| IR drop | at most 3% | 2.00% (VDD), 1.85% (VSS) at the sustained workload's 66.5 mW | r16 sign-off run |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 316.2 ps at SS (limit 320 ps) on a `scan_en` branch; every port has its buffer | r16 sign-off run |
| clock-pin slew | at most 60 ps at TT | 32.0 ps | r16 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,516 flops, one lockup latch; the shift simulation passes on the final netlist | floorplan check, `make scan`, r16 |
| gated flops | at least 90% | 97.0% | `make gated-share`, r16 |
| SLVT cells | at most 32% | 0.4% of cells | `make slvt-share`, r16 |
| port registers | within 30 ps of the mean clock arrival | 25.7 ps in both modes (own check at SS); 27.6 ps in signoff's clocks check (FF) | `make port-skew`, r16 |
| keep-out, pins, macros, layers | as the plan | all 39 items pass on the final database and the abstract | floorplan check, r16 |
| idle and half-load power | at most 15% and 58% of full load | idle 5.4%, half load 53.6% of 39.9 mW of standard cells at TT, over each run's steady-state window (SRAMs' 26.6 mW left out) | `make power-ratios`, r16 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes 8 of 8 parts | `make -f flow/Makefile views-check`, r16 |

## Closed and open

Closed in commit aafc8a8 (run r16): the monitor's access through the slice (specification, section Monitor access; integration notes, section Keep-out of the thermal and process monitor), the hold that detailed routing takes from the SRAMs' inputs (the flow repairs them with 20 ps more margin, and the ECO stage swapped no buffer), and the worst-path groups of the SRAM write data, address and boundary capture. `signoff/pending` is empty.

Open:

- Release 1.1 is not made: run r16 was disturbed, run r17 failed views-check, and run r18 failed sign-off on one net's slew (above). Commit 2e82ac4 fixes that class with a repair pass after the global-route stage's incremental route, which on r18's repair database left no slew or capacitance violation and +15.0 ps of setup at the end of global route; it has not been routed yet. Run r19, `make signoff` from a clean checkout of commit 729b53a, was started at 01:42 on 22 December. Its flow, views-check (8 of 8, the slow model within 0.20 ps) and sign-off run had passed when these notes were written: SIGNOFF PASS with 29 checks passed, the lock among them, setup +12.4 ps at SS and hold +3.2 ps at FF (`post_valid`), no slew over the limit. It then ended with every step passed (16 of 16, 04:03), and `signoff run signoff/dsd_slice.toml --release` on the same build ended SIGNOFF PASS with 30 checks passed (04:10). Release 1.1 is therefore commit 729b53a, built by run r19; its record, the targets table below and the regenerated figures of the notes are not written yet, and the table still gives run r16.
- The worst slew of r16, 316.2 ps at SS against 320 ps, lay on a branch of the `scan_en` tree, which nothing but the repair's slew margin keeps from the limit. Commit d07b580 repairs the tree again with a 25% margin; in run r17 its worst net is 233.9 ps, and the block's worst slew is 311.8 ps on a data net (runs/r17_release_attempt.rst). The figures in the table below are still r16's.
- The drop at the monitor's fingers is bounded from the voltage map's cell pins beside the keep-out, and the monitor's own share is a hand estimate (integration notes, section Supply drop at the fingers).

Other limits:

- The routed layout has about 85,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the rules that stock blocks also break are not judged. The flow's deck was also run on a clip of the final GDS over the keep-out and corridor (runs/r16_monitor_access.rst).
- A release counts only the design's bench for mutants, which catches 28 of 30 and 19 of 20; the SRAM access monitor that catches the other two stands in a second bench (r04).
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes.

## Hand-off views

`make signoff` builds every view from the final database into `build/flow/views`, and `make -f flow/Makefile views` builds them alone once the flow has run. `make -f flow/Makefile views-check` reads each one back with the tool that consumes it. The integration notes (doc/integration.rst) give their use, the pin table and the known limits, and the power note (doc/power.rst) the power figures.

| view | file | made by |
|---|---|---|
| layout | `dsd_slice.gds` | KLayout from the final DEF, with the SRAMs as the kit's abstract cells |
| abstract | `dsd_slice.lef` | OpenROAD, with obstructions over the outline, open on M1 to M7 over the monitor keep-out and on M5 and M7 over its corridor, and the supply fingers as VDD and VSS pin shapes |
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
| `make -f flow/Makefile views-check`, `pin-table RUN=NAME`, `keepout-image` | the views read back by their consumers, the integration notes' pin table from the final database, and the picture of the keep-out from the final DEF |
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
