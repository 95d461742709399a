# Bench runs of the derivative's own checks, added to the released runs
+test=deep_table
+test=deep_table +seed=2
+test=deep_map
