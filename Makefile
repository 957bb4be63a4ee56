# canterbury-ifr build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
# Threads of each level's layout sessions. The router's results depend on
# the count, so it is pinned for each level.
PNR_THREADS_ifr_bank ?= 4
PNR_THREADS_ifr_dir ?= 4
PNR_THREADS_canterbury_ifr ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# OpenROAD, whose OpenRCX extracts the routed wires that an ECO reads where a
# level asks for it (flow/scripts/rcx.tcl)
RCX ?= openroad -threads 4 -no_splash -no_init -exit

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
FLOW_COMMON := flow/platform.tcl flow/scripts/load.tcl
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl
PDN_SCRIPTS := flow/scripts/pdn.tcl
PLACE_SCRIPTS := flow/scripts/place.tcl flow/scripts/scan.tcl $(PNR_HOOKS)/place_settings.tcl $(PNR_HOOKS)/place.tcl
ABSTRACT_SCRIPTS := flow/scripts/abstract.tcl flow/scripts/abstract_timing.tcl
CTS_SCRIPTS := flow/scripts/cts.tcl $(PNR_HOOKS)/cts.tcl
GRT_SCRIPTS := flow/scripts/global_route.tcl $(PNR_HOOKS)/route_settings.tcl
DRT_SCRIPTS := flow/scripts/detail_route.tcl
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/rcx.tcl $(PNR_HOOKS)/route_settings.tcl
FINAL_SCRIPTS := flow/scripts/final.tcl flow/scripts/macro_vias.tcl flow/gds.py

.PHONY: all synth plan place abstract images check cells bench model route flat signoff power-sources FORCE
all: place

# Layout session: level, stage script, then further variables
define pnr
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) TOP=$(1) OUT_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow \
	THREADS=$(PNR_THREADS_$(1)) PNR_HOOKS=$(PNR_HOOKS) $(3) \
	$(call PNR_AT,$(PNR_THREADS_$(1))) $(PNR_LOG) $(BUILD)/$(1)/logs/$(2).log flow/scripts/$(2).tcl | $(PROGRESS)
endef

# Progress lines of the flow scripts, and errors
PROGRESS := awk '/^[a-z]+: |ERROR|^Error/ { print; fflush() }'

# Partition abstracts that a level reads: those of the placed partitions up
# to the top's placement, and those of the routed ones from its clock tree on
place_views = $(foreach p,$(1),$(BUILD)/$(p)/abstract/place/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/abstract/place/$(p).$(c).lib))
final_views = $(foreach p,$(1),$(BUILD)/$(p)/abstract/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/abstract/$(p).$(c).lib))
VIEW_CORNERS := SS TT FF
VIEW_STAGE ?= final
VIEW_DB = $(VIEW_STAGE_$(1)).odb
VIEW_ROUTED = $(if $(filter final,$(VIEW_STAGE_$(1))),1,0)
$(foreach p,$(PARTITIONS),$(eval VIEW_STAGE_$(p) ?= $(VIEW_STAGE)))

define level_rules
B_$(1) := $(BUILD)/$(1)
ABSTRACTS_$(1) := $$(if $$(filter canterbury_ifr,$(1)),$$(call place_views,$(PARTITIONS)))
VIEWS_$(1) := $$(if $$(filter canterbury_ifr,$(1)),$$(call final_views,$(PARTITIONS)))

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
	$$(call pnr,$(1),floorplan,VIEWS=place NETLIST=$$(B_$(1))/synth.v PLAN=$(BUILD)/plan/$(1).tcl)

