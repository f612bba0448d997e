# ==============================================================================
# handoff.mk : hand-off views of both levels
# ==============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 2

# Every hand-off session runs on the hand-off's own thread share.
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)
handoff: THREADS = $(HANDOFF_THREADS)

handoff_record = $(PYTHON) flow/handoff/manifest.py record $(HANDOFF)

# Views of one corner. The top reads the SRAM views and the partition's
# flow views of the corner, as its own flow does.
handoff_libs_bma_port = $(LIB_FILES_$(1))
handoff_libs_bma_top  = $(LIB_FILES_$(1)) $(SRAM_LIBS) $(BUILD)/bma_port/bma_port_$(1).lib

# $(call handoff_env,LEVEL,MODE,CORNER)
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_DATABASE=$(BUILD)/$(1)/13_final.odb \
  HANDOFF_SPEF=$(BUILD)/$(1)/final.spef

handoff_routed = $(BUILD)/$(1)/13_final.odb $(BUILD)/$(1)/final.spef
handoff_session_scripts = flow/handoff/session.tcl flow/handoff/$(1).tcl

# ------------------------------------------------------------------------------
# GDS and parasitics
# ------------------------------------------------------------------------------

# The GDS is the flow's own, with its fill cells. At the top it holds the
# partition's GDS under each of the four instances.
# The kit has one set of extraction rules, so the parasitics of every corner
# are the flow's one extraction, and the corners differ only in cell views.
define handoff_copy_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
	@$$(handoff_record) $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(call handoff_routed,$(1))
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/final.spef $$@
	@$$(handoff_record) $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy_rules,$(level))))

# ------------------------------------------------------------------------------
# Resolved constraints and netlists
# ------------------------------------------------------------------------------

# Each mode is written by the timer in a session of each corner, because the
# reference registers of the port budgets are chosen at the session's corner.
# The netlists come from the slow session of the main mode.
define handoff_write_rules
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF_WORK)/$(1)/write.done &: \
  $(call handoff_routed,$(1)) $(call handoff_session_scripts,write) $(call level_sdcs,$(1)) \
  $(if $(filter bma_top,$(1)),$(VIEWS))
	@echo "== $(1) hand-off constraints"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/drafts $(HANDOFF_WORK)/$(1)/figures $(HANDOFF_WORK)/$(1)/logs
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_env,$(1),$(mode),$(corner)) HANDOFF_SDC=$(call mode_sdc,$(1),$(mode)) \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/figures/write_$(mode)_$(corner).txt \
	  HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)/drafts/$(mode)_$(corner).sdc \
	  $(if $(filter func_full_SS,$(mode)_$(corner)),HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v) \
	  $$(call layout,flow/handoff/write.tcl,$(HANDOFF_WORK)/$(1)/logs/write_$(mode)_$(corner).log) &&)) true
	@$$(handoff_record) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v
	@touch $(HANDOFF_WORK)/$(1)/write.done

# A mode gets one file where every corner wrote the same constraints, and
# one file per corner otherwise.
$(HANDOFF_WORK)/$(1)/published.tsv: $(HANDOFF_WORK)/$(1)/write.done flow/handoff/publish.py
	$(PYTHON) flow/handoff/publish.py $(1) --drafts $(HANDOFF_WORK)/$(1)/drafts --out $(HANDOFF)/$(1) \
	  --modes $(MODES) --corners $(HANDOFF_CORNERS) --list $$@.new
	@$$(handoff_record) $$$$(cut -f 3 $$@.new)
	@mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_write_rules,$(level))))

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------

# One session per mode and corner, each from the mode file without driving
# cells. Case analysis on scan_mode and the disabled mux gates leave each
# mode's view with only the arcs of its own clocks. The top's view is written
# over the partition's flow views of the corner, which are what the top's own
# sign-off times, and its abstract gives the M9 straps as supply pins.
handoff_models = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib))

