source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)/[file tail $::env(SDC_FILE)]
