source $::env(FLOW_DIR)/setup.tcl

# SHIFT-MODE HOLD
# In the shift mode every domain is clocked from the core_clk pad through its own tree, so paths that are
# crossings in the functional mode (and have no hold check there) become same-clock paths, and the scan
# inputs, which arrive at the pad's time, meet flops clocked 2 to 3 ns later. This session reads the shift
# constraints (SDC_FILE) with the slow and fast corners and repairs hold before routing.
load_stage 5_cts_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
source $flow_dir/reports.tcl
report_corners 5_cts_shift_before

source $flow_dir/hold.tcl
endpoint_hold_delays hold_shift 0.1 4
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_cts

estimate_parasitics -placement
report_corners 5_cts_shift_after
