# Cell count of the whole design at a given ZOOM_LANES
yosys -import

set lanes $::env(ZOOM_LANES)
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# read the kit views and the RTL
read_liberty -lib $lib
read_verilog -lib $sram
foreach file [lsort [glob rtl/*.v]] {
    read_verilog -sv $file
}

# map with the stock scripts at the core period
hierarchy -top venosa_nta -chparam ZOOM_LANES $lanes
synth -top venosa_nta -flatten
dfflibmap -liberty $lib
abc -D 12520 -liberty $lib
opt_clean
tee -o build/cells/lanes_$lanes.stat stat -liberty $lib
