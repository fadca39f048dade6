SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl
LAYOUT = TMPDIR=/tmp laypnr -threads $(FLOW_THREADS) -no_splash -exit
SIMULATE = poppy sim
PROVE = eqcheck
