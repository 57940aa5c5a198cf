# extraction of a routed database, as the final report makes it
read_db $::env(ROUTE_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_EXTRACT_SPEF)
