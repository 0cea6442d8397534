# synthesis, layout, simulation and equivalence commands

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl
SIMULATE = poppy

# equivalence of a level's netlist with its RTL: LEVEL NETLIST
PROVE_NETLIST = tools/equiv.sh
