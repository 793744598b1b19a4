set_thread_count $::env(FLAT_THREADS)
read_db $::env(FLAT_DB)

# ASAP7's rules hold one model, which serves the slow and fast corners alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLAT_SPEF_OUT)
