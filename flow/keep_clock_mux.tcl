# Each word clock enters through a port buffer of its own, which joins the mux, since a
# clock port must meet a buffer before logic. Driven straight from the pin, the source gate's
# rise and fall part by 50 to 80 ps more at ss with a 0.5 ns edge than with the modelled
# driver; behind a clkbuf_8 they part by 13 to 27 ps.
foreach port {clk_hs clk_ls} {
  set side [string range $port 4 end]
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -buffer_name u_clock_mux.u_port_$side -net_name ${port}_buffered]
  [[ord::get_db_block] findInst [get_full_name $buffer]] rename u_clock_mux.u_port_$side
}

# The port buffers, source gates, combine, scan gate and root of the clock mux are sized so
# that rising and falling edges of clk_link match. No repair may resize, remove or buffer
# them, nor the nets that join them or the word clock pins.
set mux_cell_names {
  u_clock_mux.u_port_hs u_clock_mux.u_port_ls u_clock_mux.u_gate_hs u_clock_mux.u_gate_ls u_clock_mux.u_combine u_clock_mux.u_scan_gate
  u_clock_mux.u_root
}
set mux_cells [get_cells $mux_cell_names]
if {[llength $mux_cells] != [llength $mux_cell_names]} {
  error "keep_clock_mux: [llength $mux_cells] of [llength $mux_cell_names] clock mux cells found"
}
set_dont_touch $mux_cells
set_dont_touch [get_nets {clk_hs clk_ls}]

# nets from one kept cell to others only; clk_link itself stays free for the tree
set kept_nets 0
foreach cell $mux_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    set inside [expr {[llength [get_ports -quiet -of_objects $net]] == 0}]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[lsearch -exact $mux_cell_names [get_full_name [get_cells -of_objects $load]]] < 0} {
        set inside 0
      }
    }
    if {$inside} {
      set_dont_touch $net
      incr kept_nets
    }
  }
}
puts "keep_clock_mux: [llength $mux_cells] cells and $kept_nets nets kept"
