# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. It is closed at 900 MHz (`clk` at 1.111 ns, configuration `dsd_slice_900`), where the DSP places 52 of them, and the same layout is judged at 800 MHz (configuration `dsd_slice`), where it places 60.

<img src="runs/images/r29_final_layout.png" width="600" alt="final layout of run r29">

The picture is the base's final database of run r29 (commit 4eada1b), which has the floorplan of release 2.0. The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor, with its corridor running north to the edge. The keep-out itself is drawn in runs/images/r24_keepout.png: ten M7 supply fingers under the six M9 straps that cross it, and no signal wire in it or on M5 and M7 in the corridor.

**The current layout, run r29 (commit 4eada1b), passed sign-off in all four configurations and every own check, but not inside one `make signoff`: the step of `dsd_slice_900_eco1` was killed, and that configuration was signed off by a second run of the same command on the same build.** Run r29 is `make signoff` on a clean checkout of 4eada1b with an empty build folder (runs/r29_release_2_1.rst). Its base is release 2.0's design with 58 spare islands (986 cells) in the base layers and a register port that acknowledges a completion only while `reg_req` is high (specification, section Register port). On that base the run applied ECO 1, the first functional change of the slice as a metal-only ECO on spare cells (the extrinsic saturates to -31..+31; specification, section Spare cells and metal-only ECO 1). Inside `make signoff`, `dsd_slice_900` and `dsd_slice` on the base and `dsd_slice_eco1` on the ECO ended SIGNOFF PASS (29, 29 and 30 checks passed), and every own check passed on both final databases, the port registers at 19.7 ps of their 30 ps. The kernel's out-of-memory killer stopped the sign-off run of `dsd_slice_900_eco1` in its faults check, after the two `--release` runs of the base configurations had been started by hand beside it, so `make signoff` ended with 34 of 35 steps passed. `signoff run signoff/dsd_slice_900_eco1.toml -j 7 --record`, run again on the same build afterwards beside the last own checks, ended SIGNOFF PASS with 30 checks passed. The `--release` runs were stopped. Release 2.1 (the spare islands and ECO 1, signed off at both grades) is not made until one `make signoff` of this commit passes every step.

**Release 2.0 is commit e9d4f98, signed off at 900 MHz and at 800 MHz on one layout** by run r24, `make signoff` on a clean checkout of that commit with an empty build folder, in which every one of its 17 steps passed, both sign-off runs ended SIGNOFF PASS with 29 checks passed, and `signoff run --release` of each configuration then ended SIGNOFF PASS with 30 (runs/r24_release_2_0.rst). Its register port can raise `reg_ack` while `reg_req` is low when `rst_reg_n` falls during an access (Interface, section Register port reset), which the layout of run r29 does not.

**Release 1.1 is commit 729b53a, signed off at 800 MHz** by run r19, a clean-checkout `make signoff` in which every step passed and a `--release` run that ended SIGNOFF PASS (runs/r19_release_1_1.rst). It gives the monitor its supply fingers and its corridor to the north edge. **Release 1.0 is commit 885c9dd**, signed off the same way by run r15 (runs/r15_release_1_0.rst). Its abstract gives the chip no access to the monitor. Both have the outline, macro and pin positions of release 2.0, and their constraints time `clk` at 1.25 ns only.

Each release builds from its own commit: `git worktree add ../dsd-1.1 729b53a` (or `885c9dd` for release 1.0, `e9d4f98` for release 2.0), link `build/` in that folder to an empty folder or leave it absent, and run `make signoff` there (release 2.0 took 2 h 56 min on 15 cores and 48 GB in run r24, with detailed routing at up to 35.4 GB; release 1.1 took 2 h 20 min in run r19, release 1.0 about 3 h 30 min in run r15). Then run `signoff run signoff/NAME.toml --release --out build/signoff/release_NAME -j 8` for each configuration of the release. The current layout is rebuilt the same way from the newest commit, whose flow and sign-off inputs are those of 4eada1b: `make signoff` took 4 h 13 min in run r29, with detailed routing at up to 36.2 GB.

## Targets and results

