# Jericho-PKE scan shift mode

# Clocks
# The tester drives both clock pins from one 25 MHz clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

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

# Test mode is held high by the chip's test controller throughout scan,
# which bypasses the reset synchronisers and opens scan_out. scan_en stays
# free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Port budgets, 40% of the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# West and east streams
set core_inputs [get_ports {op_data[*] op_valid res_ready core_rst_n}]
set core_outputs [get_ports {op_ready res_data[*] res_valid}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.4 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# North, AXI4-Lite and interrupt
set cfg_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready cfg_rst_n}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$cfg_outside -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.4 $cfg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# South, test and scan against both clocks
# Chains run in either clock's domain, and scan_en reaches both.
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 16.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.4 $scan_inputs
set_input_delay {*}$cfg_outside -max 16.0 -add_delay $scan_inputs
set_input_delay {*}$cfg_outside -min 0.4 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 16.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$cfg_outside -max 16.0 -add_delay $scan_outputs
set_output_delay {*}$cfg_outside -min 0.0 -add_delay $scan_outputs
