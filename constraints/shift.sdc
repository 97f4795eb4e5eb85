source /opt/signoff/sdc.tcl

# CLOCKS
# The tester runs both clocks at 10 ns while it shifts. They stay unrelated, as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

# TEST PINS AND RESETS
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds the main reset off while it shifts.
set_case_analysis 1 [get_ports rst_n]
# Shift mode: the tester holds the bus reset off while it shifts.
set_case_analysis 1 [get_ports ahb_hresetn]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on hclk.
set chain_clock [at_mean_arrival clk]
set_input_delay {*}$chain_clock -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$chain_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$chain_clock -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$chain_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_chain_clock [at_mean_arrival hclk]
set_input_delay {*}$bus_chain_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_chain_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_chain_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_chain_clock -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# These reach only D pins, which scan_en deselects, but they keep their functional budgets so that every
# endpoint stays constrained.
set stream_inputs [get_ports {wr_valid wr_data[*] wr_layer[*] wr_tile_x[*] wr_tile_y[*] wr_readers[*] hd_ready}]
set stream_outputs [get_ports {wr_ready hd_valid hd_data[*] hd_last hd_id[*]}]
set_input_delay {*}$chain_clock -max 375 $stream_inputs
set_input_delay {*}$chain_clock -min 0 $stream_inputs
set_output_delay {*}$chain_clock -max 375 $stream_outputs
set_output_delay {*}$chain_clock -min 0 $stream_outputs
set request_inputs [get_ports {rq_valid rq_layer[*] rq_x[*] rq_y[*] rq_width[*] rq_height[*] rq_id[*]
    rl_valid rl_layer[*] rl_tile_x[*] rl_tile_y[*]}]
set request_outputs [get_ports {rq_ready rl_ready}]
set_input_delay {*}$chain_clock -max 420 $request_inputs
set_input_delay {*}$chain_clock -min 0 $request_inputs
set_output_delay {*}$chain_clock -max 420 $request_outputs
set_output_delay {*}$chain_clock -min 0 $request_outputs
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus_chain_clock -max 1250 $bus_inputs
set_input_delay {*}$bus_chain_clock -min 0 $bus_inputs
set_output_delay {*}$bus_chain_clock -max 1250 $bus_outputs
set_output_delay {*}$bus_chain_clock -min 0 $bus_outputs

# REGISTER BRIDGE BETWEEN CLK AND HCLK
# The crossings are bounded as in functional mode: one clk period of wire and logic, and no hold check.
set hclk_half u_ahb_bridge.u_ahb_slave
set clk_half u_ahb_bridge.u_bridge_target
set into_clk [get_pins $clk_half.*.stage1*/D]
set into_hclk [get_pins $hclk_half.*.stage1*/D]
set held_on_hclk [get_pins "$hclk_half.request_address*/QN $hclk_half.request_write*/QN $hclk_half.request_wdata*/QN"]
set held_on_clk [get_pins "$clk_half.response_rdata*/QN $clk_half.response_error*/QN"]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
set_max_delay 937.5 -ignore_clock_latency -through $held_on_hclk -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -through $held_on_clk -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to $into_clk
set_false_path -hold -from [get_clocks clk] -to $into_hclk
set_false_path -hold -through $held_on_hclk -to [get_clocks clk]
set_false_path -hold -through $held_on_clk -to [get_clocks hclk]
