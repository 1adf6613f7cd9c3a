# Clocks of the patch logic, as the design's constraints give them
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
