# the partial blockages only steer global placement; detailed placement would treat them
# as hard and push every channel cell into the band, so they go once the cells have spread
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "place: $removed partial blockages released after global placement"
