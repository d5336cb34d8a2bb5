# Global routing layers

source [file join [file dirname [info script]] route_settings.tcl]

# The global router counts a net's non-default rule and, when overflow is
# left after its iterations, takes the rule off one net at a time and starts
# its iterations again (GRT-0273), which did not end in runs r22 and r23. The
# clock nets are routed globally at the default width, on met3 and met4 as
# above, and route_trunks.tcl gives the trunks their double-width rule back
# before detailed routing, which draws the wide wires.
set ::venosa_ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ::venosa_ndr_cleared
    }
}
puts "route layers: non-default rules taken off $::venosa_ndr_cleared nets for global routing"

# The flow routes again after each repair with -end_incremental, which stops
# on any overflow (GRT-0232). The first full pass carries the overflow that
# is left to detailed routing, so that routing and sign-off measure it.
if {[info commands ::venosa_stock_global_route] eq ""} {
    rename ::global_route ::venosa_stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::venosa_stock_global_route {*}$args]
    }
}
