Power
=====

Most of the slice's standard-cell power is drawn by the four window engines and their LLR lanes, whose registers are clocked only while they hold symbols. Clock gates at engine, unit and register-bank level and operand isolation on the recursion and LLR adders leave the free-running clock tree, the ungated flops and leakage as the power at idle. Standard-cell power at idle must be at most 15% of the power at full load, and at half load at most 58%, both at the typical corner (Specification, section Power intent). The seven SRAMs are reported apart from the standard cells.

Every table of figures names its run. The figures are those of release 1.1, commit 729b53a, built by run r19, unless a table names another. Release 1.0 (commit 885c9dd, run r15) gave 39.838 mW at full load, 5.4% and 53.6%.

Clock gates
-----------

Every gate is a ``dsd_clock_gate``, the wrapper of the kit's ``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``, which makes every gate pass the clock in the shift mode. Every enable includes the synchronized reset of its domain, because reset values must reach the flops behind closed gates. With four engines the slice has 126 gates.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - enabled while
   * - engine
     - ``g_engine[e].u_engine.u_engine_gate``
     - ``advance`` is high and the gamma, step, window or backward stage holds a symbol of a pass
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
     - boundary capture register of each engine
     - the backward recursion ends a window whose boundary is stored
   * - register bank
     - five stages of each LLR lane, the subtraction and prior bus stages of the prior unit, the edge, odd-position and write registers of the output unit
     - ``advance`` is high and the stage holds a valid symbol, or the register is loaded
   * - register bank
     - queue entries of the metric loader (2), the prior unit (8) and the output unit (4)
     - the entry is written
   * - register bank
     - SRAM read capture of each engine, extrinsic bank and boundary engine pair
     - the cycle after the read, whatever the stall

Each engine has one gate, which clocks the branch metrics, both recursions, the window direction flag and the registers that feed the LLR lane, and below it the gates of the reversal-buffer entries, the hold register and the boundary capture. It opens with the first branch metric of a pass and closes after its last backward step, so between passes the whole engine stands. ``busy`` is high while the issue stage holds a symbol and for 63 cycles with ``advance`` after the last one (``DRAIN_CYCLES`` in ``dsd_sequencer``).

Note that run r10 was built with the engine gate enabled by ``advance`` and ``busy``, which kept the whole engine clocked for the 63 drain cycles after every pass.

The sequencer, the synchronizers, the register block and port, the link valid flags and the read-done flags that enable the capture gates stay on the free clock. In run r19 (commit 729b53a), 11,760 of the 12,128 flops (97.0%) were behind a clock gate and 368 on the free clock, against a limit of at least 90%, as counted on the final database by ``scripts/gated_share.tcl`` (``make gated-share``).

Operand isolation
-----------------

The isolation sits at the registers one stage before each loop, and the recursion loops carry no isolation gate. While the gamma stage holds no valid symbol, the metric symbol and the prior terms are forced to zero. The forward branch metrics are then zero and the forward recursion selects its zero start value. While the window stage holds no valid symbol, the reversal-buffer read (state metrics, quadrant metrics and priors) is forced to zero, and the backward branch metrics and the registers that feed the LLR lane load zeros. The adders of an idle engine and of its LLR lane therefore see constant inputs. The reversal buffer takes its phase from a register of the sequencer (``buffer_phase``), which is parked at 0 while no window is written or read, so the read multiplexers of the engines stand still between passes.

Measurement
-----------