define handoff_model_rules
$(call handoff_models,$(1)) $(HANDOFF)/$(1)/$(1).lef &: $(call handoff_routed,$(1)) \
  $(call handoff_session_scripts,model) $(call level_sdcs,$(1)) $(if $(filter bma_top,$(1)),$(VIEWS))
	@echo "== $(1) hand-off views"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)/logs $(HANDOFF_WORK)/$(1)/view_sdc
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_env,$(1),$(mode),$(corner)) HANDOFF_SDC=$(call mode_sdc,$(1),$(mode)) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)/view_sdc/$(mode)_$(corner).sdc \
	  HANDOFF_LIBERTY=$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).lib \
	  $(if $(filter func_full_SS,$(mode)_$(corner)),HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef) \
	  $$(call layout,flow/handoff/model.tcl,$(HANDOFF_WORK)/$(1)/logs/model_$(mode)_$(corner).log) &&)) true
	@$$(handoff_record) $(call handoff_models,$(1)) $(HANDOFF)/$(1)/$(1).lef
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_model_rules,$(level))))

HANDOFF_MODELS := $(call handoff_models,bma_port)

# ------------------------------------------------------------------------------
# Round trip of the constraints
# ------------------------------------------------------------------------------

# Each published file is read once in a fresh session of every corner that it
# serves, and must time the slack of the session that wrote it.
define handoff_roundtrip_rules
$(HANDOFF_WORK)/$(1)/roundtrip.txt: $(HANDOFF_WORK)/$(1)/published.tsv flow/handoff/roundtrip.py \
  $(call handoff_session_scripts,readback)
	@echo "== $(1) hand-off constraints read back"
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  file=$$$$(awk '$$$$1 == "$(mode)" && $$$$2 == "$(corner)" { print $$$$3 }' $$<) && [ -n "$$$$file" ] && \
	  $(call handoff_env,$(1),$(mode),$(corner)) HANDOFF_SDC=$$$$file \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/figures/readback_$(mode)_$(corner).txt \
	  $$(call layout,flow/handoff/readback.tcl,$(HANDOFF_WORK)/$(1)/logs/readback_$(mode)_$(corner).log) &&)) true
	$(PYTHON) flow/handoff/roundtrip.py $(1) --work $(HANDOFF_WORK)/$(1) --flow-reports $(BUILD)/$(1)/reports \
	  --modes $(MODES) --corners $(HANDOFF_CORNERS) > $$@.new
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_roundtrip_rules,$(level))))

# ------------------------------------------------------------------------------
# Partition views against flat timing
# ------------------------------------------------------------------------------

# The top is timed three ways in each mode and corner: flat, with the
# partition's netlist and parasitics under each instance, and on views, with
# the hand-off abstract and either the hand-off timing view of the mode or
# the flow's view of the corner that the top's own flow reads. All three
# time the top's port budgets against the same reference registers.
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v)
HANDOFF_SPEFS    := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))

handoff_boundary_libs = $(if $(filter flat,$(1)),$(LIB_FILES_$(3)) $(SRAM_LIBS),$(LIB_FILES_$(3)) $(SRAM_LIBS) \
  $(if $(filter handoff,$(1)),$(HANDOFF)/bma_port/bma_port_$(2)_$(3).lib,$(BUILD)/bma_port/bma_port_$(3).lib))

