# early branch for the line buffers and NMS rows
# Their data inputs need 0.9 to 1.1 ns of hold at the slow corner, and each takes its write word from the
# capture register of the buffer before it, which the register tree clocks at about the same time. These macros
# are read under a two-cycle path, so they leave the register tree and take a branch of their own from the clock
# port, which clocks them about 0.7 ns before the registers that feed them.
#
# The branch follows the floorplan. The macros of a facing pair share a channel and have their clock pins
# opposite each other in it, so each channel gets one driver between the two pins. Each channel driver is fed by
# a buffer of its own on the spine's centre line at the channel's height, and those buffers hang on one trunk
# along the centre line, fed from a root at the port. Every macro is thus four buffers from the port, and no
# wire of the branch crosses a macro or runs round a column.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [[$block findBTerm clk_pix] getNet]
set early_master [$db findMaster sg13g2_buf_16]
set channel_master [$db findMaster sg13g2_buf_8]

proc sram_branch_place {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# macros and their clock pins
set early_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_1P) && ![string match u_linker.* [$inst getName]]} {
        set pin [$inst findITerm A_CLK]
        lassign [$pin getAvgXY] found x y
        lappend early_pins [list $pin $x $y]
    }
}

# pairs: the two pins of one channel lie in one column and face each other across it
set channels {}
set early_pins [lsort -real -index 2 [lsort -real -index 1 $early_pins]]
while {[llength $early_pins]} {
    lassign [lindex $early_pins 0] pin x y
    set partner -1
    for {set index 1} {$index < [llength $early_pins]} {incr index} {
        lassign [lindex $early_pins $index] other ox oy
        if {abs($ox - $x) < 20 * $dbu && abs($oy - $y) < 200 * $dbu} {
            set partner $index
            break
        }
    }
    if {$partner < 0} {
        lappend channels [list [list $pin] $x $y]
        set early_pins [lrange $early_pins 1 end]
    } else {
        lassign [lindex $early_pins $partner] other ox oy
        lappend channels [list [list $pin $other] [expr {($x + $ox) / 2}] [expr {($y + $oy) / 2}]]
        set early_pins [lreplace [lreplace $early_pins $partner $partner] 0 0]
    }
}

# root at the port, trunk up the spine's centre line
# The trunk is driven from its middle, by a buffer half way between the lowest and highest channel, so that no
# part of it is longer than half the column and its far ends keep their edges sharp.
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed [odb::dbNet_create $block sram_early_clk]
$feed setSigType CLOCK
set root [odb::dbInst_create $block $early_master sram_early_root]
[$root findITerm A] connect $clock_port
[$root findITerm X] connect $feed
sram_branch_place $root $trunk_x [[$block getCoreArea] yMin]

set heights [lsort -real [lmap channel $channels { lindex $channel 2 }]]
set trunk [odb::dbNet_create $block sram_early_trunk]
$trunk setSigType CLOCK
set middle [odb::dbInst_create $block $early_master sram_early_middle]
[$middle findITerm A] connect $feed
[$middle findITerm X] connect $trunk
sram_branch_place $middle $trunk_x [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]

