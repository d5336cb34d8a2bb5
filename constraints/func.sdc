# Functional mode

set core_period 12.520
set demod_period 16.276
set bus_period 20.000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_demod -period $demod_period [get_ports clk_demod]
create_clock -name hclk -period $bus_period [get_ports hclk]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.3756 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_demod]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test inputs at their functional value. The flow sets
# FLOW_SCAN_ENABLE_FREE and leaves scan_en free, so that the shift paths get
# hold repair in the same session.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
    # scan_en is low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# port budgets in ns
set sample_budget 6.5
set pass_in_budget 8.1
set pass_out_budget 7.3
set bus_budget 10.0
set scan_budget 5.0
source constraints/ports.sdc
