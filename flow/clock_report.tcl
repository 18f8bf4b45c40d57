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
