# canterbury-ifr build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

LEVELS := ifr_bank ifr_dir canterbury_ifr
PARTITIONS := ifr_bank ifr_dir
CORNERS := SS FF

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
BANK_RTL := $(sort $(wildcard rtl/bank/*.v))
DIR_RTL := $(sort $(wildcard rtl/dir/*.v))
RTL_ifr_bank := $(BANK_RTL) $(COMMON_RTL)
RTL_ifr_dir := $(DIR_RTL) $(COMMON_RTL)
RTL_canterbury_ifr := $(sort $(wildcard rtl/top/*.v)) $(BANK_RTL) $(DIR_RTL) $(COMMON_RTL)

# Macros and the partitions that the top holds as black boxes
MACROS_ifr_bank := fakeram_256x128 fakeram_256x64
MACROS_ifr_dir := fakeram_256x128
MACROS_canterbury_ifr :=
BLACKBOXES_canterbury_ifr := ifr_bank ifr_dir

# Constraints of the functional mode, which synthesis and layout follow
SDC_ifr_bank ?= constraints/ifr_bank.func.sdc
SDC_ifr_dir ?= constraints/ifr_dir.func.sdc
SDC_canterbury_ifr ?= constraints/canterbury_ifr.func.sdc

# Flow scripts by stage
FLOW_COMMON := flow/platform.tcl flow/scripts/load.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl
PDN_SCRIPTS := flow/scripts/pdn.tcl
PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/scan.tcl
ABSTRACT_SCRIPTS := flow/scripts/abstract.tcl flow/scripts/abstract_timing.tcl

.PHONY: all synth plan place abstract images check cells bench model FORCE
all: place

# Layout session: level, stage script, then further variables
define pnr
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) TOP=$(1) OUT_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) $(3) \
	$(PNR) $(PNR_LOG) $(BUILD)/$(1)/logs/$(2).log flow/scripts/$(2).tcl | $(PROGRESS)
endef

# Progress lines of the flow scripts, and errors
PROGRESS := awk '/^[a-z]+: |ERROR|^Error/ { print; fflush() }'

# Partition abstracts that a level reads
abstract_files = $(foreach p,$(1),$(BUILD)/$(p)/abstract/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/abstract/$(p).$(c).lib))

define level_rules
B_$(1) := $(BUILD)/$(1)
ABSTRACTS_$(1) := $$(if $$(filter canterbury_ifr,$(1)),$$(call abstract_files,$(PARTITIONS)))

# Synthesis
$$(B_$(1))/synth.sha: FORCE
	@flow/stamp.sh $$@ $$(RTL_$(1)) tools/synth.tcl flow/platform.tcl $$(SDC_$(1)) -- $$(MACROS_$(1)) / $$(BLACKBOXES_$(1))

$$(B_$(1))/synth.v: $$(B_$(1))/synth.sha
	@mkdir -p $$(@D)/logs
	@echo "synth: $(1)"
	LEVEL=$(1) TOP=$(1) OUT_DIR=$$(@D) FLOW_DIR=flow THREADS=$(THREADS) \
	MACROS="$$(MACROS_$(1))" BLACKBOXES="$$(BLACKBOXES_$(1))" \
	RTL_FILES="$$(RTL_$(1))" SDC=$$(SDC_$(1)) \
	$$(SYNTH) 2>&1 | tee $$(@D)/logs/synth.log | grep -E '^(synth:|Note: \[FLOW-04|Error|cells|registers|area|worst|total)'

# Floorplan, with the scan swap
$$(B_$(1))/1_floorplan.sha: $$(B_$(1))/synth.v $(BUILD)/plan/plan.done $$(ABSTRACTS_$(1)) FORCE
	@flow/stamp.sh $$@ $$(B_$(1))/synth.v $(BUILD)/plan/$(1).tcl $$(ABSTRACTS_$(1)) $(FLOW_COMMON) \
	    $(FLOORPLAN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl

$$(B_$(1))/1_floorplan.odb: $$(B_$(1))/1_floorplan.sha
	@echo "floorplan: $(1)"
	$$(call pnr,$(1),floorplan,NETLIST=$$(B_$(1))/synth.v PLAN=$(BUILD)/plan/$(1).tcl)

# Power grid
$$(B_$(1))/2_pdn.sha: $$(B_$(1))/1_floorplan.odb FORCE
	@flow/stamp.sh $$@ $$< $(FLOW_COMMON) $(PDN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl

$$(B_$(1))/2_pdn.odb: $$(B_$(1))/2_pdn.sha
	@echo "pdn: $(1)"
	$$(call pnr,$(1),pdn,IN_DB=$$(B_$(1))/1_floorplan.odb)

# Placement, with the scan stitch
$$(B_$(1))/3_place.sha: $$(B_$(1))/2_pdn.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(PLACE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl

$$(B_$(1))/3_place.odb: $$(B_$(1))/3_place.sha
	@echo "place: $(1)"
	$$(call pnr,$(1),place,IN_DB=$$(B_$(1))/2_pdn.odb SDC=$$(SDC_$(1)))
	@grep -E '^(tns|wns|worst slack|Design area)' $$(B_$(1))/logs/place.log

# Picture of the placement
$$(B_$(1))/3_place.png: $$(B_$(1))/3_place.odb
	LEVEL=$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow DEF=$$(B_$(1))/3_place.def IMAGE=$$@ RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/image.tcl > $$(B_$(1))/logs/image.log 2>&1

# Floorplan and scan check: utilization on the floorplan, chains on the placement
check-$(1): $$(B_$(1))/1_floorplan.odb $$(B_$(1))/3_place.odb
	$$(call pnr,$(1),check_floorplan,IN_DB=$$(B_$(1))/1_floorplan.odb STAGE=floorplan)
	$$(call pnr,$(1),check_floorplan,IN_DB=$$(B_$(1))/3_place.odb STAGE=place)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) image-$(1) check-$(1)
synth-$(1): $$(B_$(1))/synth.v
floorplan-$(1): $$(B_$(1))/1_floorplan.odb
pdn-$(1): $$(B_$(1))/2_pdn.odb
place-$(1): $$(B_$(1))/3_place.odb
image-$(1): $$(B_$(1))/3_place.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Die sizes from the partitions' netlists
$(BUILD)/plan/plan.sha: $(B_ifr_bank)/synth.v $(B_ifr_dir)/synth.v FORCE
	@flow/stamp.sh $@ flow/plan.py $(B_ifr_bank)/synth.v $(B_ifr_dir)/synth.v

$(BUILD)/plan/plan.done: $(BUILD)/plan/plan.sha
	python3 flow/plan.py --bank $(B_ifr_bank)/synth.v --dir $(B_ifr_dir)/synth.v \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x{128,64}.lef \
	    --out $(BUILD)/plan
	@touch $@

# Partition abstracts: the LEF, then each corner's timing view in a session of its own
define abstract_rules
$(BUILD)/$(1)/abstract/abstract.sha: $(BUILD)/$(1)/3_place.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(ABSTRACT_SCRIPTS) flow/$(1)/setup.tcl

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/abstract.sha
	@echo "abstract: $(1) LEF"
	$$(call pnr,$(1),abstract,IN_DB=$(BUILD)/$(1)/3_place.odb)

$(BUILD)/$(1)/abstract/$(1).%.lib: $(BUILD)/$(1)/abstract/abstract.sha
	@echo "abstract: $(1) $$* timing view"
	$$(call pnr,$(1),abstract_timing,IN_DB=$(BUILD)/$(1)/3_place.odb SDC=$$(SDC_$(1)) CORNER=$$*)

.PHONY: abstract-$(1)
abstract-$(1): $(call abstract_files,$(1))
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

synth: $(foreach level,$(LEVELS),synth-$(level))
plan: $(BUILD)/plan/plan.done
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(foreach p,$(PARTITIONS),abstract-$(p))
images: $(foreach level,$(LEVELS),image-$(level))
check: $(foreach level,$(LEVELS),check-$(level))

# Cell counts of the synthesized netlists, and of the placed ones that exist
cells: synth
	python3 flow/cells.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v $(wildcard $(BUILD)/$(level)/3_place.v)) \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef > runs/cells.txt
	@cat runs/cells.txt

# Verification
bench:
	tb/run.sh

model:
	$(MAKE) -C model model

FORCE:
