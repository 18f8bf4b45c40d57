source /opt/signoff/sdc.tcl

# The pixel clock's period: 8.333 ns for the 120 MHz block and 7.407 ns for its 135 MHz speed grade (the
# specification, section Speed grade). The grade's constraints are these with the other period. Each sign-off
# configuration gives it as the functional mode's variable PIX_PERIOD_NS, the flow through the environment, and
# a hand-off copy on its first line. There is no default, so that no run takes either grade's period unasked.
if {[info exists ::PIX_PERIOD_NS]} {
    set pix_period $::PIX_PERIOD_NS
} elseif {[info exists ::env(PIX_PERIOD_NS)]} {
    set pix_period $::env(PIX_PERIOD_NS)
} else {
    error "the pixel clock's period PIX_PERIOD_NS is not set"
}

# pixel clock
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# register port clock
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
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

# functional mode
# scan_mode is static in test and low in use, so the reset synchronisers and SRAM enables are live.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift, so every scan flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# pixel input, west edge
set pixel_in [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_in -max 3.3 [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]
set_input_delay {*}$pixel_in -min 0.0 [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]

# crack mask, east edge
set mask_out [at_mean_arrival clk_pix]
set_output_delay {*}$mask_out -max 4.2 [get_ports {mask_valid mask_bit mask_label[*] mask_sof mask_eol mask_eof}]
set_output_delay {*}$mask_out -min 0.0 [get_ports {mask_valid mask_bit mask_label[*] mask_sof mask_eol mask_eof}]

# record link, east edge
set record_link [at_mean_arrival clk_pix]
set_input_delay {*}$record_link -max 3.8 [get_ports rec_ready]
set_input_delay {*}$record_link -min 0.0 [get_ports rec_ready]
set_output_delay {*}$record_link -max 3.8 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$record_link -min 0.0 [get_ports {rec_valid rec_data[*]}]

# register port, south edge
set register_port [at_mean_arrival clk_reg]
set_input_delay {*}$register_port -max 12.5 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 12.5 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports at the shift budget's share of the period, seven chains on clk_pix and one on clk_reg
set pixel_scan [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_scan -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel_scan -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$pixel_scan -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel_scan -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan [at_mean_arrival clk_reg]
set_input_delay {*}$register_scan -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_scan -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_scan -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_scan -min 0.0 [get_ports {scan_out[7]}]

# crossings between clk_pix and clk_reg
# The request and acknowledge pass two-flop synchronisers, and address, write data and read data are held
# by the handshake, so only the skew between bits counts. One pixel period bounds it.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, while the bound above stays.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]

# raw resets
# Assertion is asynchronous and release passes the reset synchronisers, so the raw inputs only need a bound.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {rst_pix_n rst_reg_n}]
# The synchronisers take care of release, so hold is not checked from the raw inputs.
set_false_path -hold -from [get_ports {rst_pix_n rst_reg_n}]

# line-buffer reads
# The line buffers and NMS rows are the macros behind a line-buffer tile's wrapper (u_sram), whichever
# single-port macro the level has; LINK sits behind the linker's own wrapper and stays single-cycle.
set line_buffers [get_cells -hierarchical -filter "full_name =~ *u_sram?u_macro"]
set line_buffer_reads [get_pins -of_objects $line_buffers -filter "name =~ A_DOUT*"]
# Each line buffer is read at most once in four cycles, so the read word may be captured two cycles after
# the read edge. The read_gap assertion of the wrapper sram_line checks in every testbench run that no read
# follows a read in the next cycle, and the wrapper loads its capture register two edges after the read.
set_multicycle_path 2 -setup -through $line_buffer_reads
# The capture stays on the edge that follows the read for hold.
set_multicycle_path 1 -hold -through $line_buffer_reads
