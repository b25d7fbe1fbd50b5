# every port at 30% of scan_clk
set shift_outside [at_mean_arrival scan_clk]
set shift_period [get_property [get_clocks scan_clk] period]

set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -max [expr {0.30 * $shift_period}] $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs

set_output_delay {*}$shift_outside -max [expr {0.30 * $shift_period}] [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
