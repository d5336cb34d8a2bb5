# ECO repairs by position

set ::eco_script_dir [file dirname [info script]]

# pins that break a limit, from the timer's own check report
proc eco_violators {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

proc eco_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_centroid {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [eco_location $iterm] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

# Insert a buffer in front of some loads of a net and return its name.
proc eco_insert {net loads buffer_cell location name net_name} {
    set pins {}
    foreach iterm $loads {
        lappend pins [eco_sta_pin $iterm]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell [eco_lib_cell $buffer_cell] \
        -location $location -buffer_name $name -net_name $net_name
    return [[[eco_driver [[lindex $loads 0] getNet]] getInst] getName]
}

# Group loads that lie within reach of each other, greedily from the first.
proc eco_clusters {iterms reach} {
    set clusters {}
    foreach iterm $iterms {
        set here [eco_location $iterm]
        set placed 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            set cluster [lindex $clusters $i]
            if {[eco_distance $here [eco_location [lindex $cluster 0]]] <= $reach} {
                lset clusters $i [concat $cluster [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $iterm]
        }
    }
    return $clusters
}

# Drive each far group of a net's loads from a buffer among them, and the
# buffers from one midway when they lie far apart. A net that was never
# routed has no parasitics, so repair_design cannot see its length.
proc eco_repeat_by_position {net prefix buffer_cell reach} {
    set block [ord::get_db_block]
    set driver [eco_driver $net]
    set origin [eco_location $driver]
    set repeaters {}
    foreach cluster [eco_clusters [eco_loads $net] $reach] {
        set centre [eco_centroid $cluster]
        if {[eco_distance $origin $centre] <= $reach} {
            continue
        }
        set name [eco_insert $net $cluster $buffer_cell $centre ${prefix}_repeater ${prefix}_local]
        puts [format "eco: %s repeats %d loads at %.0f %.0f um" $name [llength $cluster] {*}$centre]
        lappend repeaters $name
    }
    if {[llength $repeaters] > 1} {
        set inputs {}
        set points [list $origin]
        foreach name $repeaters {
            set iterm [[$block findInst $name] findITerm A]
            lappend inputs $iterm
            lappend points [eco_location $iterm]
        }
        set x_sum 0.0
        set y_sum 0.0
        foreach point $points {
            set x_sum [expr {$x_sum + [lindex $point 0]}]
            set y_sum [expr {$y_sum + [lindex $point 1]}]
        }
        set middle [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
        if {[eco_distance $origin $middle] > $reach} {
            set name [eco_insert $net $inputs $buffer_cell $middle ${prefix}_split ${prefix}_trunk]
            puts [format "eco: %s drives the repeaters from %.0f %.0f um" $name {*}$middle]
        }
    }
    return [llength $repeaters]
}

# A point just outside a macro, level with one of its pins.
proc eco_outside_macro {iterm margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    lassign [eco_location $iterm] x y
    set sides [list \
        [list [expr {$x - $x_min}] [expr {$x_min - $margin}] $y] \
        [list [expr {$x_max - $x}] [expr {$x_max + $margin}] $y] \
        [list [expr {$y - $y_min}] $x [expr {$y_min - $margin}]] \
        [list [expr {$y_max - $y}] $x [expr {$y_max + $margin}]]]
    set nearest [lindex [lsort -real -index 0 $sides] 0]
    return [lrange $nearest 1 2]
}

# SRAM outputs over their capacitance limit get a buffer beside the pin.
proc eco_buffer_macro_outputs {buffer_cell margin} {
    set block [ord::get_db_block]
    set buffered 0
    foreach name [eco_violators max_capacitance] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set location [eco_outside_macro $iterm $margin]
        set buffer [eco_insert $net [eco_loads $net] $buffer_cell $location sram_output_buffer sram_output]
        puts [format "eco: %s for %s at %.0f %.0f um" $buffer $name {*}$location]
        incr buffered
    }
    return $buffered
}

# Split loads at the median along the longer side of their spread.
proc eco_halves {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [eco_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set ordered [lsort -real -command [list apply {{axis a b} {
        set pa [lindex [eco_location $a] $axis]
        set pb [lindex [eco_location $b] $axis]
        expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
    }} $axis] $loads]
    set half [expr {[llength $ordered] / 2}]
    return [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
}

# clock nets by name whose register sinks see a slow edge
proc eco_slow_clock_nets {clocks sink_slew_limit} {
    set nets [dict create]
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property $pin slew_max] > $sink_slew_limit} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# loads of a net other than antenna diodes
proc eco_sink_loads {net} {
    set loads {}
    foreach iterm [eco_loads $net] {
        if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock nets whose register sinks see a slow edge get a clock buffer among
# those sinks, and a larger net is split in two halves along its longer side,
# each half behind a buffer of its own, so that both halves keep the same
# delay. The core clock is left out: its new buffers moved arrivals far more
# than the balance could see, 1.619 ns of skew at ss against 0.378 ns
# expected (run r34), so its slow leaves are split instead, without a new
# level (eco_split_slow_leaves).
proc eco_repair_clock_nets {sink_slew_limit buffer_cell clocks} {
    set block [ord::get_db_block]
    set nets [eco_slow_clock_nets $clocks $sink_slew_limit]
    set repaired 0
    dict for {name net} $nets {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set loads [eco_sink_loads $net]
        if {[llength $loads] < 8} {
            set halves [list $loads]
        } else {
            set halves [eco_halves $loads]
        }
        foreach group $halves {
            set centre [eco_centroid $group]
            set buffer [eco_insert $net $group $buffer_cell $centre clock_repair clock_repair_net]
            puts [format "eco: %s drives %d sinks of %s at %.0f %.0f um" $buffer [llength $group] $name {*}$centre]
        }
        incr repaired
    }
    return $repaired
}

# signal nets with a driver and a pin over the transition limit
proc eco_slow_signal_nets {} {
    set nets [dict create]
    foreach name [eco_violators max_slew] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [eco_driver $net] eq "NULL"} {
            continue
        }
        dict set nets [$net getName] $net
    }
    return $nets
}

# Drivers of nets that still break the transition limit take the strongest
# size of their own function, up to drive 8.
proc eco_upsize_drivers {} {
    set drivers [dict create]
    dict for {name net} [eco_slow_signal_nets] {
        set driver [eco_driver $net]
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set resized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
            continue
        }
        if {[string match *clk* $family] || [string match *dly* $family] || [string match *diode* $family] || [string match *conb* $family]} {
            continue
        }
        set best $size
        foreach cell [get_lib_cells */${family}_*] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> drive] && $drive > $best && $drive <= 8
                && ![get_property $cell dont_use]} {
                set best $drive
            }
        }
        if {$best > $size} {
            replace_cell $name [eco_lib_cell ${family}_$best]
            puts "eco: driver $name $master to ${family}_$best"
            incr resized
        }
    }
    return $resized
}

# each net's pins, to find the nets that an edit has touched
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Parasitics after edits: nets whose pins changed since the extraction get the
# placement estimate, every other net keeps the extracted parasitics. The
# timer gives a pin that its net's SPEF lacks no wire at all, and keeps the
# whole old wire on a net that lost loads. A delay cell of the balance takes
# its node's place on the node's net, so that net keeps its extraction under
# the cell's pin name.
proc eco_refresh_parasitics {} {
    global eco_extracted_pins eco_spef_inputs eco_last_changed
    set substituted [dict create]
    if {[info exists ::balance_substitutions]} {
        foreach substitution $::balance_substitutions {
            lassign $substitution net old new
            dict lappend substituted $net [list $old $new]
        }
    }
    set changed {}
    set renamed {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $eco_extracted_pins $name]} {
            lappend changed $name
            continue
        }
        set expected [dict get $eco_extracted_pins $name]
        if {[dict exists $substituted $name]} {
            foreach pair [dict get $substituted $name] {
                lassign $pair old new
                set index [lsearch -exact $expected $old]
                if {$index >= 0} {
                    set expected [lreplace $expected $index $index $new]
                }
                lappend renamed "$name $old $new"
            }
            set expected [lsort $expected]
        }
        if {$expected ne $pins} {
            lappend changed $name
        }
    }
    if {[info exists eco_last_changed] && $eco_last_changed eq [list $changed $renamed]} {
        return
    }
    set eco_last_changed [list $changed $renamed]
    set list_file $::env(RESULTS_DIR)/eco_changed_nets.txt
    set handle [open $list_file w]
    puts $handle [join $changed "\n"]
    close $handle
    set rename_file $::env(RESULTS_DIR)/eco_renamed_pins.txt
    set handle [open $rename_file w]
    puts $handle [join $renamed "\n"]
    close $handle
    estimate_parasitics -placement
    foreach {corner spef} $eco_spef_inputs {
        set filtered $::env(RESULTS_DIR)/eco_kept_[expr {$corner eq "" ? "all" : $corner}].spef
        exec python3 [file join $::eco_script_dir spef_filter.py] $spef $list_file $filtered \
            --renamed $rename_file >@ stdout
        if {$corner eq ""} {
            read_spef $filtered
        } else {
            read_spef -corner $corner $filtered
        }
    }
    puts "eco: [llength $changed] changed nets take the placement estimate, [llength $renamed] pins renamed"
}

