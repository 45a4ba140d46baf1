# 1.2 GHz speed grade of the link-weight design
#
# A full implementation, from synthesis to GDS, of the patched sources of the ECO build with the plane address
# error fix (the fix tree of eco/fix.mk) at 833.3 ps, on the footprint of release 1.2. Its rules are those of
# the released flow, run again by a second make with the grade's folders, sources, settings and period, so that
# the released build's rules and folders stay as they are. The grade's settings are
# flow/kanoite_plane_1200/settings.tcl and flow/kanoite_spr_1200/settings.tcl, which read the released levels'
# settings and change only what the grade needs. The constraints take the period from KANOITE_PERIOD.
#
# Read after scripts/clock.mk, whose variables the grade's clock report sets.
ifndef CLOCK_OUT
$(error flow/grade.mk must be read after scripts/clock.mk)
endif

GRADE := 1200
GRADE_PERIOD := 833.3
GRADE_BUILD ?= build/grade_$(GRADE)
GRADE_PLANE := $(GRADE_BUILD)/kanoite_plane
GRADE_TOP := $(GRADE_BUILD)/kanoite_spr
GRADE_PLANE_VIEWS := $(GRADE_PLANE)/views_route
GRADE_TOP_VIEWS := $(GRADE_TOP)/views
GRADE_SIGNOFF_PLANE := build/signoff/kanoite_plane_$(GRADE)
GRADE_SIGNOFF_TOP := build/signoff/kanoite_spr_$(GRADE)
GRADE_HANDOFF ?= build/handoff_$(GRADE)
GRADE_RECORDS ?= $(wildcard runs/grade_*.rst)

# The released flow's make with the grade's variables; the fix tree must stand first
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_GRADE=$(GRADE) KANOITE_PERIOD=$(GRADE_PERIOD) RTL_DIR=$(FIX_TREE)/rtl \
    PLANE_BUILD=$(GRADE_PLANE) TOP_BUILD=$(GRADE_TOP) PLANE_SYNTH=$(GRADE_PLANE)/synth TOP_SYNTH=$(GRADE_TOP)/synth \
    PLACED_PLANE=$(GRADE_PLANE)/final/kanoite_plane.v EQUIV_DIR=$(GRADE_PLANE)/equivalence \
    SCAN_BUILD=$(GRADE_BUILD)/scan SLVT_DIR=$(GRADE_BUILD)/slvt PLANE_SIGNOFF=$(GRADE_SIGNOFF_PLANE) \
    IR_CONFIG=signoff/kanoite_spr_$(GRADE).toml CLOCK_OUT=$(CLOCK_REPORT_DIR)/grade_$(GRADE) \
    CLOCK_NAME=grade_$(GRADE) CLOCK_NEGATIVE_OUT=$(CLOCK_REPORT_DIR)/grade_$(GRADE)_negative \
    CLOCK_PLANE_SIGNOFF=$(GRADE_SIGNOFF_PLANE) CLOCK_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
    HANDOFF=$(GRADE_HANDOFF) HANDOFF_RECORDS="$(GRADE_RECORDS)" SPARES_OUT=$(GRADE_BUILD)/spares \
    SPARES_PLANE_SETTINGS=flow/kanoite_plane_$(GRADE)/settings.tcl SPARES_TOP_SETTINGS=flow/kanoite_spr_$(GRADE)/settings.tcl

.PHONY: grade-synth grade-place-plane grade-plane grade-place-top grade-top grade-views grade-flat grade-checks \
    grade-checks-layout grade-checks-signoff \
    signoff-grade-plane signoff-grade-top signoff-grade handoff-grade check-early-grade

# Synthesis of both levels from the fix tree
grade-synth: fix-tree
	$(GRADE_MAKE) synth-plane synth-top

# Plane through detailed placement, and to GDS with the routed views that the top reads
grade-place-plane: fix-tree
	$(GRADE_MAKE) place-plane

grade-plane: fix-tree
	$(GRADE_MAKE) gds-plane views-routed-plane

# Top through detailed placement, and to GDS with its hand-off views
grade-place-top: grade-plane
	$(GRADE_MAKE) place-top

grade-top: grade-plane
	$(GRADE_MAKE) gds-top

grade-views: grade-top
	$(GRADE_MAKE) views-routed-top sdc-plane sdc-top

# Flat timing of both levels with extracted parasitics, every section met and the port registers within 5% of
# the period
grade-flat: grade-top
	$(GRADE_MAKE) flat-timing

# Sign-off of both levels; the bench runs read the cases generated in the fix tree
signoff-grade-plane: grade-plane
	$(MAKE) -f eco/cases.mk eco-cases ECO_TREE=$(FIX_TREE)
	$(call signoff_whole,kanoite_plane_$(GRADE))

signoff-grade-top: signoff-grade-plane grade-top
	$(call signoff_whole,kanoite_spr_$(GRADE))

signoff-grade: signoff-grade-top grade-checks

# Hand-off views of both levels, with the grade's flat timing
handoff-grade: grade-views
	$(GRADE_MAKE) handoff

# The project's own checks on the grade's layouts
# The reset runs and the weight streams run on the fix tree, whose sources the grade builds, with the bench clock
# at the grade's period.
GRADE_BENCH_PERIOD := 0.8333

grade-checks: grade-checks-layout grade-checks-signoff

# The checks that read the grade's sign-off runs, and the fix tree's reset runs and weight streams
grade-checks-signoff:
	$(GRADE_MAKE) check-ir-spread check-ir-spread-negative clock-report
	$(MAKE) fix-reset-runs check-fix-weights BENCH_PERIOD=$(GRADE_BENCH_PERIOD) PERIOD_NS=$(GRADE_BENCH_PERIOD)

# The checks that read the layouts alone, which can run beside the sign-off runs
grade-checks-layout: grade-flat
	$(GRADE_MAKE) scan-shift check-slvt-routed check-slvt-routed-negative equiv-plane check-clock-negative
	$(MAKE) check-footprint-plane check-footprint-top check-footprint-negative check-spares-grade

# Early sign-off check of both grade levels for CI: the plane placed, with its taps, and the top's synthesized
# netlist against the placed plane's views
check-early-grade: fix-tree
	$(GRADE_MAKE) place-plane views-plane synth-top
	$(SIGNOFF) run signoff/kanoite_plane_$(GRADE).toml -j $(SIGNOFF_THREADS) \
	    --early $(GRADE_PLANE)/detailplace/kanoite_plane.def --out build/signoff/early_kanoite_plane_$(GRADE)
	$(SIGNOFF) run signoff/kanoite_spr_$(GRADE).toml -j $(SIGNOFF_THREADS) -D plane_views=$(GRADE_PLANE)/views \
	    --early $(GRADE_TOP)/synth/kanoite_spr.v --out build/signoff/early_kanoite_spr_$(GRADE)

# Pictures of the grade's routed plane and top, committed with the run records
.PHONY: grade-pictures
grade-pictures:
	$(PICTURE_PYTHON) scripts/picture.py --def $(GRADE_PLANE)/final/kanoite_plane.def \
	    --out runs/grade_1200_plane.png --width 640
	$(PICTURE_PYTHON) scripts/picture.py --def $(GRADE_TOP)/final/kanoite_spr.def \
	    --block-lef $(GRADE_PLANE_VIEWS)/kanoite_plane.lef --block-def $(GRADE_PLANE)/final/kanoite_plane.def \
	    --out runs/grade_1200_top.png --width 640
