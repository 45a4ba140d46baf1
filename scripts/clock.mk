# Clock and hold-cell report of the routed levels

# Read after eco/eco.mk, whose build folders these rules name.
ifndef ECO_PLANE
$(error scripts/clock.mk must be read after eco/eco.mk)
endif

CLOCK_REPORT_DIR ?= build/clock_report
CLOCK_THREADS ?= 4
CLOCK_LEFS = $(CELL_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# Frozen build
CLOCK_PLANE_BUILD ?= $(PLANE_BUILD)
CLOCK_TOP_BUILD ?= $(TOP_BUILD)
CLOCK_PLANE_VIEWS ?= $(PLANE_ROUTE_VIEWS)
CLOCK_PLANE_SIGNOFF ?= build/signoff/kanoite_plane
CLOCK_TOP_SIGNOFF ?= build/signoff/kanoite_spr
CLOCK_OUT ?= $(CLOCK_REPORT_DIR)/frozen
CLOCK_NAME ?= frozen

# ECO build
CLOCK_ECO_PLANE_BUILD ?= $(ECO_PLANE)
CLOCK_ECO_TOP_BUILD ?= $(ECO_TOP)
CLOCK_ECO_PLANE_VIEWS ?= $(ECO_PLANE_VIEWS)
CLOCK_ECO_PLANE_SIGNOFF ?= build/signoff/kanoite_plane_eco
CLOCK_ECO_TOP_SIGNOFF ?= build/signoff/kanoite_spr_eco
CLOCK_ECO_OUT ?= $(CLOCK_REPORT_DIR)/eco

CLOCK_NEGATIVE_OUT ?= $(CLOCK_REPORT_DIR)/negative

# Arrival sessions of one build, one for each level and corner: plane build, top build, plane views, out folder
# A session loads one corner only, since a session with several gives wrong latencies. The FF session also writes
# the hold path through the last cell of each hold chain.
define clock_arrivals
	@mkdir -p $(4)/arrivals && rm -f $(4)/arrivals/*_paths.tsv
	@for corner in FF SS; do \
	    for level in kanoite_plane kanoite_spr; do \
	        build=$$(test $$level = kanoite_plane && echo $(1) || echo $(2)); \
	        log=$(4)/arrivals/$${level}_$$corner.log; \
	        echo "clock-report: $$level arrivals at $$corner"; \
	        rm -f $(4)/arrivals/$${level}_$$corner.tsv; \
	        FLOW_LEVEL=$$level FLOW_BUILD=$$build FLOW_PLANE_VIEWS=$(3) FLOW_CORNER=$$corner \
	        FLOW_THREADS=$(CLOCK_THREADS) CLOCK_ARRIVALS=$(4)/arrivals/$${level}_$$corner.tsv \
	        CLOCK_PATHS=$(4)/arrivals/$${level}_paths.tsv \
	            $(PNR) scripts/clock_report.tcl > $$log 2>&1 \
	            || { tail -n 5 $$log; echo "clock-report: FAIL, $$level arrivals at $$corner, see $$log"; exit 1; }; \
	        grep -h '^clock_report: ' $$log; \
	    done; \
	done
endef

# Path-group sessions of one build, one for each level, mode and corner: plane build, top build, plane views,
# out folder. The SS sessions read setup and the FF sessions hold.
define clock_groups
	@rm -f $(4)/arrivals/*_groups.tsv
	@for mode in func shift; do \
	    for corner in SS FF; do \
	        for level in kanoite_plane kanoite_spr; do \
	            build=$$(test $$level = kanoite_plane && echo $(1) || echo $(2)); \
	            log=$(4)/arrivals/$${level}_$${mode}_$$corner.log; \
	            echo "clock-report: $$level paths in $$mode mode at $$corner"; \
	            FLOW_LEVEL=$$level FLOW_BUILD=$$build FLOW_PLANE_VIEWS=$(3) FLOW_CORNER=$$corner \
	            FLOW_THREADS=$(CLOCK_THREADS) SIGNOFF_MODE=$$mode \
	            CLOCK_GROUPS=$(4)/arrivals/$${level}_$${mode}_$${corner}_groups.tsv \
	                $(PNR) scripts/clock_report.tcl > $$log 2>&1 \
	                || { tail -n 5 $$log; echo "clock-report: FAIL, $$level paths in $$mode mode at $$corner, see $$log"; \
	                     exit 1; }; \
	            grep -h '^clock_report: ' $$log; \
	        done; \
	    done; \
	done
endef

# Report of one build, from the folders of its variables: prefix (CLOCK or CLOCK_ECO), name
define clock_report
	$(call clock_arrivals,$($(1)_PLANE_BUILD),$($(1)_TOP_BUILD),$($(1)_PLANE_VIEWS),$($(1)_OUT))
	$(call clock_groups,$($(1)_PLANE_BUILD),$($(1)_TOP_BUILD),$($(1)_PLANE_VIEWS),$($(1)_OUT))
	@$(PYTHON) scripts/clock_report.py --name $(2) --plane-netlist $($(1)_PLANE_BUILD)/final/kanoite_plane.v \
	    --top-netlist $($(1)_TOP_BUILD)/final/kanoite_spr.v --arrivals $($(1)_OUT)/arrivals \
	    --plane-signoff $($(1)_PLANE_SIGNOFF) --top-signoff $($(1)_TOP_SIGNOFF) --plane-sdc constraints/kanoite_plane.sdc \
	    $(addprefix --lef ,$(CLOCK_LEFS) $($(1)_PLANE_VIEWS)/kanoite_plane.lef) --out $($(1)_OUT) \
	    > $($(1)_OUT)/clock_report.log 2>&1; \
	    status=$$?; cat $($(1)_OUT)/clock_report.log; \
	    test $$status = 0 || { echo "clock-report: FAIL in $($(1)_OUT)"; exit 1; }
	@echo "clock-report: PASS, see $($(1)_OUT)/report.txt and $($(1)_OUT)/figures.csv"
endef

.PHONY: clock-report clock-report-eco clock-report-negative

clock-report:
	$(call clock_report,CLOCK,$(CLOCK_NAME))

clock-report-eco:
	$(call clock_report,CLOCK_ECO,eco)

# The report must fail on a plane netlist whose hold cells are renamed away, on a sign-off report without the
# power figure, on a hold chain without its path and on a path file without one of its groups, each with its own
# message. The runs read the frozen build's
# arrivals and paths, which clock-report wrote.
CLOCK_NEGATIVE_ARGS = --top-netlist $(CLOCK_TOP_BUILD)/final/kanoite_spr.v --top-signoff $(CLOCK_TOP_SIGNOFF) \
    --plane-sdc constraints/kanoite_plane.sdc \
    $(addprefix --lef ,$(CLOCK_LEFS) $(CLOCK_PLANE_VIEWS)/kanoite_plane.lef)

# Breaks of the arrivals: the first hold path of the plane, and a group of the top's paths
NEGATIVE_DROP_PATH = sed -i 2d $(CLOCK_NEGATIVE_OUT)/paths/arrivals/kanoite_plane_paths.tsv
NEGATIVE_DROP_GROUP = sed -i '/\tdelay-line stage to stage\t/d' \
    $(CLOCK_NEGATIVE_OUT)/groups/arrivals/kanoite_spr_func_SS_groups.tsv

# Report on a copy of the arrivals that one command breaks: name, command, message that must stop it, what broke
define negative_arrivals
	@rm -rf $(CLOCK_NEGATIVE_OUT)/$(1) && mkdir -p $(CLOCK_NEGATIVE_OUT)/$(1)
	@cp -r $(CLOCK_OUT)/arrivals $(CLOCK_NEGATIVE_OUT)/$(1)/arrivals
	@$(2)
	@if $(PYTHON) scripts/clock_report.py --name $(1) --plane-netlist $(CLOCK_PLANE_BUILD)/final/kanoite_plane.v \
	    --plane-signoff $(CLOCK_PLANE_SIGNOFF) $(CLOCK_NEGATIVE_ARGS) --arrivals $(CLOCK_NEGATIVE_OUT)/$(1)/arrivals \
	    --out $(CLOCK_NEGATIVE_OUT)/$(1) > $(CLOCK_NEGATIVE_OUT)/$(1).txt 2>&1; then \
	    cat $(CLOCK_NEGATIVE_OUT)/$(1).txt; echo "clock-report-negative: FAIL, $(strip $(4)) passed"; exit 1; \
	fi
	@cat $(CLOCK_NEGATIVE_OUT)/$(1).txt
	@grep -q '^clock_report: FAIL: .*$(strip $(3))' $(CLOCK_NEGATIVE_OUT)/$(1).txt \
	    || { echo "clock-report-negative: FAIL, $(strip $(4)) failed for another reason"; exit 1; }
endef

clock-report-negative:
	@rm -rf $(CLOCK_NEGATIVE_OUT) && mkdir -p $(CLOCK_NEGATIVE_OUT)/renamed $(CLOCK_NEGATIVE_OUT)/power
	@test -s $(CLOCK_OUT)/arrivals/kanoite_spr_SS.tsv -a -s $(CLOCK_OUT)/arrivals/kanoite_plane_paths.tsv \
	    || { echo "clock-report-negative: FAIL, no arrivals in $(CLOCK_OUT), run clock-report first"; exit 1; }
	@sed -E 's/\bhold([0-9]+)\b/delay\1/g' $(CLOCK_PLANE_BUILD)/final/kanoite_plane.v \
	    > $(CLOCK_NEGATIVE_OUT)/kanoite_plane.v
	@if $(PYTHON) scripts/clock_report.py --name renamed --plane-netlist $(CLOCK_NEGATIVE_OUT)/kanoite_plane.v \
	    --plane-signoff $(CLOCK_PLANE_SIGNOFF) $(CLOCK_NEGATIVE_ARGS) --arrivals $(CLOCK_OUT)/arrivals \
	    --out $(CLOCK_NEGATIVE_OUT)/renamed > $(CLOCK_NEGATIVE_OUT)/renamed.txt 2>&1; then \
	    cat $(CLOCK_NEGATIVE_OUT)/renamed.txt; \
	    echo "clock-report-negative: FAIL, a netlist without hold cells passed"; exit 1; \
	fi
	@cat $(CLOCK_NEGATIVE_OUT)/renamed.txt
	@grep -q '^clock_report: FAIL: .*no hold cell' $(CLOCK_NEGATIVE_OUT)/renamed.txt \
	    || { echo "clock-report-negative: FAIL, the renamed netlist failed for another reason"; exit 1; }
	@mkdir -p $(CLOCK_NEGATIVE_OUT)/signoff
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(CLOCK_PLANE_SIGNOFF)/report.json \
	    $(CLOCK_NEGATIVE_OUT)/signoff/report.json
	@if $(PYTHON) scripts/clock_report.py --name power --plane-netlist $(CLOCK_PLANE_BUILD)/final/kanoite_plane.v \
	    --plane-signoff $(CLOCK_NEGATIVE_OUT)/signoff $(CLOCK_NEGATIVE_ARGS) --arrivals $(CLOCK_OUT)/arrivals \
	    --out $(CLOCK_NEGATIVE_OUT)/power > $(CLOCK_NEGATIVE_OUT)/power.txt 2>&1; then \
	    cat $(CLOCK_NEGATIVE_OUT)/power.txt; echo "clock-report-negative: FAIL, a report without power passed"; exit 1; \
	fi
	@cat $(CLOCK_NEGATIVE_OUT)/power.txt
	@grep -q '^clock_report: FAIL: .*no figure power_mw' $(CLOCK_NEGATIVE_OUT)/power.txt \
	    || { echo "clock-report-negative: FAIL, the report without power failed for another reason"; exit 1; }
	$(call negative_arrivals,paths,$(NEGATIVE_DROP_PATH),no hold path through,a chain without its hold path)
	$(call negative_arrivals,groups,$(NEGATIVE_DROP_GROUP),no group delay-line stage to stage,a path file without a group)
	@echo "clock-report-negative: PASS, the report failed without hold cells, the power figure, a hold path or a path group"
