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
	cp -r rtl tb constraints design.json $(ECO1_SOURCE)/
	cp tools/synth.tcl $(ECO1_SOURCE)/tools/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(ECO1_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO1_SOURCE)/tb/|' $(ECO1_SOURCE)/design.json > $@

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1)/design.json
	mkdir -p $(ECO1)/synth
	cd $(ECO1_SOURCE) && $(SYNTHESIZE) ../synth constraints/l2dl_func.sdc $(FLOW_THREADS) > ../synth/synth.log 2>&1 \
	  || { tail -20 $(ECO1)/synth/synth.log; exit 1; }

# the change on the released layout, then its GDS
ECO1_DEF := $(ECO1)/final/l2dl.def
ECO1_GDS := $(ECO1)/final/l2dl.gds

.PHONY: eco1 eco1-gds

eco1: $(ECO1_DEF)
eco1-gds: $(ECO1_GDS)

$(eval $(call stamp,eco1/final,$(FINAL_DEF) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/eco1.tcl))
$(ECO1_DEF): $(ECO1)/final/inputs.sha256
	rm -f $@
	$(LAYOUT) -log $(ECO1)/final/eco1.log flow/eco1.tcl > /dev/null

$(eval $(call stamp,eco1/gds,$(ECO1_DEF) flow/gds.py))
$(ECO1_GDS): $(ECO1)/gds/inputs.sha256
	klayout -zz -rd def_file=$(ECO1_DEF) -rd top_name=l2dl -rd out_file=$@ -r flow/gds.py > $(ECO1)/gds/gds.log 2>&1 \
	  || { tail -5 $(ECO1)/gds/gds.log; exit 1; }

# hand-off views of the changed layout, made by the 1.0 rules in its own folder
.PHONY: eco1-views eco1-checks eco1-signoff

eco1-views: $(ECO1_DEF)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1) -o $(ECO1_DEF) views

# the own checks on the changed design, its RTL copy and its layout
ECO1_CHECKS := CHECKS_FLOW=$(ECO1) ROUTED_SPEF=$(ECO1)/final/l2dl.spef \
  RESET_X_SOURCES="$(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL)) $(sort $(wildcard sim/*.v))" \
  OUTLINE_DEF=$(ECO1_DEF) OUTLINE_STAGE=final OUTLINE_NETLIST=$(ECO1_SYNTH)

eco1-checks:
	$(MAKE) --no-print-directory -k checks check-views $(ECO1_CHECKS)

eco1-signoff: $(ECO1_GDS) $(ECO1_SYNTH) eco1-views
	status=0; \
	signoff run signoff/l2dl_eco1.toml --out $(ECO1)/signoff/full || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status
