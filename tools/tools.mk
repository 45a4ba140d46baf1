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

# Equivalence of a routed top with its RTL, every plane copy and register file a box compared at its pins
# The hints are the stages of the build's own synthesis, in synth/ beside the netlist's final/. Where the build
# keeps none, as the ECO top does, the top is synthesized from the same RTL into the check's folder.
TOP_BUILD ?= build/kanoite_spr
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/final/kanoite_spr.v
EQUIV_TOP_RTL ?= $(RTL_DIR)
EQUIV_TOP_STAGES ?= $(dir $(EQUIV_TOP_NETLIST))../synth/stages
EQUIV_TOP_DIR ?= $(TOP_BUILD)/equivalence
EQUIV_TOP_NEGATIVE_DIR ?= $(EQUIV_TOP_DIR)_negative
EQUIV_TOP_THREADS ?= $(TOOL_THREADS)
EQUIV_TOP_WALL ?= $(EQUIV_WALL)
EQUIV_TOP_SWAP_REGISTERS ?= u_spine.u_config.
EQUIV_TOP_SOURCES = $(EQUIV_TOP_RTL)/kanoite_pkg.sv \
    $(filter-out $(EQUIV_TOP_RTL)/kanoite_pkg.sv,$(sort $(wildcard $(EQUIV_TOP_RTL)/*.sv)))
EQUIV_TOP_LIBERTY = $(SS_LIBS) $(ASAP7_LIB)/fakeregfile_64x64.lib

.PHONY: equiv-top equiv-top-negative

# Reference, hints, netlist copy and job of one check: $(call equiv_top_inputs,folder,netlist,name)
# Spare clusters stay in the copy. The checker reads their gates and flops as logic that reaches no compare
# point, and a spare cell that a later fix puts to use is proved with the rest.
define equiv_top_inputs
	@test -s "$(2)" || { echo "$(3): no netlist $(2)"; exit 1; }
	@test -s "$(EQUIV_TOP_RTL)/kanoite_spr.sv" || { echo "$(3): no top level in $(EQUIV_TOP_RTL)"; exit 1; }
	@case "$(EQUIV_TOP_THREADS)" in 1|2|3|4) ;; \
	    *) echo "$(3): EQUIV_TOP_THREADS is $(EQUIV_TOP_THREADS), at most 4"; exit 1;; esac
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "$(3): reference from $(EQUIV_TOP_RTL) at DEST_ENTRIES $(DEST_ENTRIES)"
	@$(SYNTH) ref --top kanoite_spr --blackbox kanoite_plane $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	    -D KANOITE_DEST_ENTRIES=$(DEST_ENTRIES) --remove-port scan_out --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(EQUIV_TOP_SOURCES) > $(1)/ref.log 2>&1 \
	    || { cat $(1)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' $(1)/in/ref.findings || true
	@if test -d "$(EQUIV_TOP_STAGES)"; then \
	    echo "$(3): hints from $(EQUIV_TOP_STAGES)"; \
	    cp -r $(EQUIV_TOP_STAGES) $(1)/in/stages; \
	else \
	    echo "$(3): no stages in $(EQUIV_TOP_STAGES), so the top is synthesized from $(EQUIV_TOP_RTL) for hints"; \
	    mkdir -p $(1)/synth; \
	    $(SYNTH) tools/synth.tcl level top out $(1)/synth dest $(DEST_ENTRIES) rtl $(EQUIV_TOP_RTL) \
	        threads $(EQUIV_TOP_THREADS) > $(1)/synth/synth.log 2>&1 \
	        || { tail -n 30 $(1)/synth/synth.log; echo "$(3): synthesis failed, see $(1)/synth/synth.log"; exit 1; }; \
	    cp -r $(1)/synth/stages $(1)/in/stages; \
	fi
	@$(PYTHON) tools/drop_output_ports.py $(2) --top kanoite_spr --port scan_out -o $(1)/in/kanoite_spr.v
	@echo "$(3): $$(grep -cE '^\s*\w+\s+spare_c[0-9]+_\w+\s*\(' $(1)/in/kanoite_spr.v) spare cells in the netlist"
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_TOP_LIBERTY))))|" \
	    -e 's|@THREADS@|$(EQUIV_TOP_THREADS)|' -e 's|@WALL@|$(EQUIV_TOP_WALL)|' tools/eqcheck_top.yaml > $(1)/job.yaml
endef

# Run the checker in the real folder, and stop it if it outlives its own budget
define equiv_top_run
	@cd $$(realpath $(1)) || exit 1; \
	    timeout --kill-after=60 $$(($(EQUIV_TOP_WALL) + 300)) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    echo $$? > status; grep -h 'Verdict' eqcheck.out || true
endef

# Only exit 0 with the verdict EQUIVALENT is a pass, and the verdict must count every box of the netlist
equiv-top:
	$(call equiv_top_inputs,$(EQUIV_TOP_DIR),$(EQUIV_TOP_NETLIST),eqcheck-top)
	@echo "eqcheck-top: $(EQUIV_TOP_NETLIST) against $(EQUIV_TOP_RTL)"
	$(call equiv_top_run,$(EQUIV_TOP_DIR))
	@cd $(EQUIV_TOP_DIR) && status=$$(cat status); \
	    boxes=$$(grep -cE '^\s*(kanoite_plane|fakeregfile_\w+)\s' in/kanoite_spr.v); \
	    test $$status = 0 || { echo "eqcheck-top: FAIL, exit $$status"; exit 1; }; \
	    grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out \
	        || { echo "eqcheck-top: FAIL, exit 0 without the verdict EQUIVALENT"; exit 1; }; \
	    grep -qE "boxes, compared at their pins alone: $$boxes([^0-9]|$$)" eqcheck.out \
	        || { echo "eqcheck-top: FAIL, the verdict does not count the $$boxes boxes of the netlist"; exit 1; }; \
	    echo "eqcheck-top: pass (exit 0), $$boxes boxes compared at their pins"

# The same check on a copy with one gate of the spine's configuration unit swapped for its twin, which the
# checker must report as a difference; no answer or a time-out fails this target too
equiv-top-negative:
	$(call equiv_top_inputs,$(EQUIV_TOP_NEGATIVE_DIR),$(EQUIV_TOP_NETLIST),eqcheck-top-negative)
	@$(PYTHON) tools/swap_gate.py $(EQUIV_TOP_NEGATIVE_DIR)/in/kanoite_spr.v --register $(EQUIV_TOP_SWAP_REGISTERS) \
	    $(addprefix --liberty ,$(EQUIV_TOP_LIBERTY)) -o $(EQUIV_TOP_NEGATIVE_DIR)/in/swapped.v
	@mv $(EQUIV_TOP_NEGATIVE_DIR)/in/swapped.v $(EQUIV_TOP_NEGATIVE_DIR)/in/kanoite_spr.v
	@echo "eqcheck-top-negative: $(EQUIV_TOP_NETLIST) with one gate swapped against $(EQUIV_TOP_RTL)"
	$(call equiv_top_run,$(EQUIV_TOP_NEGATIVE_DIR))
	@cd $(EQUIV_TOP_NEGATIVE_DIR) && status=$$(cat status); \
	    if test $$status = 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.out; then \
	        echo "eqcheck-top-negative: the swapped gate was caught (exit 1)"; \
	    else \
	        echo "eqcheck-top-negative: FAIL, exit $$status without a reported difference"; exit 1; \
	    fi
