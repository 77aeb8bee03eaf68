# The layout constraints of the 1.2 GHz grade: the base constraints with the core clock at 833 ps. The one
# clk period bounds of the reset and the crossings follow it; everything else is the base file's, but for the
# scan enable below.
set clk_period_ps 833
source constraints/flow.sdc

# SCAN ENABLE INTO THE RING DOMAIN
# The layout times scan_en only so that it gets a tree and hold repair on the shift paths: both sign-off modes
# hold it constant (0 in func, 1 in shift, where both clocks are the 10 ns tester clock). Into the ring domain
# it falls under the crossing bound, which counts its input budget from the mean clk arrival (about 370 ps
# after the tree) and so left its branch to the ring registers at the north edge 140 ps from the pin at the
# south edge at 833 ps. That branch keeps the base layout's bound of 909 ps.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] 909

# INPUT HOLD MARGINS
# Sign-off counts an input's hold from the reference register's early clock, which the layout's repairs do not
# see. With margins on these inputs in the tree step alone, later repairs rebuffered a scan input path and
# sign-off read 10.3 ps of hold at FF on it, against 12 ps for a release. Every repair of the grade therefore
# takes the scan inputs of the clk chains and the host inputs as arriving up to 10 ps earlier than their budget
# allows. This is stricter than sign-off, and their setup is not touched.
set_input_delay {*}$outside -min -10 $core_scan_in
set_input_delay {*}$outside -min -10 $host_inputs

# TRANSMIT READY, SETUP
# Sign-off counts an input's setup from the reference register's late clock: after the tree buffers moved, its
# worst paths were tx_tready into the staging unit's skid buffer at +17.5 ps, from a reference clock at 368 ps
# against a mean port-register arrival of 339 ps, while the layout's own timing, from the mean, read the same
# paths about 16 ps better. Every repair of the grade therefore takes tx_tready as arriving 25 ps later than
# its budget; this is stricter than sign-off, and its hold is not touched.
set_input_delay {*}$outside -max 480 [get_ports tx_tready]
