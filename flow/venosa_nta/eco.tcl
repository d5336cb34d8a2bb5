# ECO on the routed database
#
# Reads the filled database of a routed run (6_1_fill.odb in FLOW_RESULTS),
# applies the fixes below and writes it back, so that the flow's final report
# and GDS steps can run again on it. Each fix prints what it changed.
#
# Names: a cell that bears the name of a net cannot stand in a Verilog
# netlist (run r26: the clock root buffers were named after their nets). Such
# cells are renamed with a _buffer suffix; the layout does not change.

set results $::env(FLOW_RESULTS)
read_db [file join $results 6_1_fill.odb]
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        set new_name ${name}_buffer
        if {[$block findInst $new_name] ne "NULL"} {
            error "eco: cannot rename $name, $new_name exists"
        }
        $inst rename $new_name
        puts "eco: cell $name renamed $new_name"
        incr renamed
    }
}
puts "eco: $renamed cells renamed"

write_db [file join $results 6_1_fill.odb]
