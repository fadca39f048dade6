# levels: l2dl in build, the two-engine derivative and the 1 GHz speed grade
# in build/LEVEL
LEVEL ?= l2dl
LEVELS := l2dl l2dl_dual l2dl_fast
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ifeq ($(LEVEL),l2dl)
FLOW_BUILD ?= build
LEVEL_DESIGN := design.json
PIN_SCRIPTS := flow/pin_placement.tcl
else
FLOW_BUILD ?= build/$(LEVEL)
LEVEL_DESIGN := designs/$(LEVEL).json
FLOW_LEVEL_SETTINGS := flow/settings_$(LEVEL).tcl
PIN_SCRIPTS := $(if $(filter l2dl_dual,$(LEVEL)),flow/pin_placement_l2dl_dual.tcl,flow/pin_placement.tcl)
export FLOW_LEVEL_SETTINGS
endif
LEVEL_CONFIG := signoff/$(LEVEL).toml
SETTINGS := flow/settings.tcl $(FLOW_LEVEL_SETTINGS)

# Name of the hand-off cell. The derivative has its own, so that a library
# can hold it beside l2dl. The grade is a drop-in for l2dl and keeps its name.
# The RTL top, the testbench and the layout databases stay l2dl at every level.
HANDOFF_CELL := $(if $(filter l2dl_dual,$(LEVEL)),l2dl_dual,l2dl)
export HANDOFF_CELL

# The core period is stated once for each level, as the func mode's variable
# CORE_PERIOD_PS in its sign-off configuration, which the constraints read.
# Stages depend on its value through a file rewritten only when it changes.
CORE_PERIOD_PS := $(shell python3 flow/core_period.py $(LEVEL_CONFIG))
ifeq ($(CORE_PERIOD_PS),)
$(error no core period in $(LEVEL_CONFIG))
endif
export CORE_PERIOD_PS
PERIOD_FILE := $(FLOW_BUILD)/core_period_ps
$(shell mkdir -p $(FLOW_BUILD) && { echo $(CORE_PERIOD_PS) | cmp -s - $(PERIOD_FILE) || echo $(CORE_PERIOD_PS) > $(PERIOD_FILE); })

# The layout repeats exactly only at one thread count, so every level and
# target runs the layout tool at five, three layouts fill the 15 cores, and
# the count is an input of every stage.
override FLOW_THREADS := 5
export FLOW_BUILD FLOW_THREADS
THREADS_FILE := $(FLOW_BUILD)/flow_threads
$(shell echo $(FLOW_THREADS) | cmp -s - $(THREADS_FILE) || echo $(FLOW_THREADS) > $(THREADS_FILE))

RTL := $(shell python3 flow/design_files.py $(LEVEL_DESIGN))
ifeq ($(RTL),)
$(error no RTL files from $(LEVEL_DESIGN))
endif
CONSTRAINTS := constraints/grade.tcl constraints/l2dl_func.sdc constraints/l2dl_shift.sdc $(PERIOD_FILE)
KIT_SCRIPTS := flow/kit.tcl $(LAYOUT_HOOKS) $(THREADS_FILE)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/l2dl.v
FLOORPLAN_DEF := $(FLOW_BUILD)/floorplan/l2dl.def
PLACE_DEF := $(FLOW_BUILD)/place/l2dl.def
CTS_DEF := $(FLOW_BUILD)/cts/l2dl.def
ROUTE_DEF := $(FLOW_BUILD)/route/l2dl.def
ECO_DEF := $(FLOW_BUILD)/eco/l2dl.def
FINAL_DEF := $(FLOW_BUILD)/final/l2dl.def
FINAL_GDS := $(FLOW_BUILD)/final/l2dl.gds
FINAL_SPEF := $(FLOW_BUILD)/final/l2dl.spef
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_NAME := $(VIEW_DIR)/$(HANDOFF_CELL)
VIEWS := $(VIEW_NAME).lef $(VIEW_NAME)_SS.lib $(VIEW_NAME)_FF.lib $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc \
  $(VIEW_NAME).v $(VIEW_NAME).spef $(VIEW_NAME).scan
