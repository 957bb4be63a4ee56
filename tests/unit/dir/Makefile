# Directory unit testbench

ROOT      ?= ../../..
BUILD_DIR ?= $(ROOT)/build/unit/dir
SEED      ?= 1
TESTS     ?= basic order ecc random stall errors workload reset

RTL = $(wildcard $(ROOT)/rtl/dir/*.v) \
      $(ROOT)/rtl/common/ifr_clock_gate.v \
      $(ROOT)/rtl/common/ifr_sram_256x128.v

MODELS = $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v \
         $(ROOT)/tb/models/fakeram_256x128.v

BUILD_FLAGS = --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
              --x-assign unique --x-initial unique

BENCH = $(BUILD_DIR)/obj/Vifr_dir_tb
RUN_FLAGS = +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

.PHONY: all lint build run check clean

all: lint run check

$(BUILD_DIR):
	mkdir -p $@

lint:
	@echo "lint: ifr_dir with -Wall"
	verilator --lint-only -Wall --top-module ifr_dir lint.vlt $(RTL) $(MODELS)
	@echo "lint: PASS"

build: | $(BUILD_DIR)
	@echo "build: ifr_dir_tb"
	verilator $(BUILD_FLAGS) --top-module ifr_dir_tb -Mdir $(BUILD_DIR)/obj \
	    ifr_dir_tb.sv $(RTL) $(MODELS) > $(BUILD_DIR)/build.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/build.log; echo "build: FAIL"; exit 1)

# Run every test and judge each by its last line
run: build
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	    echo "run: $$test"; \
	    $(BENCH) +test=$$test $(RUN_FLAGS) > $(BUILD_DIR)/$$test.log 2>&1; \
	    grep -E '^(ERROR|[a-z0-9 ,-]+:)' $(BUILD_DIR)/$$test.log | grep -v '^single:' | head -40; \
	    last=$$(grep -v '^- ' $(BUILD_DIR)/$$test.log | tail -n 1); \
	    echo "$$test: $$last"; \
	    if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Show that the bench fails when one of its expectations is wrong
check: build
	@echo "check: basic with a wrong latency expectation"
	@$(BENCH) +test=basic +wrong_expectation $(RUN_FLAGS) > $(BUILD_DIR)/wrong_expectation.log 2>&1; \
	last=$$(grep -v '^- ' $(BUILD_DIR)/wrong_expectation.log | tail -n 1); \
	grep '^ERROR' $(BUILD_DIR)/wrong_expectation.log | head -3; \
	if [ "$$last" = "BENCH FAIL" ]; then echo "check: the bench failed as it must"; \
	else echo "check: FAIL, the bench passed a wrong expectation"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)
