source $::env(FLOW_DIR)/setup.tcl
set out $::env(HANDOFF_OUT)
read_db $build/6_final.odb

# NETLISTS
# Fill, pad-ring filler, corner and bond pad cells are left out, as in the flow's 6_final.v.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_Filler* $name] || [string match bondpad_* $name]
        || $name eq "sg13g2_Corner"} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $out/vdec_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out/vdec_chip_pg.v

# ABSTRACT
write_abstract_lef $out/vdec_chip.lef
