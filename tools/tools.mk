# synthesis, layout, simulation and equivalence commands

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
SIMULATE = poppy

# equivalence of a level's netlist with its RTL: LEVEL NETLIST
PROVE_NETLIST = tools/equiv.sh
