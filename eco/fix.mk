# Plane address error fix: patched tree and its checks

# The fix tree holds the ECO tree's sources with the link-weight patches and then the fix's own, in this
# order. The 1.2 GHz grade builds from it, and the frozen and ECO builds never read it.
FIX_TREE := build/eco/fix_tree
FIX_OWN_PATCHES := eco/fix_rtl.patch eco/fix_model.patch eco/fix_tb.patch
FIX_PATCHES := $(ECO_PATCHES) $(FIX_OWN_PATCHES)
FIX_BENCH_DIR := build/tb

# Runs that test the fix, the ECO build's regression and the runs with the weight streams
FIX_RUNS ?= test=plane_map test=config
FIX_REGRESSION := $(BENCH_RUNS)
FIX_WEIGHT_CASES := rank halve

# Copies of the fix tree for the must-fail checks, in its own build folder
FIX_NEGATIVE_TREE := $(FIX_TREE)/build/negative
FIX_FAULT_TREE := $(FIX_TREE)/build/fault
FIX_FAULT := tests/faults/drop_plane_error.patch

.PHONY: fix-tree fix-cases fix-reset-runs check-fix check-fix-weights check-fix-negative check-fix-fault

# Patched copy of the sources: $(call fix_patch_tree,folder,patches)
# Every patch must apply exactly, as in the ECO tree. The input stamp stays when the copy is made again, so
# that unchanged inputs leave the tree, and the grade's synthesis behind it, as they are.
define fix_patch_tree
	@mkdir -p $(1) && find $(1) -mindepth 1 -maxdepth 1 ! -name inputs.stamp -exec rm -rf {} +
	@tar -cf - --exclude=__pycache__ $(ECO_FOLDERS) | tar -xf - -C $(1)
	@for patch in $(2); do \
	    echo "fix: applying $$patch in $(1)"; \
	    patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) \
	        -i "$$(realpath $$patch)" > $(1)/patch.log 2>&1 \
	        || { cat $(1)/patch.log; echo "fix: $$patch does not apply in $(1)"; exit 1; }; \
	    sed 's/^/    /' $(1)/patch.log; \
	done
	@printf '%s\n' $(2) > $(1)/patched
	@echo "fix: tree patched in $(1)"
endef

$(FIX_OWN_PATCHES):
	@echo "fix: no $@, so the fix tree cannot be built"; exit 1

$(FIX_TREE)/inputs.stamp: $(FIX_PATCHES) $(ECO_SOURCES) flow-inputs
	@$(STAMP) $@ $(filter-out flow-inputs,$^)

$(FIX_TREE)/patched: $(FIX_TREE)/inputs.stamp
	$(call fix_patch_tree,$(FIX_TREE),$(FIX_PATCHES))

fix-tree: $(FIX_TREE)/patched

# Generate the cases in the tree by its patched model
fix-cases: fix-tree
	@$(MAKE) --no-print-directory -f eco/cases.mk eco-cases ECO_TREE=$(FIX_TREE) PYTHON=$(PYTHON)

# Testbench runs in a tree: $(call fix_bench,tree,runs)
fix_bench = $(MAKE) --no-print-directory -C $(1) -f tb/bench.mk bench BENCH_DIR=$(FIX_BENCH_DIR) PYTHON=$(PYTHON) \
    BENCH_RUNS="$(2)"

# The fix's runs and the whole ECO regression on the fix tree
check-fix: fix-cases
	@echo "check-fix: runs of the fix: $(FIX_RUNS)"
	$(call fix_bench,$(FIX_TREE),$(FIX_REGRESSION) $(filter-out $(FIX_REGRESSION),$(FIX_RUNS)))

# Reset runs and weight streams on the fix tree, which the grade's own checks run at its period
fix-reset-runs: fix-cases
	cd $(FIX_TREE) && $(MAKE) -f tb/bench.mk four-state random-start BENCH_DIR=$(FIX_BENCH_DIR)

check-fix-weights: fix-cases
	$(call fix_bench,$(FIX_TREE),$(addprefix test=,$(FIX_WEIGHT_CASES)))

# The fix's runs must fail in a tree: $(call fix_must_fail,tree,name)
# Each run must end in the testbench's own verdict, and every error that it reports must be a response that
# differs from the expected one in the error bit alone. A pass, a crash, a time-out or any other error fails
# the check.
define fix_must_fail
	@cd $(1) && rm -f $(foreach run,$(FIX_RUNS),$(FIX_BENCH_DIR)/$(subst $(comma),-,$(subst =,_,$(run))).log)
	@if $(call fix_bench,$(1),$(FIX_RUNS)); then echo "$(2): FAIL, the fix's runs pass in $(1)"; exit 1; fi
	@for run in $(FIX_RUNS); do \
	    log=$(1)/$(FIX_BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	    last=$$(grep -v '^- ' $$log 2> /dev/null | tail -n 1); \
	    if [[ "$$last" != "BENCH FAIL"* ]]; then \
	        echo "$(2): FAIL, $$run ended without the testbench's verdict: $$last"; exit 1; \
	    fi; \
	    found=0; \
	    while read -r line; do \
	        if [[ "$$line" =~ response\ [0-9]+\ is\ ([0-9a-f]{16}),\ expected\ ([0-9a-f]{16})\ \(mask\ ([0-9a-f]{16})\) ]] \
	            && (( ((0x$${BASH_REMATCH[1]} ^ 0x$${BASH_REMATCH[2]}) & 0x$${BASH_REMATCH[3]}) == 1 << 61 )); then \
	            found=$$((found + 1)); \
	        else \
	            echo "$(2): FAIL, $$run failed for another reason: $$line"; exit 1; \
	        fi; \
	    done < <(grep -E 'ERROR|%Error|%Fatal' $$log); \
	    if [ $$found -eq 0 ]; then echo "$(2): FAIL, $$run failed without an error line"; exit 1; fi; \
	    echo "$(2): $$run fails as it must, $$found responses differ in the error bit alone, first:"; \
	    grep -m 1 'ERROR' $$log | sed 's/^/    /'; \
	done
	@echo "$(2): PASS, the fix's runs fail in $(1)"
endef

# Copy of the fix tree with its generated cases: $(call fix_copy,folder)
define fix_copy
	@rm -rf $(1) && mkdir -p $(1)
	@tar -C $(FIX_TREE) -cf - --exclude=./build --exclude=./inputs.stamp --exclude=./patched . | tar -xf - -C $(1)
endef

# The fix's runs on the ECO tree with the fix's model and testbench but not its RTL
# The copy takes eco/fix_rtl.patch out again, which leaves the sources of the ECO tree and the fix's other
# patches, and the cases of the same model.
check-fix-negative: fix-cases
	$(call fix_copy,$(FIX_NEGATIVE_TREE))
	patch -p1 --reverse --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FIX_NEGATIVE_TREE) \
	    < eco/fix_rtl.patch
	$(call fix_must_fail,$(FIX_NEGATIVE_TREE),check-fix-negative)

# The fix's runs on a copy of the fix tree whose decode is lost again
check-fix-fault: fix-cases $(FIX_FAULT)
	$(call fix_copy,$(FIX_FAULT_TREE))
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(FIX_FAULT_TREE) < $(FIX_FAULT)
	$(call fix_must_fail,$(FIX_FAULT_TREE),check-fix-fault)
