FLOW_BUILD ?= build
FLOW_THREADS ?= 8
export FLOW_BUILD FLOW_THREADS

RTL := rtl/l2dl_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(filter-out rtl/l2dl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/grade.tcl constraints/l2dl_func.sdc constraints/l2dl_shift.sdc
KIT_SCRIPTS := flow/kit.tcl

SYNTH_NETLIST := $(FLOW_BUILD)/synth/l2dl.v
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan/l2dl.def
PLACE_DEF := $(FLOW_BUILD)/place/l2dl.def

.PHONY: synth units floorplan place picture check-floorplan early ci-flow clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)

units: $(SYNTH_NETLIST)
	$(SYNTHESIZE) $(FLOW_BUILD)/units constraints/l2dl_func.sdc $(FLOW_THREADS) units > $(FLOW_BUILD)/units.log 2>&1
	grep -E '^=== |cells$$' $(FLOW_BUILD)/units/units.txt
place: $(PLACE_DEF)

$(SYNTH_NETLIST): $(RTL) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth
	$(SYNTHESIZE) $(FLOW_BUILD)/synth constraints/l2dl_func.sdc $(FLOW_THREADS) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(KIT_SCRIPTS) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(FLOW_BUILD)/floorplan
	$(LAYOUT) -log $(FLOW_BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(PLACE_DEF): $(FLOORPLAN_DEF) $(KIT_SCRIPTS) flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl
	mkdir -p $(FLOW_BUILD)/place
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/place/place.log flow/place.tcl
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|is dropped|matches nothing)' $(FLOW_BUILD)/place/place.log; then \
	  echo "constraints name objects that the layout lacks"; rm -f $@; exit 1; fi

picture: $(FLOW_BUILD)/place/l2dl.png
$(FLOW_BUILD)/place/l2dl.png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

check-floorplan: $(PLACE_DEF)
	python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --netlist $(SYNTH_NETLIST) --settings flow/settings.tcl

early: $(PLACE_DEF)
	signoff run signoff/l2dl.toml --early $(PLACE_DEF)

ci-flow: place check-floorplan early

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place
