Power
=====

Most of the slice's standard-cell power is drawn by the four window engines and their LLR lanes, whose registers are clocked only while they hold symbols. Clock gates at engine, unit and register-bank level and operand isolation on the recursion and LLR adders leave the free-running clock tree, the ungated flops and leakage as the power at idle. Standard-cell power at idle must be at most 15% of the power at full load, and at half load at most 58%, both at the typical corner (Specification, section Power intent). The seven SRAMs are reported apart from the standard cells. The 986 spare cells of the base layers have every input tied and every output open, and the spare flops' clocks are tied, so they draw leakage only (Specification, section Spare islands).

Every table of figures names its run. The figures are those of run r29, ``make signoff`` on commit 4eada1b with ``clk`` at 1.111 ns (900 MHz), unless a table names another. Its layout is the base of that run: release 2.0's design with 58 spare islands and a register port that acknowledges a completion only while ``reg_req`` is high, signed off in both base configurations (SIGNOFF PASS in ``dsd_slice_900`` and ``dsd_slice``). Release 1.1 at 800 MHz and release 2.0 are compared in section Against release 1.1.

Clock gates
-----------

Every gate is a ``dsd_clock_gate``, the wrapper of the kit's ``ICGx1_ASAP7_75t_R``. The clock-tree stage swaps every gate for ``ICGx2_ASAP7_75t_L``, because the gates set the depth to which the tree builder delays every branch, and a faster gate shortens the whole tree. The test enable of every gate is ``scan_en``, which makes every gate pass the clock in the shift mode. Every enable includes the synchronized reset of its domain, because reset values must reach the flops behind closed gates. With four engines the slice has 128 gates (run r29). The flow's ECO stage may step a gate and the buffers below it to SLVT to balance a port register's clock, which it did for engine 2's ``u_word_gate`` in run r29.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - enabled while
   * - engine
     - ``g_engine[e].u_engine.u_engine_gate``
     - ``advance`` is high and the gamma, step, window or backward stage holds a symbol of a pass, or the boundary step is loaded
   * - unit
     - ``u_prior.u_unit_gate``
     - ``busy`` is high or a posterior beat is accepted
   * - unit
     - ``u_output.u_unit_gate``
     - ``busy`` or ``ext_valid`` is high
   * - unit
     - ``u_boundary_store.u_unit_gate``
     - ``busy`` is high
   * - register bank
     - each of the 16 reversal-buffer entries of an engine
     - the step stage writes the entry
   * - register bank
     - symbol-3 hold register of each engine
     - the gamma stage holds symbol 2 of a word
   * - register bank
     - boundary capture registers of each engine
     - the backward recursion ends a window whose boundary is stored
   * - register bank
     - boundary step register of each engine
     - the cycle after the boundary capture
   * - register bank
     - five stages of each LLR lane, the subtraction and prior bus stages of the prior unit, the edge, odd-position and write registers of the output unit
     - ``advance`` is high and the stage holds a valid symbol, or the register is loaded
   * - register bank
     - queue entries of the metric loader (2) and the prior unit (8), and the two-entry output stage of the output unit
     - the entry is written
   * - register bank
     - SRAM read capture of each engine, extrinsic bank and boundary engine pair
     - the cycle after the read, whatever the stall

Each engine has one gate, which clocks the branch metrics, both recursions, the window direction flag and the registers that feed the LLR lane, and below it the gates of the reversal-buffer entries, the hold register, the boundary capture and the boundary step. It opens with the first branch metric of a pass and closes after the boundary step that follows its last backward step, so between passes the whole engine stands. ``busy`` is high while the issue stage holds a symbol and for 63 cycles with ``advance`` after the last one (``DRAIN_CYCLES`` in ``dsd_sequencer``).

Note that run r10 was built with the engine gate enabled by ``advance`` and ``busy``, which kept the whole engine clocked for the 63 drain cycles after every pass.

