# Tool commands and synthesis rules

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr -exit
EQUIV ?= eqcheck
PYTHON ?= python3

# The tree builder trades skew for slack unless its skew is bounded (ps)
CTS_ARGS ?= -max_skew 30

# Layout steps that use the layout tool's own options, read by every layout stage
FLOW_HOOK ?= tools/flow_hook.tcl
export FLOW_HOOK

# Threads
SYNTH_THREADS ?= 8
TOOL_THREADS ?= 4

# Design settings
DEST_ENTRIES ?= 256
TRIAL_ENTRIES ?= 128 256 384
PLANE_LIB ?=
PLACED_PLANE ?= build/kanoite_plane/detailplace/kanoite_plane.v
EQUIV_WALL ?= 3600

# Slow-corner libraries, as synthesis reads them
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
             $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

RTL_DIR ?= rtl
RTL_SOURCES = $(RTL_DIR)/kanoite_pkg.sv $(filter-out $(RTL_DIR)/kanoite_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

comma := ,
space := $(subst ,, )

PLANE_SYNTH := build/kanoite_plane/synth
TOP_SYNTH := build/kanoite_spr/synth
TRIAL_DIR := build/synth/trial
EQUIV_DIR := build/synth/eqcheck_plane

.PHONY: synth-plane synth-top trial-synth equiv-plane

# Synthesis of one level: $(call synthesize,level,top,folder,destinations,extra words)
define synthesize
	@mkdir -p $(3)
	@echo "synthesis: $(2) at DEST_ENTRIES $(4) into $(3)"
	@$(SYNTH) tools/synth.tcl level $(1) out $(3) dest $(4) rtl $(RTL_DIR) threads $(SYNTH_THREADS) $(5) \
	    > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; echo "synthesis: $(2) failed, see $(3)/synth.log"; exit 1; }
	@grep -h 'FLOW-040\|synth.tcl: wrote' $(3)/synth.log
endef

# Cell count and SLVT share of one netlist: $(call count,netlist,folder,extra words)
# The figures are kept only when the share is within the limit, so a failed count runs again.
define count
	@$(PYTHON) scripts/count_cells.py $(3) --json $(2)/count.json.new $(1) > $(2)/count.txt; \
	    status=$$?; cat $(2)/count.txt; test $$status = 0 && mv $(2)/count.json.new $(2)/count.json
endef

synth-plane: $(PLANE_SYNTH)/count.json
synth-top: $(TOP_SYNTH)/count.json

$(PLANE_SYNTH)/kanoite_plane.v: $(RTL_SOURCES) constraints/kanoite_plane.sdc tools/synth.tcl
	$(call synthesize,plane,kanoite_plane,$(PLANE_SYNTH),$(DEST_ENTRIES))

$(PLANE_SYNTH)/count.json: $(PLANE_SYNTH)/kanoite_plane.v scripts/count_cells.py
	$(call count,$(PLANE_SYNTH)/kanoite_plane.v,$(PLANE_SYNTH))

$(TOP_SYNTH)/kanoite_spr.v: $(RTL_SOURCES) constraints/kanoite_spr.sdc tools/synth.tcl $(PLANE_LIB)
	$(call synthesize,top,kanoite_spr,$(TOP_SYNTH),$(DEST_ENTRIES),$(if $(PLANE_LIB),plane_lib $(abspath $(PLANE_LIB))))

$(TOP_SYNTH)/count.json: $(TOP_SYNTH)/kanoite_spr.v scripts/count_cells.py
	$(call count,$(TOP_SYNTH)/kanoite_spr.v,$(TOP_SYNTH),--block kanoite_plane)

# Trial synthesis of both levels at each table size; every run is made before the status counts
trial-synth:
	@rm -rf $(TRIAL_DIR) && status=0; \
	for dest in $(TRIAL_ENTRIES); do \
	    for level in plane top; do \
	        top=$$(test $$level = plane && echo kanoite_plane || echo kanoite_spr); \
	        block=$$(test $$level = top && echo "--block kanoite_plane"); \
	        out=$(TRIAL_DIR)/$$dest/$$top; \
	        mkdir -p $$out; \
	        echo "trial: $$top at DEST_ENTRIES $$dest"; \
	        if $(SYNTH) tools/synth.tcl level $$level out $$out dest $$dest rtl $(RTL_DIR) threads $(SYNTH_THREADS) > $$out/synth.log 2>&1; then \
	            grep -h 'FLOW-040' $$out/synth.log; \
	            $(PYTHON) scripts/count_cells.py $$block --json $$out/count.json $$out/$$top.v > $$out/count.txt || status=1; \
	            tail -n 1 $$out/count.txt; \
	        else \
	            tail -n 20 $$out/synth.log; echo "trial: $$top at $$dest failed, see $$out/synth.log"; status=1; \
	        fi; \
	    done; \
	done; \
	$(PYTHON) tools/trial_synthesis.py $(TRIAL_DIR) > $(TRIAL_DIR)/summary.txt || status=1; \
	cat $(TRIAL_DIR)/summary.txt; \
	exit $$status

