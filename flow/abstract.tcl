read_db $::env(STAGE_DIR)/6_final.odb
file mkdir $::env(STAGE_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/views/$::env(DESIGN).lef