The sequencer, the synchronizers, the register block and port, the link valid flags and the read-done flags that enable the capture gates stay on the free clock. In run r29 (commit 4eada1b), 12,412 of the 12,782 flops (97.1%) were behind a clock gate and 370 on the free clock, against a limit of at least 90%, as counted on the final database by ``scripts/gated_share.tcl`` (``make gated-share``). The lockup latch of chain 7 and the 58 spare flops are not counted.

Operand isolation
-----------------

The isolation sits at the registers one stage before each loop, and the recursion loops carry no isolation gate. While the gamma stage holds no valid symbol, the metric symbol and the prior terms are forced to zero. The forward branch metrics are then zero and the forward recursion selects its zero start value. While the window stage holds no valid symbol, the reversal-buffer read (state metrics, quadrant metrics and priors) is forced to zero, and the backward branch metrics and the registers that feed the LLR lane load zeros. The adders of an idle engine and of its LLR lane therefore see constant inputs. The reversal buffer takes its phase from a register of the sequencer (``buffer_phase``), which is parked at 0 while no window is written or read, so the read multiplexers of the engines stand still between passes.

Measurement
-----------

Each figure is signoff's power check on one bench run, ``signoff run signoff/dsd_slice_900.toml --only power -D workload=NAME`` (``make power-runs``), with the bench at ``+period_ns=1.111``. The check simulates the run on the final netlist without cell delays, which leaves glitch power out, and computes power in the functional mode at the TT corner with the parasitics extracted from the final database (the same SPEF as the hand-off view). The bench rounds the half period to 1 ps, so it runs ``clk`` at 1.112 ns against the mode's 1.111 ns, and ``clk_reg`` at 10.01 ns. Each run prints the steady-state window of its workload (``FIGURE window_from_ns`` and ``window_to_ns``), and the check averages the activity over that window only, so that the reset, the loading of the first groups and the drain after the last pass do not dilute the figures.

The windows below hold cycles of 1.112 ns, and ``make power-ratios`` counts them at 1.111 ns (9,224, 20,081 and 24,598 in run r29).

.. list-table::
   :header-rows: 1

   * - figure
     - bench run
     - traffic
     - window
     - ``clk`` cycles (run r29)
   * - full load
     - ``test=sustained``
     - 20 groups back to back, the link partners neither stall nor starve the slice
     - from the completion of group 4 to that of group 16
     - 9,216
   * - idle
     - ``test=idle``
     - ``run`` written to 1, then the clock running with no frames and a few register reads
     - from the write of ``run`` over 20,000 cycles
     - 20,063
   * - half load
     - ``test=halfload``
     - 24 groups, one offered every 1,536 cycles, which is half the sustained rate
     - from the completion of group 4 to that of group 20
     - 24,576

``make power-ratios`` reads the three reports and compares the standard-cell power with the limits.

.. list-table:: Run r29 (commit 4eada1b), 1.111 ns, TT, functional mode, windows as above
   :header-rows: 1

   * - figure
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - of full load
     - limit
   * - full load
     - 70.529
     - 29.795
     - 40.734
     - 100%
     -
   * - idle
     - 32.112
     - 29.656
     - 2.456
     - 6.0%
     - at most 15%
   * - half load
     - 51.746
     - 29.728
     - 22.018
     - 54.1%
     - at most 58%

Half of full load plus half of idle would give 53.01%, and the half-load run reads 54.05%. The other 1.04 points (423 uW) are power that the half-load run draws beyond that linear estimate, mostly the fill and drain of each pass in the engines and the prior unit, whose gate still follows the sequencer's drain (section Power by unit).

The power check reports 0.94 mW of leakage at full load, of which the SRAMs' Liberty gives 0.90 mW. The standard cells leak about 33 uW at full load and 43 uW at idle, split by threshold voltage as below. The LVT cells are mostly the clock tree, with its buffers and the 128 clock gates, and the 320 state-metric registers (``SDFHx4_ASAP7_75t_L``). The spare cells are RVT and are counted on a row of their own, as in the SLVT share. They are 1.05% of the 93,525 placed logic and spare cells and leak 0.14 uW in every run, 0.4% of the standard-cell leakage at full load.

