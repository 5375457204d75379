# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. It is closed at 900 MHz (`clk` at 1.111 ns, configuration `dsd_slice_900`), where the DSP places 52 of them, and the same layout is judged at 800 MHz (configuration `dsd_slice`), where it places 60.

<img src="runs/images/r28_final_layout.png" width="600" alt="final layout of run r28">

The picture is the base's final database of run r28 (commit 513a956), which has the floorplan of release 2.0. The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor, with its corridor running north to the edge. The keep-out itself is drawn in runs/images/r24_keepout.png: ten M7 supply fingers under the six M9 straps that cross it, and no signal wire in it or on M5 and M7 in the corridor.

**The current layout, run r28 (commit 513a956), is not signed off: each of its four configurations ended SIGNOFF OPEN on one tool item, and the port registers miss their 30 ps by 2.4 ps.** Run r28 is `make signoff` on a clean checkout of 513a956 with an empty build folder, undisturbed (runs/r28_regport_mend.rst). Its base is release 2.0's design with 58 spare islands (986 cells) in the base layers and the mended register port, which acknowledges a completion only while `reg_req` is high (specification, section Register port). Release 2.0's port raised `reg_ack` while `reg_req` was low when `rst_reg_n` and `reg_req` fell together during an access. On that base the run applied ECO 1, the first functional change of the slice as a metal-only ECO on spare cells (the extrinsic saturates to -31..+31; specification, section Spare cells and metal-only ECO 1). `dsd_slice_900` and `dsd_slice` on the base, and `dsd_slice_900_eco1` and `dsd_slice_eco1` on the ECO, each passed every other check: 28 on the base and 29 on the ECO, with routing clean after the ECO's third routing round and the frozen check passed (no cell added, moved, resized or removed, 73 nets rerouted). The open item is gatesim's `reset_reg` case on the synthesized and the final netlist, which the locked bench cannot pass on any netlist in signoff's simulator: the bench drops `reg_req` by a nonblocking assignment at the `clk_reg` edge at which the completion may arrive, and Verilator lets the bench's monitor read the new value there while a netlist's flops read the old one, so an acknowledge raised while `reg_req` was still high is read as raised while it was low. The case passes on the RTL. It stands in `signoff/pending` as a tool item, and `make regport-sim` stands in for it: it drives the inputs between edges, passes on the RTL and on both netlists of r28, and fails on the port before the mend. For the same reason the mutants check simulates the register port as written, with no mutant inside it. The project's own check of the port registers failed in both modes: the first flop of scan chain 0 arrives 32.4 ps after the mean (see Closed and open). Release 2.1 (the spare islands and ECO 1, signed off at both grades) is therefore not made.

**Release 2.0 is commit e9d4f98, signed off at 900 MHz and at 800 MHz on one layout, and its register port has the fault above.** Run r24 is `make signoff` on a clean checkout of that commit with an empty build folder, undisturbed (runs/r24_release_2_0.rst). It built one layout at 1.111 ns, and every one of its 17 steps passed: both sign-off runs ended SIGNOFF PASS with 29 checks passed and the specification's limits compared, `dsd_slice_900` at 900 MHz and `dsd_slice` at 800 MHz, and so did every one of the project's own checks. `signoff run --release` of each configuration on the same build then ended SIGNOFF PASS with 30 checks passed, the 17 recorded figures of each compared. The runs on the way were r21 (trial placement), r22 (port registers 37.5 ps from the mean and cell growth 12.004%, both missed) and r23 (stopped in detailed routing when its global-route database read a port register at +33.0 ps).

**Release 1.1 is commit 729b53a, signed off at 800 MHz** by run r19, a clean-checkout `make signoff` in which every step passed and a `--release` run that ended SIGNOFF PASS (runs/r19_release_1_1.rst). It gives the monitor its supply fingers and its corridor to the north edge. **Release 1.0 is commit 885c9dd**, signed off the same way by run r15 (runs/r15_release_1_0.rst). Its abstract gives the chip no access to the monitor. Both have the outline, macro and pin positions of release 2.0, and their constraints time `clk` at 1.25 ns only.

Each release builds from its own commit: `git worktree add ../dsd-1.1 729b53a` (or `885c9dd` for release 1.0, `e9d4f98` for release 2.0), link `build/` in that folder to an empty folder or leave it absent, and run `make signoff` there (release 2.0 took 2 h 56 min on 15 cores and 48 GB in run r24, with detailed routing at up to 35.4 GB; release 1.1 took 2 h 20 min in run r19, release 1.0 about 3 h 30 min in run r15). Then run `signoff run signoff/dsd_slice.toml --release --out build/signoff/release -j 8`, and for release 2.0 also `signoff run signoff/dsd_slice_900.toml --release --out build/signoff/release_900 -j 8`. The current layout is rebuilt the same way from the newest commit, whose flow inputs are those of 513a956: `make signoff` took 3 h 57 min in run r28, with detailed routing at up to 36.2 GB.

