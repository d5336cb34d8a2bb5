# Database loading for the checks

# Read a flow database with both timing corners and the functional SDC.
# FLOW_RESULTS names the run's results folder.
proc load_flow_database {odb {sdc ""}} {
    set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram_lib [file join $::env(PROJECT_ROOT) build flow grade sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
    define_corners slow fast
    read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner slow $sram_lib
    read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner fast $sram_lib
    read_db [file join $::env(FLOW_RESULTS) $odb]
    if {$sdc ne ""} {
        read_sdc $sdc
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

if {![info exists ::env(PROJECT_ROOT)]} {
    set ::env(PROJECT_ROOT) [file normalize [file join [file dirname [info script]] .. ..]]
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(GRADE_DIR)]} {
    set ::env(GRADE_DIR) [file join $::env(PROJECT_ROOT) build flow grade]
}
