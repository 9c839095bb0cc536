# hsc functional mode
# Times in ps, capacitance in fF.

# Return a port budget, unless the caller has set it already (ECO budgets)
proc budget {name value} {
    if {![info exists ::$name]} { set ::$name $value }
    return [set ::$name]
}

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros further, since they have a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Scan enable is low in functional mode. The flow sets scan_enable_free so that
# scan enable and the shift paths are repaired for hold as well.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Outside drivers and loads. The timing views are written without the
# driver, since write_timing_model counts it into every arc, even after
# set_drive 0 (run g6's slow view: 25 ps on the clock tree's arcs).
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and response ingress
set ingress_inputs [get_ports {req_valid req_data[*] rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max [budget ingress_input 450] $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set ingress_outputs [get_ports {req_credit rsp_credit}]
set_output_delay {*}$outside -max [budget ingress_output 500] $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Dispatch
set dispatch_inputs [get_ports dsp_ready]
set_input_delay {*}$outside -max [budget dispatch_input 450] $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set dispatch_outputs [get_ports {dsp_valid dsp_data[*]}]
set_output_delay {*}$outside -max [budget dispatch_output 500] $dispatch_outputs
set_output_delay {*}$outside -min 0 $dispatch_outputs

# Completion
set completion_inputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max [budget completion_input 450] $completion_inputs
set_input_delay {*}$outside -min 0 $completion_inputs
set completion_outputs [get_ports cpl_credit]
set_output_delay {*}$outside -max [budget completion_output 500] $completion_outputs
set_output_delay {*}$outside -min 0 $completion_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the two-flop synchronizer, so its
# paths are bounded by one period from the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
# The synchronizer's first stage resolves any hold miss on rst_n.
set_false_path -hold -from [get_ports rst_n]
