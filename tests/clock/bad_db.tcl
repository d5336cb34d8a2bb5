# Bad inputs for the clock checks
#
# Writes a copy of a routed database that one of the clock checks must
# reject. BAD_CASE=rule takes the double-width rule off the first trunk net
# of clk_core, which the trunk report must fail. BAD_CASE=skew hangs one core
# register's clock pin behind a chain of four delay cells, whose 2 ns or so
# the skew check must fail. FLOW_RESULTS names the routed run's results
# folder and BAD_ODB the database to write.

source [file join $::env(PROJECT_ROOT) flow venosa_nta clock_trunks.tcl]
read_db [file join $::env(FLOW_RESULTS) 6_final.odb]
set block [ord::get_db_block]

switch -- $::env(BAD_CASE) {
    rule {
        set net [lindex [clock_trunk_nets $block clk_core] 0]
        $net setNonDefaultRule NULL
        puts "bad db: rule taken off [$net getName]"
    }
    skew {
        # the first flip-flop on a leaf net of the core clock's tree
        set target NULL
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sky130_fd_sc_hd__*df* $master]} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"
                    && [string match clknet_*clk_core_root [[$clock_pin getNet] getName]]} {
                set target $clock_pin
                break
            }
        }
        if {$target eq "NULL"} {
            error "bad db: no flip-flop on a clock net"
        }
        set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
        set previous [$target getNet]
        lassign [$target getAvgXY] found x y
        for {set i 0} {$i < 4} {incr i} {
            set cell [odb::dbInst_create $block $delay_master bad_skew_delay_$i]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $previous
            set previous [odb::dbNet_create $block bad_skew_net_$i]
            $previous setSigType CLOCK
            [$cell findITerm X] connect $previous
        }
        $target disconnect
        $target connect $previous
        puts "bad db: [[$target getInst] getName] clocked through four delay cells"
    }
    default {
        error "bad db: BAD_CASE is rule or skew"
    }
}
write_db $::env(BAD_ODB)
