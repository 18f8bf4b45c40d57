source flow/read_corners.tcl
read_db $::env(IN_DIR)/grt.odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/timing_summary.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp}

detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# repair on extracted parasitics, with the changed nets routed again
# Nets that scan_mode and scan_en hold constant here switch in shift mode, so their design rules are
# repaired with both free.
source flow/extraction.tcl
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(ROUTED_REPAIR)
read_sdc $::env(SDC)
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt

# fill after the last repair, as plain fill cells, because the kit's decap cells break Metal1 spacing (M1.b)
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# LINK's free data outputs are given back to a later change
source flow/pin_reserve.tcl
release_link_outputs

# the router's patches are lost once parasitics are extracted, so the layout is written first
write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/route.def
write_verilog $::env(OUT_DIR)/route.v
write_sdc $::env(OUT_DIR)/route.sdc

# the timer takes extracted parasitics only through a SPEF file
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(OUT_DIR)/route.spef
source flow/corner_parasitics.tcl
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
# nets that scan_mode and scan_en hold constant here switch in shift mode
unset_case_analysis [get_ports {scan_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_sdc $::env(SDC)
timing_summary route
report_design_area
