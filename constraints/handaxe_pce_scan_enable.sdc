# Capture mode with scan_en free, for the scan enable check (ps, fF)

# Clocks
# core_clk and mc_clk reach their flops through the controllers' pulse gates, cfg flops take scan_clk.
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]
create_clock -name mc_clk -period 1250 -waveform {0 625} [get_ports mc_clk]
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks mc_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Capture: the cfg test mux selects scan_clk. scan_en has no case here, because its fall is what is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/handaxe_pce_common.sdc

# The check launches scan_en on one PLL clock at a time and times only that clock's own sinks against it.
set_clock_groups -asynchronous -group core_clk -group mc_clk -group scan_clk
