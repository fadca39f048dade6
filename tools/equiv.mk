EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_NAME ?= l2dl
EQUIV_SOURCE ?= $(FLOW_BUILD)/place/l2dl.v
EQUIV_DIR := $(FLOW_BUILD)/equiv
EQUIV_REF := $(EQUIV_DIR)/ref.v
EQUIV_SCAN_PORTS := scan_out

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)) \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*)) \
  $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(EQUIV_LIB_DIR)/$(macro).lib)
empty :=
comma := ,
EQUIV_LIB_LIST := $(subst $(empty) $(empty),$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))

.PHONY: equiv

$(FLOW_BUILD)/place/l2dl.v: $(PLACE_DEF) ;

# Reference without the scan outputs. The hints pair its registers by name,
# so it names them as read_rtl does in synth.tcl (-arrays words, the default).
$(EQUIV_REF): $(RTL) tools/equiv.mk
	mkdir -p $(EQUIV_DIR)
	TMPDIR=/tmp gatesyn ref --top l2dl --names verilog $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) --findings $(EQUIV_DIR)/ref.findings \
	  -o $@ $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The prover refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder and reads everything one folder down.
equiv: $(EQUIV_SOURCE) $(EQUIV_REF) tools/equiv.yaml tools/equiv_ports.py
	rm -f $(EQUIV_DIR)/$(EQUIV_NAME).json $(EQUIV_DIR)/$(EQUIV_NAME).vcd
	python3 tools/equiv_ports.py $(EQUIV_SOURCE) $(EQUIV_DIR)/$(EQUIV_NAME).v l2dl $(EQUIV_SCAN_PORTS)
	sed -e 's|@NAME@|$(EQUIV_NAME)|g' -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/$(EQUIV_NAME).yaml
	cd "$$(realpath $(FLOW_BUILD))" && TMPDIR=/tmp eqcheck --config equiv/$(EQUIV_NAME).yaml > equiv/$(EQUIV_NAME).out 2>&1; \
	  status=$$?; grep -v 'search is at work' equiv/$(EQUIV_NAME).out | tail -6; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed (exit $$status)"; exit 1; fi
