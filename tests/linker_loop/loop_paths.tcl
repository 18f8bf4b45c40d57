# usage, in the router's shell from the project root:
#   NETLIST=.. TOP=linker SDC=.. loop_paths.tcl
#   NETLIST=.. TOP=kuduro_mcd SDC=.. PREFIX=u_linker. CLOCK=clk_pix loop_paths.tcl
#   ODB=.. SPEF=.. SDC=.. PREFIX=u_linker. CLOCK=clk_pix loop_paths.tcl
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : ""}]

# design at the slow corner, routed with its extraction or synthesized with ideal clocks and wires
if {[info exists ::env(ODB)]} {
    source flow/read_corners.tcl
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef -corner slow $::env(SPEF)
    set corner {-corner slow}
} else {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_sdc $::env(SDC)
    set corner {}
}

# stage 5 registers whose next state depends on their own
proc loop_registers {prefix} {
    set cells {}
    foreach name {s5_label s5_linked s5_merged next_label pend_count labels_full} {
        set cells [concat $cells [get_cells -quiet ${prefix}${name}*]]
    }
    return $cells
}
set loop [loop_registers $prefix]
puts "loop_registers [llength $loop]"

# clock paths only, since the reset's recovery checks share the endpoints
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]

proc worst {label args} {
    global corner clock
    puts "==== $label"
    report_checks -path_delay max -path_group $clock -format full -fields {fanout} -digits 3 {*}$corner {*}$args
}

# the loop, whatever its endpoint
worst loop -from $loop

# label choice, back into the label register
worst label_choice -from $loop -to [get_cells ${prefix}s5_label*]

# merge record, into the pending table's clock gates (or their hold multiplexers) and the bypass flag
set merge_ends [concat [get_cells -quiet ${prefix}pending_entry*u_*_gate*] [get_cells -quiet ${prefix}pend_*] \
                    [get_cells ${prefix}s5_merged*]]
worst merge_record -from $loop -to $merge_ends

# the loop's cycle from any start, stage 4 registers included
worst stage5 -to [concat $loop $merge_ends]

# the pending table's loads from any start, the redirect match among them
worst pending -to $merge_ends

# qualification of the neighbours, stage 2
worst qualification -to [get_cells "${prefix}s2_left_ok* ${prefix}s2_up_ok* ${prefix}s2_up_label*"]

# merge order of the segment table in the blanking
set order [get_cells -quiet "${prefix}u_segment*apply_* ${prefix}u_segment*issue_*"]
worst merge_order -from $order -to $order

# clock leaves and places of the loop's registers, and the registered read of LINK
if {[info exists ::env(ODB)]} {
    worst link_read -from [get_cells ${prefix}u_link.rdata_q*] -to [get_cells ${prefix}above_*]
    puts "==== leaves"
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^[string map {. \\.} $prefix](s5_|next_label|pend_count|labels_full|u_link\\.u_macro|above_right)" $name]} {
            continue
        }
        # the scan ties named after a flop have no clock
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $clock eq ""} {
            set clock [$inst findITerm A_CLK]
        }
        if {$clock eq "NULL" || $clock eq ""} {
            continue
        }
        set net [$clock getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        lassign [$inst getLocation] x y
        set unit [$block getDbUnitsPerMicron]
        puts [format "leaf %s %s %d %.1f %.1f" $name [$net getName] $sinks [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    }
}
