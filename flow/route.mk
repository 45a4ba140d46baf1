# Clock tree, routing and hand-off of both levels

# Read after flow/flow.mk, whose run_stage, write_stamp and flow_script these rules use.

ROUTE_THREADS ?= $(FLOW_THREADS)
CTS_ARGS ?=
ROUTE_LAYER_ADJUSTMENT ?= 0.0
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_ALLOW_EMPTY ?= fakeregfile_.*

ROUTE_ENV := FLOW_THREADS=$(ROUTE_THREADS) CTS_ARGS="$(CTS_ARGS)" ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT)

# ASAP7 views for the GDS merge
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MERGE_GDS := $(foreach tag,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_MERGE = $(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)'

ROUTE_STAGES := cts globalroute detailroute routefix final
stage_tcl.cts := cts
stage_tcl.globalroute := global_route
stage_tcl.detailroute := detail_route
stage_tcl.routefix := route_fix
stage_tcl.final := finish
previous.cts := detailplace
previous.globalroute := cts
previous.detailroute := globalroute
previous.routefix := detailroute
previous.final := routefix
helpers.cts := flow/common/post_cts.tcl flow/common/clock_plan.tcl

# Route stage rules of a level: name, short name, build folder, extra environment, inputs of every stage.
# Like the placement stages, each reruns when the content of its inputs or settings changes.
define route_rules
$(foreach stage,$(ROUTE_STAGES),
$(3)/$(stage)/inputs.stamp: $(3)/$(previous.$(stage))/$(1).odb $(5) $(call flow_script,$(1),$(stage_tcl.$(stage))) \
    $(helpers.$(stage)) flow-inputs
	$$(call write_stamp,$$@,$$^,$(4) $(subst ",,$(ROUTE_ENV)))

$(3)/$(stage)/$(1).odb: $(3)/$(stage)/inputs.stamp
	$$(call run_stage,$(1),$(3),$(stage),$(call flow_script,$(1),$(stage_tcl.$(stage))),$(4) $(ROUTE_ENV))
)

$(3)/final/$(1).def $(3)/final/$(1).v $(3)/final/$(1).spef: $(3)/final/$(1).odb

.PHONY: cts-$(2) route-$(2) final-$(2) gds-$(2)
cts-$(2): $(3)/cts/$(1).odb
route-$(2): $(3)/detailroute/$(1).odb
final-$(2): $(3)/final/$(1).odb
gds-$(2): $(3)/final/$(1).gds
endef

TOP_ROUTE_INPUTS := $(TOP_INPUTS) $(TOP_PLANE_VIEWS)/kanoite_plane_FF.lib $(TOP_PLANE_VIEWS)/kanoite_plane_TT.lib

$(eval $(call route_rules,kanoite_plane,plane,$(PLANE_BUILD),,$(PLANE_INPUTS)))
$(eval $(call route_rules,kanoite_spr,top,$(TOP_BUILD),FLOW_PLANE_VIEWS=$(TOP_PLANE_VIEWS),$(TOP_ROUTE_INPUTS)))

# Layout of the cells under the routed DEF; the register files have no GDS and stay empty cells
# The GDS also names the database, whose rule has a recipe: the DEF's has none, so make would not see a DEF that
# the final stage wrote anew in the same run, and kept a stale GDS until the next run.
$(PLANE_BUILD)/final/kanoite_plane.gds: $(PLANE_BUILD)/final/kanoite_plane.odb $(PLANE_BUILD)/final/kanoite_plane.def \
    scripts/gds_merge.py
	$(GDS_MERGE) --def $(PLANE_BUILD)/final/kanoite_plane.def $(addprefix --lef ,$(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef) \
	    $(addprefix --gds ,$(MERGE_GDS)) --out $@ > $(PLANE_BUILD)/final/gds_merge.log 2>&1 \
	    || { cat $(PLANE_BUILD)/final/gds_merge.log; exit 1; }
	@cat $(PLANE_BUILD)/final/gds_merge.log

# The top takes the plane's own GDS under its abstract; the cell libraries come first, so that the plane's
# copies of the cells add nothing to them.
$(TOP_BUILD)/final/kanoite_spr.gds: $(TOP_BUILD)/final/kanoite_spr.odb $(TOP_BUILD)/final/kanoite_spr.def \
    $(PLANE_BUILD)/final/kanoite_plane.gds \
    $(TOP_PLANE_VIEWS)/kanoite_plane.lef scripts/gds_merge.py
	$(GDS_MERGE) --def $(TOP_BUILD)/final/kanoite_spr.def $(addprefix --lef ,$(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
	    $(TOP_PLANE_VIEWS)/kanoite_plane.lef) $(addprefix --gds ,$(MERGE_GDS) $(PLANE_BUILD)/final/kanoite_plane.gds) \
	    --out $@ > $(TOP_BUILD)/final/gds_merge.log 2>&1 || { cat $(TOP_BUILD)/final/gds_merge.log; exit 1; }
	@cat $(TOP_BUILD)/final/gds_merge.log

# Views of the routed plane, one corner a session, by the plane's own views script.
# That script reads the database of its build folder's detailplace stage, so the final database is staged
# there, and it reads the constraints without set_driving_cell. The constraints get the built tree, so
# that the clock is propagated in the timing views.
$(PLANE_ROUTE_VIEWS)/detailplace/kanoite_plane.odb: $(PLANE_BUILD)/final/kanoite_plane.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(PLANE_ROUTE_VIEWS)/kanoite_plane_routed.sdc: constraints/kanoite_plane.sdc
	@mkdir -p $(dir $@)
	{ echo 'set ::clock_tree_built 1'; cat $<; } > $@

ROUTED_VIEWS_ENV = FLOW_THREADS=$(ROUTE_THREADS) FLOW_VIEWS=$(PLANE_ROUTE_VIEWS) \
    FLOW_SDC=$(PLANE_ROUTE_VIEWS)/kanoite_plane_routed.sdc FLOW_SPEF=$(PLANE_BUILD)/final/kanoite_plane.spef

$(PLANE_ROUTE_VIEWS)/kanoite_plane.lef $(PLANE_ROUTE_VIEWS)/kanoite_plane_SS.lib &: \
    $(PLANE_ROUTE_VIEWS)/detailplace/kanoite_plane.odb $(PLANE_ROUTE_VIEWS)/kanoite_plane_routed.sdc \
    $(PLANE_BUILD)/final/kanoite_plane.spef flow/kanoite_plane/views.tcl
	$(call run_stage,kanoite_plane,$(PLANE_ROUTE_VIEWS),views_ss,flow/kanoite_plane/views.tcl,$(ROUTED_VIEWS_ENV) FLOW_CORNER=SS)

$(PLANE_ROUTE_VIEWS)/kanoite_plane_TT.lib: $(PLANE_ROUTE_VIEWS)/kanoite_plane_SS.lib
	$(call run_stage,kanoite_plane,$(PLANE_ROUTE_VIEWS),views_tt,flow/kanoite_plane/views.tcl,$(ROUTED_VIEWS_ENV) FLOW_CORNER=TT)

$(PLANE_ROUTE_VIEWS)/kanoite_plane_FF.lib: $(PLANE_ROUTE_VIEWS)/kanoite_plane_TT.lib
	$(call run_stage,kanoite_plane,$(PLANE_ROUTE_VIEWS),views_ff,flow/kanoite_plane/views.tcl,$(ROUTED_VIEWS_ENV) FLOW_CORNER=FF)

$(PLANE_ROUTE_VIEWS)/kanoite_plane.v: $(PLANE_BUILD)/final/kanoite_plane.v
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: views-routed-plane
views-routed-plane: $(PLANE_ROUTE_VIEWS)/kanoite_plane.lef $(PLANE_ROUTE_VIEWS)/kanoite_plane_SS.lib \
    $(PLANE_ROUTE_VIEWS)/kanoite_plane_TT.lib $(PLANE_ROUTE_VIEWS)/kanoite_plane_FF.lib \
    $(PLANE_ROUTE_VIEWS)/kanoite_plane.v

# Views of the routed top, one corner a session: top build folder, views folder, plane views folder.
# They are timed from the final database and its parasitics, with the planes by their routed views, and read
# the constraints behind the built tree and without set_driving_cell, as the plane's do. The sessions share
# one filtered copy of the constraints, so they run one after another.
TOP_VIEWS ?= $(TOP_BUILD)/views

define top_view_rules
$(2)/kanoite_spr_routed.sdc: constraints/kanoite_spr.sdc
	@mkdir -p $$(dir $$@)
	{ echo 'set ::clock_tree_built 1'; cat $$<; } > $$@

$(2)/kanoite_spr.lef $(2)/kanoite_spr_SS.lib &: $(1)/final/kanoite_spr.odb $(1)/final/kanoite_spr.spef \
    $(2)/kanoite_spr_routed.sdc $(3)/kanoite_plane_SS.lib flow/kanoite_spr/views.tcl
	$$(call run_stage,kanoite_spr,$(2),views_ss,flow/kanoite_spr/views.tcl,FLOW_THREADS=$(ROUTE_THREADS) \
	    FLOW_VIEWS=$(2) FLOW_FINAL=$(1)/final FLOW_SDC=$(2)/kanoite_spr_routed.sdc FLOW_PLANE_VIEWS=$(3) FLOW_CORNER=SS)
	@grep -h '^flow: .*\(view holds\|inputs without\|abstract lists\)' $(2)/views_ss/views_ss.log

$(2)/kanoite_spr_TT.lib: $(2)/kanoite_spr_SS.lib $(3)/kanoite_plane_TT.lib
	$$(call run_stage,kanoite_spr,$(2),views_tt,flow/kanoite_spr/views.tcl,FLOW_THREADS=$(ROUTE_THREADS) \
	    FLOW_VIEWS=$(2) FLOW_FINAL=$(1)/final FLOW_SDC=$(2)/kanoite_spr_routed.sdc FLOW_PLANE_VIEWS=$(3) FLOW_CORNER=TT)
	@grep -h '^flow: .*view holds' $(2)/views_tt/views_tt.log

$(2)/kanoite_spr_FF.lib: $(2)/kanoite_spr_TT.lib $(3)/kanoite_plane_FF.lib
	$$(call run_stage,kanoite_spr,$(2),views_ff,flow/kanoite_spr/views.tcl,FLOW_THREADS=$(ROUTE_THREADS) \
	    FLOW_VIEWS=$(2) FLOW_FINAL=$(1)/final FLOW_SDC=$(2)/kanoite_spr_routed.sdc FLOW_PLANE_VIEWS=$(3) FLOW_CORNER=FF)
	@grep -h '^flow: .*view holds' $(2)/views_ff/views_ff.log
endef

$(eval $(call top_view_rules,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_PLANE_VIEWS)))

.PHONY: views-routed-top
views-routed-top: $(TOP_VIEWS)/kanoite_spr.lef $(addprefix $(TOP_VIEWS)/kanoite_spr_,SS.lib TT.lib FF.lib)

# Stand-alone constraints of a routed level, one file a mode: level, build folder, output folder, and for the
# top the plane views folder. The first session reads the level's constraints behind the built tree and writes
# them out with every value resolved, a second reads that file back, and the check compares their worst slacks
# at SS. The file is written in the first session's folder and copied out only once the check passes.
SDC_MODES := func shift

define sdc_rules
$(foreach mode,$(SDC_MODES),
$(3)/$(1)_$(mode).sdc: $(2)/final/$(1).odb $(2)/final/$(1).spef constraints/$(1).sdc scripts/standalone_sdc.tcl \
    scripts/check_sdc.py $(if $(4),$(4)/kanoite_plane_SS.lib)
	$$(call run_stage,$(1),$(3),sdc_$(mode),scripts/standalone_sdc.tcl,FLOW_THREADS=$(ROUTE_THREADS) FLOW_CORNER=SS \
	    SIGNOFF_MODE=$(mode) SDC_FINAL=$(2)/final SDC_OUT=$(3)/sdc_$(mode)/$(1)_$(mode).sdc $(if $(4),FLOW_PLANE_VIEWS=$(4)))
	$$(call run_stage,$(1),$(3),sdc_$(mode)_check,scripts/standalone_sdc.tcl,FLOW_THREADS=$(ROUTE_THREADS) \
	    FLOW_CORNER=SS SIGNOFF_MODE=$(mode) SDC_CHECK=1 SDC_FINAL=$(2)/final SDC_OUT=$(3)/sdc_$(mode)/$(1)_$(mode).sdc \
	    $(if $(4),FLOW_PLANE_VIEWS=$(4)))
	$(PYTHON) scripts/check_sdc.py $(3)/sdc_$(mode)/$(1)_$(mode).sdc --original $(3)/sdc_$(mode)/sdc_$(mode).log \
	    --written $(3)/sdc_$(mode)_check/sdc_$(mode)_check.log
	cp $(3)/sdc_$(mode)/$(1)_$(mode).sdc $$@
)
endef

$(eval $(call sdc_rules,kanoite_plane,$(PLANE_BUILD),$(PLANE_ROUTE_VIEWS)))
$(eval $(call sdc_rules,kanoite_spr,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_PLANE_VIEWS)))

.PHONY: sdc-plane sdc-top
sdc-plane: $(foreach mode,$(SDC_MODES),$(PLANE_ROUTE_VIEWS)/kanoite_plane_$(mode).sdc)
sdc-top: $(foreach mode,$(SDC_MODES),$(TOP_VIEWS)/kanoite_spr_$(mode).sdc)

# The SDC check must fail on a written file that sources a helper and has lost its clock uncertainty, and the
# budget summary on the project's constraints, whose delays are Tcl words.
SDC_NEGATIVE_DIR ?= $(PLANE_ROUTE_VIEWS)/sdc_negative

.PHONY: check-sdc-negative
check-sdc-negative: $(PLANE_ROUTE_VIEWS)/kanoite_plane_func.sdc
	@rm -rf $(SDC_NEGATIVE_DIR) && mkdir -p $(SDC_NEGATIVE_DIR)/sdc_func
	@{ echo 'source /opt/signoff/sdc.tcl'; grep -v '^set_clock_uncertainty' $<; } \
	    > $(SDC_NEGATIVE_DIR)/sdc_func/kanoite_plane_func.sdc
	cp $(PLANE_ROUTE_VIEWS)/sdc_func/sdc_func.log $(SDC_NEGATIVE_DIR)/sdc_func/
	$(call run_stage,kanoite_plane,$(SDC_NEGATIVE_DIR),sdc_func_check,scripts/standalone_sdc.tcl,FLOW_THREADS=$(ROUTE_THREADS) \
	    FLOW_CORNER=SS SIGNOFF_MODE=func SDC_CHECK=1 SDC_FINAL=$(PLANE_BUILD)/final \
	    SDC_OUT=$(SDC_NEGATIVE_DIR)/sdc_func/kanoite_plane_func.sdc)
	@if $(PYTHON) scripts/check_sdc.py $(SDC_NEGATIVE_DIR)/sdc_func/kanoite_plane_func.sdc \
	    --original $(SDC_NEGATIVE_DIR)/sdc_func/sdc_func.log --written $(SDC_NEGATIVE_DIR)/sdc_func_check/sdc_func_check.log \
	    > $(SDC_NEGATIVE_DIR)/check.out; then \
	    cat $(SDC_NEGATIVE_DIR)/check.out; echo "check-sdc-negative: FAIL, the check passed a broken file"; exit 1; \
	fi; \
	cat $(SDC_NEGATIVE_DIR)/check.out; \
	grep -q 'sources a file' $(SDC_NEGATIVE_DIR)/check.out && grep -q 'worst setup moved' $(SDC_NEGATIVE_DIR)/check.out \
	    && grep -q 'worst hold moved' $(SDC_NEGATIVE_DIR)/check.out \
	    || { echo "check-sdc-negative: FAIL, the check failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/budgets.py constraints/kanoite_plane.sdc -o $(SDC_NEGATIVE_DIR)/budgets.txt \
	    > $(SDC_NEGATIVE_DIR)/budgets.out; then \
	    echo "check-sdc-negative: FAIL, the budget summary read the project's constraints"; exit 1; \
	fi; \
	cat $(SDC_NEGATIVE_DIR)/budgets.out; grep -q 'unparsed delay' $(SDC_NEGATIVE_DIR)/budgets.out \
	    || { echo "check-sdc-negative: FAIL, the budget summary failed for another reason"; exit 1; }
	@echo "check-sdc-negative: PASS, both checks failed as expected"

# Flat timing of the routed top with the four plane copies, one session for each mode and corner.
# The inputs are not made here: a missing netlist, SPEF or DEF stops the run. Each session writes eleven
# lines for the whole design and then eight for the plane copies, the spine into each copy and the paths inside
# it, 76 in all. The func sessions also write the clock arrival at the port registers, one line for each group
# and corner in clock.txt.
FLAT_DIR ?= $(TOP_BUILD)/flat
FLAT_PLANE_NETLIST ?= $(PLANE_BUILD)/final/kanoite_plane.v
FLAT_PLANE_SPEF ?= $(PLANE_BUILD)/final/kanoite_plane.spef
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/kanoite_spr.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final/kanoite_spr.spef
FLAT_TOP_DEF ?= $(TOP_BUILD)/final/kanoite_spr.def
FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(ROUTE_THREADS) FLAT_SDC=constraints/kanoite_spr.sdc \
    FLAT_PLANE_NETLIST=$(FLAT_PLANE_NETLIST) FLAT_PLANE_SPEF=$(FLAT_PLANE_SPEF) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF)
FLAT_CLOCK_GROUPS := all flip-flops,top inputs,top outputs,spine side,plane side,port registers,port skew

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in SS FF; do \
	    for mode in func shift; do \
	        log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	        if $(FLAT_ENV) FLAT_OUT=$(FLAT_DIR) FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode $(PNR) scripts/flat_timing.tcl \
	            > $$log 2>&1 && test -s $(FLAT_DIR)/$${mode}_$$corner.summary; then \
	            grep -h '^flat_timing: ' $$log; \
	        else \
	            tail -n 5 $$log; echo "flat-timing: $$mode at $$corner failed, see $$log"; status=1; \
	        fi; \
	    done; \
	done; \
	cat $(FLAT_DIR)/*.summary > $(FLAT_DIR)/summary.txt 2>/dev/null; \
	sections=$$(wc -l < $(FLAT_DIR)/summary.txt); \
	test $$status = 0 && test $$sections = 76 || { echo "flat-timing: FAIL, $$sections of 76 sections reported"; exit 1; }; \
	negative=$$(awk '$$(NF-1) < 0' $(FLAT_DIR)/summary.txt | wc -l); \
	test $$negative = 0 || { echo "flat-timing: FAIL, $$negative of 76 sections with negative slack"; exit 1; }; \
	files=$$(ls $(FLAT_DIR)/*.clock 2>/dev/null | wc -l); \
	test $$files = 2 || { echo "flat-timing: FAIL, $$files of 2 clock files written"; exit 1; }; \
	cat $(FLAT_DIR)/func_SS.clock $(FLAT_DIR)/func_FF.clock > $(FLAT_DIR)/clock.txt; \
	missing=0; groups='$(FLAT_CLOCK_GROUPS)'; \
	for corner in SS FF; do \
	    IFS=,; for group in $$groups; do \
	        grep -q "^func  *$$corner  *$$group " $(FLAT_DIR)/clock.txt \
	            || { echo "flat-timing: no line for $$group at $$corner in clock.txt"; missing=$$((missing + 1)); }; \
	    done; unset IFS; \
	done; \
	test $$missing = 0 || { echo "flat-timing: FAIL, $$missing clock lines missing"; exit 1; }; \
	met=$$(grep -c 'port skew .*, 0 over$$' $(FLAT_DIR)/clock.txt); \
	test $$met = 2 || { echo "flat-timing: FAIL, port registers over the bar"; exit 1; }; \
	echo "flat-timing: PASS, 76 sections met, port registers within the bar, see $(FLAT_DIR)/summary.txt and clock.txt"

# The clock check must fail with the bar at 0 ps: one func session at SS, in a folder of its own.
FLAT_NEGATIVE_DIR ?= $(FLAT_DIR)_negative

.PHONY: flat-timing-negative
flat-timing-negative:
	@rm -rf $(FLAT_NEGATIVE_DIR) && mkdir -p $(FLAT_NEGATIVE_DIR)
	@log=$(FLAT_NEGATIVE_DIR)/func_SS.log; \
	if $(FLAT_ENV) FLAT_OUT=$(FLAT_NEGATIVE_DIR) FLAT_CORNER=SS SIGNOFF_MODE=func FLAT_CLOCK_BAR=0 $(PNR) \
	    scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "flat-timing-negative: FAIL, the session passed with the bar at 0 ps, see $$log"; exit 1; \
	fi; \
	grep -h '^flat_timing: .*port skew' $$log; \
	grep -h 'port registers over 0.0 ps' $$log \
	    || { tail -n 5 $$log; echo "flat-timing-negative: FAIL, the session failed for another reason, see $$log"; exit 1; }; \
	echo "flat-timing-negative: PASS, the clock check failed as expected"

# Picture of the routed top with the routed plane in each copy and its worst setup paths
.PHONY: picture-routed-top
picture-routed-top: $(TOP_BUILD)/final/kanoite_spr.odb
	$(PICTURE_PYTHON) scripts/picture.py --def $(TOP_BUILD)/final/kanoite_spr.def \
	    --block-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --block-def $(PLANE_BUILD)/final/kanoite_plane.def \
	    --paths $(TOP_BUILD)/final/reports/setup.rpt --out $(TOP_BUILD)/final/kanoite_spr.png
