# Post clock tree hook

# Hang the clock gates high in the root tree, then balance the demodulator
# and core clocks' branches.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
hoist_gates 16 1300 0.4
balance_clocks 0.12 3

# Give every trunk net the grade's double-width rule.
source [file join [file dirname [info script]] clock_trunks.tcl]
source [file join $::env(GRADE_DIR) clock_trunk_ndr.tcl]
set trunks [clock_trunk_nets [ord::get_db_block] {clk_core clk_demod hclk}]
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunks] trunk nets given the double-width rule"

# Read the SDC again now that the tree is built, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# repair timing against the re-read constraints
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Balance again from the legal places of the tree cells.
balance_clocks 0.1 1
detailed_placement
