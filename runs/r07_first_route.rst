First pass to global route, and detailed routing cut short
==========================================================

The trial netlist (RTL of commit 909f643) went through every stage of ``make -f flow/Makefile final`` at commit c4c6563, eight threads, in ``build/flow``. Slack is at SS with estimated parasitics and hold at FF, both corners loaded. Detailed routing was still in its second iteration when the session had to land, so the run has no final database, GDS or extraction.

Stages
------

===================  ==========  ===========  ===========  ==========  ============  ===========
stage                instances   cells (um2)  utilization  setup (ps)  hold (ps)     overflow
===================  ==========  ===========  ===========  ==========  ============  ===========
global placement     94,350      12,491.2     52.0%        -47.7       not run       0
detailed placement   94,401      12,496.0     52.0%        -48.4       not run       0
clock tree           97,169      13,078.8     53.4%        -217.8      not run
repair               98,491      13,213.5     53.7%        +15.0       +20.0
global route         98,636      13,229.5     53.8%        -3.8        +7.4          0
===================  ==========  ===========  ===========  ==========  ============  ===========

The clock-tree row is timed with the port budgets of ideal clocks; the repair stage reads the constraints again with the tree built. Repair took setup from -217.8 ps (531 endpoints) to +15.0 ps, mostly by moving cells to a lower Vt, and hold from -128.2 ps (1,551 endpoints, against 7,567 before the chains were kept within clock branches, run r06) to +20.0 ps for 0.6% more cell area. The global-route estimate then read -57.1 ps, and repair against it, with incremental rerouting, left -3.8 ps (TNS -16.4 ps on 6 endpoints of the clk group) and +7.4 ps of hold::

   group          worst (ps)  negative (ps)    failing
   recursion             5.9            0.0          0
   llr_lane            153.1            0.0          0
   sram                 27.1            0.0          0
   ports                18.7            0.0          0
   clk                  -3.8          -16.5          6

Global routing has no overflow, with M2 at 34.9% and M3 at 32.6% of their capacity. The SRAM clocks were within -18.9 to +32.4 ps of the register mean of 495.9 ps after the tree. The project's own checks on the global-routed database read::

   clock tree PASS   clk registers 451.7 to 575.4 ps (gated 451.7 to 541.2, free 455.0 to 575.4), srams 455.0 to 497.3
   gated flop share PASS: 97.0% (target at least 90%)
   slvt share PASS: 0.5% of 92718 cells by count (limit 32%), 0.5% by area
   port register skew FAIL: worst 79.5 ps at u_prior.post_count[0]$_SDFF_PP0_/CLK (limit 30 ps)
   scan: total 12124, shortest 1515, longest 1516, SCAN PASS   (netlist written from the global-routed database)

Sign-off on the global-routed database
--------------------------------------

``signoff run signoff/dsd_slice.toml -D stage=9_grt`` with every check but the decks and the project group judged the database that global routing wrote. Placement, macros, grid, antenna (the kit has no antenna rules), size, equivalence with the synthesized netlist (with ``scan_en`` = 0) and the gate-level bench on that netlist passed. Every timing, power and drop check stopped at extraction, which needs routed wires. Two classes of finding came out:

- structure: the lockup latch of chain 7, and 15 unread inputs, ``reg_wdata[15:1]``, since ``run`` is the only writable bit. Both are now listed under ``[[allow]]`` with their reasons.
- crossings: 70 crossings from the register port's request fields, which the netlist names by their output nets ``u_reg_port.access_*``, so the qualified entry named nothing. The entry now names those nets.

With those entries, ``--only structure,crossings`` on the same database passed both checks (commit 7905545). The comparison with the RTL passed as well, with 51 of 38,116 compare points resting on 20,000 random cycles instead of a proof.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 21323.
   [INFO DRT-0267] cpu time = 06:21:19, elapsed time = 00:50:05, memory = 27871.82 (MB), peak = 29268.14 (MB)
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck              8      0   3775      0   2428      0    573      0     61      0      1      0      0
   Short                0      1   2256     90    648      2    131     18     78     32    116     45     67
   eolKeepOut           0      0   5007      0    815      0    429      0     67      0    215      0     71

The first iteration took 50 minutes and left 21,323 violations, most of them end-of-line keep-outs, shorts and rechecks on M2 and M3. The second had reached 15,670 at 30% after 23 minutes. The router ran at eight threads, as the flow pinned every stage; it runs alone, so the routing stage now takes 14 threads. Not run: the final database, fill, GDS, views, extraction, power, IR drop, DRC and LVS.
