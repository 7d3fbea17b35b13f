# Parasitics of a final database, extracted with the kit's rules
read_db $::env(ECO_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
