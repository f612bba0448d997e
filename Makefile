# ==============================================================================
# Makefile : Mallard-BMA synthesis, floorplan and placement
# ==============================================================================

THREADS ?= 8
PYTHON  ?= python3
BUILD   := build

LEVELS := bma_port bma_top
MODES  := func_full func_reduced scan_shift

.DEFAULT_GOAL := all

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR     := flow
export EXTRACTOR    := openroad
export THREADS

KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# LVT is named first: flops and clock buffers take the first threshold.
kit_libs = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export LIB_FILES_SS := $(strip $(call kit_libs,SS))
export LIB_FILES_TT := $(strip $(call kit_libs,TT))
export LIB_FILES_FF := $(strip $(call kit_libs,FF))
export TECH_LEF     := $(KIT_LEF)/asap7_tech_1x_201209.lef
export SC_LEFS      := $(foreach tag,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

SRAMS     := fakeram7_128x64 fakeram7_64x256
SRAM_LEFS := $(foreach ram,$(SRAMS),$(KIT_LEF)/$(ram).lef)
SRAM_LIBS := $(foreach ram,$(SRAMS),$(KIT_LIB)/$(ram).lib)

include tools/tools.mk

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

bma_port_RTL         := $(shell $(PYTHON) flow/design_files.py designs/bma_port.json)
bma_port_BLACKBOXES  :=
bma_port_MACRO_LEFS  :=
bma_port_MACRO_LIBS  :=
bma_port_MACRO_FAST  :=
bma_port_SCAN_CHAINS := 16
bma_port_DENSITY     := 0.68
bma_port_INPUTS      :=
bma_port_WIRES       :=

# The top sees each partition as a hard macro through its abstract and its
# timing views, and reads the partition's RTL only for the port list.
bma_top_RTL          := $(shell $(PYTHON) flow/design_files.py design.json)
bma_top_BLACKBOXES   := bma_port
bma_top_MACRO_LEFS   := $(SRAM_LEFS) $(BUILD)/bma_port/bma_port.lef
bma_top_MACRO_LIBS   := $(SRAM_LIBS) $(BUILD)/bma_port/bma_port_SS.lib
bma_top_MACRO_FAST   := $(SRAM_LIBS) $(BUILD)/bma_port/bma_port_FF.lib
bma_top_SCAN_CHAINS  := 8
bma_top_DENSITY      := 0.60
bma_top_INPUTS       := $(BUILD)/bma_port/bma_port.lef \
  $(foreach corner,SS TT FF,$(BUILD)/bma_port/bma_port_$(corner).lib $(BUILD)/bma_port/port_registers_$(corner).tsv)

# The top's long nets (bus, buffer data, estimator reads) run on M6 and M7,
# which carry no straps.
bma_top_WIRES        := M6 M7

# Synthesis lists only the SRAM views: the partition stays a black box there.
bma_port_SYNTH_LEFS :=
bma_port_SYNTH_LIBS :=
bma_top_SYNTH_LEFS  := $(SRAM_LEFS)
bma_top_SYNTH_LIBS  := $(SRAM_LIBS)

SYNTH_EFFORT ?= medium
SYNTH_PARAMETERS_bma_port ?=
SYNTH_PARAMETERS_bma_top  ?=

# Each mode file sources the level's common constraints, so stamps hash every
# constraint file of the level. Synthesis and placement take the main mode.
mode_sdc   = constraints/$(1)/$(2).sdc
synth_sdc  = $(call mode_sdc,$(1),func_full)
view_sdc   = constraints/$(1)/views.sdc
level_sdcs = $(sort $(wildcard constraints/$(1)/*.sdc))

# ------------------------------------------------------------------------------
# Environment of each step
# ------------------------------------------------------------------------------

level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) \
  SDC_FILE="$(call mode_sdc,$(1),func_full)" VIEW_SDC="$(call view_sdc,$(1))" \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  MACRO_LIBS_FAST="$($(1)_MACRO_FAST)" \
  SCAN_CHAINS=$($(1)_SCAN_CHAINS) PLACE_DENSITY=$($(1)_DENSITY) \
  SIGNAL_WIRE_LAYERS="$($(1)_WIRES)"

synth_env = DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) \
  VERILOG_FILES="$($(1)_RTL)" VERILOG_INCLUDE_DIRS="" \
  SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(1))" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
  SYNTH_SDC="$(call synth_sdc,$(1))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  MACRO_LEFS="$($(1)_SYNTH_LEFS)" MACRO_LIBS="$($(1)_SYNTH_LIBS)"

STAMP = $(PYTHON) flow/stamp.py
LAYOUT_COMMON := flow/common/setup.tcl flow/common/plan.tcl tools/tools.mk $(sort $(wildcard tools/hooks/*.tcl))

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

# Each stage has a content stamp of its scripts, inputs and settings. The
# stamp is rewritten only when that content changes, and the stage depends on
# the stamp alone, so file dates never redo a stage. Every stage of the top
# also hashes the partition's abstract and timing views, so a partition
# rebuilt with other timing redoes the top from its floorplan.

# $(call stage_rules,LEVEL,STAGE,PREVIOUS,SCRIPT,EXTRA_INPUTS)
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sum: FORCE $(BUILD)/$(1)/$(3).odb $(5) $($(1)_INPUTS)
	@$$(STAMP) $$@ --files $(LAYOUT_COMMON) $(4) \
	  $(BUILD)/$(1)/$(3).odb $(5) $($(1)_INPUTS) $(call level_sdcs,$(1)) \
	  --values '$$(call level_env,$(1))'

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum
	@echo "== $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call level_env,$(1)) $$(call layout,$(4),$(BUILD)/$(1)/logs/$(2).log)
endef

define level_rules
$(BUILD)/$(1)/stamps/1_synth.sum: FORCE
	@mkdir -p $(BUILD)/$(1)
	@$$(STAMP) $$@ --files tools/synth.tcl tools/tools.mk $($(1)_RTL) $(call level_sdcs,$(1)) \
	  --values '$$(call synth_env,$(1))' '$(LIB_FILES_SS)'

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth.sum
	@echo "== $(1) 1_synth"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call synth_env,$(1)) $$(call synthesize,$(BUILD)/$(1)/logs/1_synth.log)
	@$(PYTHON) flow/cell_report.py $(BUILD)/$(1)/1_synth.v --top $(1) \
	  --lef $(TECH_LEF) $(SC_LEFS) $($(1)_SYNTH_LEFS) > $(BUILD)/$(1)/reports/1_synth_vt.txt
	@cat $(BUILD)/$(1)/reports/1_synth_vt.txt

$(BUILD)/$(1)/stamps/2_floorplan.sum: FORCE $(BUILD)/$(1)/1_synth.v $($(1)_INPUTS)
	@$$(STAMP) $$@ --files $(LAYOUT_COMMON) flow/$(1)/floorplan.tcl \
	  $(BUILD)/$(1)/1_synth.v $($(1)_INPUTS) $(call level_sdcs,$(1)) \
	  --values '$$(call level_env,$(1))'

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/2_floorplan.sum
	@echo "== $(1) 2_floorplan"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call level_env,$(1)) $$(call layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(call stage_rules,$(1),3_pdn,2_floorplan,flow/$(1)/pdn.tcl,)
$(call stage_rules,$(1),4_scan_swap,3_pdn,flow/common/scan_swap.tcl,)
$(call stage_rules,$(1),5_global_place,4_scan_swap,flow/common/global_place.tcl,)
$(call stage_rules,$(1),6_scan_stitch,5_global_place,flow/common/scan_stitch.tcl,)
$(call stage_rules,$(1),7_detail_place,6_scan_stitch,flow/common/detail_place.tcl,$(wildcard flow/$(1)/port_buffers.tcl))

$(BUILD)/$(1)/stamps/8_timing.sum: FORCE $(BUILD)/$(1)/7_detail_place.odb $($(1)_INPUTS)
	@$$(STAMP) $$@ --files $(LAYOUT_COMMON) flow/common/timing.tcl \
	  $(BUILD)/$(1)/7_detail_place.odb $($(1)_INPUTS) $(call level_sdcs,$(1)) \
	  --values '$$(call level_env,$(1))'

$(BUILD)/$(1)/reports/8_timing.txt: $(BUILD)/$(1)/stamps/8_timing.sum
	@echo "== $(1) 8_timing"
	@rm -f $(BUILD)/$(1)/reports/8_timing_*
	@$(foreach mode,$(MODES),$$(call level_env,$(1)) MODE=$(mode) \
	  MODE_SDC="$(call mode_sdc,$(1),$(mode))" \
	  $$(call layout,flow/common/timing.tcl,$(BUILD)/$(1)/logs/8_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/8_summary_$(mode).txt) > $$@
	@cat $$@

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/7_detail_place.odb $(BUILD)/$(1)/reports/8_timing.txt
check-$(1): place-$(1)
	$(PYTHON) flow/check_floorplan.py $(1) --build $(BUILD)/$(1)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------------------
# Partition size trials
# ------------------------------------------------------------------------------

# CORR_LEN sets the partition size. A trial synthesizes the partition at
# another value, for the cell count that decides it.
$(BUILD)/bma_port/corr_len_%/1_synth.v: FORCE
	@mkdir -p $(dir $@)logs
	@$(call synth_env,bma_port) RESULTS_DIR=$(dir $@) SYNTH_PARAMETERS=CORR_LEN=$* \
	  $(call synthesize,$(dir $@)logs/1_synth.log)
	@$(PYTHON) flow/cell_report.py $@ --top bma_port --lef $(TECH_LEF) $(SC_LEFS) \
	  > $(dir $@)reports/1_synth_vt.txt
	@echo "CORR_LEN=$*"; cat $(dir $@)reports/1_synth_vt.txt

# The specification's table of where the partition's cells go comes from a
# trial at the chosen length whose cells keep their RTL module.
SIZE_CORR_LEN ?= 6

$(BUILD)/bma_port/size_table/1_synth.v: FORCE
	@mkdir -p $(dir $@)logs
	@$(call synth_env,bma_port) RESULTS_DIR=$(dir $@) SYNTH_PARAMETERS=CORR_LEN=$(SIZE_CORR_LEN) \
	  $(call synthesize_grouped,$(dir $@)logs/1_synth.log)

size-table: $(BUILD)/bma_port/size_table/1_synth.v
	@$(PYTHON) flow/size_table.py $< --top bma_port --lef $(TECH_LEF) $(SC_LEFS)

.PHONY: size-table

# The partition budgets give the arrivals behind each clock pin of the routed
# partition, one corner and mode a session.
CLOCK_PIN_DATABASE ?= $(BUILD)/bma_port/13_final.odb
CLOCK_PIN_SPEF     ?= $(BUILD)/bma_port/final.spef
CLOCK_PIN_OUT      ?= $(BUILD)/bma_port/clock_pins
CLOCK_PIN_CORNERS  ?= SS TT FF
CLOCK_PIN_MODES    ?= func_full func_reduced scan_shift

clock-pins:
	@mkdir -p $(CLOCK_PIN_OUT)
	@for corner in $(CLOCK_PIN_CORNERS); do \
	  for mode in $(CLOCK_PIN_MODES); do \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DATABASE=$(CLOCK_PIN_DATABASE) \
	    CLOCK_SPEF=$(CLOCK_PIN_SPEF) CLOCK_OUT=$(CLOCK_PIN_OUT)/$${corner}_$$mode.tsv \
	    $(call layout,flow/clock_pins.tcl,$(CLOCK_PIN_OUT)/$${corner}_$$mode.log) || exit 1; \
	  done; \
	done
	@head -n 1 $(firstword $(wildcard $(CLOCK_PIN_OUT)/*.tsv)); \
	  for file in $(CLOCK_PIN_OUT)/*.tsv; do tail -n +2 $$file; done

.PHONY: clock-pins

# ------------------------------------------------------------------------------
# Clock trees, routing and finish
# ------------------------------------------------------------------------------

# Skew aims of the tree builder. The partition's 60 ps is its own limit, and
# the top keeps half of the 120 ps across the hierarchy for its own tree.
bma_port_CTS_MAX_SKEW := 50
bma_top_CTS_MAX_SKEW  := 60

# Hold margins of repair before routing. The top's bus inputs meet hold and
# setup in a window of a few tens of ps, because the west stage is clocked
# 57 ps after the mean arrival at the fast corner and 33 ps before it at the
# slow one, so the top pads hold to 2 ps on global-route estimates and leaves
# the rest to the routed repair (12_eco). The top repairs no hold at the tree.
bma_port_HOLD_MARGIN  := 5
bma_top_HOLD_MARGIN   := 2
bma_port_CTS_HOLD     := 1
bma_top_CTS_HOLD      := 0
bma_port_ROUTING      := M2-M5
bma_top_ROUTING       := M2-M7

route_env = $(call level_env,$(1)) CTS_MAX_SKEW=$($(1)_CTS_MAX_SKEW) \
  HOLD_MARGIN=$($(1)_HOLD_MARGIN) CTS_HOLD_REPAIR=$($(1)_CTS_HOLD) ROUTING_LAYERS=$($(1)_ROUTING) \
  MODES="$(MODES)" MODE_SDCS="$(foreach mode,$(MODES),$(call mode_sdc,$(1),$(mode)))"

# A session sources only its own level's hooks, so each level hashes only
# those, and a hook of the top leaves the partition's stages alone.
route_common = $(LAYOUT_COMMON) flow/common/corners.tcl flow/common/extract.tcl \
  $(wildcard flow/$(1)/post_tree.tcl)

# $(call route_stage_rules,LEVEL,STAGE,PREVIOUS,SCRIPT,EXTRA_INPUTS)
define route_stage_rules
$(BUILD)/$(1)/stamps/$(2).sum: FORCE $(BUILD)/$(1)/$(3).odb $($(1)_INPUTS)
	@$$(STAMP) $$@ --files $(call route_common,$(1)) $(wildcard flow/$(1)/tree_wires.tcl) $(4) $(5) \
	  $(BUILD)/$(1)/$(3).odb $($(1)_INPUTS) $(call level_sdcs,$(1)) \
	  --values '$$(call route_env,$(1))'

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum
	@echo "== $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call route_env,$(1)) $$(call layout,$(4),$(BUILD)/$(1)/logs/$(2).log)
endef

define route_level_rules
$(call route_stage_rules,$(1),10_tree,7_detail_place,flow/common/tree.tcl)
$(call route_stage_rules,$(1),10_cts,10_tree,flow/common/cts.tcl)
$(call route_stage_rules,$(1),11_global_route,10_cts,flow/common/global_route.tcl)
$(call route_stage_rules,$(1),12_detail_route,11_global_route,flow/common/detail_route.tcl)
$(call route_stage_rules,$(1),12_eco,12_detail_route,flow/common/eco.tcl)
$(call route_stage_rules,$(1),13_final,12_eco,flow/common/finish.tcl,$(wildcard flow/$(1)/supply_pins.tcl))

$(BUILD)/$(1)/stamps/14_timing.sum: FORCE $(BUILD)/$(1)/13_final.odb $($(1)_INPUTS)
	@$$(STAMP) $$@ --files $(call route_common,$(1)) flow/common/final_timing.tcl \
	  $(BUILD)/$(1)/13_final.odb $(BUILD)/$(1)/final.spef $($(1)_INPUTS) $(call level_sdcs,$(1)) \
	  --values '$$(call route_env,$(1))'

$(BUILD)/$(1)/reports/14_timing.txt: $(BUILD)/$(1)/stamps/14_timing.sum
	@echo "== $(1) 14_timing"
	@rm -f $(BUILD)/$(1)/reports/14_summary_*
	@$(foreach mode,$(MODES),$$(call route_env,$(1)) MODE=$(mode) \
	  MODE_SDC="$(call mode_sdc,$(1),$(mode))" \
	  $$(call layout,flow/common/final_timing.tcl,$(BUILD)/$(1)/logs/14_timing_$(mode).log) &&) true
	@cat $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/14_summary_$(mode).txt) > $$@
	@cat $$@

tree-$(1): $(BUILD)/$(1)/10_tree.odb
cts-$(1): $(BUILD)/$(1)/10_cts.odb
route-$(1): $(BUILD)/$(1)/12_detail_route.odb
final-$(1): $(BUILD)/$(1)/13_final.odb $(BUILD)/$(1)/reports/14_timing.txt

.PHONY: tree-$(1) cts-$(1) route-$(1) final-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call route_level_rules,$(level))))

# The fit compares the placement estimates of a routed build's clock nets
# with their extracted wires (run 22).
FIT_LEVEL   ?= bma_top
FIT_RESULTS ?= $(BUILD)/$(FIT_LEVEL)
FIT_OUT     ?= $(FIT_RESULTS)/wire_fit

wire-fit:
	@mkdir -p $(FIT_OUT)
	@$(call level_env,$(FIT_LEVEL)) RESULTS_DIR=$(FIT_RESULTS) FIT_OUT=$(FIT_OUT) \
	  $(call layout,flow/common/wire_fit.tcl,$(FIT_OUT)/wire_fit.log)
	@$(PYTHON) flow/wire_fit.py $(FIT_OUT)/clock_nets.txt $(FIT_OUT)/estimate.spef \
	  $(FIT_RESULTS)/final.spef --rc-file $(PLATFORM_DIR)/setRC.tcl --layer M5

.PHONY: wire-fit

route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))

.PHONY: route final

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout merges the kit's cell layouts, and at the top the partition's own
# GDS, into the final DEF. The kit has no layout for the fakeram macros, so
# they stay empty cells.
KIT_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

bma_port_GDS_BLOCKS :=
bma_top_GDS_BLOCKS  := $(BUILD)/bma_port/final.gds

define gds_rules
$(BUILD)/$(1)/stamps/gds.sum: FORCE $(BUILD)/$(1)/13_final.odb $($(1)_GDS_BLOCKS)
	@$$(STAMP) $$@ --files flow/gds.py $(BUILD)/$(1)/final.def $($(1)_GDS_BLOCKS) \
	  --values '$(KIT_GDS) $($(1)_MACRO_LEFS)'

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sum
	@echo "== $(1) gds"
	@$(GDS_PYTHON) flow/gds.py $(BUILD)/$(1)/final.def $$@ --tech $(KIT_LYT) \
	  --lef $(TECH_LEF) $(SC_LEFS) $($(1)_MACRO_LEFS) \
	  --gds $(KIT_GDS) $($(1)_GDS_BLOCKS) --allow-empty 'fakeram7_.*' \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/logs/gds.log

gds-$(1): $(BUILD)/$(1)/final.gds
.PHONY: gds-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

gds: $(foreach level,$(LEVELS),gds-$(level))

.PHONY: gds

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------

# Each timing view is written in a session of its own corner, from the
# placement SDC without driving cells, because a session with both corners
# gives the fast view the slow clock-to-output.
# The views come from the routed partition and its extracted wires.
VIEW_ENV := VIEW_STAGE=13_final VIEW_SPEF=$(BUILD)/bma_port/final.spef

$(BUILD)/bma_port/stamps/9_views.sum: FORCE $(BUILD)/bma_port/13_final.odb
	@$(STAMP) $@ --files $(LAYOUT_COMMON) flow/bma_port/views.tcl \
	  $(BUILD)/bma_port/13_final.odb $(BUILD)/bma_port/final.spef $(call level_sdcs,bma_port) \
	  --values '$(call level_env,bma_port) $(VIEW_ENV)'

VIEW_CORNERS := SS TT FF
VIEWS := $(BUILD)/bma_port/bma_port.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/bma_port/bma_port_$(corner).lib \
  $(BUILD)/bma_port/port_registers_$(corner).tsv)

$(VIEWS) &: $(BUILD)/bma_port/stamps/9_views.sum
	@echo "== bma_port 9_views"
	@$(foreach corner,$(VIEW_CORNERS),$(call level_env,bma_port) $(VIEW_ENV) VIEW_CORNER=$(corner) \
	  $(call layout,flow/bma_port/views.tcl,$(BUILD)/bma_port/logs/9_views_$(corner).log) &&) true

views: $(VIEWS)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Pictures are drawn by OpenROAD from the DEF, since it cannot read the
# layout tool's database, and then averaged down to a small file.
bma_port_PICTURE_WIDTH  := 600
bma_port_PICTURE_FACTOR := 2
bma_top_PICTURE_WIDTH   := 2400
bma_top_PICTURE_FACTOR  := 4

$(BUILD)/%/stamps/picture.sum: FORCE $(BUILD)/%/7_detail_place.odb
	@$(STAMP) $@ --files flow/common/picture.tcl flow/picture.py $(BUILD)/$*/7_detail_place.def \
	  --values "$($*_PICTURE_WIDTH) $($*_PICTURE_FACTOR)"

doc/images/%_placement.png: $(BUILD)/%/stamps/picture.sum
	@echo "== $* picture"
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/7_detail_place.def \
	  IMAGE_FILE=$(BUILD)/$*/picture.ppm IMAGE_WIDTH=$($*_PICTURE_WIDTH) \
	  MACRO_LEFS="$($*_MACRO_LEFS)" \
	  openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@$(PYTHON) flow/picture.py $(BUILD)/$*/picture.ppm $@ --factor $($*_PICTURE_FACTOR)

# The routed pictures are drawn the same way from the final DEF.
$(BUILD)/%/stamps/picture_routed.sum: FORCE $(BUILD)/%/13_final.odb
	@$(STAMP) $@ --files flow/common/picture.tcl flow/picture.py $(BUILD)/$*/final.def \
	  --values "$($*_PICTURE_WIDTH) $($*_PICTURE_FACTOR)"

doc/images/%_routed.png: $(BUILD)/%/stamps/picture_routed.sum
	@echo "== $* routed picture"
	@QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/final.def \
	  IMAGE_FILE=$(BUILD)/$*/picture_routed.ppm IMAGE_WIDTH=$($*_PICTURE_WIDTH) \
	  MACRO_LEFS="$($*_MACRO_LEFS)" \
	  openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/picture_routed.log; exit 1; }
	@$(PYTHON) flow/picture.py $(BUILD)/$*/picture_routed.ppm $@ --factor $($*_PICTURE_FACTOR)

# The overview shades the routed top's cells by module and draws no wires.
OVERVIEW_DEF := $(BUILD)/bma_top/final.def

overview-picture:
	@echo "== bma_top overview picture"
	@$(GDS_PYTHON) flow/overview_picture.py $(OVERVIEW_DEF) doc/images/bma_top_overview.png \
	  --lef $(SC_LEFS) $(SRAM_LEFS) $(BUILD)/bma_port/bma_port.lef

.PHONY: overview-picture

# ------------------------------------------------------------------------------
# Contract figures
# ------------------------------------------------------------------------------

# The tables that the port budgets and integration notes include are written
# from a finished sign-off build (make signoff), named by its run number.
CONTRACT_BUILD ?= $(BUILD)
RUN            ?=

contract-figures:
	@test -n "$(RUN)" || { echo "contract-figures: give RUN, the run number of the build"; exit 1; }
	$(PYTHON) flow/contract_figures.py $(CONTRACT_BUILD) --run $(RUN) --out doc/generated \
	  $(if $(COMMIT),--commit $(COMMIT))

.PHONY: contract-figures

# ------------------------------------------------------------------------------
# Aggregate targets
# ------------------------------------------------------------------------------

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placement.png)
routed-pictures: $(foreach level,$(LEVELS),doc/images/$(level)_routed.png)
check: $(foreach level,$(LEVELS),check-$(level))

# The flow at full size through routing and its routed timing, held to the
# floorplan rules.
ci-flow: place check route final

# The routed reports and logs of every level, held to the gate's rules.
ci-gate:
	$(PYTHON) checks/flow_gate.py $(LEVELS) --build $(BUILD) --pending signoff/pending --modes $(MODES)

.PHONY: ci-gate

all: place views pictures

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

.PHONY: all synth floorplan place pictures routed-pictures check ci-flow views clean FORCE

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

include checks/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

# The model's self-tests run first, then every generated case is written
# again and compared with the committed one, so stale cases fail here.
MODEL_OUT := $(BUILD)/model

model:
	@rm -rf $(MODEL_OUT) && mkdir -p $(MODEL_OUT)
	$(PYTHON) model/estimator.py selftest
	$(PYTHON) model/estimator.py tables --check
	$(PYTHON) model/partition.py --offset
	$(PYTHON) model/partition.py --cases $(MODEL_OUT)/partition > /dev/null
	$(PYTHON) model/estimator.py cases --out $(MODEL_OUT)/estimator > /dev/null
	$(PYTHON) model/cases.py --out $(MODEL_OUT)/bench > /dev/null
	diff -r $(MODEL_OUT)/partition tests/cases/partition
	diff -r $(MODEL_OUT)/estimator tests/cases/estimator
	diff -r $(MODEL_OUT)/bench tests/cases/bench

.PHONY: model

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

units:
	THREADS=$(THREADS) bash tests/run_units.sh
	bash tests/run_clock_mux.sh --build $(BUILD)/clock_mux

.PHONY: units