# Equivalence of the placed plane with its RTL, scan_en held at 0 and scan_out left out of both.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with inputs below it.
equiv-plane:
	@test -s $(PLACED_PLANE) || { echo "eqcheck-plane: no placed netlist $(PLACED_PLANE)"; exit 1; }
	@test -d $(PLANE_SYNTH)/stages || { echo "eqcheck-plane: no stages of synthesis in $(PLANE_SYNTH)"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "eqcheck-plane: reference from the RTL at DEST_ENTRIES $(DEST_ENTRIES)"
	@$(SYNTH) ref --top kanoite_plane $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	    -D KANOITE_DEST_ENTRIES=$(DEST_ENTRIES) --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $(EQUIV_DIR)/in/ref.findings || true
	@$(PYTHON) tools/drop_output_ports.py $(PLACED_PLANE) --top kanoite_plane --port scan_out \
	    -o $(EQUIV_DIR)/in/kanoite_plane.v
	@cp -r $(PLANE_SYNTH)/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(SS_LIBS) $(ASAP7_LIB)/fakeregfile_128x64.lib)))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/eqcheck_plane.yaml > $(EQUIV_DIR)/job.yaml
	@echo "eqcheck-plane: $(PLACED_PLANE) against the RTL"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out; echo "eqcheck-plane: exit $$status"; exit $$status

# ECO of the plane: synthesis of the patched tree, and equivalence of the ECO layout with it
ECO_BUILD ?= build/eco
ECO_TREE ?= $(ECO_BUILD)/tree
ECO_PLANE_SYNTH ?= $(ECO_BUILD)/kanoite_plane/synth
ECO_PLACED_PLANE ?= $(ECO_BUILD)/kanoite_plane/final/kanoite_plane.v
ECO_EQUIV_DIR ?= $(ECO_BUILD)/kanoite_plane/eqcheck
ECO_HOOK ?= tools/eco_hook.tcl

.PHONY: eco-synth-plane equiv-eco-plane

# The tree's stamp stands for the patched sources, and synthesis reruns when it or the script changes
$(ECO_PLANE_SYNTH)/inputs.stamp: $(ECO_BUILD)/tree.stamp constraints/kanoite_plane.sdc tools/synth.tcl flow-inputs
	@$(PYTHON) flow/stamp.py $@ $(filter-out flow-inputs,$^) --setting "dest $(DEST_ENTRIES)" \
	    --setting "threads $(SYNTH_THREADS)" --setting "tool $(SYNTH)"

$(ECO_PLANE_SYNTH)/kanoite_plane.v: RTL_DIR = $(ECO_TREE)/rtl
$(ECO_PLANE_SYNTH)/kanoite_plane.v: $(ECO_PLANE_SYNTH)/inputs.stamp | $(ECO_TREE)/patched
	$(call synthesize,plane,kanoite_plane,$(ECO_PLANE_SYNTH),$(DEST_ENTRIES))

$(ECO_PLANE_SYNTH)/count.json: $(ECO_PLANE_SYNTH)/kanoite_plane.v scripts/count_cells.py
	$(call count,$(ECO_PLANE_SYNTH)/kanoite_plane.v,$(ECO_PLANE_SYNTH))

eco-synth-plane: $(ECO_PLANE_SYNTH)/count.json

# Equivalence of the ECO plane's routed netlist with the patched RTL, as equiv-plane checks the frozen one
ECO_RTL_SOURCES = $(ECO_TREE)/rtl/kanoite_pkg.sv \
    $(filter-out $(ECO_TREE)/rtl/kanoite_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))

equiv-eco-plane: $(ECO_PLACED_PLANE) $(ECO_PLANE_SYNTH)/kanoite_plane.v
	@test -d $(ECO_PLANE_SYNTH)/stages || { echo "eqcheck-eco-plane: no stages of synthesis in $(ECO_PLANE_SYNTH)"; exit 1; }
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	@echo "eqcheck-eco-plane: reference from $(ECO_TREE)/rtl at DEST_ENTRIES $(DEST_ENTRIES)"
	@$(SYNTH) ref --top kanoite_plane $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	    -D KANOITE_DEST_ENTRIES=$(DEST_ENTRIES) --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/ref.findings \
	    -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL_SOURCES) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	    || { cat $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $(ECO_EQUIV_DIR)/in/ref.findings || true
	@$(PYTHON) tools/drop_output_ports.py $(ECO_PLACED_PLANE) --top kanoite_plane --port scan_out \
	    -o $(ECO_EQUIV_DIR)/in/kanoite_plane.v
	@cp -r $(ECO_PLANE_SYNTH)/stages $(ECO_EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(SS_LIBS) $(ASAP7_LIB)/fakeregfile_128x64.lib)))|" \
	    -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/eqcheck_plane.yaml > $(ECO_EQUIV_DIR)/job.yaml
	@echo "eqcheck-eco-plane: $(ECO_PLACED_PLANE) against the patched RTL"
	@cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out; echo "eqcheck-eco-plane: exit $$status"; exit $$status