# Signal nets still over the transition limit, whose drivers are at their
# strongest size, get a repeater halfway to each far group of loads (run r32:
# 1.05 ns at ss behind a buf_16 in xspec).
proc eco_repeat_slow_nets {reach buffer_cell} {
    set inserted 0
    dict for {name net} [eco_slow_signal_nets] {
        set origin [eco_location [eco_driver $net]]
        set loads [eco_sink_loads $net]
        foreach cluster [eco_clusters $loads $reach] {
            set centre [eco_centroid $cluster]
            if {[eco_distance $origin $centre] <= $reach} {
                continue
            }
            set middle [list [expr {([lindex $origin 0] + [lindex $centre 0]) / 2.0}] \
                [expr {([lindex $origin 1] + [lindex $centre 1]) / 2.0}]]
            set buffer [eco_insert $net $cluster $buffer_cell $middle slew_repeater slew_local]
            puts [format "eco: %s halfway to %d loads of %s at %.0f %.0f um" $buffer [llength $cluster] $name {*}$middle]
            incr inserted
        }
    }
    return $inserted
}

# cell inputs with no net, or on a net that nothing drives
proc eco_undriven_inputs {} {
    set undriven {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[eco_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
                lappend undriven "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $undriven
}

# A tree net whose buffer loads see a slow edge gets a second driver of the
# same cell beside the first, fed from the same net, and takes over the half
# of the loads on one side. Both halves keep the driver's place in the tree,
# so their arrivals move only by the lighter load (run m11: 40 leaf buffers
# and 0.33 pF of wire on one clkbuf_16, 0.96 ns at ss).
proc eco_clone_tree_drivers {slew_limit clocks} {
    set block [ord::get_db_block]
    set cloned 0
    foreach net [clock_trunk_nets $block $clocks] {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "X"} {
            continue
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {![string match sky130_fd_sc_hd__clkbuf* $master]} {
            continue
        }
        set loads {}
        set slowest 0.0
        foreach iterm [eco_loads $net] {
            if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                continue
            }
            lappend loads $iterm
            set slew [get_property [eco_sta_pin $iterm] slew_max]
            if {$slew > $slowest} {
                set slowest $slew
            }
        }
        if {$slowest <= $slew_limit || [llength $loads] < 4} {
            continue
        }

        # second driver beside the first, on the same input net
        set moved [lindex [eco_halves $loads] 1]
        set name [eco_clone_driver $net $moved [$source getLocation]]
        puts [format "eco: %s takes %d of %d loads of %s (%.3f ns at its loads)" $name [llength $moved] \
            [llength $loads] [$net getName] $slowest]
        incr cloned
    }
    return $cloned
}

# Give a clock buffer's net a second driver of the same cell at a location
# (in database units), on the same input net, and move the loads given to it.
proc eco_clone_driver {net moved location} {
    set block [ord::get_db_block]
    set source [[eco_driver $net] getInst]
    set suffix _half
    for {set index 1} {[$block findInst [$source getName]$suffix] ne "NULL"
            || [$block findNet [$net getName]$suffix] ne "NULL"} {incr index} {
        set suffix _half$index
    }
    set name [$source getName]$suffix
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    $clone setLocation {*}$location
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    set half_net [odb::dbNet_create $block [$net getName]$suffix]
    $half_net setSigType CLOCK
    [$clone findITerm X] connect $half_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $half_net
    }
    lappend ::eco_rewired_nets $net
    return $name
}

