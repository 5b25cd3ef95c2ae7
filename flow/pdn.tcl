# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block pins on the top straps
# TopMetal2 lines are wider than 5 um, so every parallel neighbour keeps 6 um (the kit asks 5),
# and the horizontal straps are centred in equal pitches to stay clear of the ring
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {6.0 6.0} -core_offsets {4.0 4.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {double([$core dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set pairs [expr {round($core_height / 90.0)}]
set pitch [expr {round($core_height / $pairs / 0.01) * 0.01}]
set offset [expr {round(($pitch / 2.0 - 13.0) / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch $pitch -offset $offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid, Metal5 across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 4.0 -pitch 40.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
