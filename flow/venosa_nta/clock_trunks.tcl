# Clock trunk nets

# Return the trunk nets of the clocks that enter at the given ports. The walk
# starts at each port and passes through tree buffers, the balance's delay
# cells and clock gates. A net is a trunk when it drives at least one tree
# buffer or delay cell, so the trunk runs from the root to the last branch
# point. Nets that reach only registers, macros
# and clock gates are leaves.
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
            set drives_buffer 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    continue
                }
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[string match sky130_fd_sc_hd__clkbuf* $master]
                        || [string match sky130_fd_sc_hd__clkdlybuf* $master]
                        || [string match sky130_fd_sc_hd__clkinv* $master]} {
                    set drives_buffer 1
                } elseif {![string match sky130_fd_sc_hd__*dlclkp* $master]} {
                    continue
                }
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
            if {$drives_buffer} {
                lappend trunks $net
            }
        }
    }
    return $trunks
}
