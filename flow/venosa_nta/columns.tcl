# Logic column assignment

# Units by instance name pattern, with the logic column that holds them. The
# flip-flops of the SRAM wrappers stand at the macro pins, in the channels and
# column edges, and are counted apart. Synthesis names the east pass-through
# stage after the port it drives (data_out).
set ::column_units {
    west_strip   {frontend/* fifo/* passthrough/west_stage* demod_reset_sync/*}
    west_centre  {capture/* zoom/* xspec/* sequencer/* ahb_slave/* core_reset_sync/* core_ready_sync/* core_ready_stages/*}
    east_centre  {engine/*}
    east_strip   {passthrough/data_out*}
    macro_pins   {fft_bank* ref_mem* residual_mem*}
}

# Return the column of an instance name, or top for glue logic at the top level.
proc column_of {name} {
    foreach {column patterns} $::column_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $column
            }
        }
    }
    return top
}
