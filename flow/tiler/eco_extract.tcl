# Shetland-TLR top ECO extraction

# Extract in a session of its own and keep no database from it
# OpenRCX rewrites every routed net's wire as it orders it for extraction (on top-e01 all
# 52,871 of them changed their length and count). A database written after it routed again
# with 274,329 violations at 10% of the first iteration, for 594 changed nets.
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
puts "ECO: extraction done, $::env(ECO_SOURCE).spef written"
