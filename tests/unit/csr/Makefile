# Register file unit bench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/csr
SEED ?= 1
JOBS ?= 2

RTL := \
	$(ROOT)/rtl/common/ifr_sync.v \
	$(ROOT)/rtl/common/ifr_reset_sync.v \
	$(ROOT)/rtl/top/ifr_reset.v \
	$(ROOT)/rtl/top/ifr_csr_counter.v \
	$(ROOT)/rtl/top/ifr_csr_core.v \
	$(ROOT)/rtl/top/ifr_csr_apb.v \
	$(ROOT)/rtl/top/ifr_csr.v

MODELS := \
	$(ROOT)/tb/models/INVx1_ASAP7_75t_R.v \
	$(ROOT)/tb/models/AO22x1_ASAP7_75t_R.v

BENCH := $(ROOT)/tests/unit/csr/csr_tb.sv

.PHONY: all lint sim clean

all: lint sim

# Lint both tops
lint:
	@echo "csr: lint ifr_csr"
	verilator --lint-only -Wall $(ROOT)/tests/unit/csr/lint.vlt --top-module ifr_csr $(RTL) $(MODELS)
	@echo "csr: lint ifr_reset"
	verilator --lint-only -Wall $(ROOT)/tests/unit/csr/lint.vlt --top-module ifr_reset $(RTL) $(MODELS)

# Build and run the bench
$(BUILD)/Vcsr_tb: $(RTL) $(MODELS) $(BENCH)
	@echo "csr: build the bench in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -j $(JOBS) -Wno-fatal --top-module csr_tb -Mdir $(BUILD) $(RTL) $(MODELS) $(BENCH)

sim: $(BUILD)/Vcsr_tb
	@echo "csr: run the bench with seed $(SEED)"
	$(BUILD)/Vcsr_tb +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)
