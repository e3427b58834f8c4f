source /opt/signoff/sdc.tcl

set clock_period [get_property [get_clocks clk] period]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# port groups
set feature_inputs [get_ports {feat_valid feat_load feat_data[*]}]
set reset_input    [get_ports rst_n]
set result_outputs [get_ports {feat_credit score_valid score_data[*] model_error}]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# environment
# every input is driven by a kit buffer placed at the pin by the top
# The timing views leave the clock port undriven, because write_timing_model
# would count the buffer's delay into every arc of the model.
if {[info exists ::timing_model] && $::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# each output sees a register input and up to 60 um of wire in the top's spine
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take a wider derate.
# Their setup and hold checks are both made 10% larger.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port budgets
# Revised once from flat timing of the signed-off top with extracted
# parasitics at both levels, measured from the same reference as below. Each
# maximum is the latest figure of the four instances plus 30 ps and each
# minimum the earliest less 30 ps, rounded outward to 10 ps. The 30 ps is the
# window within which the top holds its registers at each instance's ports
# around this reference. The plan gives the figures and their derivation.
set feature_input_max 320
set feature_input_min -10
set reset_input_max 180
set reset_input_min 0
set result_output_max 160
set result_output_min -40
# Scan ports belong to chains of the top. Their maxima of 430 and 420 ps by
# the rule are taken up to half the period, so that they scale with the shift
# clock.
set scan_input_max  [expr {0.5 * $clock_period}]
set scan_input_min  0
set scan_output_max [expr {0.5 * $clock_period}]
set scan_output_min 70

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $feature_input_max $feature_inputs
set_input_delay {*}$outside -min $feature_input_min $feature_inputs
set_input_delay {*}$outside -max $reset_input_max $reset_input
set_input_delay {*}$outside -min $reset_input_min $reset_input
set_output_delay {*}$outside -max $result_output_max $result_outputs
set_output_delay {*}$outside -min $result_output_min $result_outputs
set_input_delay {*}$outside -max $scan_input_max $scan_inputs
set_input_delay {*}$outside -min $scan_input_min $scan_inputs
set_output_delay {*}$outside -max $scan_output_max $scan_outputs
set_output_delay {*}$outside -min $scan_output_min $scan_outputs