# A leaf net of the core clock whose registers see a slow edge is split in
# two halves along its longer side, the far half behind a second driver among
# its registers, so that no delay cell enters the branch. Run v3's gated
# result clocks had leaves of 25 registers over 150 ps at tt (0.25 ns at ss),
# which the signal repairs never touch.
proc eco_split_slow_leaves {sink_slew_limit clocks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [eco_slow_clock_nets $clocks $sink_slew_limit]
    set split 0
    dict for {name net} $nets {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: leaf $name has no clock buffer driver, left as it is"
            continue
        }
        set loads [eco_sink_loads $net]
        if {[llength $loads] < 4} {
            continue
        }
        set moved [lindex [eco_halves $loads] 1]
        lassign [eco_centroid $moved] x y
        set clone [eco_clone_driver $net $moved [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]]
        puts [format "eco: %s takes %d of %d registers of leaf %s at %.0f %.0f um" $clone [llength $moved] \
            [llength $loads] $name $x $y]
        lappend ::eco_split_nets [$net getName] \
            [[[[ord::get_db_block] findInst $clone] findITerm X] getNet] getName]
        incr split
    }
    return $split
}

# Clock tree cells whose output net lost every load are taken out with it
# (run m11: clkbuf_leaf_108_clk_core_root after the ECO rounds). The tree's
# dummy loads have no output net and stay.
proc eco_remove_unloaded_clock_cells {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![clock_tree_cell [[$inst getMaster] getName]]} {
            continue
        }
        set loaded 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend outputs [$iterm getNet]
            if {[llength [eco_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} {
                set loaded 1
            }
        }
        if {$loaded || ![llength $outputs]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend ::eco_rewired_nets [$iterm getNet]
            }
        }
        puts "eco: [$inst getName] has no load and is removed"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    return $removed
}

