# word clocks from the PHY
create_clock -name clk_hs -period 12.698 [get_ports clk_hs]
create_clock -name clk_ls -period 19.753 [get_ports clk_ls]

# reference and fabric clocks
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name pclk -period 13.333 [get_ports pclk]

# clk_link leaves the mux with the selected word clock. It is combinational, so its
# latency is traced through the source gate and never through the gate's enable register.
set link_clock_pin u_clock_mux.u_root/Y
create_generated_clock -name clk_link -source [get_ports $link_master] -master_clock $link_master \
    -divide_by 1 -combinational [get_pins $link_clock_pin]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