.. list-table:: Run r29 (commit 4eada1b), leakage by threshold voltage, fillers and taps left out
   :header-rows: 1

   * - cells
     - count
     - full load (uW)
     - idle (uW)
   * - RVT
     - 88,971
     - 9.61
     - 13.12
   * - LVT
     - 2,667
     - 13.52
     - 16.82
   * - SLVT
     - 901
     - 10.02
     - 13.26
   * - spare cells (RVT)
     - 986
     - 0.14
     - 0.14

Power by unit
-------------

The table is generated by ``scripts/power_units.py`` (``make power-units``) from the instance tables of the three power runs and the final netlist (``build/flow/views/dsd_slice.v``). Cells with a name from the RTL hierarchy are counted to their unit. Flat synthesis leaves most combinational cells with generated names (``_081040_``), and each of these is counted to the unit of the first named cell in its fanout in the final netlist, or else in its fanin. Clock buffers below a clock gate count to the unit of that gate, and the metric SRAM multiplexers to the metric loader. The clock tree above the gates, the hold buffers, the port buffers, the buffers of timing repair and the spare cells form rows of their own. Fillers, tap cells and decaps are left out, and the SRAMs are listed in the next section. The excess is the half-load power minus the mean of full load and idle. The script fails if more than 1% of the standard-cell power cannot be attributed to a unit.

The table below is its output for run r29 (commit 4eada1b), in which all of the standard-cell power was attributed.

==========================  ==========================  =========  =========  =========  ===========
unit                        instance                    full (uW)  idle (uW)  half (uW)  excess (uW)
==========================  ==========================  =========  =========  =========  ===========
engine 2                    ``g_engine[2].u_engine``      4,938.8       35.9    2,557.9         70.6
engine 1                    ``g_engine[1].u_engine``      4,933.2       38.3    2,555.4         69.6
engine 3                    ``g_engine[3].u_engine``      4,926.7       42.4    2,554.9         70.3
engine 0                    ``g_engine[0].u_engine``      4,867.7       53.2    2,528.6         68.2
repair buffers                                            4,497.4      129.5    2,367.7         54.3
LLR lane 2                  ``g_engine[2].u_llr_lane``    3,060.8        3.4    1,539.6          7.6
LLR lane 3                  ``g_engine[3].u_llr_lane``    3,010.9        3.2    1,516.3          9.2
LLR lane 0                  ``g_engine[0].u_llr_lane``    3,003.6        3.4    1,511.5          8.0
LLR lane 1                  ``g_engine[1].u_llr_lane``    2,977.8        3.3    1,499.2          8.6
clock tree above the gates                                1,467.4    1,467.4    1,467.4          0.0
prior unit                  ``u_prior``                   1,093.2      200.2      685.7         39.1
output unit                 ``u_output``                    818.2       25.5      432.1         10.2
sequencer                   ``u_sequencer``                 372.5      362.4      361.3         -6.2
metric loader               ``u_metric_loader``             267.0       34.2      149.5         -1.1
extrinsic store             ``u_extrinsic_store``           160.0        7.5       84.5          0.8
hold buffers                                                140.8        1.4       74.1          3.0
port buffers                                                 88.1        0.0       43.9         -0.2
boundary store              ``u_boundary_store``             79.6       14.8       58.6         11.4
register block              ``u_regs``                       18.8       18.8       18.8          0.0
register port               ``u_reg_port``                    5.9        5.9        5.9          0.0
synchronizers                                                 4.9        4.9        4.9          0.0
spare cells                                                   0.1        0.1        0.1          0.0
scan lockup latch                                             0.1        0.1        0.1          0.0
standard cells                                           40,733.5    2,455.9   22,018.1        423.4
==========================  ==========================  =========  =========  =========  ===========

Each engine's excess over half of full load plus half of idle is 68.2 to 70.6 uW in run r29, and that of the prior unit 39.1 uW. At idle the repair buffers draw 130 uW. The unit rows include the clock buffers below each unit's gates, which draw 7,003.4 uW at full load, 20.0 uW at idle and 3,642.4 uW at half load. The spare cells draw their leakage alone, the same in every run.