Figures come from run r29 (commit 4eada1b), a clean checkout with an empty build folder, on the base at 900 MHz unless a row says otherwise. Its sign-off runs are `signoff run signoff/dsd_slice_900.toml -j 6 --record` and `signoff run signoff/dsd_slice.toml -j 5 --record` inside `make signoff`, and the own checks are the later steps of the same `make signoff`, on the base's and on the ECO's final database.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,193 M symbols/s at 900 MHz, 1,040 at 800 MHz | 1,199.0 M symbols/s at 1.111 ns, 1,066.7 at 1.25 ns | r29 sign-off runs (bench, goals) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols, on the base's RTL and on the ECO's | `make latency`, r29 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 bench runs, 100% of 465 lines and 164 branches, 30 of 30 and 20 of 20 mutants with the second bench, the register port's among them (90% of each by the design's bench alone), 8 of 8 faults caught | r29 sign-off runs |
| gate-level simulation | every bench run passes on the synthesized and the final netlist | 24 of 24 in each of the four configurations, `reset_reg` among them, from three random starts and from all ones | r29 sign-off runs |
| standard cells | about 52,000 (statement of work); planned at the size measured at four engines | 85,471 after synthesis, 82,617 logic cells and 93,525 placed cells (986 of them spares) on the routed layout | r29 |
| setup | met in both modes at every corner, extracted, 5% OCV | +13.7 ps at SS (TT +155.8, FF +221.9); shift mode +569.4 ps at SS; +152.7 ps at SS at 800 MHz | r29 sign-off runs |
| hold | met in both modes at every corner | +12.4 ps at FF from `u_prior.prior1[3]` into `g_engine[0].u_engine.entry_write[3]` (SS +33.7, TT +24.8, both from `post_valid`), both modes | r29 sign-off runs |
| outline | the frozen 232.774 x 179.040 um (41,675.9 um2) | 232.774 x 179.040 um, 54.1% routed (13,163.1 um2 of cells with the spares); cells and taps grew 11.5% after scan (allowance 12%), the spares apart | r29 (goals, floorplan check) |
| monitor keep-out and corridor | free of the slice on M1 to M7 and on M5 and M7, supply fingers of legal width, the abstract open over both | no wire, via, fill or supply shape of the slice in either region but the ten 0.544 um M7 fingers; the abstract opens M1 to M7 over the keep-out and M5 and M7 over the corridor | floorplan check and views-check, r29 |
| detailed routing | no violation | 0 router violations, 0 of 92,553 signal nets open, no short; 63 min at a peak of 36.2 GB | r29 sign-off run |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker (44,186 markers of stock rules); LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r29 sign-off runs |
| IR drop | at most 3% | 2.23% (VDD), 2.03% (VSS) at the sustained workload's 70.5 mW; 1.99% (VDD) at 800 MHz (62.8 mW) | r29 sign-off runs |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | met, worst slew 282 ps at SS (limit 320 ps); every port has its buffer | r29 sign-off run |
| clock-pin slew | at most 60 ps at TT | 35.7 ps | r29 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,597 to 1,598 flops, one lockup latch, the 58 spare flops outside them; the shift simulation passes on the base's and on the ECO's final netlist | floorplan check, `make scan`, r29 |
| gated flops | at least 90% | 97.1%, the spare flops not counted, on both final databases | `make gated-share`, r29 |
| SLVT cells | at most 32% | 1.0% of cells (LVT 2.9%), the spares not counted, on both final databases | `make slvt-share`, r29 |
| port registers | within 30 ps of the mean clock arrival | 19.7 ps in both modes on both final databases (`g_engine[1].u_engine.entry_write[31]`, before `scan_out[6]`), after the flow's ECO stage stepped six clock cells' threshold voltage; signoff's clocks check reads 19.7, 19.0 and 21.5 ps at SS, TT and FF against its own 55.6 ps bound | `make port-skew`, r29 |
| keep-out, pins, macros, layers | as the plan | every item passes on the final database and the abstract | floorplan check, r29 |
| idle and half-load power | at most 15% and 58% of full load | idle 6.0%, half load 54.1% of 40.7 mW of standard cells at TT and 1.111 ns, over each run's steady-state window (SRAMs' 29.8 mW left out); on the ECO, idle 5.9% and half load 53.9% of 41.6 mW | `make power-ratios`, r29 |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, read back | every view read back by its consumer, views-check passes 10 of 10 parts on the base and on the ECO; the three timing models within 0.21 ps of the flat netlist at all 952 port figures, each at its corner | `make -f flow/Makefile views-check`, r29 |
| ECO 1 | metal-only, no cell added, moved, resized or removed; `ext_llr` and the stored extrinsic in -31..+31 | 16 spares from 9 islands, 73 nets rerouted, 133.9 um of wire added; frozen (no cell added, moved, resized or removed), equivalence, routing, gatesim and faults pass in both ECO configurations: `dsd_slice_eco1` SIGNOFF PASS with 30 checks inside `make signoff`, `dsd_slice_900_eco1` SIGNOFF PASS with 30 checks passed when run again on the same build (see above); the worst of the eight changed endpoints went from 363.7 to 228.0 ps of setup at SS at 1.111 ns | r29 (`make eco1`, ECO sign-off runs) |

## Closed and open

Closed since run r28, in run r29 (commit 4eada1b):

- gatesim runs the locked bench's `reset_reg` case, whose last part now changes `reg_req` and `rst_reg_n` at a falling edge of `clk_reg`, and passes it on the synthesized and the final netlist in all four configurations. `signoff/pending` is empty.
- The mutants check draws from the register port again; its mutants were caught in every run of r29.
- The port registers are within 19.7 ps of their clock's mean in both modes on both final databases (limit 30 ps). The flow's ECO stage balances them after routing by stepping the threshold voltage of the clock cells of a register's own branch (specification, section Floorplan and clocking).
- `make signoff` runs the own checks on the final database of the base and of the ECO, with the ECO's patched copy for latency and four-state.

