# Core clock balancing

# The tree builder balances each clock gate's branch on its own, so the gated
# branches, the ungated registers and the SRAM clock pins arrive up to 3 ns
# apart. This step walks the core clock tree from the sinks up and, at every
# branch point, delays the early branches with clock delay cells until the
# branches arrive together. Arrivals are the latest rising arrivals at the
# slow corner with placement parasitics, as the skew check measures them.

set ::balance_clock clk_core
set ::block [ord::get_db_block]

# parasitics and arrivals after an edit
proc refresh_timing {} {
    estimate_parasitics -placement
    sta::find_timing_cmd 0
}

# clock pins of every register on the clock, and of the SRAMs, which are on
# the core clock
proc balance_sinks {} {
    set sinks [all_registers -clock $::balance_clock -clock_pins]
    if {$::balance_clock eq "clk_core"} {
        foreach pin [get_pins -quiet -hierarchical */sram/clk*] {
            lappend sinks $pin
        }
    }
    # Order by name: the pins' handles sort by address, which differs from
    # run to run, and the hoist and the balance then took their steps in
    # another order (runs m11 and v1 parted at the tree step).
    set named [dict create]
    foreach pin $sinks {
        dict set named [get_full_name $pin] $pin
    }
    set ordered {}
    foreach name [lsort [dict keys $named]] {
        lappend ordered [dict get $named $name]
    }
    return $ordered
}

# Balance the demodulator clock's tree, then the core clock's. The tree
# builder's balancing is off for every clock, and the clk_demod registers
# arrived 1.0 ns apart at ss with placement parasitics (run a3), the
# pass-through's 280 among them; sign-off allows its port registers 0.5 ns
# from their mean, and m7 missed it with 0.623 ns.
proc balance_clocks {threshold rounds} {
    foreach clock {clk_demod clk_core} {
        set ::balance_clock $clock
        balance_tree $threshold $rounds {*}$::balance_cells
    }
}

proc sink_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "clock balance: no arrival at [get_full_name $pin]"
    }
    return [expr {[sta::Path_arrival $path] * 1e9}]
}

# The driving cell of an input pin's net, or NULL at a port.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return NULL
}

