# Core clock gates: strong, among their registers, and high in the tree
#
# The tree builder hangs each clock gate from a leaf of the root tree and
# builds the gate's own tree below it, so a gated register sits five levels
# deeper than an ungated one. With the weakest gate driving a wire to its
# tree's root, the three large gated branches arrived 4 ns after the ungated
# registers at ss, and the balance delayed everything else to meet them: 889
# delay cells and 9.3 to 9.8 ns of insertion delay in run r38 (study x1 to
# x19, runs/x14_clock_gate_hoist.rst).

# Before the tree: every clock gate takes the strongest size, and a gate with
# at least min_registers registers moves onto the place of the register
# nearest their centroid, a legal place among them.
proc gates_to_registers {min_registers} {
    set block [ord::get_db_block]
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set moved 0
    set sized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            continue
        }
        if {$master ne [$strong getName]} {
            $inst swapMaster $strong
            incr sized
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend registers [$iterm getInst]
            }
        }
        if {[llength $registers] < $min_registers} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach register $registers {
            lassign [$register getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $registers]}]
        set centre_y [expr {$sum_y / [llength $registers]}]
        set nearest ""
        set best 1e18
        foreach register $registers {
            lassign [$register getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $register
            }
        }
        lassign [$nearest getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "clock gates: $sized resized, $moved moved among their registers"
}

# The buffers of a clock's root tree, from its port down to the clock gates,
# with their output arrivals at ss in ns.
proc root_tree_buffers {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set buffers {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/X"]
            lappend buffers [list $inst [sink_arrival $pin]]
            lappend pending [$output getNet]
        }
    }
    return $buffers
}

# After the tree, before the balance: each clock gate with at least
# min_registers registers below it hangs from the root tree buffer, within
# max_distance um, whose arrival lets the gate's branch end with the latest
# ungated register, or else from the earliest one in reach. A new buffer
# beside that source drives the gate, so that its wire does not load the
# upper tree (study x12: 0.7 ns later ungated registers without one); stage
# is that buffer's delay in ns.
proc hoist_gates {min_registers max_distance stage} {
    set block [ord::get_db_block]
    set feed_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    refresh_timing

    # the latest ungated sink, and the arrivals below each gate
    set latest_free -1e9
    set below [dict create]
    foreach pin [balance_sinks] {
        set node [sta::sta_to_db_pin $pin]
        set gate ""
        while {$node ne "NULL"} {
            set driver [driver_of $node]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
                set gate $inst
            }
            set node [clock_input $inst]
        }
        set arrival [sink_arrival $pin]
        if {$gate eq ""} {
            set latest_free [expr {max($latest_free, $arrival)}]
        } else {
            dict lappend below $gate $arrival
        }
    }
    set sources [root_tree_buffers $::balance_clock]
    puts [format "clock gates: ungated sinks end at %.3f ns, %d root tree buffers" $latest_free [llength $sources]]

    set hoisted 0
    dict for {gate arrivals} $below {
        if {[llength $arrivals] < $min_registers} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set gate_arrival [sink_arrival [sta::find_pin "[$gate getName]/CLK"]]
        set branch [expr {[tcl::mathfunc::max {*}$arrivals] - $gate_arrival}]
        set wanted [expr {$latest_free - $branch - $stage - 0.1}]
        lassign [$gate getLocation] gate_x gate_y
        # the latest source that is early enough, else the earliest in reach
        set best ""
        set best_arrival -1e9
        set earliest ""
        set earliest_arrival 1e9
        foreach source $sources {
            lassign $source inst arrival
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
            if {$distance > $max_distance} {
                continue
            }
            if {$arrival <= $wanted && $arrival > $best_arrival} {
                set best $inst
                set best_arrival $arrival
            }
            if {$arrival < $earliest_arrival} {
                set earliest $inst
                set earliest_arrival $arrival
            }
        }
        if {$best eq ""} {
            set best $earliest
            set best_arrival $earliest_arrival
        }
        if {$best eq "" || $best_arrival + $stage >= $gate_arrival} {
            puts [format "clock gates: %s stays at %.3f ns (branch %.3f ns)" [$gate getName] $gate_arrival $branch]
            continue
        }
        set name "clock_hoist_$hoisted"
        set feed [odb::dbInst_create $block $feed_master $name]
        set feed_net [odb::dbNet_create $block "${name}_net"]
        $feed_net setSigType CLOCK
        lassign [$best getLocation] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect [[$best findITerm X] getNet]
        [$feed findITerm X] connect $feed_net
        $clock_pin disconnect
        $clock_pin connect $feed_net
        incr hoisted
        puts [format "clock gates: %s from %.3f ns to %s (%.3f ns), branch %.3f ns" \
            [$gate getName] $gate_arrival [$best getName] $best_arrival $branch]
    }
    puts "clock gates: $hoisted gates hoisted, each behind a new buffer"
}
