# Scan shift mode

set core_period 40.0
set demod_period 40.0
set bus_period 40.0

# clocks, all at the tester's 25 MHz
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_demod -period $demod_period [get_ports clk_demod]
create_clock -name hclk -period $bus_period [get_ports hclk]

# uncertainty
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode and scan_en are high for the whole shift
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan input of every flip-flop
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# The tester drives and samples every port 10 ns from the clock.
set sample_budget 10.0
set pass_in_budget 10.0
set pass_out_budget 10.0
set bus_budget 10.0
set scan_budget 10.0
source constraints/ports.sdc
