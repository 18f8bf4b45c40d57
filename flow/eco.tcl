source flow/read_corners.tcl
read_db $::env(START_DIR)/route.odb
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/timing_summary.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_antennanp}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)

# start state, to count added, removed, moved and resized cells at the end
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc is_filler {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

global_route -start_incremental

# the base holds its shared tie nets from repair; the patch may move their loads
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                $net setDoNotTouch 0
            }
        }
    }
}

# netlist edits from the patched netlist
source $::env(PATCH)

# new registers: clock leaf, reset and scan position of their neighbour
# Registers join their leaves only after this loop, so the loop counts the joins that it has chosen.
set block [ord::get_db_block]
set leaf_joins [dict create]
estimate_parasitics -placement
foreach name $new_registers {
    set flop [dict get $cells $name]

    # the neighbour whose clock leaf has the sharpest clock edge, among leaves that take no other new register
    # and stay at seven sinks, else at eight, the fanout limit
    # Taking the nearest or the emptiest leaf left LINK's read-data registers on leaves that read 151 to 181 ps
    # at the registers at the typical corner, over the 150 ps that sign-off's clock check allows.
    set neighbour ""
    foreach room {7 8} {
        set sharpest 1e9
        foreach candidate [dict get $clock_neighbour $name] {
            set inst [$block findInst $candidate]
            set net [[$inst findITerm CLK] getNet]
            set leaf [$net getName]
            set joined [expr {[dict exists $leaf_joins $leaf] ? [dict get $leaf_joins $leaf] : 0}]
            set sinks [expr {[llength [$net getITerms]] - 1}]
            if {$joined > 0 || $sinks >= $room} continue
            set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
            if {$slew < $sharpest} {
                set neighbour $inst
                set sharpest $slew
            }
        }
        if {$neighbour ne ""} break
    }
    if {$neighbour ne ""} {
        dict incr leaf_joins [[[$neighbour findITerm CLK] getNet] getName]
    }
    if {$neighbour eq ""} {
        error "eco: no clock leaf with room for $name"
    }
    dict set clock_neighbour $name [$neighbour getName]

    # the reset comes from the nearest leaf of the same reset tree that has room for one more load
    set reset_net ""
    set best 0
    lassign [$neighbour getLocation] x y
    foreach candidate [dict get $reset_neighbour $name] {
        set source [$block findInst $candidate]
        set net [[$source findITerm RESET_B] getNet]
        if {[llength [$net getITerms]] > 7} continue
        lassign [$source getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$reset_net eq "" || $distance < $best} {
            set reset_net $net
            set best $distance
        }
    }
    if {$reset_net eq ""} {
        error "eco: no reset leaf with room for $name"
    }
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]

    # the new flop goes into the chain just ahead of its neighbour
    set scan_in [$neighbour findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $previous
    $scan_in connect [[$flop findITerm Q] getNet]
    lappend released_nets $previous
    puts "eco register $name clock [[[$neighbour findITerm CLK] getNet] getName] reset [$reset_net getName]\
        chain before [$neighbour getName]"
}

# dead gates behind the released sink nets
set released_names [lmap net $released_nets { $net getName }]
set swept 0
set visited {}
set queue $released_names
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    lappend visited $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver eq "" || $driver in [dict values $cells]} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(RM_|sg13g2_s?df|sg13g2_dl[lh]|sg13g2_slgcp|sg13g2_tie)} $master]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    incr swept
}
puts "eco swept $swept dead cells"

# new cells at the mean of the pins that they join, then legalized with every other cell locked
set new_insts [dict values $cells]
set dbu [$block getDbUnitsPerMicron]
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
set gates {}
dict for {name inst} $cells {
    if {$name in $new_registers} {
        dict set placed $inst [[$block findInst [dict get $clock_neighbour $name]] getLocation]
    } else {
        lappend gates $inst
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $gates {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                if {[dict exists $placed $owner]} {
                    lassign [dict get $placed $owner] x y
                } elseif {$owner ni $gates} {
                    lassign [pin_centre $other] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set placed $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# fill goes before placement and comes back after the last repair
remove_fillers

foreach inst $new_insts {
    if {[dict exists $placed $inst]} {
        $inst setLocation {*}[dict get $placed $inst]
    }
    $inst setPlacementStatus PLACED
}

proc count_moved {start_cells stage} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "eco moved $moved cells after $stage"
}

# Unused spare gates may give way to the new cells, since the spare groups fill the rows along LINK's data
# outputs where the new read-data registers belong (one of them was legalized 431 um away with every spare
# locked). A moved spare's tie net is routed again with the other changed nets.
proc lock_unchanged {start_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
        if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
        set master [[$inst getMaster] getName]
        if {[string match spare_* $name] && ![string match sg13g2_*df* $master] && ![string match sg13g2_tie* $master]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}
set locked [lock_unchanged $start_cells]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
count_moved $start_cells placement

# nets whose pins changed lose their wires and are routed again
proc changed_nets {start_cells} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] master x y
            if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set touched [concat [changed_nets $start_cells] $eco_nets]
foreach name [lsort -unique $visited] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}
destroy_wires $touched
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
timing_summary eco_patched

# repair on the global routes, of the ECO's own cells and nets only
# The base was repaired on its extraction, and on global routes its paths read otherwise, so every start
# cell and every net that joins no new cell is kept from repair. Sign-off read the ECO's new paths
# 0.38 ns worse than the flow's own extraction did, so setup is repaired to a wide margin.
# every start cell, and every net that joins no cell of the ECO's, is held; returns what was held
proc hold_start {start_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set joins_new 0
        foreach iterm [$net getITerms] {
            if {![dict exists $start_cells [[$iterm getInst] getName]]} {
                set joins_new 1
                break
            }
        }
        if {!$joins_new} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}
proc release_start {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}
set held [hold_start $start_cells]
global_route -start_incremental
# with a margin for the routed wires, as before the base's routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
release_start $held
count_moved $start_cells repair
set locked [lock_unchanged $start_cells]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
count_moved $start_cells "repair placement"
destroy_wires [changed_nets $start_cells]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
timing_summary eco_repaired

detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
count_moved $start_cells "detailed route"

# repair on extracted parasitics, of the ECO's own cells and nets only, with the changed nets routed again
# On the release base the global-route estimates left two of the ECO's data pins over the 0.59 ns rule once
# routed (0.70 ns), so the routed ECO is repaired as the base's routing is. Unchanged cells stay locked.
source flow/extraction.tcl
unset_case_analysis [get_ports {scan_mode scan_en}]
set held [hold_start $start_cells]
set locked [lock_unchanged $start_cells]
source $::env(ROUTED_REPAIR)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
release_start $held
read_sdc $::env(SDC)
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
count_moved $start_cells "routed repair"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# counts against the start, fill cells apart
set added 0
set moved 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name entry} $start_cells {
    if {![dict exists $kept $name] && ![string match sg13g2_fill_* [lindex $entry 0]]} {
        incr removed
    }
}
puts "summary eco cells_added $added cells_removed $removed cells_moved $moved cells_resized $resized"

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/route.def
write_verilog $::env(OUT_DIR)/route.v
write_sdc $::env(OUT_DIR)/route.sdc

source flow/extraction.tcl
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(OUT_DIR)/route.spef
source flow/corner_parasitics.tcl
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
timing_summary route
report_design_area
