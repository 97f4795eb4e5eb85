source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM models have a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

# TEST PINS
# Functional mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# The flow sets TILE_CACHE_SCAN_FREE to leave scan_en free, so that its hold repair also sees the shift paths.
# Every sign-off session holds it.
if {![info exists ::env(TILE_CACHE_SCAN_FREE)]} {
    # Functional mode: scan shift off, so every scan flop takes D and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
# The block's timing views are written without it (TILE_CACHE_VIEW): the timing model would count the clock
# port's driving cell into every arc, and the integrating level sets its own drivers.
if {![info exists ::env(TILE_CACHE_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# TILE WRITE AND HALO DATA STREAMS
set stream_clock [at_mean_arrival clk]
set stream_inputs [get_ports {wr_valid wr_data[*] wr_layer[*] wr_tile_x[*] wr_tile_y[*] wr_readers[*] hd_ready}]
set stream_outputs [get_ports {wr_ready hd_valid hd_data[*] hd_last hd_id[*]}]
set_input_delay {*}$stream_clock -max 375 $stream_inputs
set_input_delay {*}$stream_clock -min 0 $stream_inputs
set_output_delay {*}$stream_clock -max 375 $stream_outputs
set_output_delay {*}$stream_clock -min 0 $stream_outputs

# WINDOW REQUEST AND RELEASE
set request_inputs [get_ports {rq_valid rq_layer[*] rq_x[*] rq_y[*] rq_width[*] rq_height[*] rq_id[*]
    rl_valid rl_layer[*] rl_tile_x[*] rl_tile_y[*]}]
set request_outputs [get_ports {rq_ready rl_ready}]
set_input_delay {*}$stream_clock -max 420 $request_inputs
set_input_delay {*}$stream_clock -min 0 $request_inputs
set_output_delay {*}$stream_clock -max 420 $request_outputs
set_output_delay {*}$stream_clock -min 0 $request_outputs

# AHB-LITE
# ahb_hresetn is the bus reset, synchronous to hclk, so it is timed as an AHB input.
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus_clock -max 1250 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1250 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# SCAN PORTS
# Scan data means nothing in functional mode, but the ports are timed with their neighbours' budgets against
# the clock of their chain, so that they need no exception. Chains 0 to 6 shift on clk and chain 7 on hclk.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$stream_clock -max 375 $scan_inputs
set_input_delay {*}$stream_clock -min 0 $scan_inputs
set_output_delay {*}$stream_clock -max 375 $scan_outputs
set_output_delay {*}$stream_clock -min 0 $scan_outputs
set_input_delay {*}$bus_clock -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asserted asynchronously and removed through a reset synchronizer in each clock domain. The input
# delay only anchors the bound: the wire into the synchronizer flops is held to one clk period, with no hold
# check. The bus reset enters the clk synchronizer from its hclk register (ahb_hresetn_q), an hclk-to-clk
# crossing bounded the same way.
set main_reset_flops [get_cells {u_main_reset.stage* u_main_reset_hclk.stage*}]
set bus_reset_flops [get_cells {u_ahb_reset_clk.stage*}]
set_input_delay {*}$stream_clock 0 [get_ports rst_n]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_flops
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks hclk] -to $bus_reset_flops
set_false_path -hold -from [get_ports rst_n] -to $main_reset_flops
set_false_path -hold -from [get_clocks hclk] -to $bus_reset_flops

# REGISTER BRIDGE BETWEEN CLK AND HCLK
# The ahb_slave half runs on hclk and the bridge_target half on clk. Toggles cross into the first stages of
# two-flop synchronizers, and the address, write data and read data that go with them are held stable while
# the toggles differ, and through a reset of either half until the other half's ready flag reads low. Each
# half's ready flag crosses into a synchronizer of its own. A held register is read at least two cycles of
# its reader's clock after its toggle reaches the synchronizer, so each crossing is bounded to one clk period
# of wire and logic, without clock latency. No crossing has a hold check.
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
