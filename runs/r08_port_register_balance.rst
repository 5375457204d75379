Port registers pulled to the mean arrival
=========================================

The port-register target asks that every register on a port path is clocked within 30 ps of the mean arrival of the ``clk`` registers. The tree of run r07 (commit c4c6563) misses it, because the tree builder's delay chains leave the free register tree late::

   make port-skew FINAL_DB=build/flow/9_grt.odb     (run r07, global route, SS, placement parasitics)
   clock clk       12090 registers, mean arrival 495.9 ps at SS
   port register skew FAIL: worst 79.5 ps at u_prior.post_count[0]$_SDFF_PP0_/CLK (limit 30 ps)

A trial version of ``flow/clock_balance.tcl`` also moves late port-register branches up the tree: the root of the free register tree, where the builder's delay buffers feed it, and each clock gate above port registers. A branch whose parent branch moves in the same round waits for the next, and only the SRAMs get delay cells when early. The first version, which also delayed early branches and moved nested branches together, did not converge (some branches went from +17 to +182 ps in three rounds). The trial ran from the detailed placement of run r07 through global route in a separate work tree, at the same eight threads::

   balance round 0: clkbuf_regs_0_clk/A +107.0 ps from the mean
   balance round 0: u_metric_loader.g_queue[1].u_gate.u_icg/CLK +76.2 ps from the mean
   balance round 0: u_output.u_edge_gate.u_icg/CLK +58.2 ps from the mean
   balance: 754 port registers from -15.5 to +28.2 ps of the mean     (after the tree, SS)

============================  ===========  ==========
figure                        run r07      trial
============================  ===========  ==========
hold endpoints before repair  1,551        1,660
worst hold before repair      -128.2 ps    -74.6 ps
setup after repair            +15.0 ps     +15.0 ps
setup at global route         -3.8 ps      -4.0 ps
hold at global route          +7.4 ps      +14.6 ps
port-register skew (own)      79.5 ps      44.6 ps
============================  ===========  ==========

After repair and global routing the project's own check read the free registers 42 to 45 ps early instead, and it read the same on the trial's clock-tree database, so the overshoot came from the balance itself. The script compared each register's late arrival (with the 5% late derate) against a mean that the SDC's procedure takes halfway between early and late arrival, which made every register look about 25 ps later than it was.

The balance now measures each arrival halfway between early and late, and also takes the registers at the ends of the scan chains, which the port check counts, while registers of the ``clk_reg`` domain are left out. Its second trial ran only to the clock tree::

   balance: 767 port registers from -25.1 to +20.7 ps of the mean
   make port-skew FINAL_DB=.../7_cts.odb
   port register skew PASS: worst 25.4 ps at g_engine[0].u_engine.entry[934]$_DFF_P_/CLK (limit 30 ps)

This version is in the committed flow (commit 5eb76be). The trial went on through repair and global route::

   make port-skew FINAL_DB=.../9_grt.odb
   port register skew PASS: worst 25.4 ps at g_engine[0].u_engine.entry[934]$_DFF_P_/CLK (limit 30 ps)

===================================  ===========  ============
figure                               run r07      second trial
===================================  ===========  ============
worst hold before repair             -128.2 ps    -106.4 ps
setup at global route                -3.8 ps      -10.6 ps
TNS at global route                  -16.4 ps     -45.5 ps
hold at global route                 +7.4 ps      +5.9 ps
port-register skew (own, SS)         79.5 ps      25.4 ps
===================================  ===========  ============

The branches that moved up the tree now launch earlier than the rest, which cost 7 ps of setup at global route. These figures use estimated parasitics; extraction of the routed layout still has to confirm the 30 ps.
