# LAYOUT SETTINGS OF THE 1.2 GHZ GRADE
# Read after flow/*.mk, so each line here replaces the base setting of the same name; every other setting is
# the base layout's. Each setting says why the grade differs.

# FLOORPLAN
# The outline of the base layout: its 577 rows give the 253.125 x 168.750 um die, and the pins follow from it.
export FLOORPLAN_ROWS = 577
# The run columns of the base layout. From the grade's own netlist the floorplan put the west run column
# 0.864 um further west (the bank channel 0.864 um wider), which moved the M8 straps over it; with the base
# layout's columns every macro, region and supply strap is where release 1.2 has it.
export RUN_COLUMNS_X = 38.880 104.004

# POWER GRID
# Each macro at 2.75 mW, its power at 1.1 GHz scaled with the access rate, for the placed IR drop check.
export MACRO_POWER_MW = 2.75

# GLOBAL ROUTE
# The grade's global routes overflowed by 26 to 53 tracks of the capacity kept back for detailed routing, one
# track an edge, all horizontal, at the east edge of the bank channel and in the staging channel, with no edge
# short of real tracks; the route from 31 tracks ended with no router violation.
export GRT_OVERFLOW_LIMIT = 80

# CLOCK TREE
# The core reset synchronizer's output gates all 260 transmit outputs, and the tree builder balanced this lone
# register on the ungated root to the gated branches, nine buffers deep, about 20 ps after the mean arrival;
# its paths to the transmit outputs missed by 6 ps after routing in the second run. It is a port register, so
# sign-off holds its clock within 5% of the period (41.65 ps) of the mean arrival: taken 94 ps earlier it failed
# that rule by 65 ps at SS. It takes its clock from the tap of its branch nearest 30 ps earlier, which keeps it
# at about the mean.
# After the tree buffers moved off far rail ends and out of packs (below), sign-off read the port registers'
# mean arrival at 339.1 ps at SS and this register, on the tap 25 ps earlier, at 291.4 ps: 47.7 ps early, over
# the rule. The taps of its branch are about 25 ps apart, so there is nothing in between; it keeps its own leaf,
# and the setup repair's higher aim (below) takes the transmit paths that the earlier clock had eased.
export CLOCK_EARLY_REGISTERS =
# Hold at FF read 8.0 ps in sign-off after the second run, on the scan inputs of the clk chains (8.0 to 10.9 ps),
# a host input (11.5 ps) and one transmit register (11.7 ps), against the release bar of 12 ps. Sign-off counts
# an input's hold from the reference register's early clock, which the repair does not see, so the scan inputs
# get a margin of their own as the host inputs do, and every end 2 ps more. With 6 ps on the scan inputs and the
# base's 4 on the host inputs, sign-off read 6.2 to 11.8 ps at five host inputs after the fourth run, and with
# 10 on the host inputs 11.3 ps at scan_in[4] after the fifth, each the only ends under 12 ps. The tree step's
# margins equal those that constraints/flow_1200.sdc gives every repair of the grade.
export HOLD_SLACK_MARGIN = 14
export SCAN_HOLD_MARGIN = 10
export HOST_HOLD_MARGIN = 10

# ROUTING
# After the seventh run sign-off read hold 11.5 ps at FF on one scan hop in the staging unit, the only end under
# 12 ps, where the layout's own extraction read 12.8 ps after routing: the router took that end below the
# repair's margin. The scripted timing ECO (flow/eco.tcl) runs on the routed database before the final step and
# repairs such ends on the routed layout's extraction.
export ROUTED_ECO = 1
# The ECO took the layout's hold at FF to 14.2 ps, but sign-off still read 11.5 ps on that scan hop, which the
# layout's extraction reads at 14.7 ps: sign-off's extraction puts 3.6 ps more on the capture branch. The ECO's
# hold repair therefore aims at 17 ps.
export ECO_HOLD_MARGIN = 17

# CLOCK CELLS AND THE SUPPLY RAILS
# Sign-off read the grade's worst static drop at clock buffers. After the tenth run, VSS 3.18% in the four rows
# between two stacked run banks, where the legalizer had packed 45 clock buffers, 29 of them leaves of one gated
# branch, whose middles fell on the macros. After the twelfth, with two rows left there, VDD 4.19% at five leaf
# buffers side by side at the ends of rows west of the west run column, 11.9 um of rail from the last VDD stack.
# The M8 and M9 straps are those of release 1.2, so the tree's buffers move instead (flow/clock_ir.tcl), each
# into free row space, no other cell moving: none stays farther than 4 um from the last stack of a rail that
# ends, and none has more than 6 um of tree buffers (six BUFx12f) in its row and the two beside it within 4 um
# of its sides. With a limit of 3 um, 447 buffers moved and setup fell to +15.2 ps after the ECO; with 6 um,
# 356 moved (10 um on average).
export CLOCK_CELL_RAIL_REACH = 4
export CLOCK_CELL_WINDOW = 4
export CLOCK_CELL_PACK = 6
# The moves cost the layout 8 ps of setup (+20.1 ps after the ECO, against +27.8 ps with none; +15.7 ps with the
# clock gates and SRAM branches kept in place), and sign-off has read the grade's setup about 11 ps under the
# layout's own timing. Every setup repair of the grade therefore aims at 30 ps.
export SETUP_SLACK_MARGIN = 30
