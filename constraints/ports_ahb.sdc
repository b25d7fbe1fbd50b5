set ahb_outside [at_mean_arrival hclk]
set ahb_period [get_property [get_clocks hclk] period]

# ahb_hresetn is released on an hclk edge and resets the bus side directly, so it
# is timed like the other inputs
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max [expr {0.45 * $ahb_period}] $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$ahb_outside -max [expr {0.50 * $ahb_period}] $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs
