source flow/read_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
    read_spef $::env(IN_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [string match *_CLK $pin]
    }
    return [expr {$pin eq "CLK" && [$iterm isInputSignal]}]
}

# port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || $input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# leaves of clk_pix that clock the linker
puts "clk_pix leaves with sinks in u_linker"
puts [format "%-40s %-28s %6s %7s" net driver loads linker]
set largest 0
foreach net [$block getNets] {
    set sinks 0
    set linker 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } elseif {[clock_sink $iterm]} {
            incr sinks
            if {[string match u_linker.* [[$iterm getInst] getName]]} {
                incr linker
            }
        }
    }
    if {$linker == 0 || [clock_port $net] ne "clk_pix"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    puts [format "%-40s %-28s %6d %7d" [$net getName] $driver $loads $linker]
    set largest [expr {max($largest, $loads)}]
}
puts "largest linker leaf: $largest loads"

# insertion delay and skew at each corner
foreach corner {slow fast} {
    puts "\ncorner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_skew -corner $corner -digits 3
}

# arrival of the read word against the clock of the register that captures it, on the worst read of each macro
puts "\nSRAM reads at the slow corner (ns)"
puts [format "%-44s %-34s %8s %8s %8s" macro capture "read" clock slack]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach path_end [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -corner slow -group_path_count 1] {
        set capture [get_full_name [[$path_end path] pin]]
        puts [format "%-44s %-34s %8.3f %8.3f %8.3f" [get_full_name [get_cells $name]] \
            [string range $capture [expr {[string last . $capture] + 1}] end] \
            [expr {[[[$path_end path] start_path] arrival] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9}] \
            [expr {[$path_end slack] * 1e9}]]
    }
}

# leaves for the ECO's flop
# The flop that the ECO adds drives the neighbour qualification ahead of the linker's stage 2 registers, so it
# joins an ungated clk_pix leaf of at most seven sinks beside them, and the scan chain of that leaf's flops.
proc clock_gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm GATE] ne "NULL" && [$driver findITerm GATE] ne ""} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# next flop of a chain, through buffers, inverters and delay cells
proc chain_next {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    if {$depth > 32} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
            set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set found [chain_next [$output getNet] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set chain_of [dict create]
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} continue
    set inst [chain_next [$bterm getNet] 0]
    while {$inst ne "" && ![dict exists $chain_of [$inst getName]]} {
        dict set chain_of [$inst getName] $index
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} break
        set inst [chain_next [$output getNet] 0]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set dbu [$block getDbUnitsPerMicron]
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_linker.s2_left_ok* $name] || [string match u_linker.s2_up_ok* $name] ||
            [string match u_linker.s2_up_label* $name]} {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend targets $inst
        }
    }
}
set sum_x 0.0
set sum_y 0.0
puts "\nstage 2 registers fed by the qualification"
puts [format "%-44s %-32s %6s %6s" register leaf sinks chain]
foreach inst $targets {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set leaf [[$inst findITerm CLK] getNet]
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    set chain [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "-"}]
    puts [format "%-44s %-32s %6d %6s" [$inst getName] [$leaf getName] $sinks $chain]
}
set target_x [expr {$sum_x / max(1, [llength $targets])}]
set target_y [expr {$sum_y / max(1, [llength $targets])}]
puts [format "their centre: %.1f %.1f um" [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]

puts "\nungated clk_pix leaves of at most seven sinks nearest that centre"
puts [format "%-32s %6s %9s %-8s %s" leaf sinks "distance" chains "sinks in u_linker"]
set candidates {}
foreach net [$block getNets] {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[clock_sink $iterm]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] == 0 || [llength $sinks] > 7} continue
    if {[clock_port $net] ne "clk_pix" || [clock_gated $net]} continue
    if {[[[lindex $sinks 0] getMaster] isBlock]} continue
    set sum_x 0.0
    set sum_y 0.0
    set chains {}
    set linker 0
    foreach inst $sinks {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[dict exists $chain_of [$inst getName]]} {
            lappend chains [dict get $chain_of [$inst getName]]
        }
        if {[string match u_linker.* [$inst getName]]} {
            incr linker
        }
    }
    set distance [expr {hypot($sum_x / [llength $sinks] - $target_x, $sum_y / [llength $sinks] - $target_y) / $dbu}]
    lappend candidates [list [$net getName] [llength $sinks] $distance [lsort -unique $chains] $linker]
}
foreach entry [lrange [lsort -real -index 2 $candidates] 0 9] {
    lassign $entry name sinks distance chains linker
    puts [format "%-32s %6d %9.1f %-8s %d" $name $sinks $distance [join $chains ,] $linker]
}
