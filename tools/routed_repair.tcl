# repair on extracted parasitics, with the changed nets routed again
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args "-ext_model_file $::env(RULES_SLOW)"
