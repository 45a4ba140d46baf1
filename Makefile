# Kanoite-SPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
SIGNOFF_MEMORY ?= build/signoff/memory

# Whole sign-off run of a level, with its peak memory and wall time in $(SIGNOFF_MEMORY)/LEVEL.txt
signoff_whole = @mkdir -p $(SIGNOFF_MEMORY) && $(PYTHON) scripts/peak_memory.py --out $(SIGNOFF_MEMORY)/$(1).txt -- \
    $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include eco/eco.mk
include tb/bench.mk
include model/murphi/model.mk
include scripts/scan.mk
include scripts/ir.mk
include scripts/slvt.mk
include scripts/clock.mk
include flow/grade.mk
include scripts/footprint.mk
include eco/fix.mk
include scripts/c2o.mk
include scripts/spares.mk
include eco/metal.mk

.PHONY: help ci check-lock check-function check-early check-early-eco check-early-metal check-slvt check-eco-weights \
    signoff signoff-plane signoff-top own-checks eco-checks signoff-eco

help:
	@echo "make ci              checks that run on every landing"
	@echo "make bench           testbench runs"
	@echo "make model           protocol model checks (outside CI)"
	@echo "make place-plane     plane from synthesis through detailed placement"
	@echo "make place-top       top level through detailed placement"
	@echo "make signoff         every level to GDS, the sign-off command and the own checks, then the ECO build, the"
	@echo "                     1.2 GHz grade and the metal-only fix on the ECO build's top (outside CI)"
	@echo "make handoff         hand-off views of the frozen build (make handoff-eco for the ECO build, make handoff-grade"
	@echo "                     for the 1.2 GHz grade, make handoff-metal for the metal-only fix)"
	@echo "make clock-report    hold cells, clock groups, power and the paths around the files and the delay line"

# Lock, design, bench and mutation checks of the sign-off command
check-lock:
	$(SIGNOFF) lock

check-function:
	$(SIGNOFF) run signoff/kanoite_spr.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_kanoite_spr
	$(SIGNOFF) run signoff/kanoite_plane.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_kanoite_plane

# Constraints and taps before routing, on every level
check-early: ci-flow-plane synth-top
	$(SIGNOFF) run signoff/kanoite_plane.toml -j $(SIGNOFF_THREADS) --early $(PLANE_BUILD)/detailplace/kanoite_plane.def --out build/signoff/early_kanoite_plane
	$(SIGNOFF) run signoff/kanoite_spr.toml -j $(SIGNOFF_THREADS) -D plane_views=$(PLANE_VIEWS) --early $(TOP_BUILD)/synth/kanoite_spr.v --out build/signoff/early_kanoite_spr

# Early check of both ECO levels on their synthesized netlists
# The ECO keeps the plane's outline and pins, so the top is read against the placed frozen plane's views.
check-early-eco: views-plane $(ECO_PLANE_SYNTH)/kanoite_plane.v $(ECO_TOP)/synth/kanoite_spr.v
	$(SIGNOFF) run signoff/kanoite_plane_eco.toml -j $(SIGNOFF_THREADS) --early $(ECO_PLANE_SYNTH)/kanoite_plane.v \
	    --out build/signoff/early_kanoite_plane_eco
	$(SIGNOFF) run signoff/kanoite_spr_eco.toml -j $(SIGNOFF_THREADS) -D plane_views=$(PLANE_VIEWS) \
	    --early $(ECO_TOP)/synth/kanoite_spr.v --out build/signoff/early_kanoite_spr_eco

# SLVT share of each level's netlist
check-slvt: synth-plane synth-top

# Weight streams, undercount and largest count of the ECO build, on its patched copy
check-eco-weights:
	$(MAKE) -f eco/cases.mk eco-weights

# Early check of the metal-only fix's level on the fixed RTL synthesized, against the placed plane's views
check-early-metal: views-plane $(METAL_TOP)/synth/kanoite_spr.v
	$(SIGNOFF) run signoff/kanoite_spr_metal.toml -j $(SIGNOFF_THREADS) -D plane_views=$(PLANE_VIEWS) \
	    --early $(METAL_TOP)/synth/kanoite_spr.v --out build/signoff/early_kanoite_spr_metal

