set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner a session
read_liberty $platform/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
read_liberty $sram/lib/$::env(SRAM_1P)_$::env(SRAM_CORNER).lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$::env(SRAM_CORNER).lib

read_db $::env(IN_ODB)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {![file exists $::env(IN_SPEF)]} {
    error "no parasitics: $::env(IN_SPEF)"
}
read_spef $::env(IN_SPEF)

# every driver with loads must be annotated; unloaded SRAM outputs are the only ones the extraction skips
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver not found: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "unannotated: $name"
        incr missing
    }
}
if {$missing} {
    error "$missing loaded nets have no parasitics"
}

proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# bus bits written as ranges, so that a group reads as in the constraints
proc compress {names} {
    set runs {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && [llength $runs]} {
            lassign [lindex $runs end] last_base first last
            if {$last_base eq $base && $last ne "" && $bit == $last + 1} {
                lset runs end [list $base $first $bit]
                continue
            }
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            lappend runs [list $base $bit $bit]
        } else {
            lappend runs [list $name "" ""]
        }
    }
    return [join [lmap run $runs {
        lassign $run base first last
        expr {$first eq "" ? $base : ($first == $last ? "$base\[$first\]" : "$base\[$first:$last\]")}
    }] ", "]
}

# port budgets as the constraints set them, one group for each -max line
set budgets {}
set sdc_text [read [open $::env(SDC)]]
foreach {match direction budget ports} [regexp -all -inline -line \
        {^set_(input|output)_delay\s+\{\*\}\$\S+\s+-max\s+(\S+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} $sdc_text] {
    # a port list held in a variable is taken from its set line
    if {[regexp {^\$(\w+)$} $ports -> variable]} {
        set lookup [string map [list NAME $variable] {^set\s+NAME\s+(\{[^\}]*\})}]
        if {![regexp -line $lookup $sdc_text -> ports]} {
            error "port list \$$variable is not set in $::env(SDC)"
        }
    }
    set names [lmap port [get_ports [string trim $ports "{}"]] { get_full_name $port }]
    set selected 0
    foreach pattern $::env(PORT_GROUPS) {
        if {[string match $pattern [lindex $names 0]]} {
            set selected 1
        }
    }
    if {$selected} {
        lappend budgets [list $direction $budget $names]
    }
}
if {![llength $budgets]} {
    error "no port budget in $::env(SDC) matches $::env(PORT_GROUPS)"
}

# worst port paths against each budget, with the derates of the constraints
set rows {}
foreach entry $budgets {
    lassign $entry direction budget names
    set ports [get_ports $names]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [lindex [find_timing_paths $side $ports -path_delay max -group_path_count 1] 0]
    set hold [lindex [find_timing_paths $side $ports -path_delay min -group_path_count 1] 0]
    if {$setup eq "" || $hold eq ""} {
        error "no timed path [string range $side 1 end] [compress $names]"
    }
    set period [expr {[[$setup target_clk] period] * 1e9}]
    set setup_slack [expr {[$setup slack] * 1e9}]
    set hold_slack [expr {[$hold slack] * 1e9}]
    set start [get_full_name [[[$setup path] start_path] pin]]
    set end [get_full_name [[$setup path] pin]]
    lappend rows [list [compress $names] $direction [get_full_name [$setup target_clk]] [format %.3f $period] \
        $budget [format %.3f [expr {$period - $budget - $setup_slack}]] [format %.3f $setup_slack] \
        [format %.3f $hold_slack]]
    puts "worst setup $corner $mode: $start to $end"
}
puts "\nports, $mode mode, $corner corner (ns)\n"
puts [table {Ports Direction Clock Period Budget Block Setup Hold} $rows]

# insertion delay
# Arrivals are taken without the derates, as a chip's clock tree is balanced on nominal delay. The mean over
# every register and SRAM clock pin is the arrival that the port budgets count from.
if {$::env(INSERTION)} {
    unset_timing_derate
    set rows {}
    foreach clock {clk_pix clk_reg} {
        set groups [dict create registers {} "SRAMs, early branch" {} "SRAMs, linker branch" {} \
            "SRAMs, register tree" {}]
        set all {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend all $arrival
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            # the clock tree stage names the line buffers' and NMS rows' own branch sram_early, and the 135 MHz
            # grade's branch of the linker's SRAMs sram_linker
            if {![[$inst getMaster] isBlock]} {
                set group registers
            } elseif {[string match sram_early* [get_full_name [get_property $pin net]]]} {
                set group "SRAMs, early branch"
            } elseif {[string match sram_linker* [get_full_name [get_property $pin net]]]} {
                set group "SRAMs, linker branch"
            } else {
                set group "SRAMs, register tree"
            }
            dict lappend groups $group $arrival
        }
        dict set groups "all sinks" $all
        dict for {group arrivals} $groups {
            if {![llength $arrivals]} continue
            set sum 0.0
            foreach arrival $arrivals {
                set sum [expr {$sum + $arrival}]
            }
            lappend rows [list $clock $group [llength $arrivals] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
                [format %.3f [expr {$sum / [llength $arrivals]}]] [format %.3f [tcl::mathfunc::max {*}$arrivals]]]
        }
    }
    puts "\nclock insertion delay, $corner corner, rising edge (ns)\n"
    puts [table {Clock Sinks Count Min Mean Max} $rows]
}
