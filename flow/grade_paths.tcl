# Every failing endpoint of a routed layout, one line each, for the speed grade's path classes
# (flow/grade_paths.py). Reads IN_ODB, the mode's SDC (SDC), one corner (CORNER, slow or fast) and its parasitics (SPEF),
# and writes OUT: side, corner, slack in ns, start, start clock, end, end clock, and whether the end is a
# recovery or removal check. SLACK_MAX (default 0) lists endpoints up to that slack.
source flow/read_corners.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
# one corner a session, as sign-off times them
read_spef -corner $::env(CORNER) $::env(SPEF)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]

set out [open $::env(OUT) w]
puts $out "side\tcorner\tslack_ns\tstart\tstart_clock\tend\tend_clock\tcheck"
set corner $::env(CORNER)
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_max]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set role [$path check_role]
        puts $out [join [list $side $corner [format %.4f [expr {[$path slack] * 1e9}]] $start \
            [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] $end \
            [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] $role] \t]
    }
}
close $out
puts "grade_paths: written $::env(OUT)"
