# Footprint of the 1.2 GHz speed grade against release 1.2
#
# The grade must drop into the released chip floorplan. scripts/check_floorplan.py --compare checks each of the
# grade's layouts against the released layout of the same level and stage: the outline (with the notch at the
# top), every signal pin (name, direction, layer, shape, place, orientation and status; the VDD/VSS pins are left
# out, as the grade's straps may be denser), every macro and plane copy (name, master, place, orientation and
# status), and the signal wiring's layers (nothing above the released top layer, M6 in the plane, M7 at the top).
# The level's own floorplan checks run on the same layout with the grade's settings.
#
# The plane's utilization bar (53% placed, within two points) holds for the placed layout: the final one counts
# its fillers as cells, so the plane is checked placed (every check) and final (every check but utilization).
#
# These targets only read layouts. They name no layout as a prerequisite, so that no stage of the released build
# or of the grade is rebuilt from here; a missing file fails the check. Every path is a variable.

FOOTPRINT_CHECK ?= $(or $(PYTHON),python3) scripts/check_floorplan.py
FOOTPRINT_GRADE ?= build/grade_1200
FOOTPRINT_PLANE_SETTINGS ?= flow/kanoite_plane_1200/settings.tcl
FOOTPRINT_TOP_SETTINGS ?= flow/kanoite_spr_1200/settings.tcl

# The grade's layouts and its plane's abstract, which the top's checks read
FOOTPRINT_PLANE_DEF ?= $(FOOTPRINT_GRADE)/kanoite_plane/final/kanoite_plane.def
FOOTPRINT_PLANE_PLACED_DEF ?= $(FOOTPRINT_GRADE)/kanoite_plane/detailplace/kanoite_plane.def
FOOTPRINT_TOP_DEF ?= $(FOOTPRINT_GRADE)/kanoite_spr/final/kanoite_spr.def
FOOTPRINT_BLOCK_LEF ?= $(FOOTPRINT_GRADE)/kanoite_plane/views_route/kanoite_plane.lef

# The released layouts of the same stages
FOOTPRINT_RELEASED_PLANE_DEF ?= build/kanoite_plane/final/kanoite_plane.def
FOOTPRINT_RELEASED_PLANE_PLACED_DEF ?= build/kanoite_plane/detailplace/kanoite_plane.def
FOOTPRINT_RELEASED_TOP_DEF ?= build/kanoite_spr/final/kanoite_spr.def

# Broken copies of the negative test
FOOTPRINT_NEGATIVE ?= $(FOOTPRINT_GRADE)/footprint_negative

.PHONY: check-footprint check-footprint-plane check-footprint-top check-footprint-negative

check-footprint: check-footprint-plane check-footprint-top check-footprint-negative

check-footprint-plane:
	$(FOOTPRINT_CHECK) --level kanoite_plane --settings $(FOOTPRINT_PLANE_SETTINGS) \
	    --def $(FOOTPRINT_PLANE_PLACED_DEF) --compare $(FOOTPRINT_RELEASED_PLANE_PLACED_DEF)
	$(FOOTPRINT_CHECK) --level kanoite_plane --settings $(FOOTPRINT_PLANE_SETTINGS) \
	    --def $(FOOTPRINT_PLANE_DEF) --compare $(FOOTPRINT_RELEASED_PLANE_DEF) --skip utilization:plane

check-footprint-top:
	$(FOOTPRINT_CHECK) --level kanoite_spr --settings $(FOOTPRINT_TOP_SETTINGS) --block-lef $(FOOTPRINT_BLOCK_LEF) \
	    --def $(FOOTPRINT_TOP_DEF) --compare $(FOOTPRINT_RELEASED_TOP_DEF)

# A copy with one macro a site east and one with one signal pin a track along its edge must each fail the
# comparison in the check named for it (footprint:macros, footprint:pins), which the grade's layout passes
check-footprint-negative:
	$(FOOTPRINT_CHECK) --level kanoite_plane --settings $(FOOTPRINT_PLANE_SETTINGS) \
	    --def $(FOOTPRINT_PLANE_DEF) --compare $(FOOTPRINT_RELEASED_PLANE_DEF) --skip utilization:plane \
	    --negative $(FOOTPRINT_NEGATIVE)/kanoite_plane
	$(FOOTPRINT_CHECK) --level kanoite_spr --settings $(FOOTPRINT_TOP_SETTINGS) --block-lef $(FOOTPRINT_BLOCK_LEF) \
	    --def $(FOOTPRINT_TOP_DEF) --compare $(FOOTPRINT_RELEASED_TOP_DEF) --negative $(FOOTPRINT_NEGATIVE)/kanoite_spr

# Footprint of this build against release 1.3
# The released plane and top are built again from the release commit in a folder of their own, and the frozen
# build's layouts must keep their outline, notch, pins, macros and wiring layers. The ECO levels keep the frozen
# footprint (their own checks compare the ECO plane's abstract with the frozen one), and the grade's layouts are
# compared with the frozen build's by check-footprint.
FOOTPRINT_BASE_COMMIT ?= 4dec6be
FOOTPRINT_BASE ?= build/release_1.3
FOOTPRINT_BASE_BUILD := $(FOOTPRINT_BASE)/tree/build

.PHONY: footprint-base check-footprint-release

$(FOOTPRINT_BASE)/tree/Makefile:
	@rm -rf $(FOOTPRINT_BASE)/tree && mkdir -p $(FOOTPRINT_BASE)/tree
	git archive $(FOOTPRINT_BASE_COMMIT) | tar -x -C $(FOOTPRINT_BASE)/tree

footprint-base: $(FOOTPRINT_BASE)/tree/Makefile
	$(MAKE) --no-print-directory -C $(FOOTPRINT_BASE)/tree gds-top FLOW_THREADS=$(FLOW_THREADS)

check-footprint-release: footprint-base
	$(MAKE) --no-print-directory check-footprint-plane check-footprint-top \
	    FOOTPRINT_PLANE_SETTINGS=flow/kanoite_plane/settings.tcl FOOTPRINT_TOP_SETTINGS=flow/kanoite_spr/settings.tcl \
	    FOOTPRINT_PLANE_DEF=build/kanoite_plane/final/kanoite_plane.def \
	    FOOTPRINT_PLANE_PLACED_DEF=build/kanoite_plane/detailplace/kanoite_plane.def \
	    FOOTPRINT_TOP_DEF=build/kanoite_spr/final/kanoite_spr.def \
	    FOOTPRINT_BLOCK_LEF=build/kanoite_plane/views_route/kanoite_plane.lef \
	    FOOTPRINT_RELEASED_PLANE_DEF=$(FOOTPRINT_BASE_BUILD)/kanoite_plane/final/kanoite_plane.def \
	    FOOTPRINT_RELEASED_PLANE_PLACED_DEF=$(FOOTPRINT_BASE_BUILD)/kanoite_plane/detailplace/kanoite_plane.def \
	    FOOTPRINT_RELEASED_TOP_DEF=$(FOOTPRINT_BASE_BUILD)/kanoite_spr/final/kanoite_spr.def
