# Antenna repair after detailed routing

# At most two rounds: each places diodes on the nets that still break the
# rule, routes globally again where they stand, and routes in detail again
# with the flow's own arguments. Overflow left by global routing is carried
# (-allow_congestion), as in route_trunks.tcl.
set rounds 0
while {[check_antennas] && $rounds < 2} {
    incr rounds
    puts "route antennas: round $rounds"
    repair_antennas -allow_congestion
    detailed_route {*}$::all_args
}
puts "route antennas: [check_antennas] nets break the rule after $rounds rounds"