# $(call handoff_boundary_run,TIMING,MODE,CORNER)
define handoff_boundary_run
HANDOFF_LEVEL=bma_top HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_TIMING=$(1) \
  HANDOFF_LIBS="$(call handoff_boundary_libs,$(1),$(2),$(3))" \
  HANDOFF_LEFS="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEFS) $(HANDOFF)/bma_port/bma_port.lef" \
  HANDOFF_DEF=$(BUILD)/bma_top/final.def HANDOFF_SPEF=$(HANDOFF)/bma_top/bma_top_$(3).spef \
  HANDOFF_NETLIST=$(HANDOFF)/bma_top/bma_top.v HANDOFF_PARTITION_NETLIST=$(HANDOFF)/bma_port/bma_port.v \
  HANDOFF_PARTITION_SPEF=$(HANDOFF)/bma_port/bma_port_$(3).spef \
  HANDOFF_SDC=$(if $(filter flat,$(1)),$(HANDOFF_WORK)/boundary/flat_$(2).sdc,$(call mode_sdc,bma_top,$(2))) \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/boundary/figures_$(1)_$(2)_$(3).txt \
  HANDOFF_PINS=$(HANDOFF_WORK)/boundary/pins_$(1)_$(2)_$(3).tsv \
  HANDOFF_REFERENCES=$(HANDOFF_WORK)/boundary/references_$(2)_$(3).tsv \
  HANDOFF_RESOLVED_SDC=$(HANDOFF_WORK)/boundary/flat_$(2)_$(3).sdc \
  $(call layout,flow/handoff/boundary.tcl,$(HANDOFF_WORK)/boundary/$(1)_$(2)_$(3).log) &&
endef

# Flat timing comes last, because it takes the reference registers of the
# port budgets from the session on the hand-off views.
HANDOFF_TIMINGS := handoff flow flat

$(HANDOFF_WORK)/boundary.txt: $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF)/bma_port/bma_port.lef \
  $(VIEWS) $(BUILD)/bma_top/13_final.odb $(call handoff_session_scripts,boundary) flow/handoff/boundary.py \
  checks/flat_constraints.py $(call level_sdcs,bma_port) $(call level_sdcs,bma_top)
	@echo "== partition views against flat timing"
	@mkdir -p $(HANDOFF_WORK)/boundary
	@$(foreach mode,$(MODES),$(PYTHON) checks/flat_constraints.py $(mode) $(HANDOFF_WORK)/boundary/flat_$(mode).sdc &&) true
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach timing,$(HANDOFF_TIMINGS),\
	  $(call handoff_boundary_run,$(timing),$(mode),$(corner))))) true
	$(PYTHON) flow/handoff/boundary.py --work $(HANDOFF_WORK)/boundary --modes $(MODES) \
	  --corners $(HANDOFF_CORNERS) > $@.new
	@mv $@.new $@
	@cat $@

# ------------------------------------------------------------------------------
# Top views against flat timing
# ------------------------------------------------------------------------------

# The top's ports are timed flat, with the partition's netlist and parasitics
# under each instance, and on a wrapper that holds the top's view of the mode.
# The view has no register inside, so both count the port budgets from the
# clock edge at the port, and the view session reads the port and clock lines
# of what the flat session timed. Flat timing therefore runs first.
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/top_boundary

# $(call handoff_wrapper_run,TIMING,MODE,CORNER)
define handoff_wrapper_run
HANDOFF_LEVEL=bma_top HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_TIMING=$(1) \
  HANDOFF_LIBS="$(LIB_FILES_$(3)) $(if $(filter flat,$(1)),$(SRAM_LIBS),$(HANDOFF)/bma_top/bma_top_$(2)_$(3).lib)" \
  HANDOFF_NETLIST=$(HANDOFF)/bma_top/bma_top.v HANDOFF_PARTITION_NETLIST=$(HANDOFF)/bma_port/bma_port.v \
  HANDOFF_SPEF=$(HANDOFF)/bma_top/bma_top_$(3).spef HANDOFF_PARTITION_SPEF=$(HANDOFF)/bma_port/bma_port_$(3).spef \
  HANDOFF_WRAPPER=$(HANDOFF_TOP_WORK)/wrapper.v HANDOFF_SDC=$(HANDOFF_TOP_WORK)/flat_$(2).sdc \
  HANDOFF_RESOLVED_SDC=$(HANDOFF_TOP_WORK)/flat_$(2)_$(3).sdc HANDOFF_TIMED_SDC=$(HANDOFF_TOP_WORK)/timed_$(2)_$(3).sdc \
  HANDOFF_PORT_SDC=$(HANDOFF_TOP_WORK)/ports_$(2)_$(3).sdc \
  HANDOFF_FIGURES=$(HANDOFF_TOP_WORK)/figures_$(1)_$(2)_$(3).txt HANDOFF_PINS=$(HANDOFF_TOP_WORK)/pins_$(1)_$(2)_$(3).tsv \
  $(call layout,flow/handoff/wrapper.tcl,$(HANDOFF_TOP_WORK)/$(1)_$(2)_$(3).log)
