# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# the tester pulses clk and lite_clk together from one source in shift, so lite_clk is generated from clk
# without division; the domains then stay related as in functional mode, and each chain is timed on its own clock
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 1 [get_ports lite_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift: every scan flip-flop takes its scan input and every clock gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# clk: every port but the register slave's
set core_inputs [get_ports {rst_n scan_en scan_in[*] res_tvalid res_tdata[*] res_tuser[*] res_tlast lvl_tready
    rec_tready cost_ready}]
set core_outputs [get_ports {scan_out[*] res_tready lvl_tvalid lvl_tdata[*] lvl_tuser[*] lvl_tlast rec_tvalid
    rec_tdata[*] rec_tlast cost_valid cost_data[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# lite_clk: register slave and its reset
set lite_inputs [get_ports {lite_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set lite_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$lite_outside -max 3000 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 3000 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs
