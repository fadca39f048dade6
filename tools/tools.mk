SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS
LAYOUT = TMPDIR=/tmp laypnr -threads $(FLOW_THREADS) -no_splash -exit
SIMULATE = poppy sim
PROVE = eqcheck
