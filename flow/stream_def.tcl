source flow/setup.tcl
set stage $::env(STREAM_STAGE)
read_db $build/$stage.odb

# as in the final stage, the DEF for the stream leaves out obstructions, blockages and regions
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
write_def $build/$stage.def
