source flow/read_corners.tcl
read_db $::env(IN_DIR)/cts.odb
set_thread_count $::env(THREADS)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/timing_summary.tcl

# Metal5 is the top signal layer, since TopMetal1 carries the grid. Metal1 holds the rails and the cells'
# pins, so routes start on Metal2 and Metal1 serves only to reach pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# capacity kept back for detailed routing
# Metal2 carries the cells' pin access and Metal3 the channel crossings, so both keep more in hand than the
# upper layers, which cut the detailed router's time by half against one flat setting.
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)

# LINK's free data outputs keep their columns for a change in metal alone
source flow/pin_reserve.tcl
reserve_link_outputs

global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
timing_summary global_route

# repair on the global routes, with the routes of changed nets redone
global_route -start_incremental
source flow/clock_drive.tcl
puts "clock drivers resized: [clock_drive $block [expr {0.25 * (1 - $::env(SLEW_MARGIN) / 100.0)}]]"

# Nets that scan_mode and scan_en hold constant in this mode switch in shift mode, so design rules are
# repaired with both free, and with a margin for the routed wires.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
timing_summary global_route_repaired

# clock pins over the limit on the repaired routes
if {[clock_over $block 0.25]} {
    global_route -start_incremental
    puts "clock drivers resized: [clock_drive $block 0.25]"
    puts "clock repeaters: [clock_repeat $block 0.25]"
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    timing_summary global_route_clock
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

write_db $::env(OUT_DIR)/grt.odb
write_def $::env(OUT_DIR)/grt.def

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
timing_summary global_route_final
report_design_area
