# Netlist checks of every level

include tools/netlist_checks.mk

BUILD ?= build
VERIFY_LEVELS ?= ifr_bank ifr_dir canterbury_ifr
VERIFY_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 3600

# Cell libraries and models at the slow corner, as synthesis reads them
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell
CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,AO OA SIMPLE,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SRAM_NAMES := fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),tb/models/$(name).v)

# Clocks (period in ns), resets (active low, with their clock) and the values that hold scan off
VERIFY_PARTITIONS_canterbury_ifr := ifr_bank ifr_dir
VERIFY_CLOCKS_canterbury_ifr := clk=0.666 pclk=10
VERIFY_RESETS_canterbury_ifr := rst_n=clk preset_n=pclk
VERIFY_FUNCTIONAL_canterbury_ifr := scan_en=0 test_mode=0
verify_clocks = $(or $(VERIFY_CLOCKS_$(1)),clk=0.666)
verify_resets = $(or $(VERIFY_RESETS_$(1)),rst_n=clk)
verify_functional = $(or $(VERIFY_FUNCTIONAL_$(1)),scan_en=0)

# Shell function giving the last netlist of a level, the routed one where it
# exists. A routed netlist older than the placed one is left out, because it
# belongs to an earlier layout run. VERIFY_NETLIST and VERIFY_OUT replace the
# level's own netlist and output folder.
LAST_NETLIST = last_netlist() { \
    if [ -e $(BUILD)/$$1/final.v ] && [ ! $(BUILD)/$$1/final.v -ot $(BUILD)/$$1/3_place.v ]; then \
        echo $(BUILD)/$$1/final.v; \
    else \
        [ -e $(BUILD)/$$1/final.v ] && echo "verify: $(BUILD)/$$1/final.v is older than 3_place.v and is left out" >&2; \
        echo $(BUILD)/$$1/3_place.v; \
    fi; }
verify_netlist = $(if $(VERIFY_NETLIST),$(VERIFY_NETLIST),$$(last_netlist $(1)))
verify_out = $(or $(VERIFY_OUT),$(BUILD)/$(1)/verify)

SCAN_SHIFT_TARGETS := $(addprefix scan-shift-,$(VERIFY_LEVELS))
FOURSTATE_TARGETS := $(addprefix fourstate-,$(VERIFY_LEVELS))
EQUIVALENCE_TARGETS := $(addprefix equivalence-,$(VERIFY_LEVELS))
VERIFY_TARGETS := $(SCAN_SHIFT_TARGETS) $(FOURSTATE_TARGETS) $(EQUIVALENCE_TARGETS)
.PHONY: verify verify-cases $(VERIFY_TARGETS)

# Every check of every level, each run even where another failed
verify:
	@failed=""; \
	for target in $(VERIFY_TARGETS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "verify: FAIL:$$failed"; exit 1; fi; \
	echo "verify: PASS, $(words $(VERIFY_TARGETS)) checks"

# Trace every chain and shift patterns through it, the partitions' netlists read in
$(SCAN_SHIFT_TARGETS): scan-shift-%:
	@mkdir -p $(call verify_out,$*)
	@$(LAST_NETLIST); \
	netlist=$(call verify_netlist,$*); \
	partitions=""; \
	for partition in $(VERIFY_PARTITIONS_$*); do partitions="$$partitions --partition $$(last_netlist $$partition)"; done; \
	echo "scan-shift: $* on $$netlist$$partitions"; \
	python3 scripts/scan_shift/scan_shift.py --top $* --netlist $$netlist $$partitions \
	    --liberty $(CELL_LIBS) $(SRAM_LIBS) --liberty-cache $(call verify_out,$*)/liberty.json \
	    --kit $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) \
	    --out $(call verify_out,$*)/scan_shift --threads $(VERIFY_THREADS) $(SCAN_SHIFT_OPTIONS) \
	    2>&1 | tee $(call verify_out,$*)/scan_shift.log

# Reset from x with clocks running, then no control output may be x or z
$(FOURSTATE_TARGETS): fourstate-%:
	@mkdir -p $(call verify_out,$*)
	@$(LAST_NETLIST); \
	netlist=$(call verify_netlist,$*); \
	partitions=""; \
	for partition in $(VERIFY_PARTITIONS_$*); do partitions="$$partitions --partition $$(last_netlist $$partition)"; done; \
	echo "fourstate: $* on $$netlist$$partitions"; \
	$(FOURSTATE) $(call verify_out,$*)/fourstate --top $* --netlist $$netlist $$partitions \
	    --liberty $(CELL_LIBS) $(SRAM_LIBS) --liberty-cache $(call verify_out,$*)/liberty.json \
	    --kit $(CELL_MODELS) $(addprefix --model ,$(SRAM_MODELS)) \
	    $(addprefix --clock ,$(call verify_clocks,$*)) $(addprefix --reset ,$(call verify_resets,$*)) \
	    2>&1 | tee $(call verify_out,$*)/fourstate.log

