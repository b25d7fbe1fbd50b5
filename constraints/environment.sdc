# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets, and their
# setup and hold do not depend on slew. The design limit is the macro's own default.
set_max_transition 0.5 [current_design]

# data ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X \
    [get_ports -filter "direction == input" {phy_* ahb_* pix_*}]

# clocks, resets and test controls
set_driving_cell -lib_cell $control_driver -pin X \
    [get_ports -filter "direction == input" {clk_* rst_* scan_* hclk pclk}]

set_load 0.015 [all_outputs]
