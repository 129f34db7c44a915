# LEF abstract of the routed block, still as a full rectangle
read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
