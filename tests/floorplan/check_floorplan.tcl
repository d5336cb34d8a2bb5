# Floorplan and scan check

set project [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file join $project flow venosa_nta]
source [file join $flow_dir outline.tcl]
source [file join $flow_dir columns.tcl]
source [file join $flow_dir scan_plan.tcl]

# Print each failing item on a line of its own, under a key that a row of
# signoff/pending can list.
set failures 0
proc fail {key message} {
    puts "floorplan-check: FAIL $key: $message"
    incr ::failures
}
proc pass {message} {
    puts "floorplan-check: ok   $message"
}

# targets
set column_limit 55.0
set utilization_target 45.0
set signal_layers {met1 met4}
set grid_layers {met1 met4 met5}
set pin_sides {
    clk_core N rst_core_n N hclk N hresetn N hsel N hwrite N hready N haddr* N htrans* N
    hsize* N hwdata* N hrdata* N hreadyout N hresp N irq N pps N
    clk_demod W rst_demod_n W smp_i* W smp_q* W smp_valid W smp_start W pt_in* W
    pt_out* E
    test_mode S scan_en S scan_in* S scan_out* S
}
set chain_targets {clk_core 6 clk_demod 1 hclk 1}

# Read the flow settings, config.mk first and then any file that overrides it.
set settings {}
foreach path [split $::env(FLOW_SETTINGS)] {
    puts "floorplan-check: settings from $path"
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
foreach name {FLOORPLAN_OUTLINE FLOORPLAN_MARGIN FLOORPLAN_HALO FLOORPLAN_COLUMNS FLOORPLAN_CHANNELS FLOORPLAN_PASS_BAND} {
    if {![info exists ::env($name)]} {
        set ::env($name) [dict get $settings $name]
    }
}
set outline [venosa_outline]

# routing and grid layers in the settings
set layers [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
if {$layers ne $signal_layers} {
    fail floorplan-routing-layers "signal layers are [join $layers -], not [join $signal_layers -]"
} else {
    pass "signal layers [join $layers -]"
}

# the placed design
set results $::env(FLOW_RESULTS)
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "3_place.odb"}]
puts "floorplan-check: reading [file join $results $odb]"
read_db [file join $results $odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "floorplan-check: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# grid layers in the database
set used {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set used [$layer getName] 1
            }
        }
    }
}
set stray {}
foreach layer [dict keys $used] {
    if {$layer ni $grid_layers} {
        lappend stray $layer
    }
}
if {[llength $stray]} {
    fail floorplan-grid-layers "grid uses [join $stray {, }] beyond [join $grid_layers {, }]"
} elseif {![dict exists $used met5] || ![dict exists $used met4]} {
    fail floorplan-grid-layers "grid lacks met4 or met5 straps"
} else {
    pass "grid on [join [lsort [dict keys $used]] {, }]"
}