endef

$(HANDOFF_WORK)/top_boundary.txt: $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(call handoff_models,bma_top) \
  $(call handoff_session_scripts,wrapper) flow/handoff/top_boundary.py flow/handoff/boundary.py \
  checks/flat_constraints.py $(call level_sdcs,bma_port) $(call level_sdcs,bma_top)
	@echo "== top views against flat timing"
	@rm -rf $(HANDOFF_TOP_WORK)
	@mkdir -p $(HANDOFF_TOP_WORK)
	@$(PYTHON) flow/handoff/top_boundary.py wrapper $(HANDOFF)/bma_top/bma_top.v $(HANDOFF_TOP_WORK)/wrapper.v
	@$(foreach mode,$(MODES),$(PYTHON) checks/flat_constraints.py $(mode) $(HANDOFF_TOP_WORK)/flat_$(mode).sdc &&) true
	@$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_wrapper_run,flat,$(mode),$(corner)) && \
	  $(PYTHON) flow/handoff/top_boundary.py ports $(HANDOFF_TOP_WORK)/timed_$(mode)_$(corner).sdc \
	    $(HANDOFF_TOP_WORK)/ports_$(mode)_$(corner).sdc && \
	  $(call handoff_wrapper_run,view,$(mode),$(corner)) &&)) true
	@$(PYTHON) flow/handoff/top_boundary.py compare --work $(HANDOFF_TOP_WORK) --modes $(MODES) \
	  --corners $(HANDOFF_CORNERS) > $@.new; status=$$?; mv $@.new $@; cat $@; exit $$status

# ------------------------------------------------------------------------------
# Abstract and GDS against the layout
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/layout.txt: $(HANDOFF)/bma_port/bma_port.lef $(HANDOFF)/bma_port/bma_port.gds \
  $(HANDOFF)/bma_top/bma_top.gds $(BUILD)/bma_port/final.def flow/handoff/layout_check.py
	@mkdir -p $(HANDOFF_WORK)
	$(GDS_PYTHON) flow/handoff/layout_check.py --lef $(HANDOFF)/bma_port/bma_port.lef \
	  --def $(BUILD)/bma_port/final.def --gds $(HANDOFF)/bma_port/bma_port.gds \
	  --top-gds $(HANDOFF)/bma_top/bma_top.gds --instances 4 > $@.new
	@mv $@.new $@
	@cat $@

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).v \
  $(HANDOFF)/$(level)/$(level)_physical.v $(HANDOFF_WORK)/$(level)/published.tsv) \
  $(HANDOFF_SPEFS) $(foreach level,$(LEVELS),$(call handoff_models,$(level)) $(HANDOFF)/$(level)/$(level).lef)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	$(PYTHON) flow/handoff/manifest.py write $(HANDOFF) --levels $(LEVELS) > $@.new
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

HANDOFF_REPORTS := $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/roundtrip.txt) \
  $(HANDOFF_WORK)/boundary.txt $(HANDOFF_WORK)/top_boundary.txt $(HANDOFF_WORK)/layout.txt

# Each report ends in a line of its verdict, and the hand-off fails if one
# of them is not a pass.
handoff: $(HANDOFF)/MANIFEST.txt $(HANDOFF_REPORTS)
	@failed=""; \
	for report in $(HANDOFF_REPORTS); do \
	  verdict=$$(tail -n 1 $$report); \
	  echo "$$verdict"; \
	  case "$$verdict" in PASS*) ;; *) failed="$$failed $$report";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

.PHONY: handoff
