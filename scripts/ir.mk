# Drop of the top under the planes' own spread of load

PLANE_SIGNOFF ?= build/signoff/kanoite_plane
IR_CONFIG ?= signoff/kanoite_spr.toml
IR_SPREAD = $(PYTHON) scripts/ir_spread.py --def $(TOP_BUILD)/final/kanoite_spr.def \
    --plane-lef $(TOP_PLANE_VIEWS)/kanoite_plane.lef --plane-ir $(PLANE_SIGNOFF)/ir --config $(IR_CONFIG)
IR_NEGATIVE_PLANE ?= u_plane0
IR_NEGATIVE_LOG = $(TOP_BUILD)/check/ir_spread_negative.log

.PHONY: check-ir-spread check-ir-spread-negative

own-checks: check-ir-spread check-ir-spread-negative

check-ir-spread: $(TOP_BUILD)/final/kanoite_spr.def scripts/ir_spread.py
	$(IR_SPREAD)

# The same grid without the M7 straps over one plane copy. The target passes only when the check fails on
# that copy, so that a crash or a missing input is not taken for a caught fault.
check-ir-spread-negative: $(TOP_BUILD)/final/kanoite_spr.def scripts/ir_spread.py
	@mkdir -p $(dir $(IR_NEGATIVE_LOG))
	@if $(IR_SPREAD) --remove-straps-over $(IR_NEGATIVE_PLANE) > $(IR_NEGATIVE_LOG) 2>&1; then \
	    cat $(IR_NEGATIVE_LOG); echo "check-ir-spread-negative: FAIL, the grid without straps passed"; exit 1; \
	fi
	@cat $(IR_NEGATIVE_LOG)
	@grep -q '^ir_spread: FAIL, ' $(IR_NEGATIVE_LOG) && \
	    grep -Eq '^ir_spread: V(DD|SS): .*(on $(IR_NEGATIVE_PLANE) at .*: FAIL|of $(IR_NEGATIVE_PLANE) carries load)' \
	    $(IR_NEGATIVE_LOG) || \
	    { echo "check-ir-spread-negative: FAIL, the run did not fail on $(IR_NEGATIVE_PLANE)"; exit 1; }
	@echo "check-ir-spread-negative: PASS, the check failed on $(IR_NEGATIVE_PLANE) without its straps"
