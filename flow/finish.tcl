source flow/setup.tcl
source flow/stage_report.tcl
set ::clock_tree_built 1
read_stage $build/5_5_eco.odb
source flow/layer_rc.tcl

# Filler cells only, since decap cells added after routing break the Metal1 spacing rule M1.b.
set fillers {}
foreach cell [get_lib_cells */sg13g2_fill_*] {
  lappend fillers [get_name $cell]
}
set fillers [lsort -unique $fillers]
filler_placement $fillers
check_placement -verbose

# supplies of every added cell. global_connect passes over dont-touch cells, which left the first
# buffers of the drawn clock trunks with no supply (route-16), so the flag is lifted meanwhile.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build/reports/6_final_antennas.txt

write_db $build/6_final.odb
write_verilog -remove_cells $fillers $build/6_final.v

# The keep-out's routing obstructions, the placement blockages and the lane region stay in the
# database but not in the DEF, which serves only the stream, so that the stream gets no shapes
# or warnings from them.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_def $build/6_final.def

extract_corners 6_final
report_stage 6_final
save_layout $build/reports/6_final.png
