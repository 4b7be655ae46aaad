source $::env(FLOW_DIR)/setup.tcl
read_db $build/8_final.odb

# TOP-METAL STRAPS (flow/pdn_top.tcl)
# They are added ahead of the extracted ECO rounds, so that each extraction, and the repair on it, sees the
# final metal above the signal wires.
source $flow_dir/pdn_top.tcl
add_top_straps
save_stage 8_straps
