# these resets are asserted asynchronously and released through a synchronizer in each
# domain that they reach, so the raw reset gets a bound in place of a budget.
set reset_ports [get_ports {rst_link_n rst_ref_n pix_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
# no hold check on the raw resets
set_false_path -hold -from $reset_ports

# link_ctrl also samples rst_link_n in its own synchronizer, whose data pin counts as
# constrained only with a clocked arrival. The bound above still replaces the budget.
set_input_delay 0.0 -clock $link_master [get_ports rst_link_n]