# CI runs in two phases, each of independent groups side by side that share no build folder: the sign-off
# command's function checks, the patched trees with the model and weight runs, and the plane's flow with the
# checks that read it; then the early checks of the ECO, grade and metal levels, which read the trees and the
# placed plane's views.
CI_JOBS ?= 3

.PHONY: ci-function ci-trees ci-plane
ci-function:
	$(MAKE) --no-print-directory check-lock check-function

ci-trees:
	$(MAKE) --no-print-directory check-convergence check-eco-weights fix-tree

ci-plane:
	$(MAKE) --no-print-directory ci-flow-plane equiv-plane check-early check-slvt

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-function ci-trees ci-plane
	$(MAKE) --no-print-directory -j $(CI_JOBS) check-early-eco check-early-grade check-early-metal
	@echo "ci: PASS"

# Sign-off of every level from a clean build, then the project's own checks
signoff-plane: gds-plane views-routed-plane
	$(call signoff_whole,kanoite_plane)

signoff-top: signoff-plane gds-top
	$(call signoff_whole,kanoite_spr)

own-checks: four-state random-start check-slvt check-floorplan-plane check-floorplan-top check-floorplan-negative \
    check-floorplan-negative-top check-flow-negative check-clock-negative flat-timing flat-timing-negative scan-shift \
    clock-report clock-report-negative check-spares-final spare-reports
	$(MAKE) check-convergence

# The link-weight ECO, signed off after the frozen design, with its own checks
eco-checks: equiv-eco-plane scan-shift-eco flat-timing-eco eco-reset-runs clock-report-eco check-spares-eco \
    spare-reports-eco

signoff-eco: signoff-eco-top eco-checks

# The 1.2 GHz grade follows the ECO build, whose patched sources it builds again at 833.3 ps.
# The line-rate convergence stream comes last: two links cannot drain one cell a cycle, so its gap stays
# (design review T1, listed in signoff/pending)
signoff: signoff-top own-checks signoff-eco signoff-grade signoff-metal metal-checks
	$(MAKE) check-convergence-line-rate

# Small picture of the routed top for the README
.PHONY: readme-picture
readme-picture: $(TOP_BUILD)/final/kanoite_spr.odb
	$(PICTURE_PYTHON) scripts/picture.py --def $(TOP_BUILD)/final/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --block-def $(PLANE_BUILD)/final/kanoite_plane.def \
	    --out doc/images/kanoite_spr.png --width 640

# Hand-off views of both levels
# The ECO set is taken from the ECO build's folders, whose rules are in eco/eco.mk.
ECO_HANDOFF_PLANE ?= $(ECO_PLANE)
ECO_HANDOFF_TOP ?= $(ECO_TOP)
HANDOFF := build/handoff
ECO_HANDOFF := build/handoff_eco