# Signal nets with a wire segment on met3 or met4 in a routing cell that one
# of the given trunk nets' global routes takes on the same layer; clock nets
# and nets with a non-default rule are left out. Their wires
# come off with the trunks', so that the detailed router routes them
# together, as in the flow, and does not have to take the trunk round them.
proc eco_corridor_nets {trunks} {
    set block [ord::get_db_block]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set origin_x [lindex $grid_x 0]
    set origin_y [lindex $grid_y 0]
    set cells [dict create]
    set skip [dict create]
    foreach net $trunks {
        dict set skip [$net getName] 1
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni {met3 met4}} {
                continue
            }
            set box [$guide getBox]
            for {set x [expr {([$box xMin] - $origin_x) / $step_x}]} {$x <= ([$box xMax] - 1 - $origin_x) / $step_x} {incr x} {
                for {set y [expr {([$box yMin] - $origin_y) / $step_y}]} {$y <= ([$box yMax] - 1 - $origin_y) / $step_y} {incr y} {
                    dict set cells $layer,$x,$y 1
                }
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"
                || [dict exists $skip [$net getName]]} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set previous {}
        set hit 0
        while {!$hit && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                    || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set previous [expr {$opcode == $odb::dbWireDecoder_JUNCTION ? [$decoder getJunctionValue] : {}}]
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                if {[llength $previous] == 2 && $layer in {met3 met4}} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set xa [expr {(min($x0, $x1) - $origin_x) / $step_x}]
                    set xb [expr {(max($x0, $x1) - $origin_x) / $step_x}]
                    set ya [expr {(min($y0, $y1) - $origin_y) / $step_y}]
                    set yb [expr {(max($y0, $y1) - $origin_y) / $step_y}]
                    for {set x $xa} {!$hit && $x <= $xb} {incr x} {
                        for {set y $ya} {!$hit && $y <= $yb} {incr y} {
                            if {[dict exists $cells $layer,$x,$y]} {
                                set hit 1
                            }
                        }
                    }
                }
                set previous $point
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}


