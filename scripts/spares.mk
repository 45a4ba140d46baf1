# Spare cell checks and reports
#
# The placed levels get the spare checks with the rest of their floorplan checks (check-floorplan-plane and
# check-floorplan-top). The targets here run the spare checks alone on the later layouts, the final, ECO and
# 1.2 GHz grade ones, each with its level's settings, and write the spare report that goes with a hand-off.
# They only read layouts and name none as a prerequisite, so nothing is rebuilt from here, and a missing file
# fails the target.

SPARES_CHECK ?= $(or $(PYTHON),python3) scripts/check_floorplan.py --only spares
SPARE_REPORT ?= $(or $(PYTHON),python3) scripts/spare_report.py
SPARES_OUT ?= build/spares

# Settings of each level
SPARES_PLANE_SETTINGS ?= flow/kanoite_plane/settings.tcl
SPARES_TOP_SETTINGS ?= flow/kanoite_spr/settings.tcl
SPARES_GRADE_PLANE_SETTINGS ?= flow/kanoite_plane_1200/settings.tcl
SPARES_GRADE_TOP_SETTINGS ?= flow/kanoite_spr_1200/settings.tcl

.PHONY: check-spares check-spares-final check-spares-eco check-spares-grade spare-report spare-reports \
    spare-reports-eco

# One layout: make check-spares LEVEL=kanoite_plane DEF=... [SETTINGS=...] [BLOCK_LEF=...]
# The level's released settings are read unless SETTINGS names others. The top needs the plane's abstract.
check-spares:
	@test -n "$(LEVEL)" -a -n "$(DEF)" || { echo "check-spares: FAIL, give LEVEL and DEF"; exit 1; }
	$(SPARES_CHECK) --level $(LEVEL) --def $(DEF) $(if $(SETTINGS),--settings $(SETTINGS)) \
	    $(if $(BLOCK_LEF),--block-lef $(BLOCK_LEF))

# Routed layouts of the released build
check-spares-final:
	$(SPARES_CHECK) --level kanoite_plane --settings $(SPARES_PLANE_SETTINGS) --def $(PLANE_BUILD)/final/kanoite_plane.def
	$(SPARES_CHECK) --level kanoite_spr --settings $(SPARES_TOP_SETTINGS) --def $(TOP_BUILD)/final/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef

# The ECO build keeps the released levels' settings, and its top reads the ECO plane's abstract
check-spares-eco:
	$(SPARES_CHECK) --level kanoite_plane --settings $(SPARES_PLANE_SETTINGS) --def $(ECO_PLANE)/final/kanoite_plane.def
	$(SPARES_CHECK) --level kanoite_spr --settings $(SPARES_TOP_SETTINGS) --def $(ECO_TOP)/final/kanoite_spr.def \
	    --block-lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef

# The grade's routed layouts with the grade's settings
check-spares-grade:
	$(SPARES_CHECK) --level kanoite_plane --settings $(SPARES_GRADE_PLANE_SETTINGS) \
	    --def $(GRADE_PLANE)/final/kanoite_plane.def
	$(SPARES_CHECK) --level kanoite_spr --settings $(SPARES_GRADE_TOP_SETTINGS) --def $(GRADE_TOP)/final/kanoite_spr.def \
	    --block-lef $(GRADE_PLANE_VIEWS)/kanoite_plane.lef

# One report: make spare-report DEF=... OUT=... [BLOCK_LEF=...] [BEFORE=...]
# With BEFORE, an earlier layout of the same level, the report also lists the spares used or moved since then.
spare-report:
	@test -n "$(DEF)" -a -n "$(OUT)" || { echo "spare-report: FAIL, give DEF and OUT"; exit 1; }
	$(SPARE_REPORT) --def $(DEF) --out $(OUT) $(if $(BLOCK_LEF),--block-lef $(BLOCK_LEF)) \
	    $(if $(BEFORE),--compare $(BEFORE))

# Reports of the released routed levels
spare-reports:
	$(SPARE_REPORT) --def $(PLANE_BUILD)/final/kanoite_plane.def --out $(SPARES_OUT)/kanoite_plane.txt
	$(SPARE_REPORT) --def $(TOP_BUILD)/final/kanoite_spr.def --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef \
	    --out $(SPARES_OUT)/kanoite_spr.txt

# Reports of the ECO levels, each against the released level, so that any spare that the ECO took is listed
spare-reports-eco:
	$(SPARE_REPORT) --def $(ECO_PLANE)/final/kanoite_plane.def --compare $(PLANE_BUILD)/final/kanoite_plane.def \
	    --out $(SPARES_OUT)/kanoite_plane_eco.txt
	$(SPARE_REPORT) --def $(ECO_TOP)/final/kanoite_spr.def --compare $(TOP_BUILD)/final/kanoite_spr.def \
	    --block-lef $(ECO_PLANE_VIEWS)/kanoite_plane.lef --out $(SPARES_OUT)/kanoite_spr_eco.txt
