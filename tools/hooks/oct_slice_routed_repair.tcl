# Repair on extracted parasitics, routing each round again
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
