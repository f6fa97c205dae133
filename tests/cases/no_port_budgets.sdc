# Deliberate fault: clocks and modes alone, so no port has a budget.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_axi -period 16.666 -waveform {0 8.333} [get_ports clk_axi]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
