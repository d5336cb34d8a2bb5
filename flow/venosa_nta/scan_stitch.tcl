# Scan chain stitching

source [file join [file dirname [info script]] scan_plan.tcl]

global block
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

# Cut each domain into vertical strips, one a chain, and run each chain
# down its strip in 20 um bands, alternating direction, so that no scan
# connection is longer than a band and the tail ends near scan_out on the
# south edge.
set band [expr {20 * [$block getDbUnitsPerMicron]}]
foreach {chain domain} $scan_chains {
    dict lappend chains_of $domain $chain
}
dict for {domain chains} $chains_of {
    if {![dict exists $flops $domain]} {
        error "scan: no flip-flop on $domain"
    }
    set members [lsort -integer -index 1 [lmap instance [dict get $flops $domain] {
        list $instance [lindex [centre $instance] 0]
    }]]
    set count [llength $members]
    set per_chain [expr {int(ceil($count / double([llength $chains])))}]
    set first 0
    foreach chain $chains {
        set strip [lrange $members $first [expr {$first + $per_chain - 1}]]
        incr first $per_chain
        set ordered {}
        foreach entry $strip {
            set instance [lindex $entry 0]
            lassign [centre $instance] x y
            set row [expr {$y / $band}]
            lappend ordered [list $instance $row [expr {$row % 2 ? -$x : $x}]]
        }
        set ordered [lmap entry [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $ordered]] {lindex $entry 0}]

        # Move a synchronizer's first stage away from the tail.
        for {set turn 0} {$turn < [llength $ordered]} {incr turn} {
            set tail [lindex $ordered end]
            if {![string match $synchronizer_first_stage [$tail getName]]} {
                break
            }
            set ordered [linsert [lrange $ordered 0 end-1] 0 $tail]
        }

        # link scan_in, the flip-flops and scan_out
        set previous [port_net "scan_in\[$chain\]"]
        foreach instance $ordered {
            set pin [$instance findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [[$instance findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$instance getId]"]
                [$instance findITerm Q] connect $previous
            }
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $previous
        remove_dangling $tied
        puts [format "scan: chain %d on %-9s %5d flip-flops, from %s to %s" $chain $domain \
            [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    }
}

# connect the supply pins of cells added since the grid was built
global_connect
