# Hand mutants of the tag pair enables at the gated wrappers
file: rtl/tag_lookup.sv
runs: +test=malformed
other_half: .ce     (way_ce[b][h][w]), -> .ce     (way_ce[b][1-h][w]),
# Not a mutant: both macros of a pair enabled on a lookup
# (.ce (way_ce[b][0][w] || way_ce[b][1][w])) only costs power. The extra read
# reloads the unselected wrapper's hold register, which the pair select never
# picks (see tag4k_lookup.mutants), so the bench cannot see it. The power_mw
# goal of the level's sign-off limits can, since the 21.6 mW of the unread
# tag macros' clock pins put the level at about 146 mW against 128 mW
# (run 025).
# Not a mutant either: scan_en tied low at a wrapper changes only shift mode,
# which the bench never enters.
