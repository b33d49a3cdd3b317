# Jericho-PKE functional mode

# Clocks
create_clock -name core_clk -period 7.518 [get_ports core_clk]

# cfg_clk is core_clk divided by two at the chip's clock controller and
# enters on its own pin, so it is a clock of its own whose rising edges
# fall on core_clk's, and paths between the two are timed as synchronous.
create_clock -name cfg_clk -period 15.036 -waveform {0 7.518} [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Add the 100 ps by which the two clock pins may differ at the block's edge
# to every path between the domains.
set_clock_uncertainty -setup 0.3 -from core_clk -to cfg_clk
set_clock_uncertainty -setup 0.3 -from cfg_clk -to core_clk
set_clock_uncertainty -hold 0.15 -from core_clk -to cfg_clk
set_clock_uncertainty -hold 0.15 -from cfg_clk -to core_clk

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Test controls are held low by the chip's test controller in functional
# operation, which removes the scan muxes and the reset bypass.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West, operand stream
set west_inputs [get_ports {op_data[*] op_valid}]
set_input_delay {*}$core_outside -max 3.4 $west_inputs
set_input_delay {*}$core_outside -min 0.1 $west_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports op_ready]

# East, result stream
set east_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max 3.8 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs
set_input_delay {*}$core_outside -max 3.8 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports res_ready]

# North, AXI4-Lite and interrupt
set north_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set north_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$cfg_outside -max 6.8 $north_inputs
set_input_delay {*}$cfg_outside -min 0.1 $north_inputs
set_output_delay {*}$cfg_outside -max 6.8 $north_outputs
set_output_delay {*}$cfg_outside -min 0.0 $north_outputs

# South, test and scan at 40% of the core period
set south_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 3.008 $south_inputs
set_input_delay {*}$core_outside -min 0.075 $south_inputs
set_output_delay {*}$core_outside -max 3.008 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Each reset pin is asynchronous and reaches only the first stage of its own
# synchroniser here. Its budget is bounded to one core period and its hold
# check is dropped, since the second stage absorbs a capture in either cycle.
set_input_delay {*}$core_outside -max 3.008 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.075 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 3.008 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0.075 [get_ports cfg_rst_n]
set core_reset_first_stage [get_pins -of_objects [get_cells {u_core_reset_sync?first_stage*}] -filter "direction == input && name == D"]
set cfg_reset_first_stage [get_pins -of_objects [get_cells {u_cfg_reset_sync?first_stage*}] -filter "direction == input && name == D"]
set_max_delay 7.518 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first_stage
set_max_delay 7.518 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_first_stage
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_first_stage
