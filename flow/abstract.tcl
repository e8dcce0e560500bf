read_db $::env(STAGE_DIR)/3_3_place_dp.odb
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/demb_band.lef
