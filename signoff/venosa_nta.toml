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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer when hsel, hready and htrans[1] are high; IDLE and BUSY get the zero-wait OKAY, so htrans[0] (BUSY against IDLE, SEQ against NONSEQ) is not read (interface, AHB-Lite slave)"

# Clock-domain crossings, as the specification's crossing table gives them.
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["frontend.pps_sync.stage1"]
reason = "pps is asynchronous and passes a two-stage synchronizer in clk_demod"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.bus_request", "capture.arm_request", "fifo.read_binary[3]", "fifo.read_gray", "fifo.write_binary[3]", "fifo.write_gray", "frontend.arm_acknowledge", "sequencer.bus_acknowledge", "sequencer.interrupt_level"]
reason = "four-phase handshakes (register access, arm), the FIFO's Gray pointers and the interrupt, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_demod_n"]
to = ["demod_ready_sync.stage1", "demod_ready_sync.stage2", "demod_reset_sync.stage1", "demod_reset_sync.stage2"]
reason = "the demodulator reset is released through its own synchronizer, and clears the front-end-in-reset synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_ready_sync.stage1", "core_ready_sync.stage2", "core_reset_sync.stage1", "core_reset_sync.stage2"]
reason = "the core reset is released through its synchronizer, and clears the core-in-reset synchronizer in hclk"

[[crossing]]
scheme = "qualified"
from = ["fifo.memory"]
to = ["capture.word"]
reason = "FIFO words are read only below the write pointer that the Gray synchronizer has brought to clk_core"

[[crossing]]
scheme = "qualified"
from = ["sequencer.bus_error", "sequencer.bus_read_data"]
to = ["ahb_slave.hreadyout", "ahb_slave.hresp", "ahb_slave.state", "ahb_slave.hrdata"]
reason = "read data and the error flag are held while the acknowledge is up, and hclk takes them after the acknowledge's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.bus_address", "ahb_slave.bus_write", "ahb_slave.bus_write_data"]
reason = "address, direction and write data are held while the request is up, and clk_core takes them after the request's synchronizer"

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
