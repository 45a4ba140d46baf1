# SLVT share of the routed netlists

# Read after eco/eco.mk, whose build folders these rules name.
ifndef ECO_PLANE
$(error scripts/slvt.mk must be read after eco/eco.mk)
endif

SLVT_DIR ?= build/slvt
COUNT_CELLS = $(PYTHON) scripts/count_cells.py

# Count one build's plane, the top's own cells and the whole die: folder, plane netlist, top netlist
# The die counts the top with the plane netlist under each of its four copies.
define slvt_routed
	@mkdir -p $(1)
	@status=0; \
	$(COUNT_CELLS) $(2) --top kanoite_plane --json $(1)/plane.json > $(1)/plane.txt 2>&1 || status=1; \
	$(COUNT_CELLS) $(3) --top kanoite_spr --block kanoite_plane --json $(1)/top.json > $(1)/top.txt 2>&1 || status=1; \
	$(COUNT_CELLS) $(3) $(2) --top kanoite_spr --json $(1)/die.json > $(1)/die.txt 2>&1 || status=1; \
	for part in plane top die; do \
	    grep -h '^count_cells: \(PASS\|FAIL\|ERROR\)' $(1)/$$part.txt | sed "s/^count_cells:/slvt $$part:/"; \
	done; \
	test $$status = 0 || { echo "check-slvt-routed: FAIL in $(1)"; exit 1; }
endef

.PHONY: check-slvt-routed check-slvt-routed-eco check-slvt-routed-negative

own-checks: check-slvt-routed check-slvt-routed-negative
eco-checks: check-slvt-routed-eco

check-slvt-routed: $(PLANE_BUILD)/final/kanoite_plane.v $(TOP_BUILD)/final/kanoite_spr.v scripts/count_cells.py
	$(call slvt_routed,$(SLVT_DIR)/frozen,$(PLANE_BUILD)/final/kanoite_plane.v,$(TOP_BUILD)/final/kanoite_spr.v)

check-slvt-routed-eco: $(ECO_PLANE)/final/kanoite_plane.v $(ECO_TOP)/final/kanoite_spr.v scripts/count_cells.py
	$(call slvt_routed,$(SLVT_DIR)/eco,$(ECO_PLANE)/final/kanoite_plane.v,$(ECO_TOP)/final/kanoite_spr.v)

# The count must fail on a share above its limit and on a missing netlist, each with its own message.
check-slvt-routed-negative: $(PLANE_BUILD)/final/kanoite_plane.v scripts/count_cells.py
	@mkdir -p $(SLVT_DIR)/negative
	@if $(COUNT_CELLS) $< --top kanoite_plane --limit 1 > $(SLVT_DIR)/negative/limit.txt 2>&1; then \
	    cat $(SLVT_DIR)/negative/limit.txt; echo "check-slvt-routed-negative: FAIL, a 1% limit passed"; exit 1; \
	fi
	@grep -q '^count_cells: FAIL: SLVT .* limit 1%' $(SLVT_DIR)/negative/limit.txt || \
	    { cat $(SLVT_DIR)/negative/limit.txt; echo "check-slvt-routed-negative: FAIL, no share verdict"; exit 1; }
	@if $(COUNT_CELLS) $(SLVT_DIR)/negative/missing.v --top kanoite_plane > $(SLVT_DIR)/negative/missing.txt 2>&1; then \
	    echo "check-slvt-routed-negative: FAIL, a missing netlist passed"; exit 1; \
	fi
	@grep -q '^count_cells: ERROR: .*missing.v' $(SLVT_DIR)/negative/missing.txt || \
	    { cat $(SLVT_DIR)/negative/missing.txt; echo "check-slvt-routed-negative: FAIL, no error on a missing netlist"; exit 1; }
	@echo "check-slvt-routed-negative: PASS, the count failed on a 1% limit and on a missing netlist"
