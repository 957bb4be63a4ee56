# Continuous integration and sign-off runs

SIGNOFF_LEVELS := ifr_bank ifr_dir canterbury_ifr
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-lock ci-function ci-flow ci-early ci-targets ci-verify ci-own

# Run every check that CI holds the design to
ci: ci-lock ci-function ci-flow ci-early ci-targets ci-verify ci-own
	@echo "ci: all checks passed"

# Compare the locked limits with the project's copies
ci-lock:
	@echo "ci: lock"
	signoff lock

# Run the bench, the mutants and coverage at every level, each in its own folder
ci-function: $(foreach level,$(SIGNOFF_LEVELS),ci-function-$(level))

ci-function-%: ci-lock
	@echo "ci: function $*"
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$*.function

# Build every level through placement, with its pictures, then route as far
# as each level goes. A level whose route targets fail must be listed as
# route_LEVEL in signoff/pending. A routed level's setup or hold slack after
# the ECO, where negative, must be listed under LEVEL:slack, whole or by
# item, or under eco_setup_LEVEL or eco_hold_LEVEL where sign-off meets it.
# The layout waits for the bench checks, whose runs take 32 to 34 s of the bench's 40 s limit
# alone and came within 1.3 s of it on a loaded machine.
CI_ROUTED := $(BUILD)/ci/routed
CI_ROUTE_STATUS := $(BUILD)/ci/route.status
ci-flow: ci-function
	@echo "ci: flow"
	tests/cases/route/run.sh
	$(MAKE) -j2 place images
	@rm -rf $(CI_ROUTED) $(CI_ROUTE_STATUS) && mkdir -p $(CI_ROUTED)
	$(MAKE) -j2 -k $(addprefix ci-route-,$(SIGNOFF_LEVELS)); status=$$?; mkdir -p $(CI_ROUTED) && echo $$status > $(CI_ROUTE_STATUS)
	python3 scripts/check_route.py $(SIGNOFF_LEVELS) --build $(BUILD) --routed $(CI_ROUTED) \
	    --route-status $$(cat $(CI_ROUTE_STATUS))

# Mark each level whose route targets were all made
.PHONY: $(addprefix ci-route-,$(LEVELS))
$(addprefix ci-route-,$(PARTITIONS)): ci-route-%: final-% abstract-%
	@mkdir -p $(CI_ROUTED) && touch $(CI_ROUTED)/$*
ci-route-canterbury_ifr: final-canterbury_ifr
	@mkdir -p $(CI_ROUTED) && touch $(CI_ROUTED)/canterbury_ifr

# Hold each placed layout to the constraints' limits before routing
ci-early: ci-flow
	@for level in $(SIGNOFF_LEVELS); do \
	    echo "ci: early $$level"; \
	    signoff run signoff/$$level.toml --early $(BUILD)/$$level/3_place.def --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

# Hold each placed layout to the floorplan and scan targets, and see the check fail on its bad cases
ci-targets: ci-flow
	@echo "ci: targets"
	tests/cases/check_targets/run.sh
	@for level in $(SIGNOFF_LEVELS); do \
	    python3 scripts/check_targets.py $$level $(BUILD)/$$level/3_place.def || exit 1; \
	done

# Trace and flush the scan chains, reset each level's last netlist in four
# states and prove it equal to the RTL, then see each check fail on its bad
# input. A check that fails passes CI only where signoff/pending lists it
# (equivalence-LEVEL as equivalence_LEVEL), and it is still run and printed.
ci-verify: ci-flow
	@echo "ci: verify"
	@for target in $(VERIFY_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target; then \
	        echo "ci: $$target passed"; \
	    elif grep -q "^$$(echo $$target | sed 's/-\([a-z_]*\)$$/_\1/') " signoff/pending; then \
	        echo "ci: $$target failed, listed in signoff/pending"; \
	    else \
	        echo "ci: $$target failed and is not listed"; exit 1; \
	    fi; \
	done
	$(MAKE) verify-cases

# See the project's own sign-off checks fail on their bad inputs
ci-own: ci-flow
	@echo "ci: own checks"
	$(MAKE) own-checks-cases
	$(MAKE) own-checks-cases-routed
