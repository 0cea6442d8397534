# synthesis, layout, simulation and equivalence commands

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl
export ECO_HOOKS = tools/eco_hooks.tcl
export EDIT_HOOKS = tools/edit_hooks.tcl
SIMULATE = poppy

# one bench of the project's own checks: TOP FILE... [+PLUSARG...]
SIMULATE_BENCH = tools/simulate.sh

# equivalence of a level's netlist with its RTL: LEVEL NETLIST
PROVE_NETLIST = tools/equiv.sh

# layout hook: long nets on chosen layers (the placer's own net routing command)
LONG_NETS = PLACE_HOOK=tools/hooks/long_nets.tcl
