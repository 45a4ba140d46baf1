# Kanoite-SPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include tb/bench.mk
include model/murphi/model.mk
include scripts/scan.mk
include scripts/ir.mk

.PHONY: help ci check-lock check-function check-early check-slvt signoff signoff-plane signoff-top own-checks

help:
	@echo "make ci              checks that run on every landing"
	@echo "make bench           testbench runs"
	@echo "make model           protocol model checks (outside CI)"
	@echo "make place-plane     plane from synthesis through detailed placement"
	@echo "make place-top       top level through detailed placement"
	@echo "make signoff         every level to GDS, the sign-off command and the own checks (outside CI)"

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

# SLVT share of each level's netlist
check-slvt: synth-plane synth-top

ci: check-lock check-function ci-flow-plane equiv-plane check-early check-slvt
	@echo "ci: PASS"

# Sign-off of every level from a clean build, then the project's own checks
signoff-plane: gds-plane views-routed-plane
	$(SIGNOFF) run signoff/kanoite_plane.toml -j $(SIGNOFF_THREADS)

signoff-top: signoff-plane gds-top
	$(SIGNOFF) run signoff/kanoite_spr.toml -j $(SIGNOFF_THREADS)

# The line-rate convergence stream comes last: two links cannot drain one cell a cycle, so its gap stays
# (design review T1, listed in signoff/pending)
own-checks: four-state random-start check-slvt check-floorplan-plane check-floorplan-top check-floorplan-negative \
    check-floorplan-negative-top check-flow-negative flat-timing flat-timing-negative scan-shift
	$(MAKE) check-convergence
	$(MAKE) check-convergence-line-rate

signoff: signoff-top own-checks

# Small picture of the routed top for the README
.PHONY: readme-picture
readme-picture: $(TOP_BUILD)/final/kanoite_spr.odb
	$(PICTURE_PYTHON) scripts/picture.py --def $(TOP_BUILD)/final/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --block-def $(PLANE_BUILD)/final/kanoite_plane.def \
	    --out doc/images/kanoite_spr.png --width 640

# Hand-off views of both levels
HANDOFF := build/handoff
PLANE_HANDOFF := $(PLANE_BUILD)/final/kanoite_plane.gds $(PLANE_BUILD)/final/kanoite_plane.v \
    $(PLANE_BUILD)/final/kanoite_plane.spef $(PLANE_ROUTE_VIEWS)/kanoite_plane.lef \
    $(addprefix $(PLANE_ROUTE_VIEWS)/kanoite_plane_,SS.lib TT.lib FF.lib)
TOP_HANDOFF := $(TOP_BUILD)/final/kanoite_spr.gds $(TOP_BUILD)/final/kanoite_spr.def \
    $(TOP_BUILD)/final/kanoite_spr.v $(TOP_BUILD)/final/kanoite_spr.spef

.PHONY: handoff
handoff: gds-plane views-routed-plane gds-top
	@mkdir -p $(HANDOFF)/kanoite_plane $(HANDOFF)/kanoite_spr
	cp $(PLANE_HANDOFF) constraints/kanoite_plane.sdc $(HANDOFF)/kanoite_plane/
	cp $(TOP_HANDOFF) constraints/kanoite_spr.sdc $(HANDOFF)/kanoite_spr/
	@echo "handoff: views in $(HANDOFF)"
