# Clock trunk nets

# Return the trunk nets of the clocks that enter at the given ports. The walk
# starts at each port and passes through the tree's cells: buffers, the
# balance's delay cells, inverters and clock gates. A net of the tree is a
# trunk when all its loads are tree cells, so the trunk runs from the root to
# the last branch point. Nets that drive a register, a latch or a macro clock
# pin are leaves. Antenna diodes are neither.
proc clock_tree_cell {master} {
    foreach pattern {sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__clkinv*
            sky130_fd_sc_hd__*dlclkp*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc clock_trunk_nets {block ports} {
    set trunks {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock trunks: no net on port $port"
        }
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set drives_sink 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    continue
                }
                set instance [$iterm getInst]
                if {[string match sky130_fd_sc_hd__diode* [[$instance getMaster] getName]]} {
                    continue
                }
                if {![clock_tree_cell [[$instance getMaster] getName]]} {
                    set drives_sink 1
                    continue
                }
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
            if {!$drives_sink} {
                lappend trunks $net
            }
        }
    }
    return $trunks
}
