# After global placement

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] unit_columns.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
buffers_to_pins 200
source [file join [file dirname [info script]] macro_flops.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