Each figure is signoff's power check on one bench run, ``signoff run signoff/dsd_slice.toml --only power -D workload=NAME`` (``make power-runs``). The check simulates the run on the final netlist without cell delays, which leaves glitch power out, and computes power in the functional mode at the TT corner, with ``clk`` at 1.25 ns, ``clk_reg`` at 10.01 ns and the parasitics extracted from the final database (the same SPEF as the hand-off view). Each run prints the steady-state window of its workload (``FIGURE window_from_ns`` and ``window_to_ns``), and the check averages the activity over that window only, so that the reset, the loading of the first groups and the drain after the last pass do not dilute the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - bench run
     - traffic
     - window
     - ``clk`` cycles
   * - full load
     - ``test=sustained``
     - 20 groups back to back, the link partners neither stall nor starve the slice
     - from the completion of group 4 to that of group 16
     - 9,216
   * - idle
     - ``test=idle``
     - ``run`` written to 1, then the clock running with no frames and a few register reads
     - from the write of ``run`` over 20,000 cycles
     - 20,058
   * - half load
     - ``test=halfload``
     - 24 groups, one offered every 1,536 cycles, which is half the sustained rate
     - from the completion of group 4 to that of group 20
     - 24,576

``make power-ratios`` reads the three reports and compares the standard-cell power with the limits.

.. list-table:: Run r19 (commit 729b53a), TT, functional mode, windows as above
   :header-rows: 1

   * - figure
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - of full load
     - limit
   * - full load
     - 66.507
     - 26.601
     - 39.906
     - 100%
     -
   * - idle
     - 28.632
     - 26.467
     - 2.166
     - 5.4%
     - at most 15%
   * - half load
     - 47.913
     - 26.536
     - 21.377
     - 53.6%
     - at most 58%

Half of full load plus half of idle would give 52.7%. The other 0.9 points are power that the half-load run draws beyond that linear estimate, mostly the fill and drain of each pass in the engines and the prior unit's gate, which still follows the sequencer's drain. Run r10's database, with one engine gate held open by that drain, gave 56.5% over the same windows.

Run r12's figures (39.810 mW at full load, 5.4% and 53.6%) were taken on a final database with 144 nets without wires; run r14's database has every net wired, and its figures differ by less than 0.1%.

Power by unit
-------------

The table is generated by ``scripts/power_units.py`` (``make power-units``) from the instance tables of the three power runs and the final netlist (``build/flow/views/dsd_slice.v``). Cells with a name from the RTL hierarchy are counted to their unit. Flat synthesis leaves most combinational cells with generated names (``_081040_``), and each of these is counted to the unit of the first named cell in its fanout in the final netlist, or else in its fanin. Clock buffers below a clock gate count to the unit of that gate, and the metric SRAM multiplexers to the metric loader. The clock tree above the gates, the hold buffers, the port buffers and the buffers of timing repair form rows of their own. Fillers, tap cells and decaps are left out, and the SRAMs are listed in the next section. The excess is the half-load power minus the mean of full load and idle. The script fails if more than 1% of the standard-cell power cannot be attributed to a unit.

The table below is its output for run r19 (commit 729b53a), in which all of the standard-cell power was attributed.

==========================  ==========================  =========  =========  =========  ===========
unit                        instance                    full (uW)  idle (uW)  half (uW)  excess (uW)
==========================  ==========================  =========  =========  =========  ===========
repair buffers                                            5,086.2      121.7    2,623.8         19.9
engine 0                    ``g_engine[0].u_engine``      4,963.9       40.5    2,563.9         61.7
engine 1                    ``g_engine[1].u_engine``      4,936.8       36.6    2,548.8         62.0
engine 2                    ``g_engine[2].u_engine``      4,922.4       35.4    2,541.0         62.1
engine 3                    ``g_engine[3].u_engine``      4,856.6       31.2    2,504.7         60.8
LLR lane 0                  ``g_engine[0].u_llr_lane``    2,852.8        2.8    1,434.0          6.2
LLR lane 2                  ``g_engine[2].u_llr_lane``    2,818.8        2.8    1,416.8          6.0
LLR lane 3                  ``g_engine[3].u_llr_lane``    2,803.4        2.8    1,410.4          7.3
LLR lane 1                  ``g_engine[1].u_llr_lane``    2,793.2        2.8    1,404.7          6.7
clock tree above the gates                                1,279.7    1,279.8    1,279.7          0.0
prior unit                  ``u_prior``                   1,034.6      178.6      642.0         35.4
output unit                 ``u_output``                    549.5       24.5      294.4          7.4
sequencer                   ``u_sequencer``                 337.2      333.5      329.9         -5.4
metric loader               ``u_metric_loader``             241.3       27.3      132.7         -1.6
extrinsic store             ``u_extrinsic_store``           129.2        4.1       67.2          0.6
hold buffers                                                114.2        0.9       61.8          4.3
port buffers                                                 86.7        0.0       43.2         -0.2
boundary store              ``u_boundary_store``             72.3       13.7       50.9          7.9
register block              ``u_regs``                       16.7       16.7       16.7          0.0
register port               ``u_reg_port``                    5.6        5.6        5.6          0.0
synchronizers                                                 4.4        4.4        4.4          0.0
scan lockup latch                                             0.1        0.1        0.1          0.0
standard cells                                           39,905.8    2,165.8   21,377.0        341.2
==========================  ==========================  =========  =========  =========  ===========

