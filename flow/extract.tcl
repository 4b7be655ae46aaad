source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(ECO_INPUT).odb
source $flow_dir/parasitics.tcl
extract_layout $::env(ECO_SPEF)
