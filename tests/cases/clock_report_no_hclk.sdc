# the functional constraints without hclk, so the AHB-Lite ports and their registers have no clock
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
