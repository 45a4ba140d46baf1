# Placement flow of both levels

FLOW_THREADS ?= 8
PLANE_BUILD ?= build/kanoite_plane
TOP_BUILD ?= build/kanoite_spr
PLANE_NETLIST ?= $(PLANE_BUILD)/synth/kanoite_plane.v
TOP_NETLIST ?= $(TOP_BUILD)/synth/kanoite_spr.v
PLANE_VIEWS ?= $(PLANE_BUILD)/views
PLANE_ROUTE_VIEWS ?= $(PLANE_BUILD)/views_route

# The top is placed and timed against the routed plane's views only. Those of the placed plane give its clock
# pin the load of the unbuilt tree.
TOP_PLANE_VIEWS ?= $(PLANE_ROUTE_VIEWS)
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

FLOW_STAGES := floorplan pins pdn scanswap globalplace spares scanstitch repair detailplace
FLOW_COMMON := $(addprefix flow/common/,flow.tcl platform.tcl macros.tcl pins.tcl scan.tcl) $(FLOW_HOOK)
STAMP = $(PYTHON) flow/stamp.py

# Script of each stage, from the level's folder or the shared one
flow_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
stage_tcl.floorplan := floorplan
stage_tcl.pins := pins
stage_tcl.pdn := pdn
stage_tcl.scanswap := scan_swap
stage_tcl.globalplace := global_place
stage_tcl.scanstitch := scan_stitch
stage_tcl.repair := repair
stage_tcl.spares := spares
stage_tcl.detailplace := detail_place
previous.pins := floorplan
previous.pdn := pins
previous.scanswap := pdn
previous.globalplace := scanswap
previous.scanstitch := spares
previous.repair := scanstitch
previous.spares := globalplace
previous.detailplace := repair
helpers.spares := flow/common/spare_plan.py

# Run one stage: level, build folder, stage, script, extra environment
define run_stage
	@mkdir -p $(2)/$(3)
	@echo "flow: $(1) $(3)"
	@start=$$(date +%s); \
	if FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(FLOW_THREADS) $(5) $(PNR) $(4) > $(2)/$(3)/$(3).log 2>&1; then \
	    echo "$$(( $$(date +%s) - start ))" > $(2)/$(3)/seconds; \
	    echo "flow: $(1) $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -n 20 $(2)/$(3)/$(3).log; echo "flow: $(1) $(3) failed, see $(2)/$(3)/$(3).log"; exit 1; \
	fi
endef

# Stamp of a stage's inputs: the stage reruns when their content changes, whatever their dates
define write_stamp
	@$(STAMP) $(1) $(filter-out flow-inputs,$(2)) --setting "$(3)" --setting "threads $(FLOW_THREADS)" \
	    --setting "tool $(PNR)" --setting "platform $(FLOW_HOME)" \
	    $(if $(FLOW_GRADE),--setting "grade $(FLOW_GRADE) period $(KANOITE_PERIOD)")
endef

.PHONY: flow-inputs
flow-inputs:

# Stage rules of a level: name, short name, build folder, first inputs, extra environment, inputs of every stage
define level_rules
$(3)/floorplan/inputs.stamp: $(4) $(6) $(call flow_script,$(1),floorplan) flow-inputs
	$$(call write_stamp,$$@,$$^,$(5))

$(3)/floorplan/$(1).odb: $(3)/floorplan/inputs.stamp
	$$(call run_stage,$(1),$(3),floorplan,$(call flow_script,$(1),floorplan),$(5))

$(foreach stage,$(wordlist 2,$(words $(FLOW_STAGES)),$(FLOW_STAGES)),
$(3)/$(stage)/inputs.stamp: $(3)/$(previous.$(stage))/$(1).odb $(6) $(call flow_script,$(1),$(stage_tcl.$(stage))) \
    $(helpers.$(stage)) flow-inputs
	$$(call write_stamp,$$@,$$^,$(5))

$(3)/$(stage)/$(1).odb: $(3)/$(stage)/inputs.stamp
	$$(call run_stage,$(1),$(3),$(stage),$(call flow_script,$(1),$(stage_tcl.$(stage))),$(5))
)

