# Simulator for the netlist checks

# Simulate in four states from X: $(SIMULATE) TOP FILES... [+PLUSARGS]
# Specify blocks are left out, so the kit's cell models run with zero delay
# and no timing check can turn a register unknown.
SIMULATE := poppy sim -nospecify --threads 4 --top
