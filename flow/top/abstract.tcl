# Every layer in use is blocked over the die, as in the bank's abstract.
read_db $::env(TOP_RESULTS)/10_mend.odb
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/llc_top.lef