Open:

- **One `make signoff` with every step passed.** In r29 the step of `dsd_slice_900_eco1` was killed by the out-of-memory killer while the base's `--release` runs ran beside it; the same configuration passed when run again on the same build. A new `make signoff` of the same commit, undisturbed, is needed before release 2.1 can be made.

Limits of the delivered layout (run r29):

- Hold at FF is +12.4 ps, from `u_prior.prior1[3]` into `g_engine[0].u_engine.entry_write[3]`. The least hold of an input at FF is +19.4 ps (`reg_wdata[0]`), and `post_valid` has the worst hold at SS (+33.7 ps) and TT (+24.8 ps).
- The flow's ECO stage turned one buffer into a delay cell, on the path to `wd_in[40]` of engine 2's metric SRAM, and the SRAMs' write data keep +14.0 ps of hold at FF.
- The bench applies 1.112 ns to `clk` in the 900 MHz runs, because it rounds the half period to 1 ps, so it reads 1,199.0 M symbols/s and the power ratios count cycles at that period. Sign-off times the layout at 1.111 ns.
- The drop at the monitor's fingers is bounded from the voltage map's cell pins beside the keep-out, and the monitor's own share is a hand estimate (integration notes, section Supply drop at the fingers).
- The routed layout has about 83,000 logic cells against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs, and the specification plans the size measured at four engines (87,783 cells after synthesis in run r01).
- The deck judged the windows that signoff draws; markers of the rules that stock blocks also break are not judged (44,186 in r29). The flow's deck was run on a clip of the final GDS over the keep-out and corridor for runs r16 and r24 (runs/r16_monitor_access.rst, runs/r24_keepout_drc.rst), not for r29.
- A release counts only the design's bench for mutants, which catches 90% of each draw in r29; the SRAM access monitor and the gate probe that catch the others stand in a second bench.
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- `scan_en` paths into the SE pins are not judged by signoff, which holds `scan_en` by case analysis in both modes. `make scan-enable-timing` times them with the shift mode's scan port budget, and on r29's final database reads hold slack of +128.1 ps at SS and +50.6 ps at FF (ECO: +50.3 ps), with over 4.3 ns of setup slack. The `scan_en` tree's worst net is 242.2 ps at SS (limit 320 ps, `make tree-slews` on r29's final database), slowed by its loads on one route (runs/r24_scan_enable.rst).
- The order in which the tree stage's balance visits the port registers' branches follows the addresses of their database objects (it sorts their Tcl handles), so the delay cells it inserts can be numbered differently from one run to the next. The databases of r28 and r29 are byte-identical up to detailed placement and differ from the tree stage on, whose log lists the same moves in another order, although the inputs of those stages are the same.

## Hand-off views

The views of the current layout are those that run r29 built from the base's final database, and views-check read them back inside its `make signoff` (10 of 10 parts); the ECO's views in `build/eco1/flow/views` were read back the same way. `make signoff` builds every view from the final database into `build/flow/views`, and `make -f flow/Makefile views` builds them alone once the flow has run. `make -f flow/Makefile views-check` reads each one back with the tool that consumes it. The integration notes (doc/integration.rst) give their use, the pin table and the known limits, and the power note (doc/power.rst) the power figures.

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
| `make ci` | the test command of CI: model tests, vector check, sign-off verification (bench, coverage, mutants, faults), the 800 MHz bench, the patched copy's model tests and both ECO configurations' lock, design and bench, latency and four-state checks, the flow through detailed placement with the spare islands, the floorplan and chain check, the bad inputs of the project's own checks, and the early sign-off run |
| `make signoff` | hours: the base's flow to GDS and its views, their read-back, `signoff run --record` in both base configurations (`dsd_slice_900` at 1.111 ns and `dsd_slice` at 1.25 ns) beside `make eco1`, then the ECO's views' read-back, `signoff run --record` in both ECO configurations and the ECO's floorplan check, then on the base's and on the ECO's final database the scan shift simulation, the latency and four-state checks (on the ECO's patched copy for the ECO) and the project's checks of the targets that `signoff` does not measure, and the IR source points of the grid that both share. A sign-off run counts as passed only with SIGNOFF PASS |
| `make verify` | `signoff run` of `dsd_slice_900` on lock, design, bench, coverage, mutants and faults |
| `make bench-800` | `signoff run` of `dsd_slice` on lock, design and bench, at 1.25 ns |
| `make model-test`, `make vectors` | the reference model's unit tests, and the bench vectors from the model |
| `make latency`, `make fourstate`, `make scan` | the latency check, the four-state reset check and the scan shift simulation of the final netlist; `LATENCY_SRC`, `FOURSTATE_RTL` and `SCAN_NETLIST` name another source tree, RTL or netlist, such as the ECO's |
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
