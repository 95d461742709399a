# Nancy-DAM low-power derivative settings

# The derivative's floorplan, pins and macro row
source flow/settings_tag4k.tcl

# Placement
# The fabric clock's registers stay in the south-west gap beside the AHB-Lite
# pins, so that its tree stays short.
set hclk_region 1

# Clock trees
# Each macro clock pin is behind a clock gate of its wrapper, which drives the
# pin's own buffer. The gate hangs one tree level above that buffer's place in
# the derivative, so that the pin keeps the derivative's insertion delay. Its
# enable then settles about 105 ps earlier, and the enables had at least
# 245 ps of setup slack at placement against 116 ps on the tag read path.
set macro_clock_gates 1
set macro_gate_lift 1
