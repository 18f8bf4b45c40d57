set out $::env(OUT_DIR)
set step $::env(ECO_STEP)

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return [lsearch -all -inline -not -exact $names ""]
}

# pins of a net, in a form that compares as a set
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# the first layer above Metal4 that a wire draws on, a via with its upper layer; empty if none
proc layer_above_metal4 {wire} {
    set tech [[[$wire getBlock] getDb] getTech]
    set top_level [[$tech findLayer Metal4] getRoutingLevel]
    set shape_itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            return [$layer getName]
        }
    }
    return ""
}

if {$step eq "patch"} {
    # netlist edits on the base's routed database, then its DEF with the touched nets unrouted, bar the kept ones
    read_db $::env(START_DIR)/route.odb
    set block [ord::get_db_block]

    set start_pins [dict create]
    foreach net [$block getNets] {
        if {[signal_net $net]} {
            dict set start_pins [$net getName] [net_pins $net]
        }
    }
    set start_cells [cell_state $block]

    # The base keeps its shared tie nets from repair with dont_touch, under which the database refuses to
    # change pins, so dont_touch is lifted for the edits and put back after them. The DEF does not carry
    # it, so it is also listed for the database written at the end.
    set dont_touch {}
    set handle [open $out/dont_touch.txt w]
    foreach {kind objects} [list inst [$block getInsts] net [$block getNets]] {
        foreach object $objects {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend dont_touch $object
                puts $handle "$kind [$object getName]"
            }
        }
    }
    close $handle
    source $::env(EDITS)
    set block [ord::get_db_block]
    foreach object $dont_touch {
        $object setDoNotTouch 1
    }

    if {[cell_state $block] ne $start_cells} {
        error "eco_metal: the edits added, removed, moved or resized cells"
    }

    set touched {}
    set new_nets 0
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $start_pins $name]} {
            incr new_nets
        } elseif {[dict get $start_pins $name] eq [net_pins $net]} {
            continue
        }
        lappend touched $net
    }
    foreach name [dict keys $start_pins] {
        if {[$block findNet $name] eq "NULL"} {
            error "eco_metal: net $name was removed by the edits"
        }
    }

    # A touched net that only gained pins keeps its wire and is branched to its new pins later, since a whole
    # net routed again below Metal5 went round the macros where the channels have no free track, and slowed
    # the base's own loads. One that lost pins is routed again, as the wire of a tie cell or of a released
    # register input is short and its stubs would shut in the pins that it lost, unless its wire reaches
    # Metal5: removing that would change the mask, so it is cut back where it lost pins.
    set kept {}
    foreach net $touched {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set lost 0
        foreach pin [dict get $start_pins [$net getName]] {
            if {$pin ni [net_pins $net]} {
                set lost 1
                break
            }
        }
        if {!$lost || [layer_above_metal4 $wire] ne ""} {
            lappend kept $net
        } else {
            odb::dbWire_destroy $wire
        }
    }

    foreach {file nets} [list touched_nets.txt $touched kept_nets.txt $kept] {
        set handle [open $out/$file w]
        foreach net $nets {
            puts $handle [$net getName]
        }
        close $handle
    }
    write_def $out/edited.def
    puts "eco_metal touched nets [llength $touched], new nets $new_nets, kept with their wiring [llength $kept]"

} elseif {$step eq "route"} {
    # scratch session: every other net turned into fixed special wiring, the touched nets routed below Metal5
    # Its database is thrown away, and only the touched nets' wiring is taken from its DEF.
    source flow/read_corners.tcl
    read_def $out/patched.def
    set_thread_count $::env(THREADS)
    set block [ord::get_db_block]

    set touched [dict create]
    foreach name [read_names $out/touched_nets.txt] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_metal: touched net $name is not in the patched DEF"
        }
        dict set touched $name $net
    }

    # kept nets: one without new pins is held like any other net, one with new pins gets a branch
    set anchors [dict create]
    set kept_pins [dict create]
    set new_pins [dict create]
    foreach line [read_names $out/branches.txt] {
        set words [split $line " "]
        if {[lindex $words 0] eq "anchor" && [llength $words] == 7} {
            dict set anchors [lindex $words 1] [lrange $words 2 end]
        } elseif {[lindex $words 0] eq "keep" && [llength $words] == 4} {
            dict set anchors [lindex $words 1] {}
            dict set kept_pins [lindex $words 1] "[lindex $words 2] [lindex $words 3]"
        } elseif {[lindex $words 0] eq "new" && [llength $words] == 4} {
            dict lappend new_pins [lindex $words 1] "[lindex $words 2] [lindex $words 3]"
        } else {
            error "eco_metal: branches.txt line '$line' not understood"
        }
    }
    foreach name [read_names $out/kept_nets.txt] {
        if {![dict exists $touched $name]} {
            error "eco_metal: kept net $name is not among the touched nets"
        }
        if {![dict exists $anchors $name]} {
            dict unset touched $name
        }
    }

    # Special wiring is kept at the default spacing only, so the wires of nets with a non-default rule (the
    # clock trunks) are widened by the rule's extra spacing on Metal2 to Metal4, or a touched net can take
    # the track next to a trunk. Metal1 stays as drawn, so that no widened clock stub covers a pin nearby.
    set tech [[$block getDb] getTech]
    set extra_spacing [dict create]
    foreach rule [$block getNonDefaultRules] {
        foreach name {Metal2 Metal3 Metal4} {
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                dict set extra_spacing [$rule getName] $name \
                    [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
            }
        }
    }

    # each shape of a held wire becomes a box of special wiring in its place
    # The wire's own shapes are copied rather than its path, because a path's ends, patches and tapers
    # would be redrawn by the rules of special wiring.
    set shape_itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set held_nets {}
    set held_shapes 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![signal_net $net] || ([dict exists $touched $name] && ![dict exists $anchors $name])} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set rule [$net getNonDefaultRule]
            set widen [dict create]
            if {$rule ne "NULL" && [dict exists $extra_spacing [$rule getName]]} {
                set widen [dict get $extra_spacing [$rule getName]]
            }
            set swire [odb::dbSWire_create $net ROUTED]
            $shape_itr begin $wire
            while {[$shape_itr next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    set layer [$shape getTechLayer]
                    set margin 0
                    if {[dict exists $widen [$layer getName]]} {
                        set margin [dict get $widen [$layer getName]]
                    }
                    odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] \
                        [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] \
                        [expr {[$shape yMax] + $margin}] NONE
                }
                incr held_shapes
            }
            odb::dbWire_destroy $wire
        }
        if {[dict exists $anchors $name]} continue
        $net setSpecial
        lappend held_nets $net
    }
    puts "eco_metal held nets [llength $held_nets], shapes $held_shapes"

    # A branched net lets go of its old pins, which its held wire joins already, and gets a temporary block
    # pin on a segment of that wire, so that the router takes only the new pins to it. A net whose wire has no
    # such segment keeps one old pin instead.
    set anchor_pins {}
    set let_go {}
    set let_go_ports {}
    set old_pins [dict create]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name anchor} $anchors {
        set net [dict get $touched $name]
        set found 0
        set kept ""
        if {[dict exists $kept_pins $name]} {
            set kept [dict get $kept_pins $name]
        }
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            if {$pin in [dict get $new_pins $name]} {
                incr found
            } elseif {$pin eq $kept} {
                continue
            } else {
                set pin_box [$iterm getBBox]
                set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                dict set old_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                    [lmap value $corners {expr {double($value) / $dbu}}]
                lappend let_go $iterm $net
                $iterm disconnect
            }
        }
        if {$found != [llength [dict get $new_pins $name]]} {
            error "eco_metal: net $name has $found of its [llength [dict get $new_pins $name]] new pins"
        }
        foreach bterm [$net getBTerms] {
            lappend let_go_ports $bterm $net
            $bterm disconnect
        }
        if {$kept ne ""} continue
        lassign $anchor layer_name x1 y1 x2 y2
        set bterm [odb::dbBTerm_create $net "eco_anchor_[llength $anchor_pins]"]
        if {$bterm eq "NULL"} {
            error "eco_metal: no anchor pin for net $name"
        }
        $bterm setIoType INOUT
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco_metal: no layer $layer_name for the anchor of net $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        lappend anchor_pins $bterm
    }
    puts "eco_metal branched nets [llength $anchor_pins], old pins let go\
        [expr {([llength $let_go] + [llength $let_go_ports]) / 2}]"

    # Cells and touched nets are held too, so the router's antenna cure adds no diode or repeater, which
    # a change of metal alone must not.
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 1
    }
    dict for {name net} $touched {
        $net setDoNotTouch 1
    }
    set start_cells [cell_state $block]

    # Metal5 and above keep the base's shapes, so Metal4 is the top layer, and routes start on Metal2 as
    # in the base, with Metal1 for pin access only.
    set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
    global_route -allow_congestion -verbose
    detailed_route -output_drc $out/held_drc.rpt -top_routing_layer Metal4 -verbose 1

    # antennas of the new wires are cured by bridges of metal alone, since no diode can be added; each
    # route can leave a long net over the ratio again, so up to three rounds are run
    for {set round 1} {$round <= 3} {incr round} {
        check_antennas
        set left [ant::antenna_violation_count]
        puts "eco_metal antenna round $round: $left nets over the ratio"
        if {$left == 0} break
        repair_antennas sg13g2_antennanp -jumper_only
        detailed_route -output_drc $out/held_drc.rpt -top_routing_layer Metal4 -verbose 1
    }

    # The widened clock wires meet their neighbours and the die's edge, which the router counts too, so the
    # violations that involve a touched net are counted apart. The whole layout is checked after the splice.
    # A branched net's held wire lies on the old pins it let go, which shows as shorts and small areas on
    # Metal1 there; these are counted apart too, because the pins join the net again in the splice.
    set violations [drt::detailed_route_num_drvs]
    set on_touched 0
    set on_old_pins 0
    set handle [open $out/held_drc.rpt]
    set report [read $handle]
    close $handle
    set records [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} $report]
    if {[llength $records] / 7 != [regexp -all {violation type:} $report]} {
        error "eco_metal: the router's report $out/held_drc.rpt could not be read"
    }
    foreach {match sources x1 y1 x2 y2 layer_name} $records {
        set on_net 0
        set on_pin 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
                set on_net 1
            } elseif {[string match iterm:* $source] && [dict exists $old_pins [string range $source 6 end]]} {
                set on_pin 1
            }
        }
        if {!$on_net} continue
        if {$layer_name eq "Metal1"} {
            dict for {pin box} $old_pins {
                lassign $box pin_x1 pin_y1 pin_x2 pin_y2
                if {$x1 <= $pin_x2 && $pin_x1 <= $x2 && $y1 <= $pin_y2 && $pin_y1 <= $y2} {
                    set on_pin 1
                }
            }
        }
        if {$on_pin} {
            incr on_old_pins
        } else {
            incr on_touched
        }
    }
    if {[cell_state $block] ne $start_cells} {
        error "eco_metal: the router added, removed or moved cells"
    }
    # Only the touched nets are taken from this DEF, and some held boxes, such as narrow patches, have no
    # form in special wiring, so the held wiring is left out of it. The branched nets' pins are put back.
    foreach net [concat $held_nets [lmap name [dict keys $anchors] {dict get $touched $name}]] {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    foreach bterm $anchor_pins {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
    foreach {iterm net} $let_go {
        $net setDoNotTouch 0
        [$iterm getInst] setDoNotTouch 0
        $iterm connect $net
    }
    foreach {bterm net} $let_go_ports {
        $bterm connect $net
    }
    write_def $out/held.def
    puts "eco_metal held route violations $violations, $on_touched on touched nets, $on_old_pins at old pins"

} elseif {$step eq "write"} {
    # the spliced DEF as the ECO's database and netlist, with the base's holds and routing layers
    source flow/read_corners.tcl
    read_def $out/route.def
    set_thread_count $::env(THREADS)
    set block [ord::get_db_block]
    foreach line [read_names $out/dont_touch.txt] {
        set name [string range $line [expr {[string first " " $line] + 1}] end]
        if {[string match "inst *" $line]} {
            set object [$block findInst $name]
        } else {
            set object [$block findNet $name]
        }
        if {$object eq "NULL"} {
            error "eco_metal: held object $line is not in the spliced DEF"
        }
        $object setDoNotTouch 1
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

    # no touched net may reach Metal5, the top of its routing, but those that kept their wire
    set touched [read_names $out/touched_nets.txt]
    set kept [read_names $out/kept_nets.txt]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_metal: touched net $name is not in the spliced DEF"
        }
        if {$name in $kept} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set layer [layer_above_metal4 $wire]
        if {$layer ne ""} {
            error "eco_metal: net $name has wiring on $layer"
        }
    }

    # design rules over the whole layout, held and new wiring together
    drt::check_drc -output_file $out/route_drc.rpt
    set handle [open $out/route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    check_antennas -report_file $out/antenna.rpt

    set handle [open $out/antenna.rpt]
    set antennas [regexp -all -line {^\s*Net:} [read $handle]]
    close $handle

    write_db $out/route.odb
    write_verilog $out/route.v
    puts "summary eco_metal touched_nets [llength $touched] kept_nets [llength $kept] drc_violations $violations\
        antenna_nets $antennas"

    # parasitics and timing of the revision, as the base's routing stage reports them
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/timing_summary.tcl
    source flow/extraction.tcl
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    write_spef $out/route.spef
    source flow/corner_parasitics.tcl
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    timing_summary route

} else {
    error "eco_metal: ECO_STEP is patch, route or write, not '$step'"
}
