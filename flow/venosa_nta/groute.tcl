# Global route for the floorplan study

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outline.tcl]

set reports $::env(FLOW_REPORTS)
file mkdir $reports
set odb [expr {[info exists ::env(GROUTE_ODB)] ? $::env(GROUTE_ODB) : "3_place.odb"}]
load_flow_database $odb
source [file join [file dirname [info script]] route_layers.tcl]

# route, keeping the router's own table for the record
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file [file join $reports groute_congestion.rpt]
set router_lines [utl::teeStringEnd]
set overflow ""
foreach line [split $router_lines "\n"] {
    if {[regexp {^Total\s.*?(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    error "groute: no overflow total in the router's report"
}
write_db [file join $::env(FLOW_RESULTS) 5_1_grt_study.odb]
set summary [open [file join $reports groute_overflow.txt] w]
puts $summary "overflow $overflow"
close $summary

source [file join [file dirname [info script]] channel_report.tcl]

