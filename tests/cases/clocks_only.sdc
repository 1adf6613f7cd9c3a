# Clocks without any port budget, which leaves the port paths unconstrained
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk_$lane -period 2559.7 [get_ports "rx_clk\[$lane\]"]
}
set_clock_groups -asynchronous -group core_clk -group hclk \
    -group rx_clk_0 -group rx_clk_1 -group rx_clk_2 -group rx_clk_3 \
    -group rx_clk_4 -group rx_clk_5 -group rx_clk_6 -group rx_clk_7
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
