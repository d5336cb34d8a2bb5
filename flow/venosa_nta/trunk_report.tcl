# Clock trunk report

# Lists every wire segment of every clock trunk net in a routed database with
# its layer and width, and fails on a segment off met3 and met4 or narrower
# than the grade's trunk width. FLOW_RESULTS names the run's results folder,
# FLOW_ODB the database and FLOW_REPORTS the folder for the report.

source [file join [file dirname [info script]] clock_trunks.tcl]

set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "6_final.odb"}]
read_db [file join $::env(FLOW_RESULTS) $odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers {met3 met4}

# trunk width of each layer, from the grade's rule
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
    error "trunk report: the database has no clock_trunk rule"
}
set trunk_width [dict create]
foreach layer $trunk_layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer_rule eq "NULL"} {
        error "trunk report: clock_trunk has no width on $layer"
    }
    dict set trunk_width $layer [$layer_rule getWidth]
}

set report_path [file join $::env(FLOW_REPORTS) clock_trunks.txt]
set report [open $report_path w]
puts $report "# clock trunk segments of $odb: net, layer, width um, length um, from, to, verdict"

# pin access margin, 2 um in database units
set access_margin [expr {2 * $dbu}]
proc in_boxes {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set segments 0
set access_segments 0
set failures 0
set kinds {unrouted 0 rule 0 layers 0 width 0}
set trunks [clock_trunk_nets $block {clk_core clk_demod hclk}]
foreach net $trunks {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $report "$name - - - - - FAIL not routed"
        incr failures
        dict incr kinds unrouted
        continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        puts $report "$name - - - - - FAIL no non-default rule"
        incr failures
        dict incr kinds rule
    }

    # A cell's clock pin is on li1 or met1 and a port's on met2 or met3, so
    # the trunk drops to it through a via stack with short met1 and met2 jogs. A lower-layer segment that lies
    # within the access margin of one of the net's pins is reported as access;
    # any other one fails.
    set access_boxes {}
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        lappend pin_boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pin_boxes [$bterm getBBox]
    }
    foreach box $pin_boxes {
        lappend access_boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
            [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    }

    # Walk the wire: a path sets the layer, a rule its width, and each pair of
    # points on one layer is a segment.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set width 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous {}
            if {$opcode == $odb::dbWireDecoder_JUNCTION} {
                set previous [$decoder getJunctionValue]
            }
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [$decoder getLayer]
            set width [$layer getWidth]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $previous] == 2 && $point ne $previous} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                set layer_name [$layer getName]
                set verdict ok
                if {$layer_name ni $trunk_layers} {
                    if {[in_boxes $access_boxes $x0 $y0] && [in_boxes $access_boxes $x1 $y1]} {
                        set verdict access
                        incr access_segments
                    } else {
                        set verdict "FAIL off met3 and met4"
                        dict incr kinds layers
                    }
                } elseif {$width < [dict get $trunk_width $layer_name]} {
                    set verdict "FAIL below double width"
                    dict incr kinds width
                }
                if {[string match FAIL* $verdict]} {
                    incr failures
                }
                incr segments
                puts $report [format "%s %s %.3f %.2f (%.2f %.2f) (%.2f %.2f) %s" $name $layer_name \
                    [expr {$width / double($dbu)}] $length [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $verdict]
            }
            set previous $point
        }
    }
}
close $report
puts "trunk report: [llength $trunks] trunk nets, $segments segments ($access_segments pin access on met1 and met2), $failures failing, in $report_path"
if {![llength $trunks] || !$segments} {
    error "trunk report: no trunk segment found"
}

# Key each kind of miss on its own, so that a listed one lets no other pass.
set failed 0
foreach {kind what} {unrouted "trunk nets not routed" rule "trunk nets without the double-width rule"
        layers "segments off met3 and met4 beyond pin access" width "segments below double width"} {
    set count [dict get $kinds $kind]
    if {$count} {
        puts "trunk report: FAIL clock-trunks-$kind: $count $what"
        incr failed
    }
}
if {$failed} {
    puts "trunk report: $failed failed"
    exit 1
}