$(foreach stage,globalplace detailplace,
$(3)/$(stage)/$(1).def: $(3)/$(stage)/$(1).odb
	@test -s $$@ || { echo "flow: $(1) $(stage) wrote no $$@"; exit 1; }
)

$(foreach stage,$(FLOW_STAGES),
.PHONY: $(stage)-$(2)
$(stage)-$(2): $(3)/$(stage)/$(1).odb
)

.PHONY: place-$(2)
place-$(2): $(3)/detailplace/$(1).odb
endef

# A speed grade's build (FLOW_GRADE, read by flow/grade.mk) adds the grade's settings of each level
PLANE_INPUTS := flow/kanoite_plane/settings.tcl $(if $(FLOW_GRADE),flow/kanoite_plane_$(FLOW_GRADE)/settings.tcl) \
    constraints/kanoite_plane.sdc $(FLOW_COMMON)
TOP_INPUTS := flow/kanoite_spr/settings.tcl $(if $(FLOW_GRADE),flow/kanoite_spr_$(FLOW_GRADE)/settings.tcl) \
    constraints/kanoite_spr.sdc $(FLOW_COMMON) \
    $(TOP_PLANE_VIEWS)/kanoite_plane.lef $(TOP_PLANE_VIEWS)/kanoite_plane_SS.lib

$(eval $(call level_rules,kanoite_plane,plane,$(PLANE_BUILD),$(PLANE_NETLIST),FLOW_NETLIST=$(PLANE_NETLIST),$(PLANE_INPUTS)))
$(eval $(call level_rules,kanoite_spr,top,$(TOP_BUILD),$(TOP_NETLIST),FLOW_NETLIST=$(TOP_NETLIST) FLOW_PLANE_VIEWS=$(TOP_PLANE_VIEWS),$(TOP_INPUTS)))

# Abstract and timing views of the placed plane, one corner a session
$(PLANE_VIEWS)/inputs.stamp: $(PLANE_BUILD)/detailplace/kanoite_plane.odb flow/kanoite_plane/views.tcl $(PLANE_INPUTS) \
    flow-inputs
	$(call write_stamp,$@,$^,views)

$(PLANE_VIEWS)/kanoite_plane.lef $(PLANE_VIEWS)/kanoite_plane_SS.lib &: $(PLANE_VIEWS)/inputs.stamp
	$(call run_stage,kanoite_plane,$(PLANE_BUILD),views,flow/kanoite_plane/views.tcl,FLOW_CORNER=SS FLOW_VIEWS=$(PLANE_VIEWS))

$(PLANE_VIEWS)/kanoite_plane_FF.lib: $(PLANE_VIEWS)/inputs.stamp $(PLANE_VIEWS)/kanoite_plane_SS.lib
	$(call run_stage,kanoite_plane,$(PLANE_BUILD),views_ff,flow/kanoite_plane/views.tcl,FLOW_CORNER=FF FLOW_VIEWS=$(PLANE_VIEWS))

$(PLANE_VIEWS)/kanoite_plane_TT.lib: $(PLANE_VIEWS)/inputs.stamp $(PLANE_VIEWS)/kanoite_plane_FF.lib
	$(call run_stage,kanoite_plane,$(PLANE_BUILD),views_tt,flow/kanoite_plane/views.tcl,FLOW_CORNER=TT FLOW_VIEWS=$(PLANE_VIEWS))

.PHONY: views-plane
views-plane: $(addprefix $(PLANE_VIEWS)/kanoite_plane_,SS.lib FF.lib TT.lib)

# The equivalence check reads the placed plane's netlist
equiv-plane: $(PLANE_BUILD)/detailplace/kanoite_plane.odb

# Floorplan and scan checks on the placed levels
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan-plane check-floorplan-top check-floorplan-negative
check-floorplan-plane: $(PLANE_BUILD)/detailplace/kanoite_plane.odb
	$(CHECK_FLOORPLAN) --level kanoite_plane --def $(PLANE_BUILD)/detailplace/kanoite_plane.def

