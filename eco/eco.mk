# Link-weight ECO of the plane, and the top around it

# Read after flow/route.mk, whose stage rules, views and GDS merge these rules follow.
ifndef ROUTE_STAGES
$(error eco/eco.mk must be read after flow/route.mk)
endif

ECO_BUILD ?= build/eco
ECO_TREE ?= $(ECO_BUILD)/tree
ECO_PLANE ?= $(ECO_BUILD)/kanoite_plane
ECO_TOP ?= $(ECO_BUILD)/kanoite_spr
ECO_PLANE_VIEWS ?= $(ECO_PLANE)/views_route

# Patches, the RTL's first
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES := $(ECO_RTL_PATCH) eco/model.patch eco/tb.patch
ECO_FOLDERS := rtl models tb model tests tools
ECO_SOURCES := $(shell find $(ECO_FOLDERS) -type f ! -path '*/__pycache__/*' | sort)

.PHONY: eco-tree eco-plane eco-top signoff-eco-plane signoff-eco-top scan-shift-eco flat-timing-eco eco-reset-runs

# Patched copy of the sources
# Every patch must apply exactly: no fuzz, no reversed or already applied hunk, no reject file.
$(ECO_RTL_PATCH):
	@echo "eco: no $@, so there is no change to build"; exit 1

$(ECO_BUILD)/tree.stamp: $(ECO_PATCHES) $(ECO_SOURCES) flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^)

