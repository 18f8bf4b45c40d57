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

# SRAM clock pins against their capture registers
puts "\nSRAM clock arrival against the capture registers (slow corner, rising edge)"
puts [format "%-28s %8s %8s %8s" macro clock capture offset]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set macro_pin [get_pins "$name/A_CLK"]
    set macro_arrival [get_property $macro_pin arrival_max_rise]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set total 0.0
    set count 0
    foreach capture [get_cells -quiet "$wrapper.rdata_q*"] {
        set pin [get_pins -of_objects $capture -filter "name == CLK"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} continue
    set mean [expr {$total / $count}]
    puts [format "%-28s %8.3f %8.3f %8.3f" $name $macro_arrival $mean [expr {$mean - $macro_arrival}]]
}
