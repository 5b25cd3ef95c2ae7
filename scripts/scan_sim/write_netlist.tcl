set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(SRAM_MASTER).lef
read_def $::env(SCAN_DEF)

# fill cells have no function and no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {_(fill|decap|antennanp)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# a deliberate fault for the check to find
if {[info exists ::env(SCAN_FAULT)]} {
  source $::env(SCAN_FAULT)
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
