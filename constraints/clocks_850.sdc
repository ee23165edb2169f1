# times in ps; the 850 MHz grade's core clocks in functional mode, read ahead of constraints/func.sdc

create_clock -name clk -period 1176 [get_ports clk]

# lite_clk is divided from the source of clk in the SoC, which aligns the rising edges at the block's pins,
# so it is generated from clk here and paths between the two domains stay single-cycle clk paths
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]
