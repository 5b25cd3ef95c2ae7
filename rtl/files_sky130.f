rtl/aci_pkg.sv
rtl/aci_sync.sv
rtl/aci_reset_sync.sv
rtl/aci_input.sv
rtl/aci_slot_multiply.sv
rtl/aci_slot_kernel.sv
rtl/aci_slot_correlator.sv
rtl/aci_slot_fine.sv
rtl/aci_slot_update.sv
rtl/aci_slot.sv
rtl/aci_sum_subtract.sv
rtl/aci_pilot_error.sv
rtl/aci_locator_scan.sv
rtl/aci_locator_table.sv
rtl/aci_locator_match.sv
rtl/aci_locator.sv
rtl/aci_weight.sv
rtl/aci_ring.sv
rtl/aci_ring_sync.sv
rtl/pyrite_aci.sv
rtl/sky130/aci_sram_512x64.sv
rtl/sky130/aci_clock_gate.sv
