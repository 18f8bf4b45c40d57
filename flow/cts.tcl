source flow/read_corners.tcl
read_db $::env(IN_DIR)/placed.odb
set_thread_count $::env(THREADS)
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]

# reset and scan-enable trees
# The trees of placement, and any buffers that repair added behind them, are taken out, and each net gets a
# balanced tree of at most eight loads a buffer again, built from the loads' legal places.
source flow/buffer_tree.tcl
source flow/timing_summary.tcl
set index 0
foreach name [tree_reset_roots $block] {
    set net [$block findNet $name]
    puts "reset root $name: [tree_flatten $block $net] buffers taken out"
    tree_build $block $net tree_reset_$index {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    incr index
}
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en: [tree_flatten $block $scan_enable] buffers taken out"
tree_build $block $scan_enable tree_scan_en {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock gates
# The FIFO, tile-counter and last-row gates each clock 500 to 1,000 flops across the east half. Behind a single
# gate such a subtree reached its registers 2.7 ns after the gate and left 1.8 ns of skew, so each gate is
# copied until every copy gates at most 64 registers that lie within GATE_SPAN of each other, as at an SRAM
# capture gate. The record link's output registers lie by their pins on three stretches of the east edge, and
# behind one gate their subtree's wires reached 0.35 ns of clock edge.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set gate_span [expr {round($::env(GATE_SPAN) * [$block getDbUnitsPerMicron])}]
# The 135 MHz grade's placement put one copy's registers below and above an SRAM, and the copy's 230 um
# wire round it read 0.43 ns of clock edge. There no copy takes registers on both sides of a macro.
set gate_macros {}
if {$::env(GATE_MACRO_SPLIT)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend gate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst $gates {
    set copies [tree_split_gate $block $inst 64 $gate_span $gate_macros]
    if {$copies} {
        puts "clock gate [$inst getName]: $copies copies"
    }
}
detailed_placement

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# clock trees
# Leaves take seven sinks, one under the kit's fanout limit, so that a flop can join any leaf later without
# splitting it. The skew bound keeps the tree builder from spending skew on paths.
# No wire of the tree runs further than CTS_BUF_DISTANCE between two of its cells, so that a net that the router
# sends the long way round a macro still keeps its clock edge within the limit.
# The trunk takes only the two largest buffers. Left to choose, the tree builder put sg13g2_buf_2 on trunk wires
# of up to 400 um, at 0.15 to 0.3 ns a stage, and the registers' latency ranged from 2.8 to 3.4 ns between
# placements that differed only in their spare cells (runs/spares.rst).
clock_tree_synthesis -sink_clustering_size 7 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -tree_buf {sg13g2_buf_8 sg13g2_buf_16} \
    -max_skew $::env(CTS_MAX_SKEW) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE)

source flow/sram_branch.tcl
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# repair at both corners
# Nets that scan_mode and scan_en hold constant in this mode switch in shift mode, so design rules are
# repaired with both free, and with a margin for the routed wires.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(OUT_DIR)/cts.odb
write_def $::env(OUT_DIR)/cts.def
write_verilog $::env(OUT_DIR)/cts.v
write_sdc $::env(OUT_DIR)/cts.sdc

estimate_parasitics -placement
report_cts
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
    report_clock_skew -hold -corner $corner -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
catch {timing_summary cts} message
puts $message
report_design_area

