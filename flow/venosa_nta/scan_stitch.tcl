# Scan chain stitching

source [file join [file dirname [info script]] scan_plan.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

global block band apex facing
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc centre {instance} {
    set box [$instance getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "scan: port $name is not placed"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc nearest {instances point} {
    set best ""
    foreach instance $instances {
        set length [distance [centre $instance] $point]
        if {$best eq "" || $length < $best_length} {
            set best $instance
            set best_length $length
        }
    }
    return $best
}

proc microns {length} {
    return [format %.1f [expr {$length / double([$::block getDbUnitsPerMicron])}]]
}

# Place a point on a fan around the domain's scan ports. The bearing is the
# angle to the point, measured clockwise from the direction of the domain's
# flip-flops, so that the fan never wraps and runs from west to east when the
# ports are on the south edge. The reach is the distance from the ports.
proc fan {point} {
    lassign $point x y
    lassign $::apex apex_x apex_y
    set turn [expr {$::facing - atan2($y - $apex_y, $x - $apex_x)}]
    return [list [expr {atan2(sin($turn), cos($turn))}] [expr {hypot($x - $apex_x, $y - $apex_y)}]]
}

# Order flip-flops outward in bands of reach, alternating the direction from
# one band to the next. The first band starts at its end nearer to start.
proc serpentine {instances start} {
    if {![llength $instances]} {
        return {}
    }
    set bands [dict create]
    set bearings {}
    foreach instance $instances {
        lassign [fan [centre $instance]] bearing reach
        dict lappend bands [expr {int($reach / $::band)}] [list $instance $bearing]
        lappend bearings $bearing
    }
    set bearings [lsort -real $bearings]
    set bearing [lindex [fan [centre $start]] 0]
    set descending [expr {$bearing - [lindex $bearings 0] > [lindex $bearings end] - $bearing}]
    set ordered {}
    foreach row [lsort -integer [dict keys $bands]] {
        set entries [lsort -real -index 1 [dict get $bands $row]]
        if {$descending} {
            set entries [lreverse $entries]
        }
        lappend ordered {*}[lmap entry $entries {lindex $entry 0}]
        set descending [expr {!$descending}]
    }
    return $ordered
}

# Remove a net that drives nothing, with the cells that drove only it, such as
# the tie cell and port buffer that held scan_out low before stitching.
# Otherwise a netlist written from the database drives the port twice.
proc remove_dangling {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        foreach instance $drivers {
            foreach iterm [$instance getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $instance
        }
        odb::dbNet_destroy $net
    }
}

# group the scan flip-flops by clock domain
set flops [dict create]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_port [$instance findITerm CLK]]
    if {$domain eq ""} {
        error "scan: [$instance getName] has no clock from a port"
    }
    dict lappend flops $domain $instance
}

# drive every scan enable from scan_en
set enable [port_net scan_en]
dict for {domain members} $flops {
    foreach instance $members {
        set pin [$instance findITerm SCE]
        $pin disconnect
        $pin connect $enable
    }
}

set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

# Cut each domain into sectors of equal count around its scan ports, one a
# chain, and give them to the chains in the order of their ports along the
# edge. The ports move with the floorplan, so they are found here and never
# assumed.
set band [expr {20 * [$block getDbUnitsPerMicron]}]
foreach {chain domain} $scan_chains {
    dict lappend chains_of $domain $chain
    dict lappend ports_of $domain [port_centre "scan_in\[$chain\]"] [port_centre "scan_out\[$chain\]"]
}
dict for {domain chains} $chains_of {
    if {![dict exists $flops $domain]} {
        error "scan: no flip-flop on $domain"
    }
    set ports [dict get $ports_of $domain]
    set apex [list [expr {[tcl::mathop::+ {*}[lmap port $ports {lindex $port 0}]] / double([llength $ports])}] \
        [expr {[tcl::mathop::+ {*}[lmap port $ports {lindex $port 1}]] / double([llength $ports])}]]
    set centres [lmap instance [dict get $flops $domain] {centre $instance}]
    set facing [expr {atan2([tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / double([llength $centres]) - [lindex $apex 1],
        [tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / double([llength $centres]) - [lindex $apex 0])}]
    set members [lmap entry [lsort -real -index 1 [lmap instance [dict get $flops $domain] point $centres {
        list $instance [lindex [fan $point] 0]
    }]] {lindex $entry 0}]
    set chains [lmap chain $chains {
        lassign [port_centre "scan_in\[$chain\]"] in_x in_y
        lassign [port_centre "scan_out\[$chain\]"] out_x out_y
        list $chain [lindex [fan [list [expr {($in_x + $out_x) / 2.0}] [expr {($in_y + $out_y) / 2.0}]]] 0]
    }]
    set per_chain [expr {int(ceil([llength $members] / double([llength $chains])))}]
    set first 0
    foreach chain [lmap entry [lsort -real -index 1 $chains] {lindex $entry 0}] {
        set sector [lrange $members $first [expr {$first + $per_chain - 1}]]
        incr first $per_chain
        if {![llength $sector]} {
            error "scan: chain $chain has no flip-flop on $domain"
        }
        set scan_in [port_centre "scan_in\[$chain\]"]
        set scan_out [port_centre "scan_out\[$chain\]"]

        # Pick the ends nearest to the ports. A chain never ends on a
        # synchronizer's first stage, so the tail is the nearest other one.
        set head [nearest $sector $scan_in]
        set candidates [lmap instance $sector {
            if {$instance eq $head || [string match $synchronizer_first_stage [$instance getName]]} {
                continue
            }
            set instance
        }]
        if {[llength $sector] == 1} {
            set candidates [list $head]
        }
        set tail [nearest $candidates $scan_out]
        if {$tail eq ""} {
            error "scan: chain $chain has no flip-flop to end on"
        }

        # Run out from the head along one half of the sector and back to the
        # tail along the other, so that both ends stay beside the ports.
        set inner [lmap instance $sector {
            if {$instance eq $head || $instance eq $tail} {
                continue
            }
            list $instance [lindex [fan [centre $instance]] 0]
        }]
        set inner [lmap entry [lsort -real -index 1 $inner] {lindex $entry 0}]
        set half [expr {[llength $inner] / 2}]
        set west [lrange $inner 0 [expr {$half - 1}]]
        set east [lrange $inner $half end]
        if {[lindex [fan [centre $head]] 0] <= [lindex [fan [centre $tail]] 0]} {
            set out_leg $west
            set back_leg $east
        } else {
            set out_leg $east
            set back_leg $west
        }
        set ordered [list $head {*}[serpentine $out_leg $head] {*}[lreverse [serpentine $back_leg $tail]]]
        if {$tail ne $head} {
            lappend ordered $tail
        }

        # link scan_in, the flip-flops and scan_out
        set previous [port_net "scan_in\[$chain\]"]
        set point $scan_in
        set longest 0
        foreach instance $ordered {
            set pin [$instance findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [[$instance findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$instance getId]"]
                [$instance findITerm Q] connect $previous
            }
            set longest [expr {max($longest, [distance $point [centre $instance]])}]
            set point [centre $instance]
        }
        set longest [expr {max($longest, [distance $point $scan_out])}]

        # Drive scan_out through a buffer of its own, so that the port never
        # joins the tail's net (sign-off's port buffer item failed on
        # scan_out[6] in run m7, where the tail also fed the pass-through).
        # The flow leaves a port that a tie cell holds low unbuffered.
        set output [$block findBTerm "scan_out\[$chain\]"]
        set buffer [port_buffer [$output getNet]]
        if {$buffer ne "NULL"} {
            set input [$buffer findITerm A]
            set tied [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            set tied [$output getNet]
            $output disconnect
            set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
            set port_side [odb::dbNet_create $block "scan_out_port_$chain"]
            $output connect $port_side
            [$buffer findITerm X] connect $port_side
            [$buffer findITerm A] connect $previous
            lassign $scan_out x y
            set core [$block getCoreArea]
            $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}] \
                [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
            $buffer setPlacementStatus PLACED
        }
        remove_dangling $tied

        puts [format "scan: chain %d on %-9s %5d flip-flops, longest link %s um" $chain $domain \
            [llength $ordered] [microns $longest]]
        puts "scan: chain $chain head [$head getName], [microns [distance [centre $head] $scan_in]] um from scan_in\[$chain\]"
        puts "scan: chain $chain tail [$tail getName], [microns [distance [centre $tail] $scan_out]] um from scan_out\[$chain\]"
    }
}

# connect the supply pins of cells added since the grid was built
global_connect
