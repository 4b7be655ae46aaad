source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/scan.tcl
load_stage 2_floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal Metal1-Metal5

# GLOBAL PLACEMENT
global_placement -skip_io -density $::env(PLACE_DENSITY) -timing_driven

# SCAN CHAINS
scan_stitch 4
global_connect

# Functional mode holds scan_en by case analysis, which hides its net from repair. It is freed for the
# rest of the stage, so that repair builds a buffer tree for its loads.
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
estimate_parasitics -placement
repair_setup 50
detailed_placement
check_placement -verbose
global_connect

save_stage 3_place

# REPORTS
estimate_parasitics -placement
source $flow_dir/reports.tcl
report_stage 3_place