Each engine's excess over half of full load plus half of idle is 61 to 62 uW in run r19, against 228 to 232 uW on run r10's database over the same windows. At idle the repair buffers draw 122 uW, against 894 uW in run r10, where they drove the reversal-buffer select of the engines while the sequencer's position tags kept counting. The unit rows include the clock buffers below each unit's gates.

SRAMs
-----

The six ``fakeram_256x128`` and the ``fakeram_256x64`` drew 26.6 mW in each run of r19 (commit 729b53a), as in run r10. Of this, 16.1 mW comes from their Liberty, and 10.5 mW is added by the sign-off configuration, 1.6 mW for each 256x128 and 0.9 mW for the 256x64, the figures that the IR analysis uses.

.. list-table:: Run r19 (commit 729b53a), TT
   :header-rows: 1

   * - figure
     - from Liberty (mW)
     - added (mW)
     - SRAMs (mW)
   * - full load
     - 16.101
     - 10.500
     - 26.601
   * - idle
     - 15.967
     - 10.500
     - 26.467
   * - half load
     - 16.036
     - 10.500
     - 26.536

The SRAMs are left out of the ratios for two reasons. Their Liberty has a typical view only, and their power does not depend on the gating. Their clock pins are on the free clock, and their Liberty charges energy for every clock edge, whether the macro is accessed or not, and a fixed leakage. They draw nearly the same power at idle as at full load. Counted in, they would hide the effect of the gating behind a model figure.

Estimates
---------

Figures that rest on the typical-only SRAM views are estimates. These are the SRAM power of every run and the total power (66.5, 28.6 and 47.9 mW in run r19), and with them the IR drop, which is computed at the full-load total. The standard-cell figures and the ratios use the SRAM views only for the pin capacitances and output transitions of the macros, which load the SRAM clock buffers in the clock tree above the gates, the address and data drivers and the read capture registers. That part is small, and those figures are not marked as estimates.

At 900 MHz
----------

The layout closed at 1.111 ns was measured in run r22 (commit 03b68d3) with the same three workloads, each at ``+period_ns=1.111``, at TT in the functional mode, over each run's steady-state window. The tables above stay those of release 1.1 at 800 MHz.

.. list-table::
   :header-rows: 1

   * - workload
     - total (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - share of full load
   * - sustained
     - 70.982
     - 29.798
     - 41.184
     - 100%
   * - idle
     - 32.296
     - 29.656
     - 2.640
     - 6.4%
   * - halfload
     - 52.068
     - 29.729
     - 22.339
     - 54.2%

The standard cells draw 3.2% more at full load than release 1.1's 39.906 mW at 800 MHz, where the clock alone would add 12.5%. The netlist has 4.1% fewer cells after synthesis (85,507 against 89,177) and 5.9% less wire, and the shares of the two were not separated. Idle rose from 5.4% to 6.4% of full load, with the 320 LVT state-metric registers among the cells that leak at idle. The leakage of the whole block at the sustained workload is 0.94 mW. The gated share is 97.1% and SLVT cells are 1.0% of the count. The sign-off IR analysis counts the SRAMs at 1.8 mW (256x128) and 1.02 mW (256x64) and reads 2.23% on VDD and 2.03% on VSS.
