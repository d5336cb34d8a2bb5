# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Keep the platform's probe and low-power cells out of the repairs, as the
# flow's own stages do. A probe cell's met5 shapes fail the final report's
# power grid check.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_trunks.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
set block [ord::get_db_block]
set eco_extracted_pins [eco_net_pins]

# A cell that bears the name of a net cannot stand in a Verilog netlist (run
# r26: the clock root buffers were named after their nets), so such cells get
# a _buffer suffix. The layout does not change.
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

# Routed parasitics: sign-off's own extraction at each corner of the session
# (slow, typical and fast when the ECO reads it), else the flow's, at both
# corners.
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    set eco_spef_inputs {}
    foreach corner $::env(CORNERS) {
        lappend eco_spef_inputs $corner $::env(ECO_SPEF_[string toupper $corner])
    }
} else {
    set eco_spef_inputs [list "" $::env(ECO_SPEF)]
}
foreach {corner spef} $eco_spef_inputs {
    if {$corner eq ""} {
        read_spef $spef
    } else {
        read_spef -corner $corner $spef
    }
}

# Read the constraints again after the parasitics, as sign-off does. The port
# budgets count from the register nearest the mean clock arrival, picked as
# they are read; from the flow's SDC, read before the parasitics, the ECO saw
# +0.097 ns on scan_in[5] where sign-off saw -0.167 ns (run m3).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

proc eco_summary {label} {
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
        puts [format "eco: %s: %s setup %.3f ns, hold %.3f ns" $label $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
    puts "eco: $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}
eco_summary before

# Cells that exist now keep their place; new and resized ones are legalized
# among them after the edits.
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Global routing settings as in the flow, but every net keeps its
# non-default rule: taking the trunks' rule off and back on made the router
# route them all again, and the ECO route of run r28 left the clk_demod port
# net open.
remove_fillers
source [file join [file dirname [info script]] route_settings.tcl]
global_route -start_incremental

# Each clock gate drives the root buffer of its branch, which the tree
# builder places among the branch's registers, up to 450 um away (run r27:
# 2.18 ns at ss behind a sdlclkp_1). Gates with a slow output get the
# strongest size.
set gate_cell [lindex [get_lib_cells */sky130_fd_sc_hd__sdlclkp_4] 0]
set resized_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdlclkp_* $master] || $master eq "sky130_fd_sc_hd__sdlclkp_4"} {
        continue
    }
    set output [sta::find_pin "[$inst getName]/GCLK"]
    if {$output eq "NULL"} {
        error "eco: no GCLK pin on [$inst getName]"
    }
    set slew [get_property $output slew_max]
    if {$slew > 0.3} {
        replace_cell [$inst getName] $gate_cell
        puts [format "eco: clock gate %s %s to sdlclkp_4, output %.2f ns" [$inst getName] $master $slew]
        incr resized_gates
    }
}
puts "eco: $resized_gates clock gates resized"

# Demodulator and bus clock nets with a slow edge at their sinks (run r32:
# 249 ps at tt on 35 FIFO and front-end registers) are buffered among them.
puts "eco: [eco_repair_clock_nets 0.2 sky130_fd_sc_hd__clkbuf_16 {clk_demod hclk}] clock nets buffered"

