# Layout options for laypnr

# Bound the clock trees' skew and keep them to buffers
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# macro clock pins are hung on the tree by following its buffers, so it must
# hold no inverters.
lappend clock_tree_options -max_skew 15 -no_inverters

# Buffer nets under case analysis as well
# scan_en is held at 0 in functional mode, and laypnr's repair leaves the
# loads of such a net on one driver unless -case_ports is given.
lappend repair_design_options -case_ports
