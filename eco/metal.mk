# Metal-only fix of the plane address error on the ECO build's top

# Read after eco/eco.mk and eco/fix.mk, whose folders and fix tree these rules use.
ifndef FIX_TREE
$(error eco/metal.mk must be read after eco/fix.mk)
endif

METAL_BUILD ?= build/metal
METAL_TOP ?= $(METAL_BUILD)/kanoite_spr

.PHONY: metal-top metal-synth signoff-metal metal-checks scan-shift-metal flat-timing-metal check-slvt-metal \
    check-spares-metal metal-spare-report check-c2o-metal handoff-metal

# The ECO build's routed top, with its fill, is the start
$(METAL_TOP)/start/kanoite_spr.odb: $(ECO_TOP)/final/kanoite_spr.odb
	@mkdir -p $(dir $@)
	cp $< $@

# The fix on spare cells and wires of M1 to M4 alone, then extraction, netlist and DEF
METAL_ENV = FLOW_PLANE_VIEWS=$(ECO_PLANE_VIEWS) FLOW_ECO_HOOK=$(ECO_HOOK) METAL_FIX=eco/metal_fix.txt

$(METAL_TOP)/final/inputs.stamp: $(METAL_TOP)/start/kanoite_spr.odb eco/metal_fix.txt flow/eco/metal.tcl \
    $(ECO_SCRIPTS) $(ECO_HOOK) $(addprefix $(ECO_PLANE_VIEWS)/kanoite_plane_,SS.lib FF.lib) $(TOP_INPUTS) flow-inputs
	$(call write_stamp,$@,$(filter-out $(TOP_PLANE_VIEWS)/%,$^),metal $(METAL_ENV) $(subst ",,$(ROUTE_ENV)))

$(METAL_TOP)/final/kanoite_spr.odb: $(METAL_TOP)/final/inputs.stamp
	$(call run_stage,kanoite_spr,$(METAL_TOP),final,flow/eco/metal.tcl,$(METAL_ENV) $(ROUTE_ENV))
	@grep -h '^flow: \(ECO top\|the error\|clusters\|pass\|fix gate\|no cell\|fixed top\|fixed path\|.* nets to route\)' \
	    $(METAL_TOP)/final/final.log

$(METAL_TOP)/final/kanoite_spr.def $(METAL_TOP)/final/kanoite_spr.v $(METAL_TOP)/final/kanoite_spr.spef: \
    $(METAL_TOP)/final/kanoite_spr.odb

# The GDS with the ECO plane's under its abstract
$(METAL_TOP)/final/gds.stamp: $(METAL_TOP)/final/kanoite_spr.def $(ECO_PLANE)/final/kanoite_plane.gds \
    $(ECO_PLANE_VIEWS)/kanoite_plane.lef scripts/gds_merge.py flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^)

$(METAL_TOP)/final/kanoite_spr.gds: $(METAL_TOP)/final/gds.stamp
	$(GDS_MERGE) --def $(METAL_TOP)/final/kanoite_spr.def $(addprefix --lef ,$(CELL_LEFS) \
	    $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef) \
	    $(addprefix --gds ,$(MERGE_GDS) $(ECO_PLANE)/final/kanoite_plane.gds) \
	    --out $@ > $(METAL_TOP)/final/gds_merge.log 2>&1 || { cat $(METAL_TOP)/final/gds_merge.log; exit 1; }
	@cat $(METAL_TOP)/final/gds_merge.log

metal-top: $(METAL_TOP)/final/kanoite_spr.gds

# The fixed RTL synthesized, which sign-off's equivalence check compares with the fixed layout
$(METAL_TOP)/synth/inputs.stamp: $(FIX_TREE)/inputs.stamp constraints/kanoite_spr.sdc tools/synth.tcl flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^) --setting "dest $(DEST_ENTRIES)" --setting "threads $(SYNTH_THREADS)" \
	    --setting "tool $(SYNTH)"

$(METAL_TOP)/synth/kanoite_spr.v: RTL_DIR = $(FIX_TREE)/rtl
$(METAL_TOP)/synth/kanoite_spr.v: $(METAL_TOP)/synth/inputs.stamp | $(FIX_TREE)/patched
	$(call synthesize,top,kanoite_spr,$(METAL_TOP)/synth,$(DEST_ENTRIES))

metal-synth: $(METAL_TOP)/synth/kanoite_spr.v

# Sign-off of the fixed top; the bench runs read the fix tree's cases
signoff-metal: signoff-eco-top metal-top metal-synth
	$(MAKE) fix-cases
	$(call signoff_whole,kanoite_spr_metal)

# The project's own checks of the fixed top
# The scan chains and the plane copies are those of the ECO build, and the four-state and random-start runs are
# the fix tree's.
scan-shift-metal: $(METAL_TOP)/final/kanoite_spr.v
	$(SCAN_SHIFT) $(METAL_TOP)/final/kanoite_spr.v --top kanoite_spr --block $(ECO_PLANE)/final/kanoite_plane.v \
	    --report $(TOP_BUILD)/scanstitch/reports/chains.rpt --block-report $(ECO_CHAINS) --work $(METAL_BUILD)/scan/top

flat-timing-metal: $(METAL_TOP)/final/kanoite_spr.v
	$(MAKE) flat-timing FLAT_DIR=$(METAL_TOP)/flat FLAT_PLANE_NETLIST=$(ECO_PLANE)/final/kanoite_plane.v \
	    FLAT_PLANE_SPEF=$(ECO_PLANE)/final/kanoite_plane.spef FLAT_TOP_NETLIST=$(METAL_TOP)/final/kanoite_spr.v \
	    FLAT_TOP_SPEF=$(METAL_TOP)/final/kanoite_spr.spef FLAT_TOP_DEF=$(METAL_TOP)/final/kanoite_spr.def

check-slvt-metal: $(METAL_TOP)/final/kanoite_spr.v
	$(call slvt_routed,$(SLVT_DIR)/metal,$(ECO_PLANE)/final/kanoite_plane.v,$(METAL_TOP)/final/kanoite_spr.v)

check-c2o-metal: $(METAL_TOP)/final/kanoite_spr.v
	$(MAKE) --no-print-directory check-c2o C2O_TOP_BUILD=$(METAL_TOP) C2O_PLANE_VIEWS=$(ECO_PLANE_VIEWS)

# The spare rules hold on the ECO top before the fix; the fixed top keeps its clusters whole and in place, and
# the report lists what the fix used against the ECO top
check-spares-metal: $(METAL_TOP)/final/kanoite_spr.def
	$(SPARES_CHECK) --level kanoite_spr --settings $(SPARES_TOP_SETTINGS) --def $(METAL_TOP)/final/kanoite_spr.def \
	    --block-lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef --skip spares:ties

metal-spare-report: $(METAL_TOP)/final/kanoite_spr.def
	$(SPARE_REPORT) --def $(METAL_TOP)/final/kanoite_spr.def --compare $(ECO_TOP)/final/kanoite_spr.def \
	    --block-lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef --out $(METAL_TOP)/spares.txt

metal-checks: scan-shift-metal flat-timing-metal check-slvt-metal check-c2o-metal check-spares-metal \
    metal-spare-report fix-reset-runs
	$(MAKE) equiv-top EQUIV_TOP_NETLIST=$(METAL_TOP)/final/kanoite_spr.v EQUIV_TOP_RTL=$(FIX_TREE)/rtl \
	    EQUIV_TOP_DIR=$(METAL_TOP)/equivalence