# Equivalence with the RTL in functional mode, with scan held off and its
# outputs left out, SRAMs compared at their pins and partitions as black boxes
$(EQUIVALENCE_TARGETS): equivalence-%:
	@mkdir -p $(call verify_out,$*)
	@$(LAST_NETLIST); \
	netlist=$(call verify_netlist,$*); \
	echo "equivalence: $* on $$netlist"; \
	$(EQUIVALENCE) --top $* --netlist $$netlist --stages $(BUILD)/$*/stages --work $(call verify_out,$*)/equivalence \
	    $(addprefix --lib ,$(CELL_LIBS) $(foreach name,$(MACROS_$*),$(ASAP7_DIR)/lib/NLDM/$(name).lib)) \
	    $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    $(addprefix --clock ,$(foreach item,$(call verify_clocks,$*),$(firstword $(subst =, ,$(item))))) \
	    $(addprefix --const ,$(call verify_functional,$*)) \
	    --scan-out scan_out --budget $(EQUIVALENCE_BUDGET) --threads $(VERIFY_THREADS) \
	    -- $(RTL_$*) 2>&1 | tee $(call verify_out,$*)/equivalence.log

# Faulty inputs on the directory, each of which its check must fail
CASE_LEVEL := ifr_dir
CASE_OUT = $(BUILD)/$(CASE_LEVEL)/verify/cases
CASE_RUN = tests/cases/scan_shift/expect_fail.sh
CASE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory VERIFY_OUT=$(CASE_OUT)/$(1) VERIFY_NETLIST=$(2)
VERIFY_CASES := verify-case-broken-link verify-case-no-enable verify-case-lost-reset verify-case-wrong-gate verify-case-wrong-copy
.PHONY: $(VERIFY_CASES)

# Every faulty input, each run even where another case failed
verify-cases:
	@failed=""; \
	for target in $(VERIFY_CASES); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "verify-cases: FAIL:$$failed"; exit 1; fi; \
	echo "verify-cases: PASS, every check failed on its faulty input"

# One flop taken off its chain
verify-case-broken-link:
	@$(LAST_NETLIST); mkdir -p $(CASE_OUT); \
	python3 tests/cases/scan_shift/make_bad.py broken-link $$(last_netlist $(CASE_LEVEL)) $(CASE_OUT)/broken_link.v --top $(CASE_LEVEL)
	@$(CASE_RUN) broken-link "chain [0-9]+ branches" $(CASE_OUT)/broken_link.log \
	    $(call CASE_MAKE,broken_link,$(CASE_OUT)/broken_link.v) scan-shift-$(CASE_LEVEL)

# The shift run with the scan enable low, which only the simulation sees
verify-case-no-enable:
	@$(CASE_RUN) no-enable "bits wrong" $(CASE_OUT)/no_enable.log \
	    $(call CASE_MAKE,no_enable,) SCAN_SHIFT_OPTIONS="--hold scan_en=0" scan-shift-$(CASE_LEVEL)

# The flop behind a credit output without its reset
verify-case-lost-reset:
	@$(LAST_NETLIST); mkdir -p $(CASE_OUT); \
	python3 tests/cases/scan_shift/make_bad.py lost-reset $$(last_netlist $(CASE_LEVEL)) $(CASE_OUT)/lost_reset.v --top $(CASE_LEVEL) --port h0_credit
	@$(CASE_RUN) lost-reset "h0_credit unknown in [1-9]" $(CASE_OUT)/lost_reset.log \
	    $(call CASE_MAKE,lost_reset,$(CASE_OUT)/lost_reset.v) fourstate-$(CASE_LEVEL)

# One AND gate in front of a flop made an OR gate
verify-case-wrong-gate:
	@$(LAST_NETLIST); mkdir -p $(CASE_OUT); \
	python3 tests/cases/scan_shift/make_bad.py wrong-gate $$(last_netlist $(CASE_LEVEL)) $(CASE_OUT)/wrong_gate.v --top $(CASE_LEVEL)
	@$(CASE_RUN) wrong-gate "exit 1 \(not equivalent\)" $(CASE_OUT)/wrong_gate.log \
	    $(call CASE_MAKE,wrong_gate,$(CASE_OUT)/wrong_gate.v) equivalence-$(CASE_LEVEL)

# One copy of a clock gate on another gate's enable, on the top, whose tree
# copies its gates
COPY_LEVEL := canterbury_ifr
COPY_OUT = $(BUILD)/$(COPY_LEVEL)/verify/cases
verify-case-wrong-copy:
	@$(LAST_NETLIST); mkdir -p $(COPY_OUT); \
	python3 tests/cases/scan_shift/make_bad.py wrong-copy $$(last_netlist $(COPY_LEVEL)) $(COPY_OUT)/wrong_copy.v --top $(COPY_LEVEL)
	@$(CASE_RUN) wrong-copy "job_copies.yaml exit [1-9]" $(COPY_OUT)/wrong_copy.log \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory VERIFY_OUT=$(COPY_OUT)/wrong_copy \
	    VERIFY_NETLIST=$(COPY_OUT)/wrong_copy.v equivalence-$(COPY_LEVEL)