# The clock input of a tree cell: a buffer's A or a clock gate's CLK.
proc clock_input {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# Map the tree: for each node (the input pin that a branch starts at), its
# parent node, its height above the sinks and the sinks below it. A node is a
# sink pin or the clock input of a buffer or clock gate.
proc map_tree {} {
    global node_parent node_sinks node_height sink_arrival
    array unset node_parent
    array unset node_sinks
    array unset node_height
    array unset sink_arrival
    set index 0
    foreach pin [balance_sinks] {
        set sink_arrival($index) [sink_arrival $pin]
        set node [sta::sta_to_db_pin $pin]
        set height 0
        while {$node ne "NULL"} {
            lappend node_sinks($node) $index
            if {![info exists node_height($node)] || $node_height($node) < $height} {
                set node_height($node) $height
            }
            set driver [driver_of $node]
            if {$driver eq "NULL"} {
                set node_parent($node) NULL
                break
            }
            set parent [clock_input [$driver getInst]]
            set node_parent($node) $parent
            set node $parent
            incr height
        }
        incr index
    }
}

# the middle of the arrival range of a node's sinks
proc midrange {node} {
    global node_sinks sink_arrival
    set low 1e9
    set high -1e9
    foreach index $node_sinks($node) {
        set low [expr {min($low, $sink_arrival($index))}]
        set high [expr {max($high, $sink_arrival($index))}]
    }
    return [expr {($low + $high) / 2.0}]
}

# the mean delay of the inserted cells of one master, from the timer
proc measured_delay {master} {
    global block
    set total 0.0
    set count 0
    foreach instance [$block getInsts] {
        if {[$instance getMaster] ne $master || ![string match clock_balance_* [$instance getName]]} {
            continue
        }
        set name [$instance getName]
        set input [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/A] vertices] 0] rise max]
        set output [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/X] vertices] 0] rise max]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set total [expr {$total + ([sta::Path_arrival $output] - [sta::Path_arrival $input]) * 1e9}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

# Put a delay cell in front of a node, on its own new net.
proc insert_delay {node master serial} {
    global block balance_serial
    set net [$node getNet]
    set instance [$node getInst]

    # skip the names that an earlier balance gave
    while {[$block findInst "clock_balance_$serial"] ne "NULL"} {
        set serial [incr balance_serial]
    }
    set name "clock_balance_$serial"
    set cell [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    lassign [$node getAvgXY] found x y
    if {!$found} {
        lassign [$instance getLocation] x y
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $node disconnect
    $node connect $new_net
    foreach iterm [$cell getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            $iterm connect $net
            set input_pin "$name/[[$iterm getMTerm] getName]"
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new_net
        }
    }

    # The cell's input takes the node's place on the old net, which lets an
    # ECO keep that net's extracted parasitics under the new pin's name.
    lappend ::balance_substitutions [list [$net getName] \
        "[$instance getName]/[[$node getMTerm] getName]" $input_pin]
}

# Each round times the tree once, then balances the branch points from the
# lowest up, moving the sinks below each inserted cell by the cell's expected
# delay. The expected delays are measured again after every round.
proc balance_tree {threshold rounds coarse_cell fine_cell} {
    global node_parent node_sinks node_height sink_arrival balance_serial
    if {![info exists balance_serial]} {
        set balance_serial 0
    }
    set coarse_master [[ord::get_db] findMaster $coarse_cell]
    set fine_master [[ord::get_db] findMaster $fine_cell]
    set inserted 0
    # Start from the delays measured on this design (run r19). An estimate
    # below the real delay overshoots, and the next round then raises every
    # other branch to match.
    set expected($coarse_master) 0.92
    set expected($fine_master) 0.22
    for {set round 1} {$round <= $rounds} {incr round} {
        refresh_timing
        foreach master [list $coarse_master $fine_master] {
            set delay [measured_delay $master]
            if {$delay ne ""} {
                set expected($master) $delay
            }
        }
        map_tree
        set maximum_height 0
        foreach node [array names node_height] {
            set maximum_height [expr {max($maximum_height, $node_height($node))}]
        }
        array unset children
        foreach node [array names node_parent] {
            set parent $node_parent($node)
            if {$parent ne "NULL"} {
                lappend children($parent) $node
            }
        }

        # balance the children of each branch point, lowest branch points first
        set round_inserted 0
        for {set height 1} {$height <= $maximum_height} {incr height} {
            foreach parent [array names children] {
                if {$node_height($parent) != $height} {
                    continue
                }
                set target -1e9
                foreach child $children($parent) {
                    set target [expr {max($target, [midrange $child])}]
                }
                foreach child $children($parent) {
                    set gap [expr {$target - [midrange $child]}]
                    while {$gap >= $threshold} {
                        set master [expr {$gap > 0.8 * $expected($coarse_master) ? $coarse_master : $fine_master}]
                        if {$master eq $fine_master && $gap < 0.6 * $expected($fine_master)} {
                            break
                        }
                        insert_delay $child $master [incr balance_serial]
                        incr round_inserted
                        foreach index $node_sinks($child) {
                            set sink_arrival($index) [expr {$sink_arrival($index) + $expected($master)}]
                        }
                        set gap [expr {$gap - $expected($master)}]
                    }
                }
            }
        }
        incr inserted $round_inserted
        puts [format "clock balance: round %d, %d delay cells, expected delays %.3f and %.3f ns" \
            $round $round_inserted $expected($coarse_master) $expected($fine_master)]
        if {!$round_inserted} {
            break
        }
    }

    # report the spread that is left
    refresh_timing
    set arrivals {}
    foreach pin [balance_sinks] {
        lappend arrivals [sink_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock balance: %d delay cells, %s arrivals %.3f to %.3f ns, spread %.3f ns" \
        $inserted $::balance_clock [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

set ::balance_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkbuf_2}
