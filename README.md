# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. It is closed at 900 MHz (`clk` at 1.111 ns, configuration `dsd_slice_900`), where the DSP places 52 of them, and the same layout is signed off at 800 MHz (configuration `dsd_slice`), where it places 60.

<img src="runs/images/r24_final_layout.png" width="600" alt="final layout of run r24, release 2.0">

The picture is the final database of run r24 (release 2.0, commit e9d4f98). The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor, with its corridor running north to the edge. The keep-out itself is drawn in runs/images/r24_keepout.png: ten M7 supply fingers under the six M9 straps that cross it, and no signal wire in it or on M5 and M7 in the corridor.

**Release 2.1 is not made yet.** It adds 58 spare islands (986 cells) to the base layers of release 2.0 and makes the first functional change of the slice, ECO 1 (the extrinsic saturates to -31..+31), as a metal-only ECO on that base, in the configurations `dsd_slice_900_eco1` and `dsd_slice_eco1` (specification, section Spare cells and metal-only ECO 1). Its `make signoff` builds the base, signs it off in both base configurations, applies the ECO and signs that off in both ECO configurations. The first attempt, run r26 on a clean checkout of commit ec25654 (runs/r26_release_2_1_attempt.rst), signed the base with its spares off at both grades (SIGNOFF PASS in `dsd_slice_900` and `dsd_slice`, setup +12.5 ps at SS, hold +8.3 ps at FF). **Neither ECO configuration is signed off**: both failed signoff's routing check on four corner-spacing faults between lane 3's ECO nets and their neighbours, with every other check passed (the frozen check with no cell added, moved, resized or removed and 73 nets rerouted, equivalence with the patched RTL, gate-level simulation and the faults among them). views-check and the scan check also failed in r26, on the spare flops. The commits after ec25654 fix both own checks and route the ECO in rounds that check each splice against the router's rules. The rounds cleared three of the four faults on the development run r25's database, and the last one stayed through four rounds, so the stage now stops there; a trial that kept the wires of the data nets left 40 nets open and was taken back. None of this has run in a release run. Every other figure below is release 2.0's.

**Release 2.0 is commit e9d4f98, signed off at 900 MHz and at 800 MHz on one layout.** Run r24 is `make signoff` on a clean checkout of that commit with an empty build folder, undisturbed (runs/r24_release_2_0.rst). It built one layout at 1.111 ns, and every one of its 17 steps passed: both sign-off runs ended SIGNOFF PASS with 29 checks passed and the specification's limits compared, `dsd_slice_900` at 900 MHz and `dsd_slice` at 800 MHz, and so did every one of the project's own checks. `signoff run --release` of each configuration on the same build then ended SIGNOFF PASS with 30 checks passed, the 17 recorded figures of each compared. The commits after e9d4f98 change only documents and records. The runs on the way were r21 (trial placement), r22 (port registers 37.5 ps from the mean and cell growth 12.004%, both missed) and r23 (stopped in detailed routing when its global-route database read a port register at +33.0 ps).

**Release 1.1 is commit 729b53a, signed off at 800 MHz** by run r19, a clean-checkout `make signoff` in which every step passed and a `--release` run that ended SIGNOFF PASS (runs/r19_release_1_1.rst). It gives the monitor its supply fingers and its corridor to the north edge. **Release 1.0 is commit 885c9dd**, signed off the same way by run r15 (runs/r15_release_1_0.rst). Its abstract gives the chip no access to the monitor. Both have the outline, macro and pin positions of release 2.0, and their constraints time `clk` at 1.25 ns only.

Each release builds from its own commit: `git worktree add ../dsd-1.1 729b53a` (or `885c9dd` for release 1.0, `e9d4f98` for release 2.0), link `build/` in that folder to an empty folder or leave it absent, and run `make signoff` there (release 2.0 took 2 h 56 min on 15 cores and 48 GB in run r24, with detailed routing at up to 35.4 GB; release 1.1 took 2 h 20 min in run r19, release 1.0 about 3 h 30 min in run r15). Then run `signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`, and for release 2.0 also `signoff run signoff/dsd_slice_900.toml --release --out build/signoff/release_900 -j 8`.

## Targets and results

