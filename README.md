# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. Main closes it at 900 MHz (`clk` at 1.111 ns, configuration `dsd_slice_900`), where the DSP places 52 of them, and the same layout is judged at 800 MHz (configuration `dsd_slice`), where it places 60.

<img src="runs/images/final_layout.png" width="600" alt="final layout of run r19, release 1.1">

The picture is the final database of run r19 (release 1.1, commit 729b53a), before fill. The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor, with its corridor running north to the edge. The keep-out itself is drawn in runs/images/r19_keepout.png: ten M7 supply fingers under the six M9 straps that cross it, and no signal wire in it or on M5 and M7 in the corridor.

**The 900 MHz grade (release 2.0) is not released yet.** Run r22 is `make signoff` on a clean checkout of commit 03b68d3 with an empty build folder, undisturbed (runs/r22_release_2_0.rst). It built one layout at 1.111 ns, and both sign-off runs ended SIGNOFF PASS with 29 checks passed and the lock compared: `dsd_slice_900` at 900 MHz (setup +12.8 ps at SS, hold +4.3 ps at FF, IR 2.23%, 71.0 mW) and `dsd_slice` at 800 MHz on the same build. Two of the project's own checks missed, so `make signoff` did not pass every step and release 2.0 is not made: the port registers stand 37.5 ps from the mean clock arrival against the specification's 30 ps, and the cells grew 12.004% after scan against the outline's 12% sizing allowance. Both stand in signoff/pending with their figures. `signoff run signoff/dsd_slice_900.toml --release` on the same build ended SIGNOFF PASS with 30. The trial placement before it is run r21 (runs/r21_trial_placement_900.rst).

**Release 1.1 is commit 729b53a, signed off at 800 MHz.** Run r19 is `make signoff` as one command on a clean checkout of that commit with an empty build folder, undisturbed: every one of its 16 steps passed, and its sign-off run ended SIGNOFF PASS with 29 checks passed, the specification's limits compared. `signoff run signoff/dsd_slice.toml --release` on the same build ended SIGNOFF PASS with 30 (runs/r19_release_1_1.rst). Release 1.1 gives the monitor its supply fingers and its corridor to the north edge, and its abstract opens both to the chip; the RTL, the outline, the macro and pin positions and the specification's limits are those of release 1.0.

**Release 1.0 is commit 885c9dd**, signed off the same way by run r15 (runs/r15_release_1_0.rst). Its abstract gives the chip no access to the monitor.

Each release builds from its own commit: `git worktree add ../dsd-1.1 729b53a` (or `885c9dd` for release 1.0), link `build/` in that folder to an empty folder or leave it absent, and run `make signoff` there (release 1.1 took 2 h 20 min on 15 cores and 48 GB in run r19, with detailed routing at up to 37 GB; release 1.0 took about 3 h 30 min in run r15), then `signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`.

## Targets and results

