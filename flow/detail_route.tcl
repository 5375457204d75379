source flow/backend.tcl

# the router runs alone, so it takes all but one of the machine's cores
set_thread_count 14

read_libraries
read_db $build/9_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $reports/10_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

save_stage 10_route
