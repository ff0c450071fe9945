# Repair on extracted parasitics, routing each round again, with the flow's hold margin
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
