# Link-weight ECO cases and bench

# The tree holds patched copies of rtl/, models/, tb/, model/ and tests/. The patches apply
# in this order, each with patch -p1 from the tree's root:
#   mkdir -p TREE && cp -r rtl models tb model tests TREE/ && cd TREE
#   patch -p1 < eco/rtl.patch && patch -p1 < eco/model.patch && patch -p1 < eco/tb.patch
# The ECO cases are not committed: they are generated in the tree by its patched model.

PYTHON ?= python3
ECO_BUILD ?= build/eco
ECO_TREE ?= $(ECO_BUILD)/tree
ECO_BENCH_DIR ?= build/tb
ECO_CASE_SOURCES = $(addprefix $(ECO_TREE)/model/,gen_cases.py kanoite_model.py)

.PHONY: eco-cases eco-bench eco-weights

# Regenerate every case of the tree
$(ECO_TREE)/$(ECO_BENCH_DIR)/cases.stamp: $(ECO_CASE_SOURCES)
	@test -f $(ECO_TREE)/tb/kanoite_tb.sv || { echo "eco-cases: no patched tree in $(ECO_TREE)"; exit 1; }
	@grep -q WEIGHT_ADDRESS $(ECO_TREE)/model/kanoite_model.py \
	    || { echo "eco-cases: the model in $(ECO_TREE) has no link weights, so eco/model.patch is not applied"; exit 1; }
	@echo "eco-cases: generating the cases in $(ECO_TREE)/tests/cases"
	rm -f $(ECO_TREE)/tests/cases/*.hex
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py
	@mkdir -p $(dir $@)
	@touch $@

eco-cases: $(ECO_TREE)/$(ECO_BENCH_DIR)/cases.stamp

# Every run of the bench on the patched RTL and cases
eco-bench: eco-cases
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR) PYTHON=$(PYTHON)

# The runs that carry the weight streams and shares, from the tree up, short enough for CI
# Only these cases are generated and run, and the tree's other cases are left as they were.
ECO_WEIGHT_CASES ?= rank halve

eco-weights:
	@$(MAKE) --no-print-directory eco-tree ECO_BUILD=$(ECO_BUILD) ECO_TREE=$(ECO_TREE)
	cd $(ECO_TREE) && $(PYTHON) model/gen_cases.py $(ECO_WEIGHT_CASES)
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR) PYTHON=$(PYTHON) \
	    BENCH_RUNS="$(addprefix test=,$(ECO_WEIGHT_CASES))"
