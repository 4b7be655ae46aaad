source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/sram_edges.tcl
load_stage 5_cts
set_propagated_clock [all_clocks]

# Shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use_cells

# LAYERS
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
file mkdir $build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/6_groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Only slew and capacitance are repaired here. Hold repair on global routes reroutes after every buffer and
# took over ten minutes without converging, so hold is left to the tree stage and the ECO rounds.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
size_sram_read_buffers
detailed_placement
global_connect
global_route -end_incremental

# ANTENNAS
# The diode is kept from synthesis and repair, so it is freed for this step alone.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
set_dont_use sg13g2_antennanp
check_placement -verbose
check_antennas -report_file $build/reports/6_groute_antennas.rpt

save_stage 6_groute

# REPORTS
estimate_parasitics -global_routing
source $flow_dir/reports.tcl
report_stage 6_groute
report_clocks 6_groute
report_corners 6_groute
