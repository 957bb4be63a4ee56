# Command lines of the netlist checks

# Four-state reset simulation of a netlist
FOURSTATE = tools/fourstate.sh

# Equivalence of a netlist with its RTL
EQUIVALENCE = tools/eqcheck.sh
