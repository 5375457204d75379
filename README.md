# Jalance-DSD slice

`dsd_slice` is the iterative differential soft decoder slice of a 200G coherent DSP. It treats the differential quadrant encoding of DP-16QAM symbols as an inner rate-one code, decodes it with windowed max-log forward and backward recursions in four lockstep engines, and trades 6-bit soft bits with the LDPC decoder beside it over three passes per frame. The block is a flat ASAP7 hard macro of 232.774 x 179.040 um, clocked at 800 MHz, with seven single-port SRAMs, built from SystemVerilog by the project's own Yosys and OpenROAD scripts. The DSP places 60 of them.

![global route](runs/images/global_route.png)

The picture is the global-routed database of run r10 (commit 4f88ee9). The metric SRAMs of engines 0 and 1 and extrinsic bank 0 hang from the north edge, the others stand on the south edge, and the hatched square is the keep-out of the thermal and process monitor.

**The block is not signed off.** The last whole sign-off run is that of run r10 (commit 4f88ee9), whose figures the table gives. Since then the RTL changed once after its freeze, for the half-load power (the engine gate now closes after the last backward step of a pass, and the reversal buffer's phase is parked between passes, commits e150f9c and 7c88b7d). The back end takes the frozen outline, buffers every scan port at its pin, moves clock leaves onto far registers, regroups the scan chains by clock leaf and repairs setup in the ECO stage by lower Vt. Run r11 (commit 3795698) was stopped at global route, 60.5 ps short at SS, by a split of the engine gate that is now withdrawn (runs/r11_closure_attempt.rst). Run r12, the closure run, is `make signoff` on a clean checkout of commit 7c88b7d.

## Targets and results

Figures come from the runs named in the last column. Run r10 is the flow of commit 4f88ee9 from synthesis, and its whole sign-off run (`signoff run signoff/dsd_slice.toml -j 8 --record`) ended SIGNOFF OPEN with 27 checks passed and clocks and electrical open.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput | at least 1,040 M symbols/s | 1,066.7 M symbols/s | r10 sign-off run (bench) |
| extrinsic latency | at most 42 cycles (41 planned) | 41 cycles, worst of 24,576 symbols | `make latency`, commit 4f88ee9 |
| bench, coverage, mutants, faults | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs, 100% of lines (464) and branches (161), 30 of 30 and 20 of 20 mutants with the SRAM access monitor (28 of 30 and 19 of 20 by the design's bench alone), 3 of 3 faults caught | r10 sign-off run |
| standard cells | about 52,000 | 87,783 after synthesis (r01), 83,971 logic cells and 93,458 placed cells on the routed layout | r01, r10 |
| setup and hold | met in both modes at every corner, extracted, 5% OCV | setup +24.2 ps at SS (TT +190.1, FF +280.2), hold +10.0 ps at FF (SS +42.6, TT +27.6) in the functional mode; shift met with more | r10 sign-off run |
| outline | width 1.3 x height, 54% starting utilization | 232.774 x 179.040 um, 54.4% planned, 54.0% routed (13,114 um2 of cells) | r10 |
| detailed routing | no violation | 0 router violations, none in signoff's routing check | r10 |
| DRC, LVS | no class of error beyond a stock block's; LVS clean | no judged deck marker on the 87 windows drawn; LVS (metal and vias traced to the cells' pins, no device extraction in the kit) clean | r10 sign-off run |
| IR drop | at most 3% | 1.98% (VDD), 1.84% (VSS) at the sustained workload's 64.1 mW | r10 sign-off run |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | slew, capacitance and fanout met; `scan_in[7]` has no buffer (open) | r10 sign-off run |
| clock-pin slew | at most 60 ps at TT | 67.4 ps on 14 registers (open) | r10 sign-off run |
| scan chains | eight, lengths within 10%, lockup latch at the clock change, no chain ending on a synchronizer | 8 chains of 1,515 and 1,516 flops, one lockup latch; the shift simulation passes on the final netlist | `make floorplan-check`, `make scan`, r10 |
| gated flops | at least 90% | 97.0% | `make gated-share`, r10 |
| SLVT cells | at most 32% | 0.3% of cells | `make slvt-share`, r10 |
| port registers | within 30 ps of the mean clock arrival | 20.2 ps (own check at SS); 21.8 ps in signoff's clocks check | `make port-skew`, r10 |
| keep-out, pins, macros, layers | as the plan | all items pass | `make floorplan-check`, r10 |
| idle and half-load power | at most 15% and 58% of full load | idle 8.6%, half load 58.2% of 37.5 mW of standard cells at TT | `make power-ratios`, r10 |

## Closed and open

`signoff/pending` is empty: the fixes above answer each item that run r10 left open, and run r12 judges them.

- r10's electrical miss (`scan_in[7]` without a buffer) is answered by the scan port buffers, its clock-pin slew (67.4 ps on 14 posterior-queue registers at TT) by the leaf placement after the tree, and its half-load ratio (58.2%) by the engine gate and the windowed power figures (56.5% on r10's own database measured over the windows).
- The routed layout has about 84,000 logic cells (r10). The specification now plans the size measured at four engines, 87,783 cells after synthesis (run r01), against the statement of work's about 52,000, which assumed about 7,000 um2 of cells. Four engines are the fewest that meet the throughput at three passes with seven SRAMs.
- The deck judged 87 of the die's 432 windows, as signoff draws them; markers of the 17 rules that stock blocks also break are not judged.
- A release counts only the design's bench for mutants, which catches 28 of 30 and 19 of 20; the SRAM access monitor that catches the other two stands in a second bench (r04).
- SRAM timing and power rest on the kit's typical-only fakeram views, so the figures that involve the SRAMs are estimates.
- The monitor's keep-out is open on M1 to M4 in the abstract, but the slice's wiring on M5 and M6 and its supply straps cross it, so the abstract gives the chip no path from the monitor to the slice's edge (integration notes, section Keep-out of the thermal and process monitor).
- Release 1.0 has not been made.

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
