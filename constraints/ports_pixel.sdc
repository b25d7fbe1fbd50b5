set pixel_outside [at_mean_arrival pclk]
set pixel_period [get_property [get_clocks pclk] period]

set_input_delay {*}$pixel_outside -max [expr {0.45 * $pixel_period}] [get_ports pix_ready]
set_input_delay {*}$pixel_outside -min 0.0 [get_ports pix_ready]

set pixel_outputs [get_ports {pix_data[*] pix_valid pix_sof}]
set_output_delay {*}$pixel_outside -max [expr {0.45 * $pixel_period}] $pixel_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_outputs
