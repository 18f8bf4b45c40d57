source flow/read_design.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set_thread_count $::env(THREADS)

source flow/scan_swap.tcl
source $::env(PLAN)

initialize_floorplan -die_area $plan_die -core_area $plan_core -site CoreSite
source flow/tracks.tcl

# macros by master and instance name
set block [ord::get_db_block]
foreach {role entry} $plan_macros {
    lassign $entry master pattern x y orient
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "$role: [llength $found] instances of $master match $pattern"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
    [$block findInst [lindex $found 0]] setPlacementStatus FIRM
    puts "$role [lindex $found 0] $x $y $orient"
}
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo

# gaps between back-to-back macros
set dbu [$block getDbUnitsPerMicron]
foreach area $plan_blockages {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# the channels' spine ends hold fewer cells
# Every wire between a channel's pins and the spine passes there, and at the placer's density the cells' own
# pins and wires left the global router short of tracks at those ends.
foreach {area density} $plan_partial {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
}

# channel mouths keep unrelated logic out
foreach area $plan_mouths {
    lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Unit regions are planned and their density at global placement is checked, but they are not fenced: as
# fences they moved cells 39 um on average in legalization and left global routing 190,000 tracks short,
# and with only the pin channels fenced the wire was still 30% longer than with none.

# pins by name prefix, shared out over the free stretches of their edge
# The 135 MHz grade takes the 120 MHz block's pins instead (PIN_COPY), so that it is a drop-in for the block.
if {$::env(PIN_COPY) ne ""} {
    source $::env(PIN_COPY)
} else {
    foreach {prefix entry} $plan_pins {
        lassign $entry side spans
        set names [lsort -dictionary [lmap bterm [$block getBTerms] {
            if {![string match "$prefix*" [$bterm getName]]} continue
            $bterm getName
        }]]
        set edge [dict get {west left east right south bottom north top} $side]
        set total 0.0
        foreach span $spans {
            set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
        }
        set start 0
        foreach span $spans {
            lassign $span low high
            set count [expr {int(ceil([llength $names] * ($high - $low) / $total))}]
            set chunk [lrange $names $start [expr {$start + $count - 1}]]
            if {[llength $chunk]} {
                set_io_pin_constraint -pin_names $chunk -region "$edge:$low-$high"
            }
            incr start $count
        }
    }
    place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}

source flow/pdn.tcl

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
report_design_area

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
write_verilog $::env(OUT_DIR)/floorplan.v
