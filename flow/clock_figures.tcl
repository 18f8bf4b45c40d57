source flow/read_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets: those that the clock ports reach through buffers, inverters and clock gates
set pending {}
foreach port {clk_pix clk_reg} {
    lappend pending [[$block findBTerm $port] getNet]
}
set clock_nets {}
set cells [dict create]
set area 0.0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            set output [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : ([string match sg13g2_inv_* $master] ? "Y" : "X")}]
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
            if {![string match sg13g2_slgcp_* $master]} {
                dict incr cells $master
                set box [[$inst getMaster] getWidth]
                set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
            }
        }
    }
}

# routed wire of the clock nets
set wire 0
dict for {name net} $clock_nets {
    set routed [$net getWire]
    if {$routed ne "NULL"} {
        incr wire [$routed getLength]
    }
}

# the worst clock edge at a pin, over both corners
set worst {}
set over 0
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > 0.25} {
            incr over
        }
        lappend worst [list $slew [get_full_name $pin]]
    }
}
set worst [lsort -real -decreasing -index 0 $worst]

puts "clock nets: [dict size $clock_nets]"
puts "clock buffers and inverters: [tcl::mathop::+ {*}[dict values $cells]], [format %.1f $area] um2"
dict for {master count} $cells {
    puts "  $master $count"
}
puts "clock wire: [format %.0f [expr {double($wire) / $dbu}]] um"
puts "clock pins: [llength $worst], over 0.25 ns: $over"
foreach entry [lrange $worst 0 9] {
    puts [format "  %.3f ns %s" {*}$entry]
}
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 3
}
