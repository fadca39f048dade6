CHECKS_FLOW ?= $(or $(FLOW_BUILD),build)
CHECKS_BUILD ?= $(CHECKS_FLOW)/checks
CHECKS_KIT ?= $(FLOW_HOME)/platforms/asap7

KIT_LEFS ?= $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(CHECKS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(CHECKS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(CHECKS_KIT)/lef/fakeram_256x64.lef \
  $(CHECKS_KIT)/lef/fakeregfile_128x64.lef \
  $(CHECKS_KIT)/lef/fakeregfile_64x64.lef
KIT_LIBS ?= $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)) \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*)) \
  $(CHECKS_KIT)/lib/NLDM/fakeram_256x64.lib \
  $(CHECKS_KIT)/lib/NLDM/fakeregfile_128x64.lib \
  $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib
KIT_MODELS ?= $(CHECKS_KIT)/verilog/stdcell
MACRO_MODELS ?= sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v

# inputs
RESET_X_SOURCES ?= $(RTL) $(sort $(wildcard sim/*.v))
RESET_X_NETLIST ?= $(CHECKS_FLOW)/final/l2dl.v
SLVT_NETLIST ?= $(CHECKS_FLOW)/final/l2dl.v
OUTLINE_DEF ?= $(CHECKS_FLOW)/floorplan/l2dl.def
OUTLINE_STAGE ?= floorplan
OUTLINE_NETLIST ?= $(CHECKS_FLOW)/synth/l2dl.v
ROUTED_DEF ?= $(CHECKS_FLOW)/final/l2dl.def
ROUTED_SPEF ?=
SCAN_NETLIST ?= $(CHECKS_FLOW)/final/l2dl.v
GRADE_NETLIST ?= $(CHECKS_FLOW)/synth/l2dl.v
GRADE_SDCS ?= constraints/l2dl_func.sdc constraints/l2dl_shift.sdc
PYTHON_EXE ?= python3
VIEW_FOLDER ?= $(CHECKS_FLOW)/views
READBACK_SDCS ?= $(VIEW_FOLDER)
SIGNOFF_REPORT ?= $(CHECKS_FLOW)/signoff/full/report.json
READBACK_TOLERANCE ?= 3
VIEW_LEF ?= $(VIEW_FOLDER)/$(HANDOFF_CELL).lef
VIEW_GDS ?= $(VIEW_FOLDER)/$(HANDOFF_CELL).gds
VIEW_NETLIST ?= $(VIEW_FOLDER)/$(HANDOFF_CELL).v
VIEW_SPEF ?= $(VIEW_FOLDER)/$(HANDOFF_CELL).spef
SCAN_ORDER ?= $(VIEW_FOLDER)/$(HANDOFF_CELL).scan
KIT_LAYERS ?= $(CHECKS_KIT)/KLayout/asap7.lyt

export KIT_LEFS KIT_LIBS KIT_MODELS

# A crash leaves no verdict line, so the recipe adds one.
define tcl_check
$(LAYOUT_TCL) checks/$(1).tcl > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
grep -v '^\[\(INFO\|WARNING\)' $(CHECKS_BUILD)/$(1).log; \
case "$$(tail -1 $(CHECKS_BUILD)/$(1).log)" in \
  "$(2) PASS"*) [ $$status -eq 0 ] ;; \
  "$(2) FAIL"*) exit 1 ;; \
  *) echo "$(2) FAIL: no verdict, exit status $$status"; exit 1 ;; \
esac
endef

.PHONY: checks check-reset-x check-reset-x-netlist check-slvt check-outline check-clock-layers \
  check-clock-tree check-scan-shift check-grade-sdc check-views check-view-names check-sdc-readback check-lef check-gds \
  check-scan-order

checks: check-reset-x check-slvt check-outline check-grade-sdc check-clock-layers check-clock-tree \
  check-scan-shift check-reset-x-netlist check-pins check-spares

check-reset-x:
	mkdir -p $(CHECKS_BUILD)/reset_x
	printf '%s\n' $(RESET_X_SOURCES) > $(CHECKS_BUILD)/reset_x/rtl.f
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" checks/reset_x $(CHECKS_BUILD)/reset_x/rtl.f $(CHECKS_BUILD)/reset_x

check-reset-x-netlist:
	mkdir -p $(CHECKS_BUILD)/reset_x_netlist
	python3 checks/cell_models.py $(KIT_MODELS) $(CHECKS_BUILD)/reset_x_netlist/cells.v
	printf '%s\n' $(SIM_NETLIST_OPTIONS) $(CHECKS_BUILD)/reset_x_netlist/cells.v $(MACRO_MODELS) $(RESET_X_NETLIST) > $(CHECKS_BUILD)/reset_x_netlist/netlist.f
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" checks/reset_x $(CHECKS_BUILD)/reset_x_netlist/netlist.f $(CHECKS_BUILD)/reset_x_netlist

check-slvt:
	python3 checks/slvt_share.py $(SLVT_NETLIST)

check-outline:
	python3 checks/outline.py $(OUTLINE_DEF) --stage $(OUTLINE_STAGE) --netlist $(OUTLINE_NETLIST) $(addprefix --lef ,$(KIT_LEFS))

check-clock-layers:
	python3 checks/clock_layers.py $(ROUTED_DEF)

check-clock-tree:
	mkdir -p $(CHECKS_BUILD)
	export CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(ROUTED_SPEF); $(call tcl_check,clock_tree,CLOCK_TREE)

check-scan-shift:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_NETLIST_OPTIONS="$(SIM_NETLIST_OPTIONS)" SCAN_WORK=$(CHECKS_BUILD)/scan_shift \
	  checks/scan_shift $(SCAN_NETLIST) $(MACRO_MODELS)

check-grade-sdc:
	mkdir -p $(CHECKS_BUILD)
	export GRADE_NETLIST=$(GRADE_NETLIST) GRADE_SDCS="$(GRADE_SDCS)"; $(call tcl_check,grade_sdc,GRADE_SDC)

# final pins against the table that the floorplan placed them from
PINS_DEF ?= $(CHECKS_FLOW)/final/l2dl.def
PINS_TABLE ?= $(PIN_SCRIPTS)

.PHONY: check-pins
check-pins:
	python3 checks/pins.py --def $(PINS_DEF) --table $(PINS_TABLE)

# spare cells of the final layout, from its database, since DEF keeps no dont_touch
SPARES_DB ?= $(CHECKS_FLOW)/final/l2dl.odb
SPARES_DUMP ?= $(CHECKS_BUILD)/spares/dump.txt

.PHONY: check-spares
check-spares:
	mkdir -p $(dir $(SPARES_DUMP))
	rm -f $(SPARES_DUMP)
	SPARES_DB=$(SPARES_DB) SPARES_DUMP=$(SPARES_DUMP) $(LAYOUT) -log $(SPARES_DUMP:.txt=.log) checks/spares.tcl > /dev/null \
	  || { echo "SPARES FAIL: no dump of $(SPARES_DB)"; exit 1; }
	python3 checks/spares.py --dump $(SPARES_DUMP) $(addprefix --settings ,$(SETTINGS)) --level $(LEVEL)

# hand-off views, each named for the level's cell
check-views: check-view-names check-sdc-readback check-lef check-gds check-scan-order

check-view-names:
	$(PYTHON_EXE) checks/view_names.py --cell $(HANDOFF_CELL) --lef $(VIEW_LEF) \
	  $(foreach corner,SS FF,--liberty $(VIEW_MODELS)/$(HANDOFF_CELL)_$(corner).lib) --netlist $(VIEW_NETLIST) \
	  --spef $(VIEW_SPEF) $(foreach mode,func shift,--sdc $(READBACK_SDCS)/$(HANDOFF_CELL)_$(mode).sdc) --gds $(VIEW_GDS)

# The exported constraints are timed on the hand-off netlist and parasitics.
check-sdc-readback:
	rm -rf $(CHECKS_BUILD)/readback
	mkdir -p $(CHECKS_BUILD)/readback
	for mode in func shift; do for corner in SS TT FF; do \
	  FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(FLOW_THREADS) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	  VIEW_SDC=$(READBACK_SDCS)/$(HANDOFF_CELL)_$$mode.sdc TIMED_NETLIST=$(VIEW_NETLIST) TIMED_SPEF=$(VIEW_SPEF) \
	  VIEW_REPORT=$(CHECKS_BUILD)/readback/$${mode}_$$corner.txt \
	  $(LAYOUT_TCL) -log $(CHECKS_BUILD)/readback/$${mode}_$$corner.log flow/view_timing.tcl > /dev/null \
	  || { echo "SDC_READBACK FAIL: $$mode $$corner did not time"; exit 1; }; \
	done; done
	if grep -E 'WARNING STA-[0-9]+\].*(not found|is dropped|matches nothing)' $(CHECKS_BUILD)/readback/*.log; then \
	  echo "SDC_READBACK FAIL: the exported constraints name objects that the layout lacks"; exit 1; fi
	python3 checks/sdc_readback.py --signoff $(SIGNOFF_REPORT) --readback $(CHECKS_BUILD)/readback \
	  --arrivals $(VIEW_FOLDER)/timing --tolerance $(READBACK_TOLERANCE) --table $(CHECKS_BUILD)/readback/table.txt

check-lef:
	$(PYTHON_EXE) checks/lef_abstract.py --lef $(VIEW_LEF) --gds $(VIEW_GDS) --technology $(KIT_LAYERS) --top $(HANDOFF_CELL)

check-gds:
	$(PYTHON_EXE) checks/gds_view.py --gds $(VIEW_GDS) --technology $(KIT_LAYERS) --netlist $(VIEW_NETLIST) --top $(HANDOFF_CELL) \
	  --black-box fakeram_256x64 --black-box fakeregfile_128x64 --black-box fakeregfile_64x64

check-scan-order:
	python3 checks/scan_order.py --netlist $(VIEW_NETLIST) --order $(SCAN_ORDER) \
	  --chains $$(awk '$$2 == "chain_count" {print $$3}' flow/settings.tcl)

# the grade's LEF against l2dl's, pin for pin and shape for shape
DROPIN_LEF ?= $(VIEW_LEF)
DROPIN_REFERENCE ?= build/views/l2dl.lef

.PHONY: check-lef-dropin
ifeq ($(LEVEL),l2dl_fast)
check-views: check-lef-dropin
endif

check-lef-dropin:
	python3 checks/lef_dropin.py --lef $(DROPIN_LEF) --reference $(DROPIN_REFERENCE)

# timing models against the routed block's own arcs
VIEW_MODELS ?= $(VIEW_FOLDER)
VIEW_ARCS_FOLDER ?= $(CHECKS_BUILD)/view_arcs
VIEW_ARCS_TOLERANCE ?= 0.5

.PHONY: check-view-arcs
check-views: check-view-arcs

check-view-arcs:
	mkdir -p $(VIEW_ARCS_FOLDER)
	rm -f $(VIEW_ARCS_FOLDER)/arcs_*.txt
	for corner in SS FF; do for side in block model; do \
	  FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(FLOW_THREADS) VIEW_CORNER=$$corner VIEW_ARCS=$$side VIEW_MODELS=$(VIEW_MODELS) \
	  VIEW_ARCS_REPORT=$(VIEW_ARCS_FOLDER)/arcs_$${side}_$$corner.txt \
	  $(LAYOUT_TCL) -log $(VIEW_ARCS_FOLDER)/arcs_$${side}_$$corner.log flow/view_arcs.tcl > /dev/null \
	  || { echo "VIEW_ARCS FAIL: the $$side session at $$corner stopped"; exit 1; }; \
	done; done
	python3 checks/view_arcs.py --folder $(VIEW_ARCS_FOLDER) --tolerance $(VIEW_ARCS_TOLERANCE)
