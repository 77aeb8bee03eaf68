# LAYOUT SETTINGS OF THE 1.2 GHZ GRADE
# Read after flow/*.mk, so each line here replaces the base setting of the same name; every other setting is
# the base layout's. Each setting says why the grade differs.

# FLOORPLAN
# The outline of the base layout: its 577 rows give the 253.125 x 168.750 um die, and the pins follow from it.
export FLOORPLAN_ROWS = 577

# POWER GRID
# Each macro at 2.75 mW, its power at 1.1 GHz scaled with the access rate, for the placed IR drop check.
export MACRO_POWER_MW = 2.75
