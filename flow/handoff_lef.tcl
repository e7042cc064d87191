# ============================================================================
# handoff_lef.tcl : LEF abstract of the routed block
# ============================================================================

read_db $::env(VIEW_SOURCE)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
