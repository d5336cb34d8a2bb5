# Slack on sign-off's extraction

# Times one corner of a routed run on one of sign-off's SPEF files and prints
# one line of figures. Each corner gets a session of its own because the
# grade picks its aging derate by the session's role (CHECK_CORNER slow,
# typical or fast). FLOW_RESULTS names the run's results folder and
# CHECK_SPEF the SPEF file.
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set odb [file join $::env(FLOW_RESULTS) 6_final.odb]
foreach input [list $spef $odb] {
    if {![file isfile $input] || [file size $input] == 0} {
        error "eco check: $input is missing or empty"
    }
}

# read the routed block at one corner
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $kit_lib/$corner_lib
read_liberty [file join $::env(PROJECT_ROOT) build flow grade sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_db $odb

# Read the SPEF before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which is picked as they are read.
read_spef $spef
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Fail on a SPEF that leaves a loaded net without parasitics, since the
# timer would then give that net no wire at all. Unloaded outputs (Q_N) and
# unread ports are listed too, and are skipped.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
    error "eco check: no annotation summary from $spef"
}
set block [ord::get_db_block]
set loaded {}
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
        if {$partial > 0} {
            error "eco check: $partial drivers with partial parasitics from $spef"
        }
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
    } else {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco check: no pin $name in the database"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    foreach terminal [$net getBTerms] {
        if {[$terminal getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        lappend loaded [$net getName]
    }
}
if {[llength $loaded]} {
    error "eco check: [llength $loaded] loaded nets without parasitics from $spef: [lrange $loaded 0 9]"
}
puts "eco check: $listed unannotated drivers, none of them loaded"

# worst slack and failing endpoints, then the electrical limits
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set transition [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco check: %s setup %.3f ns %d failing, hold %.3f ns %d failing, %d transition, %d capacitance" \
    $corner $setup $setup_failing $hold $hold_failing $transition $capacitance]

# At tt, the worst transition at a clock pin of a register or an SRAM, which
# sign-off holds to 150 ps. The ECO rounds weigh it with the slacks (run v3:
# setup and hold met at every corner after the third round, with 335 clock
# pins over 150 ps at tt).
if {$corner eq "typical"} {
    set clock_pins [all_registers -clock_pins]
    foreach pin [get_pins -quiet -hierarchical */sram/clk*] {
        lappend clock_pins $pin
    }
    set worst 0.0
    set over 0
    foreach pin $clock_pins {
        set slew [expr {[get_property $pin slew_max] * 1000.0}]
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > 150.0} {
            incr over
        }
    }
    if {![llength $clock_pins]} {
        error "eco check: no clock pin found"
    }
    puts [format "eco check: typical clock transition %.2f ps, %d of %d clock pins over 150 ps" \
        $worst $over [llength $clock_pins]]
}
