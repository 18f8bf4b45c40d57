# one extraction a corner, with the capacitance of the kit's rules scaled as sign-off scales it
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(RULES_[string toupper $corner])
    write_spef $::env(OUT_DIR)/route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT_DIR)/route_$corner.spef
}

# port budgets take their reference registers from the extracted clock arrivals
read_sdc $::env(SDC)