Figures come from run r19 (commit 729b53a, release 1.1), a clean checkout with an empty build folder: its sign-off run is `signoff run signoff/dsd_slice.toml -j 8 --record` inside `make signoff`, and the own checks are the later steps of the same `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | r19 sign-off run (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, r19 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 16 of 16 bench items, 100% of lines and branches, 30 of 30 and 20 of 20 mutants with the SRAM access monitor (28 of 30 and 19 of 20 by the design's bench alone), 7 of 7 faults caught | r19 sign-off run and `--release` |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 89,177 after synthesis, 85,315 logic cells and 94,678 placed cells on the routed layout | r19 |
| setup | met in both modes at every corner, extracted, 5% OCV | +12.4 ps at SS (TT +211.5, FF +288.3), into `boundary_raw[0]` of engine 3; shift mode +676.6 ps at SS | r19 sign-off run |
| hold | met in both modes at every corner | +3.2 ps at FF from `post_valid` into `u_prior.queue_write[0]` (SS +26.7, TT +10.9), both modes; met before the ECO stage, which swapped no cell | r19 sign-off run |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.7% planned, 54.2% routed (13,214 um2 of cells) | r19 (goals, floorplan check) |
| monitor keep-out and corridor | free of the slice on M1 to M7 and on M5 and M7, supply fingers of legal width, the abstract open over both | no wire, via, fill or supply shape of the slice in either region but the ten 0.544 um M7 fingers and their cuts; the abstract opens M1 to M7 over the keep-out and M5 and M7 over the corridor, with the fingers as VDD and VSS pin shapes | floorplan check and views-check, r19 |
| detailed routing | no violation | 0 router violations, 0 of 94,640 signal nets open, no short; 55 min at a peak of 36.8 GB | r19 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker (87 of 432 windows drawn); LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r19 sign-off run |
| IR drop | at most 3% | 2.00% (VDD), 1.85% (VSS) at the sustained workload's 66.5 mW | r19 sign-off run |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 267.8 ps at SS (limit 320 ps); every port has its buffer, beside its pin | r19 sign-off run |
| clock-pin slew | at most 60 ps at TT | 32.0 ps | r19 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,516 flops, one lockup latch; the shift simulation passes on the final netlist | floorplan check, `make scan`, r19 |
| gated flops | at least 90% | 97.0% | `make gated-share`, r19 |
| SLVT cells | at most 32% | 0.5% of cells | `make slvt-share`, r19 |
| port registers | within 30 ps of the mean clock arrival | 25.2 ps in both modes (own check at SS, and signoff's clocks check) | `make port-skew`, r19 |
| keep-out, pins, macros, layers | as the plan | every item passes on the final database and the abstract | floorplan check, r19 |
| idle and half-load power | at most 15% and 58% of full load | idle 5.4%, half load 53.6% of 39.9 mW of standard cells at TT, over each run's steady-state window (SRAMs' 26.6 mW left out) | `make power-ratios`, r19 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes 8 of 8 parts inside r19's `make signoff`; the slow model within 0.20 ps of the flat netlist at all 948 port figures. On r19's views, views-check of commit cd85974 passes 10 of 10 parts, the fast and typical models within 0.21 and 0.20 ps of the flat netlist at their corners | `make -f flow/Makefile views-check`, r19 |

## Closed and open

Closed in release 1.1 (commit 729b53a, run r19): the monitor's access through the slice (specification, section Monitor access; integration notes, section Keep-out of the thermal and process monitor); the hold that detailed routing takes from the SRAMs' inputs (the flow repairs them with 20 ps more margin, and the routed design meets hold before the ECO stage, which swapped nothing against release 1.0's five buffers); the slew of the `scan_en` tree (repaired with a 25% margin); the port buffers beside their pins, so that the timing models agree with the flat netlist; a repair after the global-route stage's incremental route, which fixed the slew miss of run r18; and the worst-path groups of the SRAM write data, address and boundary capture. `signoff/pending` was empty at release 1.1.

Open at 900 MHz on main, from run r22 (commit 03b68d3):

- The port registers stand 37.5 ps from the mean clock arrival at SS in both modes, against the 30 ps of the specification (release 1.1: 25.2 ps). The worst is a scan chain's end register behind an LLR lane's stage gate. Commit b117750 puts the clock gates on ICGx2 LVT, which shortened the tree by 38.7 ps at SS on release 1.1's RTL and kept every group positive through global route on commit b28f0ff, but no full run has judged it.
- The cells and taps grew 12.004% after scan against the 12% allowance with which the frozen outline was sized (54.0% utilization).
- Chain 7's scan input counted from `clk` in r22's constraints. The flow, which frees `scan_en`, read -59.3 ps on it at global route, and sign-off passed it. Commit b117750 counts it from `clk_reg`.
- The power note and the integration notes' tables are still release 1.1's.

| figure, run r22 | 900 MHz (`dsd_slice_900`) | 800 MHz (`dsd_slice`), same build |
|---|---|---|
| verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| setup, hold | +12.8 ps SS, +4.3 ps FF | +151.8 ps SS, +4.3 ps FF |
| throughput | 1,199.0 M symbols/s (floor 1,193) | 1,066.7 M symbols/s (floor 1,040) |
| IR drop | 2.23% VDD, 2.03% VSS | 1.99% |
| power | 71.0 mW; idle 6.4%, half load 54.2% of 41.184 mW of standard cells | 63.2 mW |
| cells | 93,271 placed, 13,112 um2 | the same layout |
| worst slew, clock-pin slew | 307.4 ps SS, 44.2 ps TT | 44.2 ps clock-pin slew |

Open, and limits of the delivered block (release 1.1):

- Hold at FF is thin on one input port: +3.2 ps from `post_valid`, whose data path (62.8 ps) is short against the 49.4 ps by which its capture register is clocked after the reference register of the port budget with 5% derates. Without derates the path has +32.0 ps: the two clock branches part at the port, and the derates on them take 25.6 ps (runs/r19_release_1_1.rst, section Hold).
- The drop at the monitor's fingers is bounded from the voltage map's cell pins beside the keep-out, and the monitor's own share is a hand estimate (integration notes, section Supply drop at the fingers).
- The routed layout has about 85,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the 18 rules that stock blocks also break are not judged. The flow's deck was run on a clip of the final GDS over the keep-out and corridor for run r16 (runs/r16_monitor_access.rst), and not again for run r19.
- A release counts only the design's bench for mutants, which catches 28 of 30 and 19 of 20; the SRAM access monitor that catches the other two stands in a second bench (r04).
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes.
- views-check in release 1.1's own commit compares only the slow timing model with the flat netlist. Commit cd85974 compares every corner's model at its corner; run r20, `make signoff` from a clean checkout of 5bd2ee1, ran it inside `make signoff` and passed 10 of 10 parts (runs/r20_rebuild_of_main.rst).

The runs that led from release 1.0 to release 1.1 are r16 (build disturbed), r17 (views-check failed on `post_ready`), r18 (SIGNOFF FAIL on one net's slew) and r19, each with its record in runs/. Run r20 rebuilt release 1.1 from the later commit 5bd2ee1: every step of `make signoff` passed, `--release` ended SIGNOFF PASS with 30, and every database from synthesis to the final one, the GDS, LEF, netlist and timing models are byte-identical to r19's, so every figure above holds for main as of that commit.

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
| `make signoff` | hours: the flow to GDS and the hand-off views, the views' read-back, `signoff run --record` in both configurations (`dsd_slice_900` at 1.111 ns and `dsd_slice` at 1.25 ns), each on both modes at every corner, the scan shift simulation, the latency, four-state and floorplan checks, and the project's checks of the targets that `signoff` does not measure |
| `make verify` | `signoff run` of `dsd_slice_900` on lock, design, bench, coverage, mutants and faults |
| `make bench-800` | `signoff run` of `dsd_slice` on lock, design and bench, at 1.25 ns |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate`, `make scan` | the latency check, the four-state reset check and the scan shift simulation of the final netlist |
| `make clock-tree`, `port-skew`, `gated-share`, `slvt-share`, `power-ratios`, `ir-sources-check` | the project's own checks on the final database; `make own-checks-bad` shows each failing on its bad input |
| `make power-units`, `make worst-paths` | the power of the three workloads by unit, and the worst setup and hold path of each group of paths |
| `make tree-slews`, `make finger-drop` | reports that judge nothing: the slews of the `scan_en` tree's nets, and the drop beside the monitor's fingers from the sign-off run's voltage maps |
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
