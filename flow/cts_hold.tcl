source $::env(FLOW_DIR)/setup.tcl

# HOLD BEFORE ROUTING
# Each session loads one mode and one corner, since a session with several corners gives the divided video
# clock the slow corner's latency at the fast one and repairs hold misses that sign-off never sees. In the
# shift mode every domain is clocked from the core_clk pad through its own tree, so paths that are crossings
# in the functional mode become same-clock paths, and the scan inputs, which arrive at the pad's time, meet
# flops clocked 2 to 3 ns later. scan_en is freed in the functional mode so that shift paths get hold repair
# there too. The SRAM inputs need more hold than a flop's clock-to-output gives, so a margin is kept.
load_stage $::env(HOLD_INPUT)
set_propagated_clock [all_clocks]
if {$::env(HOLD_MODE) eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_dont_use $dont_use_cells
set_routing_layers -signal Metal1-Metal5
estimate_parasitics -placement
source $flow_dir/reports.tcl
report_corners $::env(HOLD_OUTPUT)_before

source $flow_dir/hold.tcl
if {$::env(HOLD_MODE) eq "shift"} {
  trunk_hold_delays scan_en $::env(HOLD_MARGIN) 6
}
endpoint_hold_delays hold_$::env(HOLD_MODE)_$::env(CORNERS) $::env(HOLD_MARGIN) 4
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage $::env(HOLD_OUTPUT)

estimate_parasitics -placement
report_corners $::env(HOLD_OUTPUT)_after
