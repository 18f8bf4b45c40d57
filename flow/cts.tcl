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
# copied until every copy gates at most 64 registers that lie together, as at an SRAM capture gate.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set copies [tree_split_gate $block $inst 64]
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
clock_tree_synthesis -sink_clustering_size 7 -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_skew $::env(CTS_MAX_SKEW)

# early branch for the line buffers and NMS rows
# Their data inputs need 0.9 to 1.1 ns of hold at the slow corner, and each takes its write word from the
# capture register of the buffer before it, which the register tree clocks at about the same time. These
# macros are read under a two-cycle path, so they leave the register tree and take a short branch of their
# own from the clock port, which clocks them about 0.7 ns before the registers that feed them.
set db [ord::get_db]
set clock_port [[$block findBTerm clk_pix] getNet]
set early [odb::dbNet_create $block sram_early_clk]
$early setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] sram_early_root]
[$root findITerm A] connect $clock_port
[$root findITerm X] connect $early
$root setLocation [[[$block findBTerm clk_pix] getBBox] xMin] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
set early_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && ![string match u_linker.* [$inst getName]]} {
        lappend early_macros $inst
    }
}
foreach inst $early_macros {
    set name [$inst getName]
    set pin [$inst findITerm A_CLK]
    set leaf [$pin getNet]
    $pin disconnect
    $pin connect $early
    puts "early clock: $name, was on [$leaf getName]"
    if {[llength [tree_loads $leaf]] == 0} {
        foreach iterm [$leaf getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $leaf
    }
}
tree_build $block $early sram_early {sg13g2_buf_16} 4
foreach net [$block getNets] {
    if {[string match sram_early* [$net getName]]} {
        $net setSigType CLOCK
    }
}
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

