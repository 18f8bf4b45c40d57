# usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC...
lassign $argv out_dir file_list
set sdc_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# slow corner first, since the first library sets the units; macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/$::env(SRAM_1P)_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# without the technology LEF the wire load model of the library is used
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_lgcp_* sg13g2_sighold sg13g2_dlygate*}

# registers keep their polarity and names for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend files $line
    }
}
close $handle
read_rtl -top $::env(TOP) {*}$files
link_design $::env(TOP)

# the constraints use the sign-off helper for port budgets
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage
report_design_area
report_wns
report_tns
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.txt