check-floorplan-top: $(TOP_BUILD)/detailplace/kanoite_spr.odb
	$(CHECK_FLOORPLAN) --level kanoite_spr --def $(TOP_BUILD)/detailplace/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef

# The check must fail on each broken copy of a placed level, in a check that the level itself passes
.PHONY: check-floorplan-negative-top
check-floorplan-negative: $(PLANE_BUILD)/detailplace/kanoite_plane.odb
	$(CHECK_FLOORPLAN) --level kanoite_plane --def $(PLANE_BUILD)/detailplace/kanoite_plane.def \
	    --negative $(PLANE_BUILD)/check

check-floorplan-negative-top: $(TOP_BUILD)/detailplace/kanoite_spr.odb
	$(CHECK_FLOORPLAN) --level kanoite_spr --def $(TOP_BUILD)/detailplace/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --negative $(TOP_BUILD)/check

# The flow's own checks must stop a stage on each broken input, in a check that the good build passes
.PHONY: check-flow-negative check-clock-negative
check-flow-negative: $(PLANE_BUILD)/detailplace/kanoite_plane.odb
	$(PYTHON) flow/flow_negative.py --build $(PLANE_BUILD) --netlist $(PLANE_NETLIST) \
	    --scratch $(PLANE_BUILD)/negative --pnr "$(PNR)" --threads $(FLOW_THREADS)

# The clock tree stage's checks must stop the stage on each level, in checks that the good builds pass
check-clock-negative: $(PLANE_BUILD)/cts/kanoite_plane.odb $(TOP_BUILD)/cts/kanoite_spr.odb
	$(PYTHON) flow/flow_negative.py --group clock --build $(PLANE_BUILD) --netlist $(PLANE_NETLIST) \
	    --scratch $(PLANE_BUILD)/negative_clock --pnr "$(PNR)" --threads $(FLOW_THREADS)
	FLOW_PLANE_VIEWS=$(TOP_PLANE_VIEWS) $(PYTHON) flow/flow_negative.py --group clock --level kanoite_spr \
	    --build $(TOP_BUILD) --netlist $(TOP_NETLIST) --scratch $(TOP_BUILD)/negative_clock --pnr "$(PNR)" \
	    --threads $(FLOW_THREADS)

# Plane from its netlist through placement, with its checks and the views that the top reads
.PHONY: ci-flow-plane
.NOTPARALLEL: ci-flow-plane
ci-flow-plane: place-plane $(PLANE_BUILD)/globalplace/kanoite_plane.def $(PLANE_BUILD)/detailplace/kanoite_plane.def \
    check-floorplan-plane check-floorplan-negative check-flow-negative views-plane
	@echo "ci-flow-plane: done"

# Pictures of the placed levels
.PHONY: picture-plane picture-top
picture-plane: $(PLANE_BUILD)/detailplace/kanoite_plane.odb
	$(PICTURE_PYTHON) scripts/picture.py --def $(PLANE_BUILD)/detailplace/kanoite_plane.def \
	    --paths $(PLANE_BUILD)/detailplace/reports/setup.rpt --out $(PLANE_BUILD)/detailplace/kanoite_plane.png

picture-top: $(TOP_BUILD)/detailplace/kanoite_spr.odb
	$(PICTURE_PYTHON) scripts/picture.py --def $(TOP_BUILD)/detailplace/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --block-def $(PLANE_BUILD)/detailplace/kanoite_plane.def \
	    --paths $(TOP_BUILD)/detailplace/reports/setup.rpt --out $(TOP_BUILD)/detailplace/kanoite_spr.png

# Figures of a level's placement run, and its row for the run table
.PHONY: summary-plane summary-top
summary-plane:
	$(PYTHON) flow/run_summary.py --level kanoite_plane --build $(PLANE_BUILD)

summary-top:
	$(PYTHON) flow/run_summary.py --level kanoite_spr --build $(TOP_BUILD)