# Delay cells of the clock balance, laid end to end beside what they drive.
# The balance puts each delay cell at its branch's clock input, and the
# legalizer spreads a chain of them round that point, so that the nets between
# them run several um on met1 and met2, which the trunk report counts off
# met3 and met4 (run v5: the 63 of 320 balance nets whose cells stood 6 um or
# more apart carried 121 of its 1,044 such segments; the 134 between abutting
# cells, 6). Each chain goes into the free sites nearest its load, within
# reach um and row_reach rows, its last cell's output beside the load's
# input and each cell's output beside the next one's input; a cell that finds
# no free site stays where it is. Antenna diodes on the chain's nets go with
# the old wires, since the nets are then a few um long. Returns the moved
# cells.
proc eco_pack_balance_chains {reach row_reach} {
    global eco_rows eco_occupied eco_row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]

    # rows by their lower edge: x range, site width, orientation
    array unset eco_rows
    array unset eco_occupied
    set site_width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set eco_row_height [$site getHeight]
        set site_width [$site getWidth]
        lappend eco_rows([$box yMin]) [list [$box xMin] [$box xMax] $site_width [$row getOrient]]
    }

    # the chains: a delay cell whose output drives only another delay cell
    # (and diodes) is that cell's predecessor
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match clock_balance_* [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    set next [dict create]
    set load_pin [dict create]
    set diodes [dict create]
    dict for {name inst} $members {
        set loads {}
        foreach iterm [eco_loads [[$inst findITerm X] getNet]] {
            if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                dict lappend diodes $name [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            dict set load_pin $name [lindex $loads 0]
            dict set next $name [[[lindex $loads 0] getInst] getName]
        }
    }
    set previous [dict create]
    dict for {name load} $next {
        if {[dict exists $members $load]} {
            dict set previous $load $name
        }
    }
    set chains {}
    set moving [dict create]
    dict for {name load} $next {
        if {[dict exists $members $load]
                || [[[[dict get $load_pin $name] getInst] getMaster] getHeight] != $eco_row_height} {
            continue
        }
        set chain [list $name]
        while {[dict exists $previous [lindex $chain end]]} {
            lappend chain [dict get $previous [lindex $chain end]]
        }
        lappend chains $chain
        foreach member $chain {
            dict set moving $member 1
        }
    }

    # occupied x ranges of every row without the chains' cells: a tie cell
    # keeps its padding site on each side, and hard blockages count
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
        eco_occupy [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            eco_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # A chain goes whole into one free stretch when one lies within four
    # rows' height of its load's input, else cell by cell.
    set moved {}
    set removed_diodes 0
    foreach chain $chains {
        lassign [[dict get $load_pin [lindex $chain 0]] getAvgXY] found x y
        if {!$found} {
            continue
        }
        set total 0
        foreach name $chain {
            incr total [[[dict get $members $name] getMaster] getWidth]
        }
        set stretch [eco_free_site $x $y $total $reach $row_reach]
        if {[llength $stretch] && [lindex $stretch 0] <= 4 * $eco_row_height} {
            lassign $stretch cost left row_y orientation
            set right [expr {$left + $total}]
            foreach name $chain {
                set inst [dict get $members $name]
                set right [expr {$right - [[$inst getMaster] getWidth]}]
                eco_place_packed $inst $right $row_y $orientation
                lappend moved $inst
            }
        } else {
            foreach name $chain {
                set inst [dict get $members $name]
                set site [eco_free_site $x $y [[$inst getMaster] getWidth] $reach $row_reach]
                if {![llength $site]} {
                    puts "eco: no free site within reach for $name, left where it is"
                    break
                }
                lassign $site cost left row_y orientation
                eco_place_packed $inst $left $row_y $orientation
                lappend moved $inst
                lassign [[$inst findITerm A] getAvgXY] found x y
                if {!$found} {
                    break
                }
            }
        }
    }
    foreach inst $moved {
        set name [$inst getName]
        if {[dict exists $diodes $name]} {
            foreach diode [dict get $diodes $name] {
                odb::dbInst_destroy $diode
                incr removed_diodes
            }
        }
    }
    puts "eco: [llength $moved] delay cells of [llength $chains] balance chains laid beside their loads,\
        $removed_diodes diodes removed"
    return $moved
}

# place a cell of a chain and mark its sites taken
proc eco_place_packed {inst x row_y orientation} {
    global eco_occupied
    $inst setOrient $orientation
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend eco_occupied($row_y) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# mark a box as taken in every row it covers
proc eco_occupy {x0 y0 x1 y1} {
    global eco_rows eco_occupied eco_row_height
    if {$y1 - $y0 == $eco_row_height && [info exists eco_rows($y0)]} {
        lappend eco_occupied($y0) [list $x0 $x1]
        return
    }
    foreach row_y [array names eco_rows] {
        if {$row_y + $eco_row_height > $y0 && $row_y < $y1} {
            lappend eco_occupied($row_y) [list $x0 $x1]
        }
    }
}

# The free place nearest a point (x, y) for a cell of a width, with its right
# edge at x where it fits, on the site grid, within reach in x and row_reach
# rows: {cost x row_y orientation}, or {} when there is none.
proc eco_free_site {x y width reach row_reach} {
    global eco_rows eco_occupied eco_row_height
    set best {}
    set base [expr {$y - ($y % $eco_row_height)}]
    for {set step -$row_reach} {$step <= $row_reach} {incr step} {
        set row_y [expr {$base + $step * $eco_row_height}]
        if {![info exists eco_rows($row_y)]} {
            continue
        }
        set taken {}
        if {[info exists eco_occupied($row_y)]} {
            foreach range $eco_occupied($row_y) {
                lassign $range a b
                if {$b > $x - $reach - $width && $a < $x + $reach} {
                    lappend taken $range
                }
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach segment $eco_rows($row_y) {
            lassign $segment row_x0 row_x1 site orientation
            set start [expr {max($row_x0, $x - $reach - $width)}]
            set limit [expr {min($row_x1, $x + $reach)}]
            foreach range [concat $taken [list [list $limit $limit]]] {
                lassign $range a b
                set gap_end [expr {min($a, $limit)}]
                if {$gap_end - $start >= $width} {
                    set left [expr {max($start, min($x - $width, $gap_end - $width))}]
                    set left [expr {$row_x0 + (($left - $row_x0 + $site - 1) / $site) * $site}]
                    if {$left + $width > $gap_end} {
                        set left [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
                    }
                    if {$left >= $start} {
                        set cost [expr {abs($left + $width - $x) + abs($row_y + $eco_row_height / 2 - $y)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $left $row_y $orientation]
                        }
                    }
                }
                set start [expr {max($start, $b)}]
                if {$start >= $limit} {
                    break
                }
            }
        }
    }
    return $best
}
