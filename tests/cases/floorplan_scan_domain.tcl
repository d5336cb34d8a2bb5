# A scan flip-flop of the hclk chain clocked by clk_core, so that the chain
# crosses two domains, which the floorplan check must refuse
# expect: chain 7 has 1 flip-flops outside hclk
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk_core] getNet]
foreach instance [$block getInsts] {
    set clock_pin [$instance findITerm CLK]
    if {[[$instance getMaster] findMTerm SCD] ne "NULL" && [clock_port $clock_pin] eq "hclk"} {
        $clock_pin disconnect
        $clock_pin connect $core_clock
        puts "floorplan-check: [$instance getName] moved to clk_core"
        break
    }
}
