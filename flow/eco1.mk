# Release 1.1, a functional change made as an ECO on the routed 1.0 database.
# The 1.0 sources stay as they are. The patches in eco/ are applied to a copy,
# which is synthesized as the reference for the equivalence checks.
ECO1 := $(FLOW_BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/*.patch)
ECO1_SYNTH := $(ECO1)/synth/l2dl.v

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1)/design.json

$(eval $(call stamp,eco1/src,$(RTL) $(wildcard tb/*.sv) $(CONSTRAINTS) tools/synth.tcl design.json $(ECO1_PATCHES)))
$(ECO1)/design.json: $(ECO1_SOURCE)/inputs.sha256
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/constraints $(ECO1_SOURCE)/tools
	mkdir -p $(ECO1_SOURCE)/tools
	cp -r rtl tb constraints $(ECO1_SOURCE)/
	cp tools/synth.tcl $(ECO1_SOURCE)/tools/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO1_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO1_SOURCE)/tb/|' design.json > $@

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1)/design.json
	mkdir -p $(ECO1)/synth
	cd $(ECO1_SOURCE) && $(SYNTHESIZE) ../synth constraints/l2dl_func.sdc $(FLOW_THREADS) > ../synth/synth.log 2>&1 \
	  || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
