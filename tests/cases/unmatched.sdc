# clocks and the residual stream only, with a port that the design lacks, for the flow gates to reject

create_clock -name clk -period 1176 [get_ports clk]
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]

# functional mode
set_case_analysis 0 [get_ports scan_en]

set_input_delay 470 -clock clk [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast res_tkeep[*]}]
set_output_delay 470 -clock clk [get_ports res_tready]