## Targets and results

Figures come from run r28 (commit 513a956), a clean checkout with an empty build folder, on the base at 900 MHz unless a row says otherwise. Its sign-off runs are `signoff run signoff/dsd_slice_900.toml -j 6 --record` and `signoff run signoff/dsd_slice.toml -j 5 --record` inside `make signoff`, and the own checks are the later steps of the same `make signoff`, on the base's final database. A row marked "open" is not met in sign-off.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,193 M symbols/s at 900 MHz, 1,040 at 800 MHz | 1,199.0 M symbols/s at 1.111 ns, 1,066.7 at 1.25 ns | r28 sign-off runs (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, r28 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 bench runs, 100% of 465 lines and 164 branches, 30 of 30 and 20 of 20 mutants with the second bench (90% of each by the design's bench alone), with no mutant inside the register port (see Closed and open), 8 of 8 faults caught | r28 sign-off runs |
| gate-level simulation | every bench run passes on the synthesized and the final netlist | open: 22 of 24; `reset_reg` fails on both netlists from every start, a fault of the simulation (see Closed and open). `make regport-sim` passes on the RTL and both netlists | r28 sign-off runs, `make regport-sim` on r28's netlists |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 85,471 after synthesis, 82,617 logic cells and 93,525 placed cells (986 of them spares) on the routed layout | r28 |
| setup | met in both modes at every corner, extracted, 5% OCV | +16.0 ps at SS (TT +156.0, FF +220.7); shift mode +571.8 ps at SS; +155.0 ps at SS at 800 MHz | r28 sign-off runs |
| hold | met in both modes at every corner | +12.4 ps at FF from `u_prior.prior1[3]` into `g_engine[0].u_engine.entry_write[3]` (SS +36.3, TT +25.2, both from `post_valid`), both modes | r28 sign-off runs |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.1% routed (13,163.1 um2 of cells with the spares); cells and taps grew 11.5% after scan (allowance 12%), the spares apart | r28 (goals, floorplan check) |
| monitor keep-out and corridor | free of the slice on M1 to M7 and on M5 and M7, supply fingers of legal width, the abstract open over both | as in release 2.0: no wire, via, fill or supply shape of the slice in either region but the ten 0.544 um M7 fingers; the abstract opens M1 to M7 over the keep-out and M5 and M7 over the corridor | floorplan check and views-check, r28 |
| detailed routing | no violation | 0 router violations, 0 of 92,553 signal nets open, no short; 63 min at a peak of 36.2 GB | r28 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker (44,171 markers of stock rules); LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r28 sign-off runs |
| IR drop | at most 3% | 2.23% (VDD), 2.03% (VSS) at the sustained workload's 70.5 mW; 1.99% (VDD) at 800 MHz (62.8 mW) | r28 sign-off runs |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 282 ps at SS (limit 320 ps); every port has its buffer | r28 sign-off run |
| clock-pin slew | at most 60 ps at TT | 35.7 ps | r28 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,597 to 1,598 flops, one lockup latch, the 58 spare flops outside them; the shift simulation passes on the final netlist | floorplan check, `make scan`, r28 |
| gated flops | at least 90% | 97.1%, the spare flops not counted | `make gated-share`, r28 |
| SLVT cells | at most 32% | 1.0% of cells (LVT 2.9%), the spares not counted | `make slvt-share`, r28 |
| port registers | within 30 ps of the mean clock arrival | open: 32.4 ps in both modes, the first flop of scan chain 0 behind `scan_in[0]`; every register of the links and the register port within 11.9 ps; signoff's clocks check passes at its own 55.6 ps bound | `make port-skew`, r28 |
| keep-out, pins, macros, layers | as the plan | every item passes on the final database and the abstract | floorplan check, r28 |
| idle and half-load power | at most 15% and 58% of full load | idle 6.0%, half load 54.1% of 40.7 mW of standard cells at TT and 1.111 ns, over each run's steady-state window (SRAMs' 29.8 mW left out) | `make power-ratios`, r28 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes 10 of 10 parts on the base and on the ECO; the three timing models within 0.21 ps of the flat netlist at all 952 port figures, each at its corner | `make -f flow/Makefile views-check`, r28 |
| ECO 1 | metal-only, no cell added, moved, resized or removed; `ext_llr` and the stored extrinsic in -31..+31 | 16 spares from 9 islands, 73 nets rerouted, 133.9 um of wire added; frozen, equivalence, routing and faults pass in both ECO configurations, each SIGNOFF OPEN with 29 passed (open: gatesim's `reset_reg`); the worst of the eight changed endpoints went from 363.7 to 228.0 ps of setup at SS at 1.111 ns | r28 (`make eco1`, ECO sign-off runs) |

## Closed and open

Closed since release 2.0, in run r28 (commit 513a956):

- The register port acknowledges a completion only while `reg_req` is high, so an access whose `reg_req` falls with `rst_reg_n` loses its acknowledge and `reg_ack` never rises while `reg_req` is low (Interface, sections Handshake and Register port reset). The locked bench's case passes on the RTL, and `make regport-sim` passes on the RTL and on both netlists of r28.
- 58 spare islands of 17 cells (986 cells, 115.9 um2) in the base layers, kept out of the scan chains and out of the growth, gated-share and SLVT counts (specification, section Spare cells and metal-only ECO 1).
- ECO 1 as a metal-only change on spare cells: its third routing round was clean, and both ECO configurations passed routing, the frozen check (no cell added, moved, resized or removed, 73 nets rerouted), equivalence with the patched RTL and their faults.

Open:

- **gatesim's `reset_reg` case, in all four configurations (tool item in `signoff/pending`).** It fails on the synthesized and the final netlist from every start and passes on the RTL. The locked bench drops `reg_req` by a nonblocking assignment at the `clk_reg` edge at which the completion may arrive; Verilator lets the bench's monitor read the new value at that edge, while a netlist's flops read the old one through continuous assignments, so an acknowledge raised while `reg_req` was still high at that edge is reported as raised while it was low. No flop can see a change made at its own edge, so no netlist passes the case in that simulator. `make regport-sim` stands in; it drives the inputs between edges. Every configuration therefore ends SIGNOFF OPEN, no `--release` run can pass, and release 2.1 is not made.
- The mutants check simulates `dsd_reg_port` as written (`[[mutants.keep]]`), for the same reason, so the register port has no mutants.
- **Port registers: 32.4 ps against 30 ps** (`make port-skew`, both modes, r28). The register is the first flop of scan chain 0, behind `scan_in[0]`; detailed routing moved it after the global-route stage had balanced every port register within -16.5 to +13.3 ps. Every register of the links and of the register port is within 11.9 ps, and signoff's own port-skew bound (55.6 ps) is met. Nothing was changed after the run to recover it.
- The flow's hold ECO stage turned one buffer into a delay cell in r28, on the path to `wd_in[40]` of engine 2's metric SRAM (release 2.0 needed none), and the SRAMs' write data keep +14.0 ps of hold at FF.

Limits of the delivered layout (run r28):

- Hold at FF is +12.4 ps, from `u_prior.prior1[3]` into `g_engine[0].u_engine.entry_write[3]`. The least hold of an input at FF is +19.4 ps (`reg_wdata[0]`), and `post_valid` has the worst hold at SS (+36.3 ps) and TT (+25.2 ps).
- The bench applies 1.112 ns to `clk` in the 900 MHz runs, because it rounds the half period to 1 ps, so it reads 1,199.0 M symbols/s and the power ratios count cycles at that period. Sign-off times the layout at 1.111 ns.
- The drop at the monitor's fingers is bounded from the voltage map's cell pins beside the keep-out, and the monitor's own share is a hand estimate (integration notes, section Supply drop at the fingers).
- The routed layout has about 83,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the rules that stock blocks also break are not judged (44,171 in r28). The flow's deck was run on a clip of the final GDS over the keep-out and corridor for runs r16 and r24 (runs/r16_monitor_access.rst, runs/r24_keepout_drc.rst), not for r28.
- A release counts only the design's bench for mutants, which catches 90% of each draw in r28; the SRAM access monitor and the gate probe that catch the others stand in a second bench.
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes. `make scan-enable-timing` times them with the shift mode's scan port budget, and on r28's final database reads hold slack of +130.6 ps at SS and +49.4 ps at FF, with over 4.3 ns of setup slack. The `scan_en` tree's worst net is 242.3 ps at SS (limit 320 ps, `make tree-slews` on r28), slowed by its loads on one route (runs/r24_scan_enable.rst).

## Hand-off views

The views of the current layout are those that run r28 built from the base's final database, and views-check read them back inside its `make signoff` (10 of 10 parts); the ECO's views in `build/eco1/flow/views` were read back the same way. `make signoff` builds every view from the final database into `build/flow/views`, and `make -f flow/Makefile views` builds them alone once the flow has run. `make -f flow/Makefile views-check` reads each one back with the tool that consumes it. The integration notes (doc/integration.rst) give their use, the pin table and the known limits, and the power note (doc/power.rst) the power figures.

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
| `make signoff` | hours: the base's flow to GDS and its views, their read-back, `signoff run --record` in both base configurations (`dsd_slice_900` at 1.111 ns and `dsd_slice` at 1.25 ns) beside `make eco1`, then the ECO's views' read-back, `signoff run --record` in both ECO configurations and the ECO's floorplan check, then on the base's final database the scan shift simulation, the latency, four-state and floorplan checks, the register-port simulation and the project's checks of the targets that `signoff` does not measure. A sign-off run counts as passed only with SIGNOFF PASS |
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
