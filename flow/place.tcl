source flow/read_design.tcl
read_db $::env(IN_DIR)/floorplan.odb
set_thread_count $::env(THREADS)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp}

# first placement, for the scan order
# The placer's own repair strings rebuffer chains along the reset net, so repair is left to repair_design.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
source flow/spares.tcl
source flow/scan_stitch.tcl

# placement with the chains in
# The spare groups hold their places here and are legalized with the other cells.
global_placement -incremental {*}$routability -density $::env(PLACE_DENSITY)
write_def $::env(OUT_DIR)/global.def
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# The partial blockages at the channels' spine ends shape global placement only. Legalisation takes them for
# keep-outs: it emptied each channel end and packed the cells to over 80% just past it, where the global route
# then ran over what detailed routing can fill (runs/channels.rst). Legalised without them, the channel ends
# keep the lower density that global placement gave them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement

# a buffer at every port
# buffer_ports passes over inputs under case analysis, so scan_mode gets its own; scan_en gets the root of its
# tree below, and each clock the root of its clock tree.
buffer_ports
insert_buffer -net scan_mode -buffer_cell sg13g2_buf_2 -buffer_name scan_mode_port -net_name scan_mode_port

# reset and scan-enable trees
# Repair strings chains of small buffers along the synchronised resets and scan_en, so each gets a balanced
# tree here instead, which the clock tree stage builds again on the legal placement.
source flow/buffer_tree.tcl
set block [ord::get_db_block]
set index 0
foreach name [tree_reset_roots $block] {
    tree_build $block [$block findNet $name] tree_reset_$index {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    incr index
}
tree_build $block [[$block findBTerm scan_en] getNet] tree_scan_en {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
repair_design
source flow/tie_share.tcl

# spare gates are kept from repair from here on
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] && ![string match sg13g2_*df* $master] && ![string match sg13g2_tie* $master]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
check_setup -verbose -unconstrained_endpoints

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
