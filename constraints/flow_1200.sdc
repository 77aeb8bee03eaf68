# The layout constraints of the 1.2 GHz grade: the base constraints with the core clock at 833 ps. The one
# clk period bounds of the reset and the crossings follow it; everything else is the base file's.
set clk_period_ps 833
source constraints/flow.sdc
