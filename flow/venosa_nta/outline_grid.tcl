# Grid outline

# Three macro columns of three unrotated macros and four logic columns across,
# three macro rows and three channels up, with a narrow strip above the north
# row for the tie nets of its unused port 1 pins, no taller than the halo.
proc outline_arrangement {} {
    set margin [floorplan_setting FLOORPLAN_MARGIN]
    set halo [floorplan_setting FLOORPLAN_HALO]
    lassign [floorplan_setting FLOORPLAN_COLUMNS] west_strip west_centre east_centre east_strip
    lassign [floorplan_setting FLOORPLAN_CHANNELS] south middle_south north_middle north
    set pin_inset [floorplan_setting FLOORPLAN_PIN_INSET]

    set columns [lay_out $margin [list west_strip $west_strip west_macros $::sram_width \
        west_centre $west_centre centre_macros $::sram_width east_centre $east_centre \
        east_macros $::sram_width east_strip $east_strip]]
    set rows [lay_out $margin [list south $south south_row $::sram_height \
        middle_south $middle_south middle_row $::sram_height \
        north_middle $north_middle north_row $::sram_height north $north]]
    set core_right [span_end $columns]

    # The core ends the north strip above the north row as placed, so that the
    # strip keeps its height whatever the row's snap (a 6.87 um strip left
    # channels that the grid could not strap, PDN-0179 in run u30).
    set north_row_top [expr {[snap_macro_y [lindex [dict get $rows north_row] 0]] + $::sram_height}]
    set core_top [expr {$north_row_top + $north}]
    dict set rows north [list $north_row_top $core_top]

    # The north row's port 0 data faces down. residual_mem1 faces up into the
    # same channel and residual_mem2 up into the next, so that the south
    # channel of the west column carries the pass-through alone. Each macro's
    # port 0 controls face the logic column that drives them: the residual
    # memories' the zoom and cross-spectrum column, the FFT banks' the engine.
    set placement {
        residual_mem0 west_macros north_row MY
        ref_mem0 centre_macros north_row R0
        ref_mem1 east_macros north_row R0
        residual_mem1 west_macros middle_row R180
        fft_bank0 centre_macros middle_row MY
        fft_bank1 east_macros middle_row R0
        residual_mem2 west_macros south_row R180
        fft_bank2 centre_macros south_row MY
        fft_bank3 east_macros south_row R0
    }
    set macros {}
    foreach {wrapper column row orientation} $placement {
        set x [snap_site_x [lindex [dict get $columns $column] 0]]
        set y [snap_macro_y [lindex [dict get $rows $row] 0]]
        dict set macros $wrapper [list $x $y $orientation]
    }

    # logic columns, full core height
    set regions {}
    foreach column {west_strip west_centre east_centre east_strip} {
        lassign [dict get $columns $column] left right
        dict set regions $column [list [list $left $margin $right $core_top]]
    }
    set units {
        west_strip   {frontend/* fifo/* passthrough/west_stage* demod_reset_sync/*}
        west_centre  {capture/* zoom/* xspec/* sequencer/* ahb_slave/* core_reset_sync/* core_ready_sync/* core_ready_stages/*
                      demod_ready_sync/* demod_ready_stages/*}
        east_centre  {engine/*}
        east_strip   {passthrough/data_out*}
        macro_pins   {fft_bank* ref_mem* residual_mem*}
    }

    # Channel segments over each macro column are soft-blocked. The strip
    # above the north row is too low for a row with a tap cell, so it is
    # blocked whole and carries wires only.
    set channels {}
    foreach channel {south middle_south north_middle north} {
        set blockage [expr {$channel eq "north" ? "hard" : "soft"}]
        lassign [dict get $rows $channel] bottom top
        foreach column {west_macros centre_macros east_macros} {
            lassign [dict get $columns $column] left right
            dict set channels $channel/$column [list [expr {$left - $halo}] $bottom [expr {$right + $halo}] $top $blockage]
        }
    }

    # pin bands
    set pass_band [list 0 [floorplan_setting FLOORPLAN_PASS_BAND]]
    set sample_band [list [lindex [dict get $rows middle_south] 0] [lindex [dict get $rows north_middle] 1]]
    # The bus pins end pin_inset short of each macro column: a pin at the
    # column's very edge entered a routing cell that the macro's halo leaves
    # without capacity (run v2: hwdata[25] at x = 1,243 um).
    lassign [dict get $columns west_centre] bus_left bus_right
    set bus_band [list [expr {$bus_left + $pin_inset}] [expr {$bus_right - $pin_inset}]]
    set pins [list \
        {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp irq} \
            top $bus_band \
        {rst_core_n} top [dict get $columns centre_macros] \
        {pps} top [dict get $columns west_strip] \
        {pt_in[*]} left $pass_band \
        {rst_demod_n smp_i[*] smp_q[*] smp_valid smp_start} left $sample_band \
        {pt_out[*]} right $pass_band \
        {test_mode scan_en scan_in[*] scan_out[*]} bottom {} \
    ]

    # Each clock pin takes one track in the middle of its group's band, and
    # no other pin stands within 3 um of it. The trunk leaves the pin at
    # double width, which broke the spacing to a sample pin one track away
    # in run m7.
    set pin_excludes {}
    foreach {port side band} [list hclk top [dict get $columns west_centre] \
        clk_core top [dict get $columns centre_macros] clk_demod left $sample_band] {
        set slot [clock_pin_slot $side $band]
        lappend pins $port $side [list [expr {$slot - 0.2}] [expr {$slot + 0.2}]]
        lappend pin_excludes [list $side [expr {$slot - 3}] [expr {$slot - 0.2}]] \
            [list $side [expr {$slot + 0.2}] [expr {$slot + 3}]]
    }

    set die [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
    set core [list $margin $margin $core_right $core_top]
    return [dict create die $die core $core halo $halo macros $macros regions $regions \
        units $units channels $channels pins $pins pin_excludes $pin_excludes]
}