# test_mode holds the reset synchronizers' bypass. It is under case analysis
# in every mode, so the flow never buffered it (run r27: 4.57 ns at its port,
# 0.6 pF of wire). It gets a buffer at the port, and repeaters among its far
# loads, which repair_design cannot see on a net that was never routed (run
# r32: 2.40 ns at ss). A second round finds them there already.
proc eco_test_mode_net {} {
    set block [ord::get_db_block]
    foreach iterm [eco_loads [[$block findBTerm test_mode] getNet]] {
        if {[string match test_mode_input_buffer* [[$iterm getInst] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return NULL
}
set test_net [eco_test_mode_net]
if {$test_net eq "NULL"} {
    set port_box [[$block findBTerm test_mode] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set port_y [expr {[$port_box yMax] / double([$block getDbUnitsPerMicron]) + 10.0}]
    insert_buffer -net test_mode -buffer_cell [eco_lib_cell sky130_fd_sc_hd__buf_8] -location [list $port_x $port_y] \
        -buffer_name test_mode_input_buffer -net_name test_mode_buffered
    set test_net [eco_test_mode_net]
    if {$test_net eq "NULL"} {
        error "eco: no test_mode_input_buffer on the test_mode port"
    }
}
set repeated 0
foreach inst [$block getInsts] {
    if {[string match test_mode_repeater* [$inst getName]]} {
        set repeated 1
    }
}
if {$repeated} {
    puts "eco: test_mode already repeated"
} else {
    puts "eco: [eco_repeat_by_position $test_net test_mode sky130_fd_sc_hd__buf_8 400] test_mode repeaters"
}

# SRAM outputs over their capacitance limit (run r32: 78.7 fF against 27.56)
# are buffered beside the macro, outside its halo.
puts "eco: [eco_buffer_macro_outputs sky130_fd_sc_hd__buf_4 12] SRAM outputs buffered"

# The balance of the clock trees (below) and the spread it works on
source [file join [file dirname [info script]] clock_balance.tcl]
proc refresh_timing {} {
    eco_refresh_parasitics
    sta::find_timing_cmd 0
}
proc eco_clock_spread {clock} {
    set ::balance_clock $clock
    set arrivals {}
    foreach pin [balance_sinks] {
        lappend arrivals [sink_arrival $pin]
    }
    set arrivals [lsort -real $arrivals]
    return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# Tree nets with more buffer loads than one driver switches within the limit
# get a second driver (probe p1b: 102 to 18 transition pins at ss).
set ::eco_rewired_nets {}
puts "eco: [eco_clone_tree_drivers 0.7 {clk_core clk_demod hclk}] tree drivers doubled"

# Core clock leaves with a slow edge at their registers are split (run v3:
# 335 clock pins over 150 ps at tt). The new halves carry the placement
# estimate until they are routed, which read them early, and a balance on
# that estimate put 0.94 ns of delay cells before their branch (probe p4:
# hold -0.749 ns at ss once extracted), so the balance of this round leaves
# the registers of split leaves out, and the next round balances them
# routed (probe p5: 16 leaves split beside 27 delay cells, 327 clock pins
# over 150 ps at tt down to 12). Allowed only where the core clock needed no
# balance, no leaf was split in any round of run v4 (spread 1.351, 0.878,
# 0.604 and 0.518 ns on the extraction).
set ::eco_split_nets {}
rename balance_sinks eco_tree_sinks
proc balance_sinks {} {
    set sinks {}
    foreach pin [eco_tree_sinks] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getName] in $::eco_split_nets} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}
set split_leaves [eco_split_slow_leaves 0.22 clk_core]
puts "eco: $split_leaves core clock leaves split"

# transition and capacitance, then hold, with test_mode free while its net is
# repaired
eco_refresh_parasitics
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
puts "eco: [eco_upsize_drivers] drivers upsized"
puts "eco: [eco_repeat_slow_nets 200 sky130_fd_sc_hd__buf_8] repeaters on slow nets"
eco_refresh_parasitics
eco_summary repaired

# The tree was balanced at placement parasitics, and the routed core clock
# arrives over 1.3 ns at ss (run r27, 0.6 ns allowed). Balance it again on
# the extracted parasitics. Each delay cell changes its node's net, which then
# takes the placement estimate: with the old extraction the timer gave the
# cell no wire delay, and read those branches early (run r32: 0.434 ns
# expected, 0.736 ns routed). The demodulator clock is balanced the same way,
# for its port registers.
foreach clock {clk_demod clk_core} {
    set spread [eco_clock_spread $clock]
    if {$spread > 0.5} {
        puts [format "eco: %s spread %.3f ns, balancing" $clock $spread]
        balance_tree 0.1 2 {*}$::balance_cells
    } else {
        puts [format "eco: %s spread %.3f ns, no balance" $clock $spread]
    }
}
set ::balance_clock clk_core
eco_summary balanced
report_checks -path_delay max -fields {slew cap fanout} -digits 3
# The resizer updates the incremental global routes as it edits. Removing a
# buffer merges the routes of its two nets, and where the merged route has no
# segment ending at a pin the router stops (GRT-0703: runs r35 and m2, each
# time just after a buffer removal), so the setup repair removes no buffers.
# A repair that stops all the same keeps its edits, and the ECO goes on
# unless they left a cell input undriven.
if {[catch {repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose} message]} {
    puts "eco: setup repair stopped: $message"
}
# Routing afresh moves the trunks' arrivals by tens of picoseconds, so hold
# is repaired with twice the flow's margin.
if {[catch {repair_timing -hold -hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}] -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}

# A repair that stops halfway can leave a new buffer without its driver (run
# m2: engine/wire11333/A), so the ECO fails on any undriven cell input.
set undriven [eco_undriven_inputs]
if {[llength $undriven]} {
    error "eco: [llength $undriven] undriven cell inputs after the repairs: [lrange $undriven 0 9]"
}
eco_summary edited
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

puts "eco: [eco_remove_unloaded_clock_cells] clock cells without a load removed"

# The balance's delay cells are laid beside what they drive before the other
# cells are legalized round them, and keep those places.
set packed_insts [eco_pack_balance_chains 40 4]

# Legalize only what changed: every other placed cell is locked meanwhile,
# except the tie cells, which may have to move for their padding. The padding
# must be set before this legalization, or the check after the fill fails on
# a tie cell that a new cell abuts.
source [file join [file dirname [info script]] padding.tcl]
set changed_insts {}
set locked_insts {}
set locations [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        dict set locations $name [$inst getLocation]
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            $inst setPlacementStatus LOCKED
            lappend locked_insts $inst
        }
    }
}
puts "eco: [llength $changed_insts] cells new or resized"
detailed_placement
foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {name location} $locations {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
        lappend changed_insts $inst
        incr moved
    }
}
puts "eco: $moved tie cells moved"
lappend changed_insts {*}$packed_insts
check_placement -verbose

# route the nets whose pins changed or moved
set changed_nets [dict create]
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net $::eco_rewired_nets {
    dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed_nets] nets to route again"

# A trunk routed into a finished layout finds met3 and met4 taken by the
# signal wires beside it and goes down to met1 and met2 (run e2: 49 trunk
# nets routed again went from 277 segments off met3 and met4 to 633), so
# the signal nets beside it on its layers are routed again with it.
proc eco_clear_corridors {trunks} {
    set nets [eco_corridor_nets $trunks]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [llength $nets] signal nets beside [llength $trunks] trunk nets routed again with them"
}

# Every trunk is routed afresh, as in the flow. Started in a new session on a
# routed database, the detailed router reads a trunk wire that it did not draw
# itself without its rule's width and spacing: with the untouched trunks kept,
# the signal wires routed beside them kept only the default spacing, and
# sign-off found 2,225 met3 and 3 met4 spacing errors that the router had not
# reported (run v4). The trunks go through the incremental global route at
# the default width, as in the flow (route_layers.tcl), and get their rule
# back for detailed routing: with the rule, the global route found no room
# for 21 trunk nets at double width, sent them up to 1.1 mm round the
# congestion and took the rule off (GRT-0273, run e1).
set trunk_rule [$block findNonDefaultRule clock_trunk]
set routed_trunks [clock_trunk_nets $block {clk_core clk_demod hclk}]
foreach net $routed_trunks {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule NULL
}
puts "eco: [llength $routed_trunks] trunk nets to route afresh"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net $routed_trunks {
    $net setNonDefaultRule $trunk_rule
}

# ECO_ROUTE=afresh routes every signal net afresh from its global route, as
# the flow's detailed route does: a trunk routed into a finished layout still
# finds met3 and met4 beside it taken, and the trunk segments off those
# layers grow with each round (probe p7: the second ECO round of the routing
# of commit 7e720ac, routed afresh, went from 1,395 to 960, with setup at ss
# 0.045 ns worse and hold 0.015 ns better). Otherwise the signal nets beside
# the trunks are routed again with them.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "afresh"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: every signal net routed afresh, $destroyed of them had a wire"
} else {
    eco_clear_corridors $routed_trunks
}

