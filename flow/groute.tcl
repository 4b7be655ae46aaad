source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set_dont_use $dont_use_cells

# LAYERS
# Crowding Metal2 slows detailed routing most, so the lower layers keep more of their tracks free.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# The router stops with an error on any overflow left after its congestion iterations.
file mkdir $build/reports
global_route -congestion_iterations 50 -congestion_report_file $build/reports/4_groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Long nets that cross the macro rows come out slower than the placement estimate, so they are
# repaired again on the global routes, and only the changed nets are rerouted.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup 20
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose

save_stage 4_groute

# REPORTS
estimate_parasitics -global_routing
source $flow_dir/reports.tcl
report_stage 4_groute
