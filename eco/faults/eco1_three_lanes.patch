deliberate test bug: ECO 1 changes three lanes only, so lane 3 still saturates its extrinsic
to -32 and the ECO netlist differs from the patched RTL there.

--- a/flow/eco1_settings.tcl
+++ b/flow/eco1_settings.tcl
@@ -1,7 +1,7 @@
 # metal-only ECO 1, apart from the base's settings so that a change here remakes the ECO alone
 # the lanes whose extrinsic registers the ECO changes, and the routing session's threads, which share the
 # machine with the base's sign-off runs
-set eco1_lanes {0 1 2 3}
+set eco1_lanes {0 1 2}
 set eco1_threads 4
 # the router's iterations in each round, fewer than the base's because the check decides
 set eco1_route_iterations 20
