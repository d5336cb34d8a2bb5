# Port budgets

# Budgets count from the mean clock arrival at the registers. The mode file
# sets each interface's budget in ns before it sources this file.
source /opt/signoff/sdc.tcl

# sample port, demodulator clock
set demod_outside [at_mean_arrival clk_demod]
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_start}]
set_input_delay {*}$demod_outside -max $sample_budget $sample_inputs
set_input_delay {*}$demod_outside -min 0.0 $sample_inputs

# pass-through, demodulator clock
set_input_delay {*}$demod_outside -max $pass_in_budget [get_ports {pt_in[*]}]
set_input_delay {*}$demod_outside -min 0.0 [get_ports {pt_in[*]}]
set_output_delay {*}$demod_outside -max $pass_out_budget [get_ports {pt_out[*]}]
set_output_delay {*}$demod_outside -min 0.0 [get_ports {pt_out[*]}]

# AHB-Lite, interrupt and bus reset, hclk
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$bus_outside -max $bus_budget $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max $bus_budget $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# scan chains, six on clk_core, one on clk_demod, one on hclk
set core_outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$demod_outside -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay {*}$demod_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$demod_outside -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$demod_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$bus_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[7]}]
