# Routed database extraction

# Extract with the platform's rules and write one SPEF for every corner
# This runs in a session of its own, because extract_parasitics rewrites the wires of every net
# in the database that it reads.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
