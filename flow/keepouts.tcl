# the macro placer fills the sram channels with soft blockages of its own; the channels
# are meant for the ram-side logic, so only the partial blockages of macros.tcl stay
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "sram: $removed soft blockages of the macro placer removed"