HANDOFF_GDS := $(VIEW_NAME).gds
LAYOUT_SCRIPTS := $(KIT_SCRIPTS) $(SETTINGS) flow/scenes.tcl flow/spares.tcl

# own checks that the sign-off target runs after the sign-off command

# A stage is redone when the content of its inputs changes, not their dates:
# its stamp is rewritten only when their checksums differ.
define stamp
$(FLOW_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

.PHONY: synth units floorplan place picture check-floorplan early ci-flow clean-flow handoff signoff-level clock-lead hold-correlation \
  cts route eco finish spef views view-arcs gds pictures readme-picture floorplan-picture signoff congestion congestion-picture buffers paths spare-drives FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)

units: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_BUILD)/units
	echo $(RTL) > $(FLOW_BUILD)/units/sources.f
	$(SYNTHESIZE) $(FLOW_BUILD)/units constraints/l2dl_func.sdc $(FLOW_THREADS) $(FLOW_BUILD)/units/sources.f units > $(FLOW_BUILD)/units.log 2>&1
	grep -E '^=== |cells$$' $(FLOW_BUILD)/units/units.txt
place: $(PLACE_DEF)

$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl $(THREADS_FILE)))
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	mkdir -p $(FLOW_BUILD)/synth
	echo $(RTL) > $(FLOW_BUILD)/synth/sources.f
	$(SYNTHESIZE) $(FLOW_BUILD)/synth constraints/l2dl_func.sdc $(FLOW_THREADS) $(FLOW_BUILD)/synth/sources.f > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }

