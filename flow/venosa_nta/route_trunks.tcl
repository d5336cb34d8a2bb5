# After global routing: antenna repair, then the clock trunk rule

# Antenna repair with a margin, run here in place of the flow's own pass: the
# SRAMs' inputs carry the gate areas of the run-time abstract, and nets that
# detailed routing lays differently can break the rule again. The repair
# routes again after placing its diodes, and without -allow_congestion it
# stops on any overflow that is left (GRT-0232, run r24).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# route_layers.tcl routes every net globally at the default width. Give each
# clock trunk net the grade's double-width rule on met3 and met4 again, so
# that detailed routing draws the trunks at that width.
source [file join [file dirname [info script]] clock_trunks.tcl]
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "route trunks: the database has no clock_trunk rule"
}
set trunks [clock_trunk_nets $block {clk_core clk_demod hclk}]
foreach net $trunks {
    $net setNonDefaultRule $rule
}
puts "route trunks: [llength $trunks] trunk nets given the double-width rule"
