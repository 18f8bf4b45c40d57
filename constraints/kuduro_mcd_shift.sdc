source /opt/signoff/sdc.tcl

# The functional pixel period, which bounds the crossings and raw resets here too: 8.333 ns for the 120 MHz
# block and 7.407 ns for its 135 MHz speed grade, given as in the functional mode's constraints.
if {[info exists ::PIX_PERIOD_NS]} {
    set pix_period $::PIX_PERIOD_NS
} elseif {[info exists ::env(PIX_PERIOD_NS)]} {
    set pix_period $::env(PIX_PERIOD_NS)
} else {
    error "the pixel clock's period PIX_PERIOD_NS is not set"
}

# both clocks shift at 25 MHz
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules, derived in the specification's section on design rules
# Data nets are held to the SRAM inputs' own transition limit at the slow corner (0.595 ns), which lies below
# a tenth of either grade's pixel period. Clock nets get 0.25 ns, 3% of the 120 MHz period and 3.4% of 135 MHz's.
set_max_transition 0.59 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_capacitance 0.74 [current_design]
set_max_fanout 8 [current_design]

# scan shift mode
# scan_mode bypasses the reset synchronisers and holds the SRAM enables low while shifting.
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan data of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan chains, seven on clk_pix and one on clk_reg
set pixel_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set pixel_tails {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set pixel_scan [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_scan -max 16.0 [get_ports $pixel_chains]
set_input_delay {*}$pixel_scan -min 0.0 [get_ports $pixel_chains]
set_output_delay {*}$pixel_scan -max 16.0 [get_ports $pixel_tails]
set_output_delay {*}$pixel_scan -min 0.0 [get_ports $pixel_tails]
set register_scan [at_mean_arrival clk_reg]
set_input_delay {*}$register_scan -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_scan -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_scan -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_scan -min 0.0 [get_ports {scan_out[7]}]

# functional ports keep their budgets at the shift clocks
set pixel_ports [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_ports -max 3.3 [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]
set_input_delay {*}$pixel_ports -min 0.0 [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]
set_input_delay {*}$pixel_ports -max 3.8 [get_ports rec_ready]
set_input_delay {*}$pixel_ports -min 0.0 [get_ports rec_ready]
set_output_delay {*}$pixel_ports -max 4.2 [get_ports {mask_valid mask_bit mask_label[*] mask_sof mask_eol mask_eof}]
set_output_delay {*}$pixel_ports -min 0.0 [get_ports {mask_valid mask_bit mask_label[*] mask_sof mask_eol mask_eof}]
set_output_delay {*}$pixel_ports -max 3.8 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$pixel_ports -min 0.0 [get_ports {rec_valid rec_data[*]}]
set register_ports [at_mean_arrival clk_reg]
set_input_delay {*}$register_ports -max 12.5 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_ports -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_ports -max 12.5 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_ports -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# crossings between clk_pix and clk_reg
# No chain mixes clocks, and the functional crossings keep the bound of the functional mode, since the
# shift clocks are asynchronous to each other too.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, while the bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# raw resets
# scan_mode bypasses the reset synchronisers, so the raw inputs reach every register's clear, and only
# need a bound while they are held inactive during shift.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
# The resets are static while shifting, so hold is not checked from the raw inputs.
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]
