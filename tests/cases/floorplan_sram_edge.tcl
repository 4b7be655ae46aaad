# A spare group moved in front of an SRAM's clock pin and a read register moved away from its pin must both
# be refused by the floorplan check.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set macro [$block findInst u_core.u_chd1.u_mem]
set clock_pin [[$macro findITerm A_CLK] getBBox]
foreach inst [$block getInsts] {
  if {[string match spare_g00_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$clock_pin xMin] [expr {[[$macro getBBox] yMax] + 24000}]
  }
}
foreach load [[[$macro findITerm {A_DOUT[30]}] getNet] getITerms] {
  if {[$load isInputSignal]} {
    set register [$load getInst]
  }
}
$register setLocation [expr {[$clock_pin xMin] + 200000}] [expr {[[$macro getBBox] yMax] + 120000}]
source scripts/check_floorplan.tcl
