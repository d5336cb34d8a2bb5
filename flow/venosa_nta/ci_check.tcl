# Placed design checks for CI

source [file join [file dirname [info script]] load.tcl]

set failures 0
proc fail {message} {
    puts "ci-check: FAIL $message"
    incr ::failures
}

# Read the constraints and keep what the reader says, so that a name that
# matches nothing is caught.
set odb $::env(FLOW_ODB)
puts "ci-check: reading $odb"
load_flow_database $odb
# Read the functional SDC as sign-off does, with the test inputs held.
cd $::env(PROJECT_ROOT)
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraint: $line"
    }
}

# Unconstrained endpoints and other setup gaps. The clock pin of an unused
# SRAM port 1 is tied low in the wrapper and shows as an unclocked register
# pin, which sign-off accepts, so only other unclocked pins count.
set gaps 0
foreach gap [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $gap 1 end]
    if {[string match "*unclocked register*" [lindex $gap 0]]} {
        set objects [lsearch -all -inline -not -glob $objects *.sram/clk1]
        if {![llength $objects]} {
            puts "ci-check: unused SRAM port 1 clock pins are unclocked, as tied in the wrapper"
            continue
        }
    }
    fail "timing setup: [lindex $gap 0] [lrange $objects 0 4]"
    incr gaps
}
puts "ci-check: check_setup found $gaps problems"

# Every exception must match a path. Write the constraints back and replay
# each exception as a path search over its own objects.
set written [file join $::env(FLOW_RESULTS) ci_check.sdc]
write_sdc -no_timestamp $written
set channel [open $written r]
set exceptions [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel

proc path_objects {arguments} {
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set key [lindex $arguments $index]
        if {$key in {-from -to -through}} {
            incr index
            lappend objects $key [lindex $arguments $index]
        }
    }
    return $objects
}

proc probe_max_delay {args} {
    set search [path_objects [lsearch -all -inline -not -exact $args -ignore_clock_latency]]
    set paths [find_timing_paths {*}$search -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fail "set_max_delay $search matches no path"
    }
    incr ::checked
}

proc probe_false_path {args} {
    if {"-hold" in $args} {
        return
    }
    set search [path_objects $args]
    if {![dict exists $search -to]} {
        fail "set_false_path $search has no -to to check"
        return
    }
    set targets [dict get $search -to]
    if {![llength [all_fanin -to $targets -startpoints_only]]} {
        fail "set_false_path $search reaches no path"
    }
    incr ::checked
}

set checked 0
foreach line $exceptions {
    if {[regsub {^set_max_delay } $line {probe_max_delay } probe]
            || [regsub {^set_false_path } $line {probe_false_path } probe]} {
        eval $probe
    }
}
puts "ci-check: $checked exceptions matched against paths"

# macros: placed, fixed, unrotated, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[$block getTech] getManufacturingGrid]}]
set macros {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set name [$instance getName]
    set box [$instance getBBox]
    if {![$instance isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$instance getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name is rotated ([$instance getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$instance getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $instance
}
puts "ci-check: [llength $macros] macros checked"

# supplies: every supply pin on VDD or VSS, and each grid connected
set open_supplies 0
foreach instance [$block getInsts] {
    foreach iterm [$instance getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$instance getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid $net: $message"
    }
}
puts "ci-check: supplies checked"

if {$failures} {
    puts "ci-check: $failures failures"
    exit 1
}
puts "ci-check: PASS"
