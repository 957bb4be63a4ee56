# Own sign-off checks

CHECKS_OUT ?= $(BUILD)/checks
CHECK_THREADS ?= 4
BENCH_BUILD ?= $(abspath $(BUILD))/bench
export BENCH_BUILD

OWN_CHECKS := check-slvt check-latency \
    $(foreach level,$(LEVELS),check-clock-$(level)) \
    $(foreach level,$(PARTITIONS) canterbury_ifr,check-ir-$(level)) \
    check-drc-pins

.PHONY: own-checks own-checks-cases own-checks-cases-routed check-slvt check-latency check-drc-pins
.PHONY: $(foreach level,$(LEVELS),check-clock-$(level) check-ir-$(level))

# SLVT share of each level's last netlist
check-slvt:
	python3 scripts/checks/slvt.py --build $(BUILD)

# Latency table of the bench. The log is written afresh whenever the RTL or
# the bench changes. The other runs are judged by the bench itself, so a
# failure among them does not stop the latency log from being read.
BENCH_SOURCES := $(wildcard rtl/*/*.v tb/*.sv tb/*.f tb/models/*.v) tb/run.sh
LATENCY_LOG := $(BENCH_BUILD)/test=latency.log
$(LATENCY_LOG): $(BENCH_SOURCES)
	rm -f $@
	tb/run.sh; test -s $@

check-latency: $(LATENCY_LOG)
	python3 scripts/checks/latency.py $<

# Clock arrival at the port registers, three corners side by side
$(foreach level,$(LEVELS),check-clock-$(level)): check-clock-%:
	python3 scripts/checks/clock_ports.py $* --build $(BUILD) --out $(CHECKS_OUT)/clock --jobs 3

# Static IR drop of each level. The top reads the partitions' powers and
# drops from their own runs, so run those first.
$(foreach level,$(LEVELS),check-ir-$(level)): check-ir-%:
	python3 scripts/checks/ir_drop.py $* --build $(BUILD) --out $(CHECKS_OUT)/ir --threads $(CHECK_THREADS)

# The top's drc markers among the pins of the SRAMs in its partitions, read
# from the top's sign-off run, which therefore comes first
check-drc-pins:
	python3 scripts/checks/drc_macro_pins.py --build $(BUILD)

# Every check in turn, each reported whatever the others gave
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    echo "own-checks: $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# The checks on their bad inputs, and with the routed directory's cases
own-checks-cases:
	tests/cases/checks/run.sh

own-checks-cases-routed:
	BUILD=$(BUILD) tests/cases/checks/run.sh --routed