SRAMs
-----

The six ``fakeram_256x128`` and the ``fakeram_256x64`` drew 29.7 to 29.8 mW in the runs of r29 (commit 4eada1b). Of this, 17.8 to 18.0 mW comes from their Liberty, and 11.82 mW is added by the 900 MHz sign-off configuration, 1.8 mW for each 256x128 and 1.02 mW for the 256x64, the figures that the IR analysis uses.

.. list-table:: Run r29 (commit 4eada1b), TT
   :header-rows: 1

   * - figure
     - from Liberty (mW)
     - added (mW)
     - SRAMs (mW)
   * - full load
     - 17.975
     - 11.820
     - 29.795
   * - idle
     - 17.836
     - 11.820
     - 29.656
   * - half load
     - 17.908
     - 11.820
     - 29.728

The SRAMs are left out of the ratios for two reasons. Their Liberty has a typical view only, and their power does not depend on the gating. Their clock pins are on the free clock, and their Liberty charges energy for every clock edge, whether the macro is accessed or not, and a fixed leakage. They draw nearly the same power at idle as at full load. Counted in, they would hide the effect of the gating behind a model figure.

Estimates
---------

Figures that rest on the typical-only SRAM views are estimates. These are the SRAM power of every run and the total power (70.5, 32.1 and 51.7 mW in run r29), and with them the IR drop, which is computed at the full-load total (2.23% on VDD and 2.03% on VSS at 1.111 ns, 1.99% and 1.81% at 1.25 ns, in run r29). The standard-cell figures and the ratios use the SRAM views only for the pin capacitances and output transitions of the macros, which load the SRAM clock buffers in the clock tree above the gates, the address and data drivers and the read capture registers. That part is small, and those figures are not marked as estimates.

Against release 1.1
-------------------

Release 1.1 (commit 729b53a, run r19) was measured with the same three workloads at 1.25 ns. Release 2.0 (commit e9d4f98, run r24) is the design of run r29 at the same period without the spare cells, the register port's acknowledge only while ``reg_req`` is high, and the port-register balance after routing. The percentages below compare run r29 with release 1.1, except where release 2.0 is named.

.. list-table::
   :header-rows: 1

   * - figure
     - run r19, 1.25 ns
     - run r24, 1.111 ns
     - run r29, 1.111 ns
   * - standard cells at full load
     - 39.906 mW
     - 40.888 mW
     - 40.734 mW
   * - standard cells at idle
     - 2.166 mW (5.4%)
     - 2.451 mW (6.0%)
     - 2.456 mW (6.0%)
   * - standard cells at half load
     - 21.377 mW (53.6%)
     - 22.095 mW (54.0%)
     - 22.018 mW (54.1%)
   * - gated flops
     - 97.0%
     - 97.1%
     - 97.1%
   * - spare cells
     - none
     - none
     - 986, 0.14 uW of leakage

At full load the standard cells draw 2.1% more than in release 1.1, where the clock alone would add 12.5%. The netlist of run r29 has 4.2% fewer cells after synthesis (85,471 against 89,177) and 6.8% less wire (565,035 against 606,511 um), and the shares of the two were not separated. At idle the standard cells draw 13.4% more, close to the clock's 12.5%, because idle power is mostly the clock tree above the gates and the flops on the free clock. Idle therefore rose from 5.4% to 6.0% of a full load that grew less. The leakage of the LVT and SLVT cells (30 uW at idle) accounts for little of it.

Against release 2.0, the standard cells of run r29 draw 0.4% less at full load, 0.3% less at half load and 0.2% more at idle. The spare cells add 0.14 uW to each. At full load the difference lies mostly in the repair buffers (89 uW less) and the four engines (about 62 uW less) of the rebuilt layout.

The sign-off run of the same layout in the 800 MHz configuration (``dsd_slice``) reads 62.8 mW at the sustained workload, 36.241 mW of it in standard cells (run r29). The idle and half-load runs were made at 1.111 ns only, so the ratios of the 800 MHz configuration were not measured.
