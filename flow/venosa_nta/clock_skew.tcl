# Core clock skew

# Measures the spread of clk_core arrival times over every register and macro
# clock pin, rising edge, latest arrival, at one corner, and fails above the
# limit. FLOW_RESULTS names the run's results folder, FLOW_ODB the database
# (default 6_final.odb) and FLOW_SPEF its parasitics (default 6_final.spef).
# SKEW_CORNER is slow or fast. Without a SPEF file the check fails, unless
# SKEW_PARASITICS=placement asks for the placement estimate of an unrouted
# database, which the report then marks as an estimate.

set limit_ns 0.6
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "6_final.odb"}]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "6_final.spef"}]
set estimate [expr {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) eq "placement"}]

# one corner, as sign-off times it
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $kit_lib/$corner_lib
read_liberty [file join $::env(PROJECT_ROOT) build flow grade sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_db [file join $::env(FLOW_RESULTS) $odb]
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$estimate} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate"
} else {
    read_spef [file join $::env(FLOW_RESULTS) $spef]
    set source $spef
}
report_worst_slack -max

# clock pins of every register and macro on clk_core
set sinks [all_registers -clock clk_core -clock_pins]
foreach pin [get_pins -quiet -hierarchical */sram/clk*] {
    lappend sinks $pin
}
set sinks [lsort -unique $sinks]

set earliest {}
set latest {}
set counted 0
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "clock skew: no clock arrival at [get_full_name $pin]"
    }
    set arrival [expr {[sta::Path_arrival $path] * 1e9}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    incr counted
}
if {!$counted} {
    error "clock skew: no clk_core sink found"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock skew: clk_core at %s, %d sinks, parasitics from %s" $corner $counted $source]
puts [format "clock skew: earliest %.3f ns at %s" {*}$earliest]
puts [format "clock skew: latest %.3f ns at %s" {*}$latest]
set figure [format "%.3f ns, limit %.1f ns%s" $skew $limit_ns [expr {$estimate ? " (estimate)" : ""}]]

# Key a miss by its corner. make clock-checks fails on it whatever
# signoff/pending lists, since the limit is never relaxed.
if {$skew > $limit_ns} {
    puts "clock skew: FAIL clock-skew-$corner: $figure"
    puts "clock skew: 1 failed"
    exit 1
}
puts "clock skew: $figure: pass"
