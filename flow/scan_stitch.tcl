set block [ord::get_db_block]

# clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || $input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc net_of {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
}

# a synchroniser's second stage follows its first, so no chain ends on a first stage
proc chain_units {flops} {
    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set followers {}
    foreach inst $flops {
        set name [$inst getName]
        set at [string first stage1_q $name]
        if {$at < 0} continue
        set prefix "[string range $name 0 [expr {$at - 1}]]stage2_q"
        foreach other [dict keys $by_name "$prefix*"] {
            dict set followers $name [dict get $by_name $other]
        }
    }
    set attached [lmap inst [dict values $followers] { $inst getName }]
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {$name in $attached} continue
        set unit [list $inst]
        if {[dict exists $followers $name]} {
            lappend unit [dict get $followers $name]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

# each group runs up its west half and down its east half
proc serpentine {units} {
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set up [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $up $down] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chains {}
set pixel_units [lsort -real -index 0 [chain_units [dict get $domains clk_pix]]]
set pixel_count [llength [dict get $domains clk_pix]]
set target [expr {double($pixel_count) / 7}]
set group {}
set filled 0
set index 0
foreach unit $pixel_units {
    lappend group $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < 6 && $filled >= $target * ($index + 1)} {
        lappend chains [serpentine $group]
        set group {}
        incr index
    }
}
lappend chains [serpentine $group]
lappend chains [serpentine [chain_units [dict get $domains clk_reg]]]
if {[dict size $domains] != 2} {
    error "scan expects clk_pix and clk_reg, found [dict keys $domains]"
}

# chain list for the shift simulation: index, clock, length, first and last flop
set chain_list [open $::env(OUT_DIR)/scan_chains.txt w]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set clock [expr {$index < 7 ? "clk_pix" : "clk_reg"}]
    set ends [lmap inst [list [lindex $chain 0] [lindex $chain end]] { string map {\\ ""} [$inst getName] }]
    puts $chain_list "$index $clock [llength $chain] [join $ends]"
}
close $chain_list

foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_in_$index"]
        $in_port connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [net_of $block [$inst findITerm Q]]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect

        # The port's old net keeps its name and the synthesized constant's buffer. Left in, it reads back from
        # the DEF as a second driver of the port, so the buffer and the net go.
        if {[llength [$old getBTerms]] == 0} {
            set drivers {}
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach inst $drivers {
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $out_port connect $net
    puts "scan chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
}

# tie cells left without loads by the chain tails
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
