# Extraction that keeps its result despite opens and shorts, for a first pass only
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