$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(KIT_SCRIPTS) $(SETTINGS) flow/floorplan.tcl flow/pins.tcl $(PIN_SCRIPTS) flow/pdn.tcl flow/scan_swap.tcl))
$(FLOORPLAN_DEF): $(FLOW_BUILD)/floorplan/inputs.sha256
	mkdir -p $(FLOW_BUILD)/floorplan
	$(LAYOUT) -log $(FLOW_BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(eval $(call stamp,place,$(FLOORPLAN_DEF) $(CONSTRAINTS) $(KIT_SCRIPTS) $(SETTINGS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/size_drivers.tcl flow/checks.tcl))
$(PLACE_DEF): $(FLOW_BUILD)/place/inputs.sha256
	mkdir -p $(FLOW_BUILD)/place
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/place/place.log flow/place.tcl
	@if grep -E 'WARNING STA-[0-9]+\].*(not found|is dropped|matches nothing)' $(FLOW_BUILD)/place/place.log; then \
	  echo "constraints name objects that the layout lacks"; rm -f $@; exit 1; fi

picture: $(FLOW_BUILD)/place/l2dl.png
pictures: $(foreach stage,place cts route final,$(FLOW_BUILD)/$(stage)/l2dl.png)
$(FLOW_BUILD)/%/l2dl.png: $(FLOW_BUILD)/%/l2dl.def flow/open_layout.tcl flow/picture.tcl
	FLOW_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1

# the routed picture of release 1.2, committed
readme-picture: $(FLOW_BUILD)/route/l2dl.def flow/open_layout.tcl flow/picture.tcl
	mkdir -p doc/images
	FLOW_STAGE=route PICTURE_RESOLUTION=0.3 PICTURE_FILE=doc/images/l2dl_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/route/readme_picture.log 2>&1

# The README's picture of a level's final layout, committed. FLOW_BUILD may
# name a build that is only read, so the DEF is not remade here and the log
# stays in this checkout's build folder.
floorplan-picture: flow/open_layout.tcl flow/floorplan_picture.tcl
	@test -f $(FINAL_DEF) || { echo "floorplan picture: $(FINAL_DEF) missing"; exit 1; }
	mkdir -p doc/images build/pictures
	PICTURE_FILE=doc/images/$(LEVEL)_floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -exit flow/floorplan_picture.tcl > build/pictures/$(LEVEL)_floorplan.log 2>&1 \
	  || { tail -5 build/pictures/$(LEVEL)_floorplan.log; exit 1; }
	grep -E '^((u|g)_[a-z0-9_]+|spare) [0-9]+$$' build/pictures/$(LEVEL)_floorplan.log

check-floorplan: $(PLACE_DEF)
	python3 flow/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --netlist $(SYNTH_NETLIST) $(addprefix --settings ,$(SETTINGS))

early: $(PLACE_DEF)
	signoff run $(LEVEL_CONFIG) --early $(PLACE_DEF)

ci-flow: place check-floorplan early

cts: $(CTS_DEF)
route: $(ROUTE_DEF)
eco: $(ECO_DEF)
finish: $(FINAL_DEF)
views: $(VIEWS)
gds: $(FINAL_GDS)
spef: $(FINAL_SPEF)

$(eval $(call stamp,cts,$(PLACE_DEF) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/cts.tcl flow/scan_order.tcl flow/hold_delay.tcl))
$(CTS_DEF): $(FLOW_BUILD)/cts/inputs.sha256
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/cts/cts.log flow/cts.tcl > /dev/null

$(eval $(call stamp,route,$(CTS_DEF) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/route.tcl))
$(ROUTE_DEF): $(FLOW_BUILD)/route/inputs.sha256
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/route/route.log flow/route.tcl > /dev/null

$(eval $(call stamp,eco,$(ROUTE_DEF) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/eco.tcl))
$(ECO_DEF): $(FLOW_BUILD)/eco/inputs.sha256
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/eco/eco.log flow/eco.tcl > /dev/null

$(eval $(call stamp,final,$(ECO_DEF) $(KIT_SCRIPTS) $(SETTINGS) flow/finish.tcl))
$(FINAL_DEF): $(FLOW_BUILD)/final/inputs.sha256
	rm -f $@
	$(LAYOUT) -log $(FLOW_BUILD)/final/finish.log flow/finish.tcl > /dev/null

# hand-off parasitics, by OpenROAD's extractor as sign-off extracts
$(eval $(call stamp,spef,$(FINAL_DEF) flow/open_layout.tcl flow/spef.tcl $(THREADS_FILE)))
$(FINAL_SPEF): $(FLOW_BUILD)/spef/inputs.sha256
	rm -f $@
	openroad -no_splash -exit flow/spef.tcl > $(FLOW_BUILD)/spef/spef.log 2>&1 || { tail -5 $(FLOW_BUILD)/spef/spef.log; exit 1; }

# The sign-off command holds the GDS to the layout, whose top is the RTL's, so
# the hand-off copy under the cell's name is written beside it.
$(eval $(call stamp,gds,$(FINAL_DEF) flow/gds.py $(THREADS_FILE)))
$(FINAL_GDS) $(HANDOFF_GDS) &: $(FLOW_BUILD)/gds/inputs.sha256
	mkdir -p $(VIEW_DIR)
	klayout -zz -rd def_file=$(FINAL_DEF) -rd top_name=l2dl -rd out_file=$(FINAL_GDS) \
	  -rd cell_name=$(HANDOFF_CELL) -rd cell_file=$(HANDOFF_GDS) -r flow/gds.py > $(FLOW_BUILD)/gds/gds.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/gds/gds.log; exit 1; }

# Hand-off views. The committed constraints are timed at each mode and corner
# for the clock arrivals at their reference registers, then written out with
# the port delays as numbers: setup side from SS, hold side from FF.
$(eval $(call stamp,views,$(FINAL_DEF) $(FINAL_SPEF) $(CONSTRAINTS) $(SETTINGS) $(THREADS_FILE) flow/views.tcl flow/view_corner.tcl \
  flow/view_timing.tcl flow/export_sdc.tcl flow/handoff_name.py checks/scan_order.py checks/netlist.py))
$(VIEWS) &: $(FLOW_BUILD)/views/inputs.sha256
	rm -f $(VIEWS)
	mkdir -p $(VIEW_DIR)/timing
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=constraints/l2dl_$$mode.sdc VIEW_ARRIVALS=1 \
	  VIEW_REPORT=$(VIEW_DIR)/timing/$${mode}_$$corner.txt \
	  $(LAYOUT) -log $(VIEW_DIR)/timing/$${mode}_$$corner.log flow/view_timing.tcl > /dev/null || exit 1; \
	done; done
	for mode in $(VIEW_MODES); do \
	  tclsh flow/export_sdc.tcl constraints/l2dl_$$mode.sdc $(VIEW_DIR)/timing/$${mode}_SS.txt \
	    $(VIEW_DIR)/timing/$${mode}_FF.txt $(VIEW_NAME)_$$mode.sdc || exit 1; \
	done

# models from the func mode with undriven clock ports, one corner a session
	tclsh flow/export_sdc.tcl constraints/l2dl_func.sdc $(VIEW_DIR)/timing/func_SS.txt \
	  $(VIEW_DIR)/timing/func_FF.txt $(VIEW_DIR)/l2dl_func_model.sdc model
	grep -q 'set_driving_cell .*\[all_inputs -no_clocks\]$$' $(VIEW_DIR)/l2dl_func_model.sdc
	! grep -q 'set_driving_cell .*\[all_inputs\]$$' $(VIEW_DIR)/l2dl_func_model.sdc
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner $(LAYOUT) -log $(VIEW_DIR)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

# netlist and parasitics under the cell's name, and the chains traced in that netlist
	python3 flow/handoff_name.py netlist $(FLOW_BUILD)/final/l2dl.v $(VIEW_NAME).v $(HANDOFF_CELL)
	python3 flow/handoff_name.py spef $(FINAL_SPEF) $(VIEW_NAME).spef $(HANDOFF_CELL)
	python3 checks/scan_order.py --netlist $(VIEW_NAME).v \
	  --chains $$(awk '$$2 == "chain_count" {print $$3}' flow/settings.tcl) --write $(VIEW_NAME).scan

# arcs of each model beside the routed block's own at SS and FF, by port
# group, with the verdict of the view check
view-arcs: $(VIEWS)
	$(MAKE) --no-print-directory check-view-arcs VIEW_ARCS_FOLDER=$(VIEW_DIR)/arcs

handoff: $(FINAL_GDS) $(HANDOFF_GDS) $(FINAL_SPEF) $(VIEWS)

# one level: the command's verdict, the own checks and the view checks, all
# run whatever fails first
signoff-level: handoff
	status=0; \
	signoff run $(LEVEL_CONFIG) --out $(FLOW_BUILD)/signoff/full || status=1; \
	$(MAKE) -k checks check-views ROUTED_SPEF=$(FLOW_BUILD)/final/l2dl.spef || status=1; \
	exit $$status

# Every level: the three layouts side by side at five threads each, then one
# sign-off at a time, since each takes up to 36 GB. The grade's drop-in check reads
# l2dl's views, which are built by then.
level_build = $(if $(filter l2dl,$(1)),build,build/$(1))
handoff-%:
	$(MAKE) --no-print-directory LEVEL=$* FLOW_BUILD=$(call level_build,$*) handoff

signoff-%:
	$(MAKE) --no-print-directory LEVEL=$* FLOW_BUILD=$(call level_build,$*) signoff-level

signoff:
	$(MAKE) -k -j$(words $(LEVELS)) $(addprefix handoff-,$(LEVELS)); \
	status=0; \
	for level in $(LEVELS); do $(MAKE) signoff-$$level || status=1; done; \
	exit $$status

# output transition of each spare cell at SS on a net of SPARE_NET_UM (20 um)
spare-drives: flow/spare_drives.tcl flow/settings.tcl
	mkdir -p build/spare_drives
	SPARE_DRIVES_DIR=build/spare_drives sta -no_splash -exit flow/spare_drives.tcl > build/spare_drives/spare_drives.log 2>&1; \
	  status=$$?; grep -E ' ps|Error' build/spare_drives/spare_drives.log; exit $$status

# worst setup path of each group at SS on a stage's layout, for the run records
PATHS_STAGE ?= place
paths:
	mkdir -p $(FLOW_BUILD)/paths
	FLOW_STAGE=$(PATHS_STAGE) PATHS_REPORT=$(FLOW_BUILD)/paths/$(PATHS_STAGE).txt \
	  $(LAYOUT) -log $(FLOW_BUILD)/paths/$(PATHS_STAGE).log flow/path_groups.tcl > /dev/null \
	  || { tail -5 $(FLOW_BUILD)/paths/$(PATHS_STAGE).log; exit 1; }
	cat $(FLOW_BUILD)/paths/$(PATHS_STAGE).txt

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place $(FLOW_BUILD)/cts \
	  $(FLOW_BUILD)/route $(FLOW_BUILD)/eco $(FLOW_BUILD)/final $(FLOW_BUILD)/gds $(FLOW_BUILD)/views

# global-route congestion of the final layout, routed again by openroad, which
# draws heat maps only with its window open (offscreen here)
CONGESTION = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/congestion.tcl

congestion: $(FINAL_DEF) flow/open_layout.tcl flow/congestion.tcl
	mkdir -p $(FLOW_BUILD)/congestion
	$(CONGESTION) > $(FLOW_BUILD)/congestion/congestion.log 2>&1 || { tail -5 $(FLOW_BUILD)/congestion/congestion.log; exit 1; }
	cat $(FLOW_BUILD)/congestion/summary.txt

# the run record's picture, committed
congestion-picture: $(FINAL_DEF) flow/open_layout.tcl flow/congestion.tcl
	mkdir -p $(FLOW_BUILD)/congestion
	PICTURE_FILE=runs/r18-congestion.png $(CONGESTION) > $(FLOW_BUILD)/congestion/picture.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/congestion/picture.log; exit 1; }

