Power
=====

Most of the slice's standard-cell power is drawn by the four window engines and their LLR lanes, whose registers are clocked only while they hold symbols. Clock gates at engine, unit and register-bank level and operand isolation on the recursion and LLR adders leave the free-running clock tree, the ungated flops and leakage as the power at idle. Standard-cell power at idle must be at most 15% of the power at full load, and at half load at most 58%, both at the typical corner (Specification, section Power intent). The seven SRAMs are reported apart from the standard cells.

Every table of figures names its run. The figures are those of release 2.0, commit e9d4f98, built by run r24 with ``clk`` at 1.111 ns (900 MHz), unless a table names another. Release 1.1 at 800 MHz is compared in section Against release 1.1.

Clock gates
-----------

Every gate is a ``dsd_clock_gate``, the wrapper of the kit's ``ICGx1_ASAP7_75t_R``. The clock-tree stage swaps every gate for ``ICGx2_ASAP7_75t_L``, because the gates set the depth to which the tree builder delays every branch, and a faster gate shortens the whole tree. The test enable of every gate is ``scan_en``, which makes every gate pass the clock in the shift mode. Every enable includes the synchronized reset of its domain, because reset values must reach the flops behind closed gates. With four engines the slice has 128 gates (run r24).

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

The sequencer, the synchronizers, the register block and port, the link valid flags and the read-done flags that enable the capture gates stay on the free clock. In run r24 (commit e9d4f98), 12,412 of the 12,782 flops (97.1%) were behind a clock gate and 370 on the free clock, against a limit of at least 90%, as counted on the final database by ``scripts/gated_share.tcl`` (``make gated-share``). The lockup latch of chain 7 is not counted.

Operand isolation
-----------------

The isolation sits at the registers one stage before each loop, and the recursion loops carry no isolation gate. While the gamma stage holds no valid symbol, the metric symbol and the prior terms are forced to zero. The forward branch metrics are then zero and the forward recursion selects its zero start value. While the window stage holds no valid symbol, the reversal-buffer read (state metrics, quadrant metrics and priors) is forced to zero, and the backward branch metrics and the registers that feed the LLR lane load zeros. The adders of an idle engine and of its LLR lane therefore see constant inputs. The reversal buffer takes its phase from a register of the sequencer (``buffer_phase``), which is parked at 0 while no window is written or read, so the read multiplexers of the engines stand still between passes.

Measurement
-----------

Each figure is signoff's power check on one bench run, ``signoff run signoff/dsd_slice_900.toml --only power -D workload=NAME`` (``make power-runs``), with the bench at ``+period_ns=1.111``. The check simulates the run on the final netlist without cell delays, which leaves glitch power out, and computes power in the functional mode at the TT corner with the parasitics extracted from the final database (the same SPEF as the hand-off view). The bench rounds the half period to 1 ps, so it runs ``clk`` at 1.112 ns against the mode's 1.111 ns, and ``clk_reg`` at 10.01 ns. Each run prints the steady-state window of its workload (``FIGURE window_from_ns`` and ``window_to_ns``), and the check averages the activity over that window only, so that the reset, the loading of the first groups and the drain after the last pass do not dilute the figures.

The windows below hold cycles of 1.112 ns, and ``make power-ratios`` counts them at 1.111 ns (9,224, 20,081 and 24,598 in run r24).

.. list-table::
   :header-rows: 1

   * - figure
     - bench run
     - traffic
     - window
     - ``clk`` cycles (run r24)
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

.. list-table:: Run r24 (commit e9d4f98), 1.111 ns, TT, functional mode, windows as above
   :header-rows: 1

   * - figure
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - of full load
     - limit
   * - full load
     - 70.686
     - 29.798
     - 40.888
     - 100%
     -
   * - idle
     - 32.107
     - 29.656
     - 2.451
     - 6.0%
     - at most 15%
   * - half load
     - 51.824
     - 29.729
     - 22.095
     - 54.0%
     - at most 58%

Half of full load plus half of idle would give 53.0%. The other 1.0 point is power that the half-load run draws beyond that linear estimate, mostly the fill and drain of each pass in the engines and the prior unit, whose gate still follows the sequencer's drain (section Power by unit).

The power check reports 0.94 mW of leakage at full load, of which the SRAMs' Liberty gives 0.90 mW. The standard cells leak about 33 uW at full load and 44 uW at idle, split by threshold voltage as below. The LVT cells are mostly the clock tree, with its buffers and the 128 clock gates, and the 320 state-metric registers (``SDFHx4_ASAP7_75t_L``).

.. list-table:: Run r24 (commit e9d4f98), leakage by threshold voltage, fillers and taps left out
   :header-rows: 1

   * - cells
     - count
     - full load (uW)
     - idle (uW)
   * - RVT
     - 89,047
     - 9.63
     - 13.13
   * - LVT
     - 2,699
     - 13.58
     - 16.95
   * - SLVT
     - 962
     - 10.14
     - 13.87

Power by unit
-------------

The table is generated by ``scripts/power_units.py`` (``make power-units``) from the instance tables of the three power runs and the final netlist (``build/flow/views/dsd_slice.v``). Cells with a name from the RTL hierarchy are counted to their unit. Flat synthesis leaves most combinational cells with generated names (``_081040_``), and each of these is counted to the unit of the first named cell in its fanout in the final netlist, or else in its fanin. Clock buffers below a clock gate count to the unit of that gate, and the metric SRAM multiplexers to the metric loader. The clock tree above the gates, the hold buffers, the port buffers and the buffers of timing repair form rows of their own. Fillers, tap cells and decaps are left out, and the SRAMs are listed in the next section. The excess is the half-load power minus the mean of full load and idle. The script fails if more than 1% of the standard-cell power cannot be attributed to a unit.

