# Layout options for laypnr

# Bound the clock trees' skew and keep them to buffers
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# macro clock pins are hung on the tree by following its buffers, so it must
# hold no inverters.
lappend clock_tree_options -max_skew 15 -no_inverters