# Started in a new session on a routed database, the detailed router has
# lost a segment of trunk nets that it was not asked to route, and left a
# path of a single point in their wires (the clk_demod port net and 63 trunk
# nets in runs r30 and r31, 16 in run e1, with those trunks kept). A net with
# such a path is routed again, at most three times, and the ECO stops if one
# is left.
proc eco_broken_wires {} {
    set broken {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points -1
        set single 0
        while {1} {
            set opcode [$decoder next]
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_END_DECODE]} {
                if {$points == 1} {
                    set single 1
                }
                set points [expr {$opcode == $odb::dbWireDecoder_JUNCTION ? 1 : 0}]
                if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                    break
                }
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                incr points
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT]} {
                set points 2
            }
        }
        if {$single} {
            lappend broken $net
        }
    }
    return $broken
}
proc eco_detailed_route {} {
    detailed_route {*}$::all_args
    for {set pass 1} {1} {incr pass} {
        set broken [eco_broken_wires]
        set names {}
        foreach net $broken {
            lappend names [$net getName]
        }
        if {![llength $broken]} {
            return
        }
        if {$pass > 3} {
            error "eco: [llength $broken] nets still have a path of a single point: $names"
        }
        puts "eco: [llength $broken] nets with a path of a single point routed again: $names"
        foreach net $broken {
            odb::dbWire_destroy [$net getWire]
        }
        eco_clear_corridors $broken
        detailed_route {*}$::all_args
    }
}

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
eco_detailed_route

# antennas, at most three rounds
set rounds 0
while {[check_antennas] && $rounds < 3} {
    incr rounds
    puts "eco: antenna round $rounds"
    repair_antennas -allow_congestion
    eco_detailed_route
}
puts "eco: [check_antennas] nets break the antenna rule after $rounds rounds"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