# macro clocks against the registers that launch into them, and each clock's
# spread over its register and macro clock pins, on the final layout at SS and FF
clock-lead: $(FINAL_DEF) $(FINAL_SPEF) $(CONSTRAINTS) flow/open_layout.tcl flow/clock_lead.tcl
	mkdir -p $(FLOW_BUILD)/clock_lead
	for corner in SS FF; do \
	  LEAD_CORNER=$$corner LEAD_REPORT=$(FLOW_BUILD)/clock_lead/$$corner.txt openroad -threads $(FLOW_THREADS) -no_splash -exit \
	    flow/clock_lead.tcl > $(FLOW_BUILD)/clock_lead/$$corner.log 2>&1 || { tail -3 $(FLOW_BUILD)/clock_lead/$$corner.log; exit 1; }; \
	  cat $(FLOW_BUILD)/clock_lead/$$corner.txt; \
	done

# hold at FF by end class, the layout's own extraction against the hand-off
# parasitics, on the final layout
hold-correlation: $(FINAL_DEF) $(FINAL_SPEF) $(LAYOUT_SCRIPTS) flow/hold_correlation.tcl flow/hold_correlation.py
	mkdir -p $(FLOW_BUILD)/correlation
	CORRELATION_DIR=$(FLOW_BUILD)/correlation $(LAYOUT) -log $(FLOW_BUILD)/correlation/correlation.log \
	  flow/hold_correlation.tcl > /dev/null || { tail -3 $(FLOW_BUILD)/correlation/correlation.log; exit 1; }
	python3 flow/hold_correlation.py $(FLOW_BUILD)/correlation

# cells that the layout added, by step, with hold buffers by endpoint and
# slew buffers by net, on the final layout and its extracted wires
buffers: $(FINAL_DEF) $(FINAL_SPEF) $(LAYOUT_SCRIPTS) flow/buffers.tcl
	mkdir -p $(FLOW_BUILD)/buffers
	$(LAYOUT) -log $(FLOW_BUILD)/buffers/buffers.log flow/buffers.tcl > /dev/null \
	  || { tail -2 $(FLOW_BUILD)/buffers/buffers.log; exit 1; }
	cat $${BUFFERS_OUT:-$(FLOW_BUILD)/buffers}/buffers.txt
