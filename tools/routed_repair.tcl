# Repair on the routed layout with the layout tool's own command
# Setup and hold are judged on extracted wires of the platform's rules, at most six rounds.
repair_routed_timing -rounds 6 -setup_margin 2 -hold_margin 2 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
