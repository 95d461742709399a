# Bench runs of the derivative's own checks, added to the released runs
