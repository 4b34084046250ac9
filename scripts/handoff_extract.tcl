# Parasitics of a routed level at one corner, one corner a session

read_db $::env(ITM_ODB)

# The kit's extraction rules hold a single process model, so every corner
# takes model 0 and the corners' SPEF files carry the same values.
define_process_corner -ext_model_index 0 $::env(ITM_CORNER)
extract_parasitics -ext_model_file $::env(ITM_RULES)
write_spef $::env(ITM_SPEF)
