read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
