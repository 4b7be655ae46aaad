source $::env(FLOW_DIR)/setup.tcl
load_stage 6_final
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
read_corner_spef $build/6_final.spef $corners

# REPORTS
source $flow_dir/reports.tcl
set stage 6_final_$::env(CORNERS)
report_corners $stage
report_clocks $stage
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $build/reports/${stage}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 \
  > $build/reports/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
