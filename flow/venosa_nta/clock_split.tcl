# Clock tree nets that drive too many tree buffers

# The tree builder's H-tree ends at nets that drive up to 39 leaf buffers
# (clknet_5_3__leaf_clk_core_root in run m7), and with the trunk routed at
# double width those nets reached 0.79 to 0.92 ns at ss against the grade's
# 0.5 ns clock transition. A tree net whose loads are all clock buffers and
# number more than max_loads is split into groups by location, cut along its
# longer side, each group behind a clkbuf_16 of its own at the group's centre,
# driven by the net's driver. On a4's tree (placement estimate at ss) it took
# the clock pins over 0.5 ns from 342 to 110 and the worst from 0.924 to
# 0.740 ns. It runs before the branches are balanced.
proc split_tree_nets {max_loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set loads {}; break }
            lappend loads $iterm
        }
        if {$driver eq "" || [llength $loads] <= $max_loads} continue
        set groups [expr {int(ceil([llength $loads] / double($max_loads)))}]
        # order the loads along the net's longer side and cut them into groups
        set points [lmap iterm $loads {
            set box [[$iterm getInst] getBBox]
            list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set size [expr {int(ceil([llength $points] / double($groups)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {![llength $group]} continue
            set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
            set name "clock_split_[$net getId]_$g"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block "${name}_net"]
            $out setSigType CLOCK
            foreach p $group {
                set iterm [lindex $p 0]
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $buffer setLocation $cx $cy
            $buffer setPlacementStatus PLACED
        }
        incr split
        puts "clock split: [$net getName], [llength $loads] buffers in $groups groups"
    }
    global_connect
    detailed_placement
    return $split
}