# Files of each level: build folder, views folder
plane_handoff = $(addprefix $(1)/final/kanoite_plane,.gds .v .spef) \
    $(addprefix $(2)/kanoite_plane,.lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
top_handoff = $(addprefix $(1)/final/kanoite_spr,.gds .def .v .spef) \
    $(addprefix $(2)/kanoite_spr,.lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
PLANE_HANDOFF := $(call plane_handoff,$(PLANE_BUILD),$(PLANE_ROUTE_VIEWS))
TOP_HANDOFF := $(call top_handoff,$(TOP_BUILD),$(TOP_VIEWS))
ECO_PLANE_HANDOFF := $(call plane_handoff,$(ECO_HANDOFF_PLANE),$(ECO_HANDOFF_PLANE)/views_route)
ECO_TOP_HANDOFF := $(call top_handoff,$(ECO_HANDOFF_TOP),$(ECO_HANDOFF_TOP)/views)

# Run records and documents that go with the views
HANDOFF_RECORDS := $(addprefix runs/,clean_frozen_1.rst signoff_plane.rst signoff_top.rst route_plane.rst \
    route_top_rank.rst flat_timing.rst scan_shift.rst)
HANDOFF_DOCS := $(addprefix doc/,integration.rst interface.rst specification.rst)

# Views and constraints of the ECO build, by the frozen build's rules
ifneq ($(and $(ECO_HANDOFF_PLANE),$(ECO_HANDOFF_TOP)),)
$(eval $(call top_view_rules,$(ECO_HANDOFF_TOP),$(ECO_HANDOFF_TOP)/views,$(ECO_HANDOFF_PLANE)/views_route))
$(eval $(call sdc_rules,kanoite_plane,$(ECO_HANDOFF_PLANE),$(ECO_HANDOFF_PLANE)/views_route))
$(eval $(call sdc_rules,kanoite_spr,$(ECO_HANDOFF_TOP),$(ECO_HANDOFF_TOP)/views,$(ECO_HANDOFF_PLANE)/views_route))
endif

# Collect one set: folder, plane files, top files, flat timing folder, records, spare-cell reports
# Every input is looked for before the folder is cleared, so that a missing one is named and no partial set is left.
define collect_handoff
	@missing=0; \
	for file in $(2) $(3) $(4)/summary.txt $(4)/clock.txt $(5) $(6) $(HANDOFF_DOCS); do \
	    test -s $$file || { echo "handoff: missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing = 0 || { echo "handoff: FAIL, $$missing files missing"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/kanoite_plane $(1)/kanoite_spr $(1)/flat $(1)/runs $(1)/doc $(1)/spares
	@cp $(2) $(1)/kanoite_plane/
	@cp $(3) $(1)/kanoite_spr/
	@cp $(4)/summary.txt $(4)/clock.txt $(1)/flat/
	@cp $(5) $(1)/runs/
	@cp $(6) $(1)/spares/
	@cp $(HANDOFF_DOCS) $(1)/doc/
	@$(PYTHON) scripts/budgets.py $(filter %.sdc,$(2)) -o $(1)/kanoite_plane/kanoite_plane_budgets.txt
	@$(PYTHON) scripts/budgets.py $(filter %.sdc,$(3)) -o $(1)/kanoite_spr/kanoite_spr_budgets.txt
	@cd $(1) && find . -type f | sort | sed 's|^\./|handoff: |'
	@echo "handoff: $$(find $(1) -type f | wc -l) files in $(1)"
endef

# The spare-cell reports of each set: cluster, place and cells, with what a fix has used
.PHONY: handoff handoff-eco
handoff: $(PLANE_HANDOFF) $(TOP_HANDOFF) spare-reports
	$(call collect_handoff,$(HANDOFF),$(PLANE_HANDOFF),$(TOP_HANDOFF),$(FLAT_DIR),$(HANDOFF_RECORDS) $(wildcard runs/eco.rst),$(addprefix $(SPARES_OUT)/,kanoite_plane.txt kanoite_spr.txt))

ifneq ($(and $(ECO_HANDOFF_PLANE),$(ECO_HANDOFF_TOP)),)
handoff-eco: $(ECO_PLANE_HANDOFF) $(ECO_TOP_HANDOFF) spare-reports-eco
	$(call collect_handoff,$(ECO_HANDOFF),$(ECO_PLANE_HANDOFF),$(ECO_TOP_HANDOFF),$(ECO_HANDOFF_TOP)/flat,$(HANDOFF_RECORDS) runs/eco.rst,$(addprefix $(SPARES_OUT)/,kanoite_plane_eco.txt kanoite_spr_eco.txt))
else
handoff-eco:
	@echo "handoff-eco: FAIL, no ECO build folders: read eco/eco.mk, or set ECO_HANDOFF_PLANE and ECO_HANDOFF_TOP"; exit 1
endif

# Hand-off views of the fixed top, with the ECO plane's, by the frozen build's rules
METAL_HANDOFF ?= build/handoff_metal
METAL_TOP_HANDOFF := $(call top_handoff,$(METAL_TOP),$(METAL_TOP)/views)
$(eval $(call top_view_rules,$(METAL_TOP),$(METAL_TOP)/views,$(ECO_PLANE_VIEWS)))
$(eval $(call sdc_rules,kanoite_spr,$(METAL_TOP),$(METAL_TOP)/views,$(ECO_PLANE_VIEWS)))

.PHONY: handoff-metal
handoff-metal: $(ECO_PLANE_HANDOFF) $(METAL_TOP_HANDOFF) metal-spare-report spare-reports-eco
	$(call collect_handoff,$(METAL_HANDOFF),$(ECO_PLANE_HANDOFF),$(METAL_TOP_HANDOFF),$(METAL_TOP)/flat,$(HANDOFF_RECORDS) runs/eco.rst runs/spares.rst,$(SPARES_OUT)/kanoite_plane_eco.txt $(METAL_TOP)/spares.txt)
