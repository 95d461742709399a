# Nancy-DAM derivative settings

# Floorplan
# The derivative has no revision B, so its core has no strip.
set revb_cut 0.0

# Macro row
# The two macros of each tag bank way stand one above the other, so that each
# pin channel serves four macros and is twice as wide.
set macro_groups {
  {T fakeram7_256x32 12.0 {\.g_half\\?\[\d\\?\]}}
  {W fakeram7_128x64 9.0}
  {C fakeregfile_128x64 13.0}
}
set pin_order_file flow/pin_order_tag4k.txt

# Clock trees
# Gates of consecutive stages share a leaf, to take the skew out of their
# hold checks, as in the speed grade and the base.
set stage_gate_leaves 1
