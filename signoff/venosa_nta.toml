include = "signoff/venosa_nta.limits.toml"
design = "design.json"
patience = 12

[files]
synth = "build/flow/main/results/sky130hd/venosa_nta/base/1_2_yosys.v"
odb = "build/flow/main/results/sky130hd/venosa_nta/base/6_final.odb"
gds = "build/flow/main/results/sky130hd/venosa_nta/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's abstract gives the inputs antenna gate areas (make grade).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.sram/addr0*", "*.sram/addr1*", "*.sram/wmask0*"]
reason = "the kit's view allows 0.04 ns of transition, which no cell meets at ss; the constraints hold these pins to the design limit of 0.75 ns, and the setup table is flat over its range"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the flow"

# Ports that the specification gives no budget. Scan budgets are the
# project's own, and shift mode times every port against its 40 ns clocks.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = ["clk_core", "clk_demod", "hclk", "rst_core_n", "rst_demod_n", "pps"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
