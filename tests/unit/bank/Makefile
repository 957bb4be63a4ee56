# Bank unit testbenches

ROOT      ?= ../../..
BUILD_DIR ?= $(ROOT)/build/unit/bank
SEED      ?= 1
FLITS     ?= 3000

RTL = $(wildcard $(ROOT)/rtl/bank/*.v) \
      $(ROOT)/rtl/common/ifr_clock_gate.v \
      $(ROOT)/rtl/common/ifr_sram_256x128.v \
      $(ROOT)/rtl/common/ifr_sram_256x64.v

MODELS = $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v \
         $(ROOT)/tb/models/fakeram_256x128.v \
         $(ROOT)/tb/models/fakeram_256x64.v

BUILD_FLAGS = --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
              --x-assign unique --x-initial unique

.PHONY: all lint ecc bank clean

all: lint ecc bank

$(BUILD_DIR):
	mkdir -p $@

# The scan input waits for the flow's chains, so its unused-signal warning is expected
lint: | $(BUILD_DIR)
	@echo "lint: ifr_bank with -Wall"
	verilator --lint-only -Wall --top-module ifr_bank $(RTL) $(MODELS) > $(BUILD_DIR)/lint.log 2>&1 || true
	@grep '^%' $(BUILD_DIR)/lint.log | grep -v '/tb/models/' | grep -v '^%Error: Exiting due to' \
	    | grep -v "UNUSEDSIGNAL: .*rtl/bank/ifr_bank.v:.*'scan_in'" > $(BUILD_DIR)/lint_rtl.log || true
	@cat $(BUILD_DIR)/lint_rtl.log
	@if [ -s $(BUILD_DIR)/lint_rtl.log ]; then echo "lint: FAIL"; exit 1; else echo "lint: PASS"; fi

ecc: | $(BUILD_DIR)
	@echo "ecc: building"
	verilator $(BUILD_FLAGS) --top-module tb_ifr_bank_ecc -Mdir $(BUILD_DIR)/ecc \
	    tb_ifr_bank_ecc.sv $(ROOT)/rtl/bank/ifr_bank_ecc_encode.v $(ROOT)/rtl/bank/ifr_bank_ecc_correct.v \
	    > $(BUILD_DIR)/ecc_build.log 2>&1
	$(BUILD_DIR)/ecc/Vtb_ifr_bank_ecc | tee $(BUILD_DIR)/ecc.log
	@grep -q '^ECC PASS' $(BUILD_DIR)/ecc.log || (echo "ecc: FAIL"; exit 1)

bank: | $(BUILD_DIR)
	@echo "bank: building"
	verilator $(BUILD_FLAGS) --top-module tb_ifr_bank -Mdir $(BUILD_DIR)/bank \
	    tb_ifr_bank.sv $(RTL) $(MODELS) > $(BUILD_DIR)/bank_build.log 2>&1
	$(BUILD_DIR)/bank/Vtb_ifr_bank +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED) +flits=$(FLITS) \
	    | tee $(BUILD_DIR)/bank.log
	@grep -v '^- ' $(BUILD_DIR)/bank.log | tail -n 1 | grep -q '^BENCH PASS' || (echo "bank: FAIL"; exit 1)

clean:
	rm -rf $(BUILD_DIR)
