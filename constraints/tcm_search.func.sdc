# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# CASE ANALYSIS
# Functional mode holds the shift enable low, so every scan flop takes D and
# every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM macros ship a typical view only, so they get 10% either way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RESET
set_input_delay {*}$outside -max 250 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid pix_kind pix_data[*]}]
set_input_delay {*}$outside -max 300 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 400 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# SEARCH CENTRE AND FINAL VECTOR
set centre_inputs [get_ports {pmv_valid pmv_x[*] pmv_y[*]}]
set_input_delay {*}$outside -max 200 $centre_inputs
# The hold view at these pins absorbs the partition's clock tree at nominal delay, and flat
# timing with its 5% early and late derates read 18 ps less hold slack at FF. The partition
# keeps that margin on its own side of the prediction loop.
set_input_delay {*}$outside -min -25 $centre_inputs
set vector_outputs [get_ports {pmv_ready mv_valid mv_x[*] mv_y[*]}]
set_output_delay {*}$outside -max 150 $vector_outputs
set_output_delay {*}$outside -min 0 $vector_outputs

# RESULTS
set_input_delay {*}$outside -max 300 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 250 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# CONFIGURATION
set_input_delay {*}$outside -max 300 [get_ports {cfg_width[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_width[*]}]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
