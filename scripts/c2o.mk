# Clock-to-output of the spine registers that drive plane pins

# Read after flow/grade.mk, whose make line the grade's rule uses.
ifndef GRADE_MAKE
$(error scripts/c2o.mk must be read after flow/grade.mk)
endif

# Least clock-to-output at FF (ps) that the plane's constraints assume on their spine_registered pins. The
# registers there are SDFHx1_ASAP7_75t_R flops, whose CLK to QN fall in the FF Liberty table is 32.86 ps at the
# least input slew (5 ps) and the lightest plane pin with no wire (0.625 fF), extrapolated from the first two load
# points. The early derate of 0.95 makes that 31.2 ps. Less the 30 ps that the top's tree allows between the
# spine's registers and a plane's, the least input delay is 1.2 ps, which the constraints round down to 1.0 ps.
# That 1.0 ps plus the 30 ps is the figure held here.
C2O_LEAST ?= 31.0

# The negative run raises the figure well above what a routed top gives.
C2O_NEGATIVE_LEAST ?= 60.0

# Released top with the plane's routed views, unless the ECO or grade rule below names other folders
C2O_TOP_BUILD ?= $(TOP_BUILD)
C2O_PLANE_VIEWS ?= $(TOP_PLANE_VIEWS)
C2O_DIR ?= $(C2O_TOP_BUILD)/c2o
C2O_NEGATIVE_DIR ?= $(C2O_DIR)_negative
C2O_THREADS ?= 4
C2O_SECTIONS := pins,registers,least clock-to-output,10 least,per copy,least path,verdict

C2O_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(C2O_THREADS) \
    C2O_TOP_NETLIST=$(C2O_TOP_BUILD)/final/kanoite_spr.v C2O_TOP_SPEF=$(C2O_TOP_BUILD)/final/kanoite_spr.spef \
    C2O_PLANE_LIB=$(C2O_PLANE_VIEWS)/kanoite_plane_FF.lib C2O_PLANE_NETLIST=$(C2O_PLANE_VIEWS)/kanoite_plane.v \
    C2O_SDC=constraints/kanoite_spr.sdc C2O_PLANE_SDC=constraints/kanoite_plane.sdc

# One session: folder, assumed figure. The inputs are not made here, and a missing one stops the session.
# The exit status is kept in the folder, so that the rule can read the report whichever way the session ended.
define c2o_session
	@rm -rf $(1) && mkdir -p $(1)
	@echo "c2o: $(C2O_TOP_BUILD) with $(C2O_PLANE_VIEWS), assumed least $(2) ps"
	@$(C2O_ENV) C2O_OUT=$(1) C2O_LEAST=$(2) $(PNR) scripts/clock_to_output.tcl > $(1)/c2o.log 2>&1; \
	    echo $$? > $(1)/status; \
	    grep -h '^c2o: ' $(1)/c2o.log | head -n 40
endef

# Every section of one report, four copies and the pin count that the session found: folder, rule name
define c2o_report_check
	@report=$(1)/c2o.rpt; missing=0; sections='$(C2O_SECTIONS)'; \
	test -s $$report || { tail -n 5 $(1)/c2o.log; echo "$(2): FAIL, no report in $(1)"; exit 1; }; \
	IFS=,; for section in $$sections; do \
	    grep -qx "==== $$section" $$report || { echo "$(2): no section '$$section' in $$report"; missing=$$((missing + 1)); }; \
	done; unset IFS; \
	test $$missing = 0 || { echo "$(2): FAIL, $$missing sections missing"; exit 1; }; \
	copies=$$(sed -n '/^==== pins$$/,/^$$/p' $$report | grep -c '^u_plane[0-9] '); \
	read pins expected <<< "$$(sed -n '/^==== pins$$/,/^$$/s/^all  *\([0-9]*\)  *\([0-9]*\)$$/\1 \2/p' $$report)"; \
	test "$$copies" = 4 || { echo "$(2): FAIL, $$copies copies reported, not 4"; exit 1; }; \
	test -n "$$pins" && test "$$pins" -gt 0 && test "$$pins" = "$$expected" \
	    || { echo "$(2): FAIL, $${pins:-no} pins timed against $${expected:-no} expected"; exit 1; }; \
	echo "$(2): report complete, $$pins pins in 4 copies"
endef

.PHONY: check-c2o check-c2o-negative check-c2o-eco check-c2o-grade

# Checks of each build
# The rules make none of their inputs, so each check follows the target that builds its top, as flat-timing does.
own-checks: check-c2o check-c2o-negative
eco-checks: check-c2o-eco
grade-checks-layout: check-c2o-grade

check-c2o:
	$(call c2o_session,$(C2O_DIR),$(C2O_LEAST))
	$(call c2o_report_check,$(C2O_DIR),check-c2o)
	@test "$$(cat $(C2O_DIR)/status)" = 0 && grep -q '^PASS ' $(C2O_DIR)/c2o.rpt \
	    || { sed -n '/^==== verdict$$/,$$p' $(C2O_DIR)/c2o.rpt | head -n 20; tail -n 3 $(C2O_DIR)/c2o.log; \
	         echo "check-c2o: FAIL, see $(C2O_DIR)/c2o.rpt"; exit 1; }
	@echo "check-c2o: PASS, $$(grep '^PASS ' $(C2O_DIR)/c2o.rpt | cut -c6-), see $(C2O_DIR)/c2o.rpt"

# The same check with the figure raised must fail on the figure, with a complete report.
check-c2o-negative:
	$(call c2o_session,$(C2O_NEGATIVE_DIR),$(C2O_NEGATIVE_LEAST))
	@test "$$(cat $(C2O_NEGATIVE_DIR)/status)" != 0 \
	    || { echo "check-c2o-negative: FAIL, the check passed at $(C2O_NEGATIVE_LEAST) ps"; exit 1; }
	$(call c2o_report_check,$(C2O_NEGATIVE_DIR),check-c2o-negative)
	@grep '^FAIL [0-9]* of [0-9]* pins below the assumed $(C2O_NEGATIVE_LEAST) ps$$' $(C2O_NEGATIVE_DIR)/c2o.rpt \
	    || { sed -n '/^==== verdict$$/,$$p' $(C2O_NEGATIVE_DIR)/c2o.rpt | head -n 20; \
	         echo "check-c2o-negative: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-c2o-negative: PASS, the check failed on the raised figure as expected"

# ECO top with the ECO plane's views, and the grade's top by the grade's make line
check-c2o-eco:
	$(MAKE) --no-print-directory check-c2o C2O_TOP_BUILD=$(ECO_TOP) C2O_PLANE_VIEWS=$(ECO_PLANE_VIEWS)

check-c2o-grade:
	$(GRADE_MAKE) check-c2o
