# CLOCKS
set clk_period_ps [expr {[info exists clk_period_ps] ? $clk_period_ps : 909}] ;# unless a speed grade's SDC set it
create_clock -name clk -period $clk_period_ps [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical timing view, so their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Host port
set host_inputs [get_ports host_t* -filter "direction == input"]
set_input_delay {*}$outside -max 365 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 365 [get_ports host_tready]
set_output_delay {*}$outside -min 0 [get_ports host_tready]

# Transmit port
set tx_outputs [get_ports tx_t* -filter "direction == output"]
set_output_delay {*}$outside -max 455 $tx_outputs
set_output_delay {*}$outside -min 0 $tx_outputs
set_input_delay {*}$outside -max 455 [get_ports tx_tready]
set_input_delay {*}$outside -min 0 [get_ports tx_tready]

# Ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chains
# Chains 0 to 6 run on clk and chain 7 on ring_clk. The tester gets 30% of the period on each side, as in shift.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 270 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 270 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 1500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Test controls
# scan_en is timed on clk at the functional period, so that layout builds its tree and repairs hold on the
# shift paths. Into the ring domain it falls under the crossing bound below. scan_mode only steers the reset
# bypass and holds still through a whole test, so it stays untimed. The sign-off modes hold both constant.
set_input_delay {*}$outside -max 270 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# RESETS
# The zero input delay only gives rst_n its clock. The bound below sets the limit.
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asserted asynchronously. It must reach its synchronizer, the port gating of host_tready and
# tx_tvalid, and through the shift bypass every core flop, within one clk period from the clock source. The
# same bound covers its second synchronizer, on ring_clk, which holds the ring side of the transfers.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period_ps
# Asynchronous input, so no hold relation exists. The bound above still holds the path.
set_false_path -hold -from [get_ports rst_n]

# The zero input delay only gives ring_rst_n its clock. The bound below sets the limit.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# ring_rst_n is asserted asynchronously and gets one ring_clk period, for the same reasons. The bound also
# covers its second synchronizer, on clk. That one only has to end the core's hold before the ring side's first
# offer after the reset, which comes at least two ring_clk cycles after the pin rises.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 5000
# Asynchronous input, so no hold relation exists. The bound above still holds the path.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a synchronized toggle or data that it qualifies, so
# each path is bounded by one clk period, the shorter one, and the bits land before the capture opens.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period_ps
# Asynchronous clocks, so no hold relation exists. The bound above still holds the path.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period_ps
# Asynchronous clocks, so no hold relation exists. The bound above still holds the path.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