# Power grid
$$(B_$(1))/2_pdn.sha: $$(B_$(1))/1_floorplan.odb FORCE
	@flow/stamp.sh $$@ $$< $(FLOW_COMMON) $(PDN_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl

$$(B_$(1))/2_pdn.odb: $$(B_$(1))/2_pdn.sha
	@echo "pdn: $(1)"
	$$(call pnr,$(1),pdn,VIEWS=place IN_DB=$$(B_$(1))/1_floorplan.odb)

# Placement, with the scan stitch
$$(B_$(1))/3_place.sha: $$(B_$(1))/2_pdn.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(PLACE_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/place.tcl

$$(B_$(1))/3_place.odb: $$(B_$(1))/3_place.sha
	@echo "place: $(1)"
	$$(call pnr,$(1),place,VIEWS=place IN_DB=$$(B_$(1))/2_pdn.odb SDC=$$(SDC_$(1)))
	@grep -E '^(tns|wns|worst slack|Design area)' $$(B_$(1))/logs/place.log

# Picture of the placement
$$(B_$(1))/3_place.png: $$(B_$(1))/3_place.odb
	LEVEL=$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow VIEWS=place DEF=$$(B_$(1))/3_place.def IMAGE=$$@ RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/image.tcl > $$(B_$(1))/logs/image.log 2>&1

# Clock tree, with hold repaired at both corners
$$(B_$(1))/4_cts.sha: $$(B_$(1))/3_place.odb $$(VIEWS_$(1)) FORCE
	@flow/stamp.sh $$@ $$< $$(VIEWS_$(1)) $$(SDC_$(1)) $(FLOW_COMMON) $(CTS_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/cts.tcl

$$(B_$(1))/4_cts.odb: $$(B_$(1))/4_cts.sha
	@echo "cts: $(1)"
	$$(call pnr,$(1),cts,IN_DB=$$(B_$(1))/3_place.odb SDC=$$(SDC_$(1)) CORNERS="SS FF")

# Global route, with repair on its parasitics
$$(B_$(1))/5_1_grt.sha: $$(B_$(1))/4_cts.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(GRT_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/route.tcl

$$(B_$(1))/5_1_grt.odb: $$(B_$(1))/5_1_grt.sha
	@echo "grt: $(1)"
	$$(call pnr,$(1),global_route,IN_DB=$$(B_$(1))/4_cts.odb SDC=$$(SDC_$(1)) CORNERS="SS FF")

# Detailed route
$$(B_$(1))/5_2_route.sha: $$(B_$(1))/5_1_grt.odb FORCE
	@flow/stamp.sh $$@ $$< $(FLOW_COMMON) $(DRT_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/route.tcl

$$(B_$(1))/5_2_route.odb: $$(B_$(1))/5_2_route.sha
	@echo "drt: $(1)"
	$$(call pnr,$(1),detail_route,IN_DB=$$(B_$(1))/5_1_grt.odb)

# ECO on the routed database: the last setup and hold misses on extracted wires
$$(B_$(1))/6_eco.sha: $$(B_$(1))/5_2_route.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(ECO_SCRIPTS) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(wildcard flow/$(1)/eco.tcl)

$$(B_$(1))/6_eco.odb: $$(B_$(1))/6_eco.sha
	@echo "eco: $(1)"
	$$(call pnr,$(1),eco,IN_DB=$$(B_$(1))/5_2_route.odb SDC=$$(SDC_$(1)) CORNERS="SS FF" RCX="$(RCX)")

# Fillers, the final views and the GDS merge
$$(B_$(1))/final.sha: $$(B_$(1))/6_eco.odb $$(foreach p,$$(if $$(filter canterbury_ifr,$(1)),$(PARTITIONS)),$(BUILD)/$$(p)/final.gds) FORCE
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^) $(FLOW_COMMON) $(FINAL_SCRIPTS) flow/$(1)/setup.tcl

$$(B_$(1))/final.odb: $$(B_$(1))/final.sha
	@echo "final: $(1)"
	$$(call pnr,$(1),final,IN_DB=$$(B_$(1))/6_eco.odb)
	LEVEL=$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow $(PYTHON_EXE) flow/gds.py --def $$(B_$(1))/final.def \
	    --out $$(B_$(1))/final.gds 2>&1 | tee $$(B_$(1))/logs/gds.log
	LEVEL=$(1) BUILD_ROOT=$(BUILD) FLOW_DIR=flow DEF=$$(B_$(1))/final.def IMAGE=$$(B_$(1))/final.png RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit flow/scripts/image.tcl > $$(B_$(1))/logs/final_image.log 2>&1

$$(B_$(1))/final.def $$(B_$(1))/final.v $$(B_$(1))/final.spef $$(B_$(1))/final.gds: $$(B_$(1))/final.odb

# Floorplan and scan check: utilization on the floorplan, chains on the placement
check-$(1): $$(B_$(1))/1_floorplan.odb $$(B_$(1))/3_place.odb
	$$(call pnr,$(1),check_floorplan,VIEWS=place IN_DB=$$(B_$(1))/1_floorplan.odb STAGE=floorplan)
	$$(call pnr,$(1),check_floorplan,VIEWS=place IN_DB=$$(B_$(1))/3_place.odb STAGE=place)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) image-$(1) check-$(1)
synth-$(1): $$(B_$(1))/synth.v
floorplan-$(1): $$(B_$(1))/1_floorplan.odb
pdn-$(1): $$(B_$(1))/2_pdn.odb
place-$(1): $$(B_$(1))/3_place.odb
image-$(1): $$(B_$(1))/3_place.png
cts-$(1): $$(B_$(1))/4_cts.odb
grt-$(1): $$(B_$(1))/5_1_grt.odb
drt-$(1): $$(B_$(1))/5_2_route.odb
eco-$(1): $$(B_$(1))/6_eco.odb
final-$(1): $$(B_$(1))/final.odb
.PHONY: cts-$(1) grt-$(1) drt-$(1) eco-$(1) final-$(1)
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

# Partition abstracts, each corner's timing view in a session of its own.
# Those of the placement serve the top's placement, with ideal clocks.
define abstract_rules
$(BUILD)/$(1)/abstract/place/abstract.sha: $(BUILD)/$(1)/3_place.odb FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(ABSTRACT_SCRIPTS) flow/$(1)/setup.tcl

$(BUILD)/$(1)/abstract/place/$(1).lef: $(BUILD)/$(1)/abstract/place/abstract.sha
	@echo "abstract: $(1) placed LEF"
	$$(call pnr,$(1),abstract,IN_DB=$(BUILD)/$(1)/3_place.odb ABSTRACT_DIR=$(BUILD)/$(1)/abstract/place)

$(BUILD)/$(1)/abstract/place/$(1).%.lib: $(BUILD)/$(1)/abstract/place/abstract.sha
	@echo "abstract: $(1) placed $$* timing view"
	$$(call pnr,$(1),abstract_timing,IN_DB=$(BUILD)/$(1)/3_place.odb ABSTRACT_DIR=$(BUILD)/$(1)/abstract/place SDC=$$(SDC_$(1)) CORNER=$$*)

# Those of the routed partition, with its built tree and extracted wires,
# serve the top from its clock tree on, and sign-off. VIEW_STAGE=4_cts, or
# VIEW_STAGE_PARTITION=4_cts for one partition, takes them from the clock
# tree stage instead, on estimated wires, so that the top can go on before a
# partition routes.
$(BUILD)/$(1)/abstract/abstract.sha: $(BUILD)/$(1)/$(call VIEW_DB,$(1)) FORCE
	@flow/stamp.sh $$@ $$< $$(SDC_$(1)) $(FLOW_COMMON) $(ABSTRACT_SCRIPTS) flow/$(1)/setup.tcl

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/abstract.sha
	@echo "abstract: $(1) LEF from $(call VIEW_DB,$(1))"
	$$(call pnr,$(1),abstract,IN_DB=$(BUILD)/$(1)/$(call VIEW_DB,$(1)) ABSTRACT_DIR=$(BUILD)/$(1)/abstract CLOCKED=1 ROUTED=$(call VIEW_ROUTED,$(1)))

$(BUILD)/$(1)/abstract/$(1).%.lib: $(BUILD)/$(1)/abstract/abstract.sha
	@echo "abstract: $(1) $$* timing view from $(call VIEW_DB,$(1))"
	$$(call pnr,$(1),abstract_timing,IN_DB=$(BUILD)/$(1)/$(call VIEW_DB,$(1)) ABSTRACT_DIR=$(BUILD)/$(1)/abstract SDC=$$(SDC_$(1)) CORNER=$$* CLOCKED=1 ROUTED=$(call VIEW_ROUTED,$(1)))

.PHONY: abstract-$(1)
abstract-$(1): $(call place_views,$(1)) $(call final_views,$(1))
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

# Flat timing of the routed levels, each mode and corner in a session of its own
FLAT_MODES := func shift
FLAT_INPUTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

define flat_rules
$(BUILD)/flat/flat_$(1)_$(2).summary: $$(FLAT_INPUTS) constraints/canterbury_ifr.$(1).sdc flow/scripts/flat_timing.tcl flow/platform.tcl
	@mkdir -p $(BUILD)/flat
	@echo "flat: $(1) at $(2)"
	MODE=$(1) CORNER=$(2) BUILD_ROOT=$(BUILD) FLOW_DIR=flow THREADS=$(THREADS) REPORT_DIR=$(BUILD)/flat \
	$(PNR) $(PNR_LOG) $(BUILD)/flat/flat_$(1)_$(2).log flow/scripts/flat_timing.tcl | $(PROGRESS)
	@test -s $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(BUILD)/flat/flat_$(mode)_$(corner).summary))

flat: $(FLAT_SUMMARIES)
	python3 flow/flat_excerpt.py --reports $(BUILD)/flat --out runs/flat_timing.txt
	@cat runs/flat_timing.txt

synth: $(foreach level,$(LEVELS),synth-$(level))
plan: $(BUILD)/plan/plan.done
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(foreach p,$(PARTITIONS),abstract-$(p))
images: $(foreach level,$(LEVELS),image-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
route: $(foreach level,$(LEVELS),final-$(level)) $(foreach p,$(PARTITIONS),abstract-$(p))

# Bump feed points of the top for the IR drop check
power-sources: $(B_canterbury_ifr)/2_pdn.odb
	python3 flow/power_sources.py --bumps $(B_canterbury_ifr)/bumps.csv --config signoff/canterbury_ifr.toml

# Sign-off: every level rebuilt to GDS, then the command on each level,
# partitions first and each run in a folder of its own, then the project's
# own checks. A level that fails to build still gets its sign-off run, which
# fails on what is missing, so that every failure is reported. Only the lines
# that call make hold $(MAKE), so that make -n runs no sign-off.
SIGNOFF_FAILED := $(BUILD)/signoff/failed
signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -k route || touch $(SIGNOFF_FAILED)
	@for level in $(PARTITIONS) canterbury_ifr; do \
	    echo "signoff: $$level"; \
	    signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level || touch $(SIGNOFF_FAILED); \
	done
	$(MAKE) flat || touch $(SIGNOFF_FAILED)
	$(MAKE) verify || touch $(SIGNOFF_FAILED)
	$(MAKE) own-checks || touch $(SIGNOFF_FAILED)
	@echo "signoff: floorplan and scan targets"
	@for level in $(LEVELS); do \
	    python3 scripts/check_targets.py $$level $(BUILD)/$$level/3_place.def || touch $(SIGNOFF_FAILED); \
	done
	@test ! -e $(SIGNOFF_FAILED)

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
include ci.mk
include verify.mk
include checks.mk
