# budgets count from the word clock's edge at its pin, because the PHY abuts the
# clock corner and the clk_link insertion delay is part of its timing.
set phy_period [get_property [get_clocks $link_master] period]

# lane data and votes
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_early[*] phy_rx_late[*]}]
set_input_delay -clock $link_master -max [expr {0.45 * $phy_period}] $phy_inputs
set_input_delay -clock $link_master -min 2.0 $phy_inputs

# interpolator and frequency codes
set phy_outputs [get_ports {phy_pi_code[*] phy_freq_word[*]}]
set_output_delay -clock $link_master -max [expr {0.40 * $phy_period}] $phy_outputs
set_output_delay -clock $link_master -min 0.0 $phy_outputs

# phy_rate_sel is a static level from a clk_ref register, which changes only while the
# link is held in reset, so it gets no budget against clk_hs or clk_ls. The bound makes
# it settle at the PHY well within the clk_ref cycle before the clock mux moves.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_ports phy_rate_sel]