The table below is its output for run r24 (commit e9d4f98), in which all of the standard-cell power was attributed.

==========================  ==========================  =========  =========  =========  ===========
unit                        instance                    full (uW)  idle (uW)  half (uW)  excess (uW)
==========================  ==========================  =========  =========  =========  ===========
engine 2                    ``g_engine[2].u_engine``      4,974.7       36.1    2,577.5         72.1
engine 0                    ``g_engine[0].u_engine``      4,942.0       53.7    2,568.3         70.4
engine 1                    ``g_engine[1].u_engine``      4,936.0       39.8    2,557.5         69.6
engine 3                    ``g_engine[3].u_engine``      4,875.8       39.3    2,527.9         70.4
repair buffers                                            4,586.0      138.8    2,419.6         57.3
LLR lane 3                  ``g_engine[3].u_llr_lane``    3,030.8        3.3    1,526.4          9.4
LLR lane 0                  ``g_engine[0].u_llr_lane``    3,018.2        3.3    1,518.8          8.1
LLR lane 2                  ``g_engine[2].u_llr_lane``    3,013.0        3.3    1,515.8          7.6
LLR lane 1                  ``g_engine[1].u_llr_lane``    3,001.1        3.3    1,510.7          8.5
clock tree above the gates                                1,452.9    1,453.0    1,452.9          0.0
prior unit                  ``u_prior``                   1,113.8      203.4      696.4         37.8
output unit                 ``u_output``                    810.3       25.9      428.4         10.3
sequencer                   ``u_sequencer``                 368.0      362.0      358.8         -6.3
metric loader               ``u_metric_loader``             269.5       32.9      150.1         -1.1
extrinsic store             ``u_extrinsic_store``           161.9        8.0       85.7          0.8
hold buffers                                                126.5        1.6       67.2          3.1
port buffers                                                101.8        0.0       50.7         -0.2
boundary store              ``u_boundary_store``             75.6       13.7       53.0          8.3
register block              ``u_regs``                       18.8       18.8       18.8          0.0
register port               ``u_reg_port``                    5.9        5.9        5.9          0.0
synchronizers                                                 4.9        4.9        4.9          0.0
scan lockup latch                                             0.1        0.1        0.1          0.0
standard cells                                           40,887.6    2,450.9   22,095.3        426.0
==========================  ==========================  =========  =========  =========  ===========

Each engine's excess over half of full load plus half of idle is 69.6 to 72.1 uW in run r24, and that of the prior unit 37.8 uW. At idle the repair buffers draw 139 uW. The unit rows include the clock buffers below each unit's gates, which draw 7,148.5 uW at full load, 19.3 uW at idle and 3,719.9 uW at half load.

SRAMs
-----

The six ``fakeram_256x128`` and the ``fakeram_256x64`` drew 29.7 to 29.8 mW in the runs of r24 (commit e9d4f98). Of this, 17.8 to 18.0 mW comes from their Liberty, and 11.82 mW is added by the 900 MHz sign-off configuration, 1.8 mW for each 256x128 and 1.02 mW for the 256x64, the figures that the IR analysis uses.

.. list-table:: Run r24 (commit e9d4f98), TT
   :header-rows: 1

   * - figure
     - from Liberty (mW)
     - added (mW)
     - SRAMs (mW)
   * - full load
     - 17.978
     - 11.820
     - 29.798
   * - idle
     - 17.836
     - 11.820
     - 29.656
   * - half load
     - 17.909
     - 11.820
     - 29.729

The SRAMs are left out of the ratios for two reasons. Their Liberty has a typical view only, and their power does not depend on the gating. Their clock pins are on the free clock, and their Liberty charges energy for every clock edge, whether the macro is accessed or not, and a fixed leakage. They draw nearly the same power at idle as at full load. Counted in, they would hide the effect of the gating behind a model figure.

Estimates
---------

Figures that rest on the typical-only SRAM views are estimates. These are the SRAM power of every run and the total power (70.7, 32.1 and 51.8 mW in run r24), and with them the IR drop, which is computed at the full-load total. The standard-cell figures and the ratios use the SRAM views only for the pin capacitances and output transitions of the macros, which load the SRAM clock buffers in the clock tree above the gates, the address and data drivers and the read capture registers. That part is small, and those figures are not marked as estimates.

Against release 1.1
-------------------

Release 1.1 (commit 729b53a, run r19) was measured with the same three workloads at 1.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run r19, 1.25 ns
     - run r24, 1.111 ns
   * - standard cells at full load
     - 39.906 mW
     - 40.888 mW
   * - standard cells at idle
     - 2.166 mW (5.4%)
     - 2.451 mW (6.0%)
   * - standard cells at half load
     - 21.377 mW (53.6%)
     - 22.095 mW (54.0%)
   * - gated flops
     - 97.0%
     - 97.1%

At full load the standard cells draw 2.5% more than in release 1.1, where the clock alone would add 12.5%. The netlist of run r24 has 4.1% fewer cells after synthesis (85,507 against 89,177) and 6.6% less wire (566,471 against 606,511 um), and the shares of the two were not separated. At idle the standard cells draw 13.2% more, close to the clock's 12.5%, because idle power is mostly the clock tree above the gates and the flops on the free clock. Idle therefore rose from 5.4% to 6.0% of a full load that grew less. The leakage of the LVT and SLVT cells (31 uW at idle) accounts for little of it.

The same layout signed off at 800 MHz reads 63.0 mW at the sustained workload, 36.379 mW of it in standard cells (run r24). The idle and half-load runs were made at 1.111 ns only, so the ratios of the 800 MHz configuration were not measured.