# macro orientation and place
dict for {wrapper spot} [dict get $outline macros] {
    lassign $spot x y orientation
    set instance [$block findInst $wrapper.sram]
    if {$instance eq "NULL"} {
        set instance [$block findInst $wrapper/sram]
    }
    if {$instance eq "NULL"} {
        fail floorplan-macro-missing "no SRAM for $wrapper"
        continue
    }
    set box [$instance getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    if {[$instance getOrient] ne $orientation} {
        fail floorplan-macro-orientation "[$instance getName] is [$instance getOrient], not $orientation"
    } elseif {abs($left - $x) > 0.01 || abs($bottom - $y) > 0.01} {
        fail floorplan-macro-location [format "%s is at %.3f %.3f, not %.3f %.3f" [$instance getName] $left $bottom $x $y]
    } elseif {![$instance isFixed]} {
        fail floorplan-macro-fixed "[$instance getName] is not fixed"
    } else {
        pass [format "%s %s at %.3f %.3f" [$instance getName] $orientation $left $bottom]
    }
}

# Keep-outs: a hard placement blockage over each macro and its halo, with no
# cell inside it.
set halo [dict get $outline halo]
set halos {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set box [$instance getBBox]
    set ring [list [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [lindex $ring 0] && [$area yMin] <= [lindex $ring 1]
                && [$area xMax] >= [lindex $ring 2] && [$area yMax] >= [lindex $ring 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail floorplan-keepout-blockage "[$instance getName] has no hard blockage over its $halo um halo"
    }
    lappend halos $ring
}
# Cells stand in a halo only once legalized; a global placement is judged
# by its blockages alone.
set legalized [expr {![string match 3_3_* $odb]}]
set intruders 0
foreach instance [expr {$legalized ? [$block getInsts] : {}}] {
    set master [$instance getMaster]
    if {[$master isBlock] || ![$instance isPlaced]} {
        continue
    }
    set box [$instance getBBox]
    foreach ring $halos {
        lassign $ring x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail floorplan-keepout-cells "[$instance getName] stands in a macro halo"
            }
        }
    }
}
if {$intruders > 5} {
    fail floorplan-keepout-cells "and [expr {$intruders - 5}] more cells in macro halos"
}
if {!$legalized} {
    pass "[llength $halos] halos are hard blockages; cells not judged before legalization"
} elseif {!$intruders} {
    pass "[llength $halos] halos are hard blockages and hold no cell"
}

# Utilization counts the cell area at synthesis over the core outside the
# macros and their halos, and each logic column's own units over its area.
source [file join $results synth_area.tcl]
lassign [dict get $outline core] core_left core_bottom core_right core_top
set free [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach ring $halos {
    lassign $ring x0 y0 x1 y1
    set free [expr {$free - [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}
set utilization [expr {100.0 * [dict get $synth_area total] / $free}]
set figure [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2), target %.0f%%" \
    $utilization [dict get $synth_area total] $free $utilization_target]
if {$utilization < $utilization_target} {
    fail floorplan-utilization $figure
} else {
    pass $figure
}
dict for {region boxes} [dict get $outline regions] {
    set area 0.0
    foreach box $boxes {
        lassign $box left bottom right top
        set area [expr {$area + ($right - $left) * ($top - $bottom)}]
    }
    set cells [expr {[dict exists $synth_area $region] ? [dict get $synth_area $region] : 0.0}]
    set share [expr {100.0 * $cells / $area}]
    set figure [format "%s %.1f%% at synthesis (%.0f um2 of cells over %.0f um2)" $region $share $cells $area]
    if {$share > $column_limit} {
        fail floorplan-column-utilization "$figure, above $column_limit%"
    } else {
        pass $figure
    }
}

# pin sides
lassign [dict get $outline die] die_left die_bottom die_right die_top
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set side ""
    foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    if {$side eq ""} {
        fail floorplan-pin-targets "port $name has no side in the targets"
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        fail floorplan-pin-placement "port $name is not placed"
        continue
    }
    set x [microns $x]
    set y [microns $y]
    set actual [expr {abs($y - $die_top) < 1 ? "N" : abs($y - $die_bottom) < 1 ? "S" : abs($x - $die_left) < 1 ? "W" : abs($x - $die_right) < 1 ? "E" : "?"}]
    if {$actual ne $side} {
        incr misplaced
        if {$misplaced <= 5} {
            fail floorplan-pin-sides "port $name is on side $actual, not $side"
        }
    }
}
if {$misplaced > 5} {
    fail floorplan-pin-sides "and [expr {$misplaced - 5}] more ports off their sides"
}
if {!$misplaced} {
    pass "$signal_ports ports on their sides"
}

# scan plan
set planned {}
foreach {chain domain} $scan_chains {
    dict incr planned $domain
}
if {[llength $scan_chains] / 2 != 8 || [lsort -stride 2 $planned] ne [lsort -stride 2 $chain_targets]} {
    fail floorplan-scan-plan "scan plan has chains $planned, not $chain_targets"
} else {
    pass "scan plan $planned"
}

# Follow each chain from scan_in through the scan inputs to scan_out, across
# the buffers and hold delay cells that repair added on the way.
proc repair_buffer {master} {
    foreach pattern {*__buf_* *__dlygate* *__dlymetal* *__clkbuf_* *__clkdlybuf*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc scan_successors {net} {
    set flops {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $instance
            } elseif {$pin eq "A" && [repair_buffer [[$instance getMaster] getName]]} {
                lappend queue [[$instance findITerm X] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set chained {}
foreach {chain domain} $scan_chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set wrong 0
    set ending {}
    while {$net ne "NULL"} {
        lassign [scan_successors $net] flops ending
        if {[llength $flops] != 1 || [dict exists $chained [[lindex $flops 0] getName]]} {
            break
        }
        set next [lindex $flops 0]
        dict set chained [$next getName] $chain
        if {[clock_port [$next findITerm CLK]] ne $domain} {
            incr wrong
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0} {
        fail floorplan-scan-stitching "chain $chain is not stitched"
    } elseif {"scan_out\[$chain\]" ni $ending} {
        fail floorplan-scan-stitching "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$wrong} {
        fail floorplan-scan-domains "chain $chain has $wrong flip-flops outside $domain"
    } elseif {[string match $synchronizer_first_stage [$last getName]]} {
        fail floorplan-scan-ending "chain $chain ends on a synchronizer's first stage, [$last getName]"
    } else {
        pass "chain $chain on $domain, $length flip-flops"
    }
}
set loose 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained [$instance getName]]} {
        incr loose
    }
}
if {$loose} {
    fail floorplan-scan-coverage "$loose scan flip-flops are in no chain"
} else {
    pass "every scan flip-flop is in a chain"
}

if {$failures} {
    puts "floorplan-check: $failures failed"
    exit 1
}
puts "floorplan-check: all passed"