$(ECO_TREE)/patched: $(ECO_BUILD)/tree.stamp
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar -cf - --exclude=__pycache__ $(ECO_FOLDERS) | tar -xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_TREE) \
	        -i "$$(realpath $$patch)" > $(ECO_TREE)/patch.log 2>&1 \
	        || { cat $(ECO_TREE)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	    sed 's/^/    /' $(ECO_TREE)/patch.log; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "eco: tree patched in $(ECO_TREE)"

eco-tree: $(ECO_TREE)/patched

# Plane stages: netlist, eco and the frozen flow's final stage, each redone when the content of its inputs changes
ECO_FROZEN_CHAINS ?= $(PLANE_BUILD)/scanstitch/reports/chains.rpt
ECO_SCRIPTS := flow/eco/eco_common.tcl flow/common/scan.tcl
ECO_ENV = FLOW_NETLIST=$(ECO_PLANE_SYNTH)/kanoite_plane.v ECO_FROZEN_CHAINS=$(ECO_FROZEN_CHAINS) \
    FLOW_ECO_HOOK=$(ECO_HOOK)

# The frozen flow's final stage opens the stage that its script names, so the ECO's database is staged there
ECO_FINISH_FROM := $(shell sed -n 's/^open_stage_corners \([a-z]*\) .*/\1/p' flow/common/finish.tcl)
ifeq ($(words $(ECO_FINISH_FROM)),0)
$(error eco: no open_stage_corners line in flow/common/finish.tcl)
endif

# The frozen routed plane is the start
$(ECO_PLANE)/start/kanoite_plane.odb: $(PLANE_BUILD)/final/kanoite_plane.odb
	@mkdir -p $(dir $@)
	cp $< $@

# New synthesis with the frozen chains stitched in
$(ECO_PLANE)/netlist/inputs.stamp: $(ECO_PLANE_SYNTH)/kanoite_plane.v $(ECO_FROZEN_CHAINS) flow/eco/netlist.tcl \
    $(ECO_SCRIPTS) $(PLANE_INPUTS) flow-inputs
	$(call write_stamp,$@,$^,eco netlist)

$(ECO_PLANE)/netlist/kanoite_plane.v: $(ECO_PLANE)/netlist/inputs.stamp
	$(call run_stage,kanoite_plane,$(ECO_PLANE),netlist,flow/eco/netlist.tcl,$(ECO_ENV))

# Netlist change, placement, repair and routing on the frozen database
$(ECO_PLANE)/eco/inputs.stamp: $(ECO_PLANE)/start/kanoite_plane.odb $(ECO_PLANE)/netlist/kanoite_plane.v \
    $(ECO_FROZEN_CHAINS) flow/eco/eco.tcl $(ECO_HOOK) $(ECO_SCRIPTS) $(PLANE_INPUTS) flow-inputs
	$(call write_stamp,$@,$^,eco $(subst ",,$(ROUTE_ENV)))

$(ECO_PLANE)/eco/kanoite_plane.odb: $(ECO_PLANE)/eco/inputs.stamp
	$(call run_stage,kanoite_plane,$(ECO_PLANE),eco,flow/eco/eco.tcl,$(ECO_ENV) $(ROUTE_ENV))

$(ECO_PLANE)/eco/reports/chains.rpt: $(ECO_PLANE)/eco/kanoite_plane.odb

$(ECO_PLANE)/$(ECO_FINISH_FROM)/kanoite_plane.odb: $(ECO_PLANE)/eco/kanoite_plane.odb
	@mkdir -p $(dir $@)
	cp $< $@

# Fill, checks, netlist and parasitics
$(ECO_PLANE)/final/inputs.stamp: $(ECO_PLANE)/$(ECO_FINISH_FROM)/kanoite_plane.odb flow/common/finish.tcl \
    $(PLANE_INPUTS) flow-inputs
	$(call write_stamp,$@,$^,$(subst ",,$(ROUTE_ENV)))

$(ECO_PLANE)/final/kanoite_plane.odb: $(ECO_PLANE)/final/inputs.stamp
	$(call run_stage,kanoite_plane,$(ECO_PLANE),final,flow/common/finish.tcl,$(ROUTE_ENV))

$(ECO_PLANE)/final/kanoite_plane.def $(ECO_PLANE)/final/kanoite_plane.v $(ECO_PLANE)/final/kanoite_plane.spef: \
    $(ECO_PLANE)/final/kanoite_plane.odb

$(ECO_PLANE)/final/gds.stamp: $(ECO_PLANE)/final/kanoite_plane.def scripts/gds_merge.py flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^)

$(ECO_PLANE)/final/kanoite_plane.gds: $(ECO_PLANE)/final/gds.stamp
	$(GDS_MERGE) --def $(ECO_PLANE)/final/kanoite_plane.def \
	    $(addprefix --lef ,$(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef) $(addprefix --gds ,$(MERGE_GDS)) \
	    --out $@ > $(ECO_PLANE)/final/gds_merge.log 2>&1 || { cat $(ECO_PLANE)/final/gds_merge.log; exit 1; }
	@cat $(ECO_PLANE)/final/gds_merge.log

# Views of the ECO plane, one corner a session, as the frozen routed plane's
$(ECO_PLANE_VIEWS)/detailplace/kanoite_plane.odb: $(ECO_PLANE)/final/kanoite_plane.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_PLANE_VIEWS)/kanoite_plane_routed.sdc: constraints/kanoite_plane.sdc
	@mkdir -p $(dir $@)
	{ echo 'set ::clock_tree_built 1'; cat $<; } > $@

ECO_VIEWS_ENV = FLOW_THREADS=$(ROUTE_THREADS) FLOW_VIEWS=$(ECO_PLANE_VIEWS) \
    FLOW_SDC=$(ECO_PLANE_VIEWS)/kanoite_plane_routed.sdc FLOW_SPEF=$(ECO_PLANE)/final/kanoite_plane.spef

$(ECO_PLANE_VIEWS)/inputs.stamp: $(ECO_PLANE_VIEWS)/detailplace/kanoite_plane.odb \
    $(ECO_PLANE_VIEWS)/kanoite_plane_routed.sdc $(ECO_PLANE)/final/kanoite_plane.spef flow/kanoite_plane/views.tcl \
    $(PLANE_INPUTS) flow-inputs
	$(call write_stamp,$@,$^,views)

$(ECO_PLANE_VIEWS)/kanoite_plane.lef $(ECO_PLANE_VIEWS)/kanoite_plane_SS.lib &: $(ECO_PLANE_VIEWS)/inputs.stamp
	$(call run_stage,kanoite_plane,$(ECO_PLANE_VIEWS),views_ss,flow/kanoite_plane/views.tcl,$(ECO_VIEWS_ENV) FLOW_CORNER=SS)

$(ECO_PLANE_VIEWS)/kanoite_plane_TT.lib: $(ECO_PLANE_VIEWS)/kanoite_plane_SS.lib
	$(call run_stage,kanoite_plane,$(ECO_PLANE_VIEWS),views_tt,flow/kanoite_plane/views.tcl,$(ECO_VIEWS_ENV) FLOW_CORNER=TT)

$(ECO_PLANE_VIEWS)/kanoite_plane_FF.lib: $(ECO_PLANE_VIEWS)/kanoite_plane_TT.lib
	$(call run_stage,kanoite_plane,$(ECO_PLANE_VIEWS),views_ff,flow/kanoite_plane/views.tcl,$(ECO_VIEWS_ENV) FLOW_CORNER=FF)

$(ECO_PLANE_VIEWS)/kanoite_plane.v: $(ECO_PLANE)/final/kanoite_plane.v
	@mkdir -p $(dir $@)
	cp $< $@

ECO_PLANE_VIEW_FILES := $(addprefix $(ECO_PLANE_VIEWS)/kanoite_plane,.lef _SS.lib _TT.lib _FF.lib .v)

eco-plane: $(ECO_PLANE)/final/kanoite_plane.gds $(ECO_PLANE_VIEW_FILES) $(ECO_PLANE)/eco/reports/chains.rpt
	@grep -h '^flow: \(the ECO\|after\|.* routing violations\|.* design rule\|SS\|TT\|FF\)' \
	    $(ECO_PLANE)/eco/eco.log $(ECO_PLANE)/final/final.log

# Top around the ECO plane
# The plane keeps its outline and pins, so the top keeps its layout once the abstracts are equal, and is timed
# again with the ECO plane's views. The spine is not changed, so the frozen top's synthesis stands.
ECO_TOP_ENV = FLOW_PLANE_VIEWS=$(ECO_PLANE_VIEWS) ECO_FROZEN_CORNERS=$(TOP_BUILD)/final/reports/corners.rpt \
    FLOW_ECO_HOOK=$(ECO_HOOK)

$(ECO_TOP)/start/kanoite_spr.odb: $(TOP_BUILD)/final/kanoite_spr.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/synth/kanoite_spr.v: $(TOP_BUILD)/synth/kanoite_spr.v
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/abstract.txt: $(TOP_PLANE_VIEWS)/kanoite_plane.lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef
	@cmp -s $^ || { echo "eco: the ECO plane's abstract differs from the frozen one, so the top must be laid out anew"; \
	    diff $^ | head -n 20; exit 1; }
	@mkdir -p $(dir $@)
	@echo "eco: the ECO plane's abstract equals the frozen one" | tee $@

$(ECO_TOP)/final/inputs.stamp: $(ECO_TOP)/start/kanoite_spr.odb $(ECO_TOP)/abstract.txt \
    $(addprefix $(ECO_PLANE_VIEWS)/kanoite_plane_,SS.lib TT.lib FF.lib) $(TOP_BUILD)/final/reports/corners.rpt \
    flow/eco/top.tcl $(ECO_HOOK) $(ECO_SCRIPTS) $(TOP_INPUTS) flow-inputs
	$(call write_stamp,$@,$(filter-out $(TOP_PLANE_VIEWS)/%,$^),$(ECO_TOP_ENV) $(subst ",,$(ROUTE_ENV)))

$(ECO_TOP)/final/kanoite_spr.odb: $(ECO_TOP)/final/inputs.stamp
	$(call run_stage,kanoite_spr,$(ECO_TOP),final,flow/eco/top.tcl,$(ECO_TOP_ENV) $(ROUTE_ENV))

$(ECO_TOP)/final/kanoite_spr.def $(ECO_TOP)/final/kanoite_spr.v $(ECO_TOP)/final/kanoite_spr.spef: \
    $(ECO_TOP)/final/kanoite_spr.odb

# The top's GDS with the ECO plane's under its abstract
$(ECO_TOP)/final/gds.stamp: $(ECO_TOP)/final/kanoite_spr.def $(ECO_PLANE)/final/kanoite_plane.gds \
    $(ECO_PLANE_VIEWS)/kanoite_plane.lef scripts/gds_merge.py flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^)

$(ECO_TOP)/final/kanoite_spr.gds: $(ECO_TOP)/final/gds.stamp
	$(GDS_MERGE) --def $(ECO_TOP)/final/kanoite_spr.def $(addprefix --lef ,$(CELL_LEFS) \
	    $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef) \
	    $(addprefix --gds ,$(MERGE_GDS) $(ECO_PLANE)/final/kanoite_plane.gds) \
	    --out $@ > $(ECO_TOP)/final/gds_merge.log 2>&1 || { cat $(ECO_TOP)/final/gds_merge.log; exit 1; }
	@cat $(ECO_TOP)/final/gds_merge.log

eco-top: $(ECO_TOP)/final/kanoite_spr.gds $(ECO_TOP)/synth/kanoite_spr.v
	@grep -h '^flow: \(frozen top\|with the\|after\|the top takes\|SS\|TT\|FF\)' $(ECO_TOP)/final/final.log
	@if cmp -s $(TOP_BUILD)/final/kanoite_spr.def $(ECO_TOP)/final/kanoite_spr.def; then \
	    echo "eco-top: the top's layout is the frozen one, byte for byte"; \
	else \
	    echo "eco-top: the top's layout differs from the frozen one"; \
	fi

# Scan shift through the ECO plane's chains, alone and in the top
ECO_SCAN_BUILD := $(ECO_BUILD)/scan
ECO_CHAINS := $(ECO_PLANE)/eco/reports/chains.rpt

scan-shift-eco: $(ECO_PLANE)/final/kanoite_plane.v $(ECO_TOP)/final/kanoite_spr.v $(ECO_CHAINS) scripts/scan_shift.py
	$(SCAN_SHIFT) $(ECO_PLANE)/final/kanoite_plane.v --top kanoite_plane --report $(ECO_CHAINS) \
	    --work $(ECO_SCAN_BUILD)/plane
	$(SCAN_SHIFT) $(ECO_TOP)/final/kanoite_spr.v --top kanoite_spr --block $(ECO_PLANE)/final/kanoite_plane.v \
	    --report $(TOP_BUILD)/scanstitch/reports/chains.rpt --block-report $(ECO_CHAINS) --work $(ECO_SCAN_BUILD)/top

# Flat timing of the ECO top with the ECO plane in each copy, by the frozen flow's rule
flat-timing-eco: $(ECO_PLANE)/final/kanoite_plane.v $(ECO_PLANE)/final/kanoite_plane.spef \
    $(ECO_TOP)/final/kanoite_spr.v $(ECO_TOP)/final/kanoite_spr.spef $(ECO_TOP)/final/kanoite_spr.def
	$(MAKE) flat-timing FLAT_DIR=$(ECO_TOP)/flat FLAT_PLANE_NETLIST=$(ECO_PLANE)/final/kanoite_plane.v \
	    FLAT_PLANE_SPEF=$(ECO_PLANE)/final/kanoite_plane.spef FLAT_TOP_NETLIST=$(ECO_TOP)/final/kanoite_spr.v \
	    FLAT_TOP_SPEF=$(ECO_TOP)/final/kanoite_spr.spef FLAT_TOP_DEF=$(ECO_TOP)/final/kanoite_spr.def

# Sign-off of both levels on the ECO build
# The bench runs of both configurations read the ECO cases generated in the tree
signoff-eco-plane: eco-plane eco-tree
	$(MAKE) -f eco/cases.mk eco-cases ECO_TREE=$(ECO_TREE)
	$(call signoff_whole,kanoite_plane_eco)

signoff-eco-top: signoff-eco-plane eco-top
	$(call signoff_whole,kanoite_spr_eco)

# Reset runs on the patched RTL: the four-state run and the random start states, with their negative runs
eco-reset-runs: eco-tree
	$(MAKE) -f eco/cases.mk eco-cases ECO_TREE=$(ECO_TREE)
	cd $(ECO_TREE) && $(MAKE) -f tb/bench.mk four-state random-start BENCH_DIR=build/tb
