source /opt/signoff/sdc.tcl

# datapath clock, scan shift rate
create_clock -name chclk -period 10000 [get_ports chclk]
set_clock_uncertainty -setup 20 [get_clocks chclk]
set_clock_uncertainty -hold 8 [get_clocks chclk]

# configuration ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# both clocks at the shift rate
# The tester drives chclk and ring_clk in phase while it shifts, so the two are timed together, and a
# chain of ring_clk flops may take its scan port on either clock's terms. Register paths between the
# domains end on data pins that scan_en deselects, so they keep no hold check; a scan port keeps its
# hold check on the clock of its own chain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks chclk]
set_false_path -hold -from [get_clocks chclk] -to [get_clocks ring_clk]

# shift mode
# scan_en is high in this mode, which selects the scan inputs of every flip-flop and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their arcs take 10 percent each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

set chclk_outside [at_mean_arrival chclk]
set ring_outside [at_mean_arrival ring_clk]
set chclk_share [expr {0.4 * 10000}]

# detector, west
set_input_delay {*}$chclk_outside -max $chclk_share [get_ports det_*]
set_input_delay {*}$chclk_outside -min 0 [get_ports det_*]

# ldpc decoder, east
set_output_delay {*}$chclk_outside -max $chclk_share [get_ports ldpc_*]
set_output_delay {*}$chclk_outside -min 0 [get_ports ldpc_*]

# write path, north in and south out
set_input_delay {*}$chclk_outside -max $chclk_share [get_ports wpn_*]
set_input_delay {*}$chclk_outside -min 0 [get_ports wpn_*]
set_output_delay {*}$chclk_outside -max $chclk_share [get_ports wps_*]
set_output_delay {*}$chclk_outside -min 0 [get_ports wps_*]

# chclk reset and scan ports
set_input_delay {*}$chclk_outside -max $chclk_share [get_ports {ch_rst_n scan_en scan_in*}]
set_input_delay {*}$chclk_outside -min 0 [get_ports {ch_rst_n scan_en scan_in*}]
set_output_delay {*}$chclk_outside -max $chclk_share [get_ports scan_out*]
set_output_delay {*}$chclk_outside -min 0 [get_ports scan_out*]
# The ring_clk chains take these ports too, so each scan port also counts from ring_clk.
set_input_delay {*}$ring_outside -max $chclk_share -add_delay [get_ports scan_in*]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$ring_outside -max $chclk_share -add_delay [get_ports scan_out*]
set_output_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_out*]

# configuration ring, west
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_rst_n ring_shift ring_update ring_din*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_shift ring_update ring_din*}]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_dout*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_dout*]
