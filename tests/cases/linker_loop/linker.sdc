# pixel clock at the linker's own port
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation, as at the top
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# neighbouring units
# The candidate stream comes from u_nms registers and every output ends in a register or a top port
# with its own budget, so the unit's ports take a short fixed delay that keeps them off the loop's paths.
# link_two_bin exists in the ECO revision only.
set unit_inputs [get_ports {rst_n cs_* lrec_ready link_two_bin}]
set_input_delay 0.5 -clock clk $unit_inputs
set_output_delay 0.5 -clock clk [all_outputs]
