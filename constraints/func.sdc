# TEST CONTROLS
# Functional operation: scan shift off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: test mode off, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# CLOCKS, PORTS AND EXCEPTIONS
source constraints/flow.sdc
