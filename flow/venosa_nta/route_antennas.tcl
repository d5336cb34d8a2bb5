# Antenna repair after detailed routing

# At most two rounds: each places diodes on the nets that still break the
# rule, routes globally again where they stand, and routes in detail again
# with the flow's own arguments. Overflow left by global routing is carried
# (-allow_congestion), as in route_trunks.tcl. The global router would take
# the trunks' rule off to reduce its overflow (GRT-0273, run r26), so the
# rules are off while it routes and given back before detailed routing.
source [file join [file dirname [info script]] clock_trunks.tcl]
set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks [clock_trunk_nets $block {clk_core clk_demod hclk}]
set rounds 0
while {[check_antennas] && $rounds < 2} {
    incr rounds
    puts "route antennas: round $rounds"
    foreach net $trunks {
        $net setNonDefaultRule NULL
    }
    repair_antennas -allow_congestion
    foreach net $trunks {
        $net setNonDefaultRule $trunk_rule
    }
    detailed_route {*}$::all_args
}
puts "route antennas: [check_antennas] nets break the rule after $rounds rounds"
