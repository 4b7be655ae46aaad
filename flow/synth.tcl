yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set out_dir $::env(BUILD_DIR)
set period_ps [expr {round($::env(CORE_PERIOD) * 1000)}]

# LIBRARIES
read_liberty -lib $stdcell_lib $io_lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
set include_args {}
foreach dir $::env(RTL_INCLUDES) {
  lappend include_args -I $dir -y $dir
}
read_slang -D SYNTHESIS --top vdec_chip --ignore-assertions --libext .sv {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top vdec_chip

# Kit cells placed by hand in the wrappers and pads that drive nothing must survive optimization.
select -set kit_cells t:sg13g2_* t:RM_IHPSG13_*
setattr -set keep 1 @kit_cells
select -clear

# Registers whose outputs the RTL marks keep repeat another register on purpose, to share a fanout.
# opt_merge would merge them, as their next states are equal functions, so the register cells are kept.
yosys proc
select -set kept_regs w:* a:keep %i {%ci1:+[Q]} w:* %d
select -assert-min 11 @kept_regs
setattr -set keep 1 @kept_regs
select -clear

# GENERIC SYNTHESIS
synth -top vdec_chip -flatten -booth -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# MAPPING
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero

set constr $out_dir/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 6.0"
close $fh
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use_args \
  -constr $constr -D $period_ps

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o $out_dir/synth_check.rpt check -assert -mapped
tee -o $out_dir/synth_stat.rpt stat -liberty $stdcell_lib -liberty $io_lib \
  -liberty $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  -liberty $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
