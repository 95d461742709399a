# Nancy-DAM 1.1 GHz speed grade settings

# Core clock
# The Makefile reads this line and hands the period to synthesis and to the
# constraints as CORE_PERIOD_PS.
set core_period_ps 909

# Clock trees
# Gates of consecutive stages share a leaf, to take the skew out of their
# hold checks.
set stage_gate_leaves 1

# Power
# The specification scales the macro powers by 1.1 with the clock.
set macro_power_scale 1.1
