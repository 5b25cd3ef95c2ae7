set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)

# the mode's constraints as read on the final layout, reference pins resolved
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_OUT)
