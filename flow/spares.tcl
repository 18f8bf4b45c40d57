# spare cells
# Groups of spare gates and scan flops for changes after the front-end masks: by the linker's loop, at LINK's
# read data and at the register file, and on a grid over the other standard-cell zones (the specification,
# section Spare cells). Gates have their inputs tied and their outputs open, and are kept from repair once
# their tie cells are shared. Flops stay free for the tree builder, and scan stitching takes them into the
# chains with the design's own flops.
source $::env(PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The linker's groups have NAND2, NOR2 and AOI21 of twice the drive, and strong buffers for the wires between
# groups and from the linker's own x1 gates, so that no x1 output of a change drives a wire to the next group.
set gate_mix {
    sg13g2_inv_2 5 sg13g2_nand2_2 8 sg13g2_a22oi_1 5 sg13g2_nor2_2 2 sg13g2_a21oi_2 2 sg13g2_o21ai_1 2
    sg13g2_nand3_1 1 sg13g2_nor3_1 2 sg13g2_xor2_1 2 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1
}
set loop_mix [concat $gate_mix {sg13g2_buf_4 24}]
# the register file's group serves its read-back and the nets that leave it, with fewer buffers
set regs_mix [concat $gate_mix {sg13g2_buf_4 8}]
set grid_mix {
    sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 2
}
set flop_master sg13g2_sdfrbpq_1
set group_width [expr {round(16 * $dbu)}]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

proc row_at {y x} {
    set best ""
    foreach row $::rows {
        lassign $row low left right
        if {$x < $left || $x > $right} continue
        if {$best eq "" || abs($low - $y) < abs([lindex $best 0] - $y)} {
            set best $row
        }
    }
    return $best
}

proc register_centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "spares: no register matches $pattern"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the net behind a register's reset pin, through buffers
proc reset_root {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no register $name"
    }
    set net [[$inst findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc tie {inst pins master} {
    set low [expr {$master eq "sg13g2_tielo"}]
    set cell [odb::dbInst_create $::block [$::db findMaster $master] "[$inst getName]_[expr {$low ? "tielo" : "tiehi"}]"]
    set net [odb::dbNet_create $::block "[$inst getName]_[expr {$low ? "low" : "high"}]"]
    [$cell findITerm [expr {$low ? "L_LO" : "L_HI"}]] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    return $cell
}

# a group's cells in rows of group_width about the point, each followed by its tie cell
set spare_gates 0
set spare_flops 0
set spare_area 0
proc place_group {name x y cells} {
    set row [row_at $y $x]
    if {$row eq ""} {
        error "spares: no row at $x $y for $name"
    }
    set start [expr {$x - $::group_width / 2}]
    set cursor $start
    set count 0
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        if {$cursor + $width - $start > $::group_width && $cursor > $start} {
            set row [row_at [expr {[lindex $row 0] + $::row_height}] $x]
            set cursor $start
        }
        lassign $row low left right orient site
        set column [expr {$left + (($cursor - $left) / $site) * $site}]
        $cell setOrient $orient
        $cell setLocation $column $low
        $cell setPlacementStatus FIRM
        set cursor [expr {$column + $width}]
        incr count
    }
    puts "spare group $name: $count cells at [format %.1f [expr {double($x) / $::dbu}]] [format %.1f [expr {double($y) / $::dbu}]]"
}

proc make_group {name x y mix flops clock reset} {
    set cells {}
    set index 0
    foreach {master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $::block [$::db findMaster $master] "spare_${name}_$index"]
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [[$iterm getMTerm] getName]
                }
            }
            lappend cells $inst [tie $inst $inputs sg13g2_tielo]
            incr index
            incr ::spare_gates
            set ::spare_area [expr {$::spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
    for {set copy 0} {$copy < $flops} {incr copy} {
        set inst [odb::dbInst_create $::block [$::db findMaster $::flop_master] "spare_${name}_$index"]
        [$inst findITerm CLK] connect [[$::block findBTerm $clock] getNet]
        [$inst findITerm SCE] connect [[$::block findBTerm scan_en] getNet]
        lappend cells $inst [tie $inst D sg13g2_tielo]
        if {$reset eq ""} {
            lappend cells [tie $inst RESET_B sg13g2_tiehi]
        } else {
            [$inst findITerm RESET_B] connect $reset
        }
        incr index
        incr ::spare_flops
        set ::spare_area [expr {$::spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    place_group $name $x $y $cells
}

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

proc inside {x y areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$x >= [micron $x0] && $x <= [micron $x1] && $y >= [micron $y0] && $y <= [micron $y1]} {
            return 1
        }
    }
    return 0
}

# linker loop: groups spread over the linker's regions
# The linker's control registers have the synchronised reset and its pipeline registers none, so every other
# group's flop is on that reset.
set pixel_reset [reset_root {u_regs.pending_q$_DFF_PP0_}]
set linker [dict get $plan_regions u_linker]
set loop_index 0
foreach area $linker {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $::env(SPARE_LOOP_PITCH)))}]
    set lines [expr {max(1, round(($y1 - $y0) / $::env(SPARE_LOOP_PITCH)))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [micron [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]]
            set y [micron [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
            make_group loop$loop_index $x $y $loop_mix 1 clk_pix [expr {$loop_index % 2 ? $pixel_reset : ""}]
            incr loop_index
        }
    }
}

# stage 2 qualification: a group more where the neighbours' labels of the row above are registered, whose
# gates and registers the qualification reads
lassign [register_centre u_linker.above_*] x y
make_group qual $x $y $loop_mix 1 clk_pix $pixel_reset

# the east end of the segment channel, beyond the last of its groups, where the stage 2 qualification's gates
# sit; its gates drive the qualification's new loads from beside the base gates that feed them
lassign [lindex $linker 0] x0 y0 x1 y1
make_group east [micron [expr {$x1 - 12}]] [micron [expr {($y0 + $y1) / 2}]] $loop_mix 0 clk_pix ""

# LINK's read data: flops along the macro's data outputs, on the side that they face
# The read-data registers are behind the capture gate, so each spare flop comes with a multiplexer that holds
# its value while the gate is closed.
set link [$block findInst u_linker.u_link.u_macro]
set box [$link getBBox]
set xs {}
set ys {}
foreach iterm [$link getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
}
set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set facing_top [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
set y [expr {$facing_top ? [$box yMax] + [micron $plan_halo] + $row_height : [$box yMin] - [micron $plan_halo] - 2 * $row_height}]
set left [tcl::mathfunc::min {*}$xs]
set right [tcl::mathfunc::max {*}$xs]
for {set index 0} {$index < $::env(SPARE_LINK_FLOPS)} {incr index} {
    set x [expr {round($left + ($index + 0.5) * ($right - $left) / $::env(SPARE_LINK_FLOPS))}]
    make_group link$index $x $y {sg13g2_mux2_1 1} 1 clk_pix ""
}

# register file: gates and flops on each clock's reset, as its own registers are
lassign [register_centre u_regs.rdata_pix_q*] x y
make_group regs_pix $x $y $regs_mix 2 clk_pix $pixel_reset
lassign [register_centre u_regs.wdata_in_q*] x y
make_group regs_reg $x $y {} 2 clk_reg [reset_root {u_regs.ack_q$_DFF_PP0_}]

# grid over the other zones, clear of the linker's regions
set grid_index 0
foreach {zone area} $plan_zones {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $::env(SPARE_GRID_PITCH)))}]
    set lines [expr {max(1, round(($y1 - $y0) / $::env(SPARE_GRID_PITCH)))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set line 0} {$line < $lines} {incr line} {
            set x [micron [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]]
            set y [micron [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
            if {[inside $x $y $linker]} continue
            make_group grid$grid_index $x $y $grid_mix 1 clk_pix ""
            incr grid_index
        }
    }
}

puts "summary spares gates $spare_gates flops $spare_flops area [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2\
    loop groups $loop_index grid groups $grid_index"