Figures come from run r24 (commit e9d4f98, release 2.0), a clean checkout with an empty build folder, at 900 MHz unless a row says otherwise. Its sign-off runs are `signoff run signoff/dsd_slice_900.toml -j 8 --record` and `signoff run signoff/dsd_slice.toml -j 8 --record` inside `make signoff`, and the own checks are the later steps of the same `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,193 M symbols/s at 900 MHz, 1,040 at 800 MHz | 1,199.0 M symbols/s at 1.111 ns, 1,066.7 at 1.25 ns | r24 sign-off runs (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, r24 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 bench runs, 100% of 465 lines and 162 branches, 30 of 30 and 20 of 20 mutants with the second bench (27 of 30 and 19 of 20 by the design's bench alone), 8 of 8 faults caught | r24 sign-off runs |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 85,507 after synthesis, 82,647 logic cells and 92,708 placed cells on the routed layout | r24 |
| setup | met in both modes at every corner, extracted, 5% OCV | +19.7 ps at SS (TT +166.2, FF +219.3), into `boundary_best[11]` of engine 0; shift mode +575.2 ps at SS; +158.7 ps at SS at 800 MHz | r24 sign-off runs |
| hold | met in both modes at every corner | +8.3 ps at FF from `met_data[65]` into `u_metric_loader.g_queue[1].value[65]` (SS +29.9, TT +19.7), both modes; met before the ECO stage, which swapped no cell | r24 sign-off runs |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.0% planned, 53.8% routed (13,053 um2 of cells); cells and taps grew 11.5% after scan (allowance 12%) | r24 (goals, floorplan check) |
| monitor keep-out and corridor | free of the slice on M1 to M7 and on M5 and M7, supply fingers of legal width, the abstract open over both | no wire, via, fill or supply shape of the slice in either region but the ten 0.544 um M7 fingers and their 1,440 cuts; the abstract opens M1 to M7 over the keep-out and M5 and M7 over the corridor, with the fingers as VDD and VSS pin shapes | floorplan check and views-check, r24 |
| detailed routing | no violation | 0 router violations, 0 of 92,672 signal nets open, no short; 62 min at a peak of 35.4 GB | r24 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker; LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r24 sign-off runs |
| IR drop | at most 3% | 2.23% (VDD), 2.03% (VSS) at the sustained workload's 70.7 mW; 1.99% and 1.81% at 800 MHz (63.0 mW) | r24 sign-off runs |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 289.4 ps at SS (limit 320 ps); every port has its buffer, beside its pin | r24 sign-off run |
| clock-pin slew | at most 60 ps at TT | 34.6 ps | r24 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,597 to 1,598 flops, one lockup latch; the shift simulation passes on the final netlist | floorplan check, `make scan`, r24 |
| gated flops | at least 90% | 97.1% | `make gated-share`, r24 |
| SLVT cells | at most 32% | 1.0% of cells (LVT 2.9%) | `make slvt-share`, r24 |
| port registers | within 30 ps of the mean clock arrival | 18.5 ps in both modes (own check at SS, and signoff's clocks check) | `make port-skew`, r24 |
| keep-out, pins, macros, layers | as the plan | every item passes on the final database and the abstract | floorplan check, r24 |
| idle and half-load power | at most 15% and 58% of full load | idle 6.0%, half load 54.0% of 40.9 mW of standard cells at TT and 1.111 ns, over each run's steady-state window (SRAMs' 29.8 mW left out) | `make power-ratios`, r24 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes 10 of 10 parts; the three timing models within 0.20 ps of the flat netlist at all 952 port figures, each at its corner | `make -f flow/Makefile views-check`, r24 |

## Closed and open

Closed in release 2.0 (commit e9d4f98, run r24): the 900 MHz grade on release 1.1's outline, pins, macros and keep-out, with the boundary step moved out of the recursion loop, the links registered at the port edge, and the loop's state registers as SDFHx4 LVT (specification, section Speed grade of 900 MHz); the clock tree's delay chains, shortened by ICGx2 LVT clock gates, which took the mean arrival at SS from r22's 482.1 ps to 409.4 ps; and the port registers, balanced again after the first global route with the route's wires. `signoff/pending` is empty since the record of run r24; at commit e9d4f98 it still held r22's two rows for the own checks that r24 then met.

Open for release 2.1: the ECO configurations' routing check (four corner-spacing faults in r26; the routing rounds clear three of them on r25's database, and the fault at the pin access of `_146313_` remains), views-check and the scan check on the spare flops (fixed after r26, not yet in a release run), the `--release` runs of both ECO configurations, and the integration notes, pin table, power note and views from the ECO's final database, which stay release 2.0's until release 2.1 is made.

Open, and limits of the delivered block (release 2.0):

- Hold at FF is thin on the metric link's data inputs: +8.3 ps from `met_data[65]` against the port budget's minimum input delay of 0 ps. The worst hold at SS (+29.9 ps) and at TT (+19.7 ps) is that of `post_valid`.
- The bench applies 1.112 ns to `clk` in the 900 MHz runs, because it rounds the half period to 1 ps, so it reads 1,199.0 M symbols/s and the power ratios count cycles at that period. Sign-off times the layout at 1.111 ns.
- The drop at the monitor's fingers is bounded from the voltage map's cell pins beside the keep-out, and the monitor's own share is a hand estimate (integration notes, section Supply drop at the fingers).
- The routed layout has about 83,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the 18 rules that stock blocks also break are not judged. The flow's deck was run on a clip of the final GDS over the keep-out and corridor for run r16 (runs/r16_monitor_access.rst) and again on r24's GDS, where it marked no judged rule in either region (runs/r24_keepout_drc.rst).
- A release counts only the design's bench for mutants, which catches 27 of 30 and 19 of 20; the SRAM access monitor and the gate probe that catch the others stand in a second bench.
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes. `make scan-enable-timing` times them with the shift mode's scan port budget, and on r24's final database reads hold slack of +108.9 ps at SS and +48.4 ps at FF, with over 4.5 ns of setup slack. The `scan_en` tree's worst net (248.3 ps at SS, limit 320 ps) is slowed by its 57 loads on one route, not by its driver (runs/r24_scan_enable.rst).

## Hand-off views

The views of release 2.0 are those that run r24 built from its final database, and views-check read them back inside its `make signoff` (10 of 10 parts). `make signoff` builds every view from the final database into `build/flow/views`, and `make -f flow/Makefile views` builds them alone once the flow has run. `make -f flow/Makefile views-check` reads each one back with the tool that consumes it. The integration notes (doc/integration.rst) give their use, the pin table and the known limits, and the power note (doc/power.rst) the power figures.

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
| `make ci` | the test command of CI: model tests, vector check, sign-off verification (bench, coverage, mutants, faults), the 800 MHz bench, the patched copy's model tests and both ECO configurations' lock, design and bench, latency and four-state checks, the register-port simulation of the RTL and its bad input, the flow through detailed placement with the spare islands, the floorplan and chain check, the bad inputs of the project's own checks, and the early sign-off run |
| `make signoff` | hours: the base's flow to GDS and its views, their read-back, `signoff run --record` in both base configurations (`dsd_slice_900` at 1.111 ns and `dsd_slice` at 1.25 ns) beside `make eco1`, then the ECO's views' read-back, `signoff run --record` in both ECO configurations, and on the ECO's final database the scan shift simulation, the latency, four-state and floorplan checks and the project's checks of the targets that `signoff` does not measure |
| `make verify` | `signoff run` of `dsd_slice_900` on lock, design, bench, coverage, mutants and faults |
| `make bench-800` | `signoff run` of `dsd_slice` on lock, design and bench, at 1.25 ns |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate`, `make scan` | the latency check, the four-state reset check and the scan shift simulation of the final netlist |
| `make regport-sim`, `regport-sim-rtl`, `regport-sim-bad` | the register port under a register-port reset with inputs driven between `clk_reg` edges, on the RTL, the synthesized and the final netlist; it stands in for gatesim's `reset_reg` case (see Closed and open), and the port before its mend must fail it |
| `make clock-tree`, `port-skew`, `scan-enable-timing`, `gated-share`, `slvt-share`, `power-ratios`, `ir-sources-check` | the project's own checks on the final database; `make own-checks-bad` shows each failing on its bad input |
| `make power-units`, `make worst-paths` | the power of the three workloads by unit, and the worst setup and hold path of each group of paths |
| `make tree-slews`, `make finger-drop` | reports that judge nothing: the slews of the `scan_en` tree's nets, and the drop beside the monitor's fingers from the sign-off run's voltage maps |
| `make -f flow/Makefile final views` | synthesis to the routed database, then the hand-off views in `build/flow/views` |
| `make -f flow/Makefile views-check`, `pin-table RUN=NAME`, `keepout-image` | the views read back by their consumers, the integration notes' pin table from the final database, and the picture of the keep-out from the final DEF |
| `make early` | `signoff run --early` on the global placement |
| `make eco1` | once the base's final database stands: the patched copy's synthesis, ECO 1's layout stage on the base's final database with its views in `build/eco1/flow`, its report (`reports/eco1.txt`) and pictures, and the check of the `[frozen]` table against the stage's nets |
| `make eco1-src`, `eco1-bench`, `eco1-bench-800`, `eco1-verify` | the patched copy of the sources in `build/eco1/src`, and `signoff run` of the ECO configurations on it |
| `make eco1-frozen` | the ECO configurations' `[frozen]` table from the ECO stage's net list |

`build/` is a link to a folder under `/var/cache` on the development machine; a clean checkout builds into a plain folder. Every flow stage keeps the hashes of its inputs and is redone only when their content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice, one module per file |
| `tb/` | the self-checking bench, and the SRAM access probes of the second bench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | vectors and bad inputs (`cases/`), the latency, four-state and scan checks, and the deliberate faults |
| `eco/` | ECO 1's patch of the RTL, model and model tests, the make targets of its copy, and its faults |
| `sim/` | behavioural models of the kit's clock gate and SRAMs for the project's own simulations |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, repair, routing, ECO, final database and views |
| `scripts/` | CI and sign-off drivers, the floorplan and chain check, the views' read-back, and the checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the specification's limits, the IR source points and the pending list |
| `doc/` | specification, interface, integration notes, power note, design review |
| `runs/` | run table, run records and layout pictures |
