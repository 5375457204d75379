Scan enable on the release 2.0 layout
=====================================

``scan_en`` drives the SE pins of the 12,782 scan flops and the test enables of the 128 clock gates through a buffer tree of 367 nets that the flow's repairs build. Both sign-off modes hold ``scan_en`` by case analysis, so signoff times none of these paths, and the flow times them only against ``clk`` at 1.111 ns with a multicycle path of eight cycles. This record times them as the tester drives them and traces the tree's slowest net, on the final database and SPEF of run r24 (release 2.0, commit e9d4f98), read in place. The flow was not changed.

Timing into the test enables
----------------------------

``scripts/scan_enable_timing.tcl`` (``make scan-enable-timing``) reads the final database and SPEF with the shift constraints, one session at SS and one at FF, and releases ``scan_en`` from its case analysis. In the shift mode the tester drives ``clk`` and ``clk_reg`` from one 100 MHz source, and the capture pulse comes from the same source, because the slice has no at-speed capture mode. ``scan_en`` falls after the last shift edge and rises after the capture edge, so each change is launched at a rising edge and must settle before the next rising edge, one shift period (10 ns) later. It gets the budget of the shift mode's scan ports: 0 to 4 ns after the mean arrival of ``clk``. Hold is checked at the launching edge. The mean is taken once ``scan_en`` is free, because with ``scan_en`` held at 1 OpenSTA passes no rising edge through the ICG and the mean would cover the free registers alone. The ``clk_reg`` flops are timed against ``clk_reg`` at the same period, as the shift mode does, and each clock gate's SE is timed by its Liberty setup and hold arcs against the rising edge at its own clock pin.

The check fails on negative slack, on an SE pin of a scan flop or clock gate that ``scan_en`` does not drive or that has no timed path, and on any other pin that ``scan_en`` reaches. ``make scan-enable-timing-bad`` feeds it a netlist in which one scan flop is clocked through twelve delay buffers (tests/cases/scan_enable), and it fails there with a hold slack of -165.8 ps at SS.

=======  ============  =========  ===========  ==========  ==============================================
corner   group         SE pins    setup (ps)   hold (ps)   worst hold at
=======  ============  =========  ===========  ==========  ==============================================
SS       scan flops    12,782     +4,591.9     +108.9      ``u_reg_port.done``
SS       clock gates   128        +4,733.6     +302.7      ``g_engine[0].u_engine.u_best_gate.u_icg``
FF       scan flops    12,782     +5,204.5     +48.4       ``g_engine[1].u_engine.u_forward.metric[8]``
FF       clock gates   128        +5,313.9     +154.7      ``g_engine[0].u_engine.u_best_gate.u_icg``
=======  ============  =========  ===========  ==========  ==============================================

::

   scan enable timing PASS: at SS, worst setup +4591.9 ps, hold +108.9 ps
   scan enable timing PASS: at FF, worst setup +5204.5 ps, hold +48.4 ps

At FF the reference register's clock arrives at 231.0 ps and the tree brings ``scan_en`` to the recursion register's SE at 306.9 ps, through the port buffer, two wire buffers and ``place13200`` (38 loads), while that register's clock arrives at 254.2 ps. Every SE pin of the design is on the tree. Each session takes about 70 s and 2.0 GB.

The slowest net of the tree
---------------------------

``make tree-slews`` reads the worst load slew of the tree at 248.3 ps at SS, on ``net13308``, against the library's maximum transition of 320 ps, which sign-off's electrical check holds on every input pin at SS. The net is a branch of the placement stage's buffering, driven by ``place13308`` (``BUFx8_ASAP7_75t_R``) at (116.1, 48.3) um. It carries 57 loads: the SE pins of 53 boundary registers of engine 3, the test enables of two of its clock gates, and two buffers of the tree. Its pins span 49.6 um (half perimeter) and its routed wire is 85.2 um long. The flop cluster lies within about 13 x 12 um beside the driver, and the gate of the word register stands 30 um south of it.

Its pins carry 42.2 to 56.4 fF and its wire 14.2 fF. The buffer's output switches in 157.1 ps with an input slew of 54.4 ps, and the route adds 91 ps on the way to ``g_engine[3].u_engine.boundary_branch[7]``, at the far end of the cluster. With the buffer swapped for a ``BUFx16f`` in the same session, its output switches in 81.6 ps and that pin still reads 205.2 ps. The slew is therefore set by the number of pins hung on one route, whose resistance charges three to four times the wire's own capacitance. A larger driver takes off only 43 ps, and fewer pins on each branch would be the lever. The same holds for the next two nets, while on ``net13317`` (a ``BUFx5``) the driver is the larger part.

=============  ============  ============================  =========  ============  =========  ===========  ===========
net            driver        loads                         route      pins, wire    input      output, at   BUFx16f
                                                           (um)       (fF)          slew (ps)  worst load   instead
=============  ============  ============================  =========  ============  =========  ===========  ===========
``net13308``   BUFx8 RVT     53 flops, 2 gates, 2 buffers  85.2       42.2-56.4,    54.4       157.1,       81.6,
                                                                      14.2                     248.3        205.2
``net13164``   BUFx8 RVT     46 flops, 8 gates, 1 buffer   61.9       38.4-51.0,    154.2      139.6,       71.0,
                                                                      9.9                      242.3        206.1
``net13204``   BUFx10 RVT    70 flops                      49.7       53.6-71.6,    175.5      147.8,       97.8,
                                                                      8.4                      236.3        206.4
``net13317``   BUFx5 RVT     44 flops, 1 buffer            42.9       37.3-48.6,    171.1      189.1,       69.1,
                                                                      6.7                      232.9        148.9
``net13283``   BUFx5 RVT     33 flops, 2 buffers           56.5       26.1-34.9,    128.6      153.7,       54.5,
                                                                      8.4                      228.6        172.1
=============  ============  ============================  =========  ============  =========  ===========  ===========

The global-route stage repairs every net of the tree with a 25% slew margin, which acts only on nets over 240 ps on its estimate. Its log lists the six worst nets before and after that step::

   scan_en tree before: 351 nets, worst net14953 320.0, net14951 306.8, net13156 292.3, net13301 269.4, net13214 269.1, net3562 267.7
   scan_en tree after: 367 nets, worst net13317 239.4, net13345 231.0, net13221 229.8, net13379 228.9, net13164 227.1, net13266 225.2

``net13308`` is in neither list, so the stage estimated it under 225.2 ps, and the repair left it alone. The routed and extracted net reads 248.3 ps, at least 10% more, which takes it over the stage's 240 ps bound and leaves it 71.7 ps inside the limit. The estimate moves both ways between the route and the extraction (``net13317`` fell from 239.4 to 232.9 ps). A fresh global route of the stage's database with its layer settings gave the net 128.3 um of route and 266.5 ps, so the margin is held against the estimate of one particular route.

Not run
-------

``make scan-enable-timing`` is a step of ``make signoff`` (scripts/signoff.sh) and has not yet run inside one. It covers the SE pins alone, and the scan and data inputs of the shift mode stay with the sign-off run. A split of the tree's largest branches was not tried, because no net is near the limit.
