# times in ps, capacitance in fF

# clocks: clk and lite_clk are the speed grade's, from constraints/clocks_GRADE.sdc, read ahead of this file

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: the scan enable and the clock gates' test enables are held off
set_case_analysis 0 [get_ports scan_en]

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

# clk: residual stream
set_input_delay {*}$core_outside -max 470 [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_output_delay {*}$core_outside -max 470 [get_ports res_tready]
set_output_delay {*}$core_outside -min 0 [get_ports res_tready]

# clk: level stream
set_input_delay {*}$core_outside -max 590 [get_ports lvl_tready]
set_input_delay {*}$core_outside -min 0 [get_ports lvl_tready]
set_output_delay {*}$core_outside -max 590 [get_ports {lvl_tvalid lvl_tdata[*] lvl_tuser[*] lvl_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {lvl_tvalid lvl_tdata[*] lvl_tuser[*] lvl_tlast}]

# clk: reconstruction stream
set_input_delay {*}$core_outside -max 530 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 530 [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_tvalid rec_tdata[*] rec_tlast}]

# clk: block cost
set_input_delay {*}$core_outside -max 590 [get_ports cost_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cost_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {cost_valid cost_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cost_valid cost_data[*]}]

# clk: reset and scan
set_input_delay {*}$core_outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# lite_clk: register slave
set lite_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
    axil_arvalid axil_araddr[*] axil_rready}]
set lite_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$lite_outside -max 1290 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 1290 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# lite_clk: reset
set_input_delay {*}$lite_outside -max 1290 [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -min 0 [get_ports lite_rst_n]
