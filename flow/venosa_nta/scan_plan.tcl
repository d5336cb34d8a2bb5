# Scan chain plan

# Each chain stays inside one clock domain: six on clk_core, one on
# clk_demod, one on hclk. scan_in[N] and scan_out[N] belong to chain N.
set scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_core
    6 clk_demod
    7 hclk
}

# A chain never ends on a synchronizer's first stage, which the wrappers
# nta_sync and nta_reset_sync name stage1.
set synchronizer_first_stage {*stage1*}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set instance [$driver getInst]
        set iterm [$instance findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$instance findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}
