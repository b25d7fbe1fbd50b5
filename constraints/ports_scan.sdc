# the scan outputs are read only while shifting, where they have their budget against
# scan_clk. Outside shift the chains' last flops only need a bound to the pins.
set_max_delay 20.0 -to [get_ports {scan_out[*]}]