# a spine buffer and a channel driver for each channel
set index 0
foreach channel [lsort -real -index 2 $channels] {
    lassign $channel pins x y
    set spine [odb::dbInst_create $block $early_master sram_early_spine_$index]
    set feed [odb::dbNet_create $block sram_early_feed_$index]
    $feed setSigType CLOCK
    [$spine findITerm A] connect $trunk
    [$spine findITerm X] connect $feed
    sram_branch_place $spine $trunk_x $y

    set driver [odb::dbInst_create $block $channel_master sram_early_channel_$index]
    set leaf [odb::dbNet_create $block sram_early_leaf_$index]
    $leaf setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm X] connect $leaf
    sram_branch_place $driver $x $y

    set names {}
    foreach pin $pins {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $leaf
        lappend names [[$pin getInst] getName]
        # a leaf of the register tree left without loads goes with its buffer
        if {$old ne "NULL" && [llength [tree_loads $old]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "early clock: channel $index at [expr {$x / $dbu}] [expr {$y / $dbu}] um: [join $names {, }]"
    incr index
}

# linker branch: the 135 MHz grade only (the specification, section Speed grade)
# LINK and the segment table are read in one cycle, and at 7.407 ns their reads (6.42 and 6.56 ns of access
# before the derate, the capture register's setup and the uncertainty) need their clock before their capture
# registers'. Their address, data and enable inputs had 1.8 ns and more to spare at that period, so the macros
# take a branch of their own, LINKER_SRAM_OFFSET ns at the slow corner before the mean clock of the registers
# that capture their reads. The branch hangs on the early trunk at the linker's height, and a delay line of
# buffers after its spine buffer is lengthened one buffer at a time, on the placement's estimate, until the
# macros' clock is no more than the offset ahead. A group of pins within 150 um of each other in x has a driver
# of its own. With the variable empty, as in the 120 MHz block, the macros stay on the register tree.
if {[info exists ::env(LINKER_SRAM_OFFSET)] && $::env(LINKER_SRAM_OFFSET) ne ""} {
    set linker_offset $::env(LINKER_SRAM_OFFSET)
    set delay_master [$db findMaster sg13g2_buf_4]
    set linker_pins {}
    set capture {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_linker.* [$inst getName]]} continue
        foreach name {A_CLK B_CLK} {
            set pin [$inst findITerm $name]
            if {$pin eq "NULL"} continue
            lassign [$pin getAvgXY] found x y
            lappend linker_pins [list $pin $x $y]
        }
        # the registers that capture the reads
        foreach iterm [$inst getITerms] {
            if {![string match ?_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                    lappend capture "[[$load getInst] getName]/CLK"
                }
            }
        }
    }
    # groups of pins by x
    set groups {}
    set group {}
    set last_x ""
    foreach entry [lsort -real -index 1 $linker_pins] {
        lassign $entry pin x y
        if {$last_x ne "" && $x - $last_x > 150 * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
        set last_x $x
    }
    lappend groups $group
    set linker_y [expr {round([::tcl::mathop::+ {*}[lmap entry $linker_pins { lindex $entry 2 }]] / [llength $linker_pins])}]

    set spine [odb::dbInst_create $block $early_master sram_linker_spine]
    [$spine findITerm A] connect $trunk
    set line [odb::dbNet_create $block sram_linker_line_0]
    $line setSigType CLOCK
    [$spine findITerm X] connect $line
    sram_branch_place $spine $trunk_x $linker_y
    set feed [odb::dbInst_create $block $early_master sram_linker_feed]
    set feed_net [odb::dbNet_create $block sram_linker_feed_out]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $line
    [$feed findITerm X] connect $feed_net
    sram_branch_place $feed $trunk_x $linker_y

    set index 0
    foreach group $groups {
        set xs [lmap entry $group { lindex $entry 1 }]
        set ys [lmap entry $group { lindex $entry 2 }]
        set x [expr {round([::tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {round([::tcl::mathop::+ {*}$ys] / [llength $ys])}]
        set driver [odb::dbInst_create $block $channel_master sram_linker_driver_$index]
        set leaf [odb::dbNet_create $block sram_linker_leaf_$index]
        $leaf setSigType CLOCK
        [$driver findITerm A] connect $feed_net
        [$driver findITerm X] connect $leaf
        sram_branch_place $driver $x $y
        set names {}
        foreach entry $group {
            set pin [lindex $entry 0]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $leaf
            lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {$old ne "NULL" && [llength [tree_loads $old]] == 0} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        puts "linker clock: driver $index at [expr {$x / $dbu}] [expr {$y / $dbu}] um: [join $names {, }]"
        incr index
    }

    # the offset on the placement's estimate, at the slow corner
    proc linker_arrivals {capture pins} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set total 0.0
        foreach name $capture {
            set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
        }
        set sram 0.0
        foreach entry $pins {
            set pin [lindex $entry 0]
            set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
            set sram [expr {max($sram, $arrival)}]
        }
        return [list [expr {$total / [llength $capture]}] $sram]
    }
    set stages 0
    while 1 {
        lassign [linker_arrivals $capture $linker_pins] registers sram
        set ahead [expr {$registers - $sram}]
        puts [format "linker clock: %d delay buffers, registers %.3f ns, macros %.3f ns, ahead %.3f ns" \
            $stages $registers $sram $ahead]
        if {$ahead <= $linker_offset || $stages >= 40} break
        set buffer [odb::dbInst_create $block $delay_master sram_linker_delay_$stages]
        set next [odb::dbNet_create $block sram_linker_line_[expr {$stages + 1}]]
        $next setSigType CLOCK
        set input [$feed findITerm A]
        set previous [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $next
        $input connect $next
        sram_branch_place $buffer [expr {$trunk_x + 10 * $dbu * ($stages + 1)}] $linker_y
        incr stages
    }
    if {$ahead > $linker_offset} {
        error "linker clock: still $ahead ns ahead after $stages delay buffers"
    }
    puts [format "linker clock: offset %.3f ns for %.3f ns asked, %d capture registers" $ahead $linker_offset [llength $capture]]
}
