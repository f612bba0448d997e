# ==============================================================================
# checks.mk : the project's own checks and the sign-off run
# ==============================================================================

CHECKS         := $(BUILD)/checks
CHECK_CORNERS  := SS TT FF
TIMING_CORNERS := SS TT FF

# The checks judge each level's final database and the flow's extracted
# parasitics of it. Until the flow routes, they take the placed database and
# say so. CHECK_STAGE=final asks for the final one alone, as the sign-off run
# does, and the name of another stage (10_cts) takes that stage's database.
CHECK_STAGE ?= newest

final_odb  := 13_final.odb
final_def  := final.def
placed_odb := 7_detail_place.odb
placed_def := 7_detail_place.def

# CHECK_STAGE_bma_top and CHECK_STAGE_bma_port set one level alone.
check_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))

check_database = $(if $(filter final,$(call check_stage,$(1))),$(BUILD)/$(1)/$(final_$(2)),$(if \
  $(filter newest,$(call check_stage,$(1))),$(firstword $(wildcard $(BUILD)/$(1)/$(final_$(2))) \
  $(BUILD)/$(1)/$(placed_$(2))),$(BUILD)/$(1)/$(call check_stage,$(1)).$(2)))

check_macro_libs = $(if $(filter bma_top,$(1)),$(SRAM_LIBS) $(BUILD)/bma_port/bma_port_$(2).lib)

# Each database has its own export folder, so a netlist of the placed
# database is never taken for the final one.
check_export = $(CHECKS)/$(1)/export_$(basename $(notdir $(call check_database,$(1),odb)))

# A loop step adds its name to the failures and goes on, so that every
# figure is reported. The step fails at the end if any one did.
define check_result
echo "$(1) failed, see $(2)"; grep -qE '^(PASS|FAIL) ' $(2) || tail -n 5 $(2); failed="$$failed $(1)"
endef

check_exit = if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Netlist and parasitics of each level
# ------------------------------------------------------------------------------

# The export runs again only when its database is newer. The database is no
# prerequisite, so that a check never starts a flow stage of its own.
check-export:
	@for level in $(LEVELS); do \
	  case $$level in \
	    bma_port) database=$(call check_database,bma_port,odb); folder=$(call check_export,bma_port);; \
	    bma_top) database=$(call check_database,bma_top,odb); folder=$(call check_export,bma_top);; \
	  esac; \
	  [ -f $$database ] || { echo "no database $$database"; exit 1; }; \
	  [ $$folder/netlist.v -nt $$database ] && [ $$folder/netlist.v -nt checks/export.tcl ] && continue; \
	  mkdir -p $$folder; \
	  case $$level in bma_port) libs="";; bma_top) libs="$(call check_macro_libs,bma_top,SS)";; esac; \
	  spef=""; \
	  [ $$(basename $$database) = $(final_odb) ] && spef=$(BUILD)/$$level/final.spef; \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CHECK_LEVEL=$$level CHECK_CORNER=SS \
	  CHECK_LIBS="$(LIB_FILES_SS)" CHECK_MACRO_LIBS="$$libs" CHECK_OUT=$$folder CHECK_DATABASE=$$database \
	  CHECK_FLOW_SPEF=$$spef \
	  $(call check_layout,checks/export.tcl,$$folder/export.log) \
	    || { tail -n 20 $$folder/export.log; rm -f $$folder/netlist.v; exit 1; }; \
	  tail -n 1 $$folder/export.log; \
	done

# ------------------------------------------------------------------------------
# 1. Clock trees
# ------------------------------------------------------------------------------

# The partition runs first at each corner and mode, because the top adds the
# partition's own clk_core insertion to each partition pin.
check-clock-tree: check-export
	@mkdir -p $(CHECKS)/clock_tree/bma_port $(CHECKS)/clock_tree/bma_top
	@failed=""; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(MODES); do \
	    for level in $(LEVELS); do \
	      case $$corner in \
	        SS) libs="$(LIB_FILES_SS)" ;; TT) libs="$(LIB_FILES_TT)" ;; FF) libs="$(LIB_FILES_FF)" ;; \
	      esac; \
	      macros=""; \
	      if [ $$level = bma_top ]; then macros="$(SRAM_LIBS) $(BUILD)/bma_port/bma_port_$$corner.lib"; fi; \
	      case $$level in \
	        bma_port) database=$(call check_database,bma_port,odb); export=$(call check_export,bma_port);; \
	        bma_top) database=$(call check_database,bma_top,odb); export=$(call check_export,bma_top);; \
	      esac; \
	      log=$(CHECKS)/clock_tree/$$level/$${corner}_$$mode.log; \
	      PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CHECK_LEVEL=$$level CHECK_CORNER=$$corner \
	      CHECK_LIBS="$$libs" CHECK_MACRO_LIBS="$$macros" CHECK_MODE=$$mode \
	      CHECK_DATABASE=$$database CHECK_OUT=$(CHECKS)/clock_tree/$$level \
	      CHECK_SPEF=$$export/parasitics.spef \
	      CHECK_PARTITION_FIGURES=$(CHECKS)/clock_tree/bma_port/$${corner}_$$mode.tsv \
	      $(call check_layout,checks/clock_tree.tcl,$$log) \
	        || { $(call check_result,clock_tree_$${level}_$${corner}_$$mode,$$log); }; \
	      grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$level $$corner $$mode  /"; \
	    done; \
	  done; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 2. Flat timing across the hierarchy
# ------------------------------------------------------------------------------

# Each flat session is preceded by a session of the top on the partition
# views, which records the registers that the top's port budgets count from.
check-flat-timing: check-export
	@mkdir -p $(CHECKS)/flat_timing
	@clocks=$(if $(filter $(final_odb),$(notdir $(call check_database,bma_top,odb))),propagated,ideal); \
	failed=""; \
	for mode in $(MODES); do \
	  $(PYTHON) checks/flat_constraints.py $$mode $(CHECKS)/flat_timing/$$mode.sdc \
	    || { failed="$$failed constraints_$$mode"; continue; }; \
	  for corner in $(TIMING_CORNERS); do \
	    case $$corner in SS) libs="$(LIB_FILES_SS)" ;; TT) libs="$(LIB_FILES_TT)" ;; FF) libs="$(LIB_FILES_FF)" ;; esac; \
	    references=$(CHECKS)/flat_timing/references_$${corner}_$$mode.tsv; \
	    log=$(CHECKS)/flat_timing/references_$${corner}_$$mode.log; \
	    rm -f $$references; \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CHECK_LEVEL=bma_top CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$libs" CHECK_MACRO_LIBS="$(SRAM_LIBS) $(BUILD)/bma_port/bma_port_$$corner.lib" \
	    CHECK_MODE=$$mode CHECK_TOP_EXPORT=$(call check_export,bma_top) CHECK_CLOCKS=$$clocks \
	    CHECK_REFERENCES=$$references CHECK_OUT=$(CHECKS)/flat_timing \
	    $(call check_layout,checks/flat_references.tcl,$$log) \
	      || { $(call check_result,flat_references_$${corner}_$$mode,$$log); }; \
	    log=$(CHECKS)/flat_timing/$${corner}_$$mode.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CHECK_LEVEL=bma_top CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$libs" CHECK_MACRO_LIBS="$(SRAM_LIBS)" CHECK_MODE=$$mode \
	    CHECK_TOP_EXPORT=$(call check_export,bma_top) CHECK_PARTITION_EXPORT=$(call check_export,bma_port) \
	    CHECK_FLAT_SDC=$(CHECKS)/flat_timing/$$mode.sdc CHECK_CLOCKS=$$clocks \
	    CHECK_REFERENCES=$$references CHECK_OUT=$(CHECKS)/flat_timing \
	    $(call check_layout,checks/flat_timing.tcl,$$log) \
	      || { $(call check_result,flat_timing_$${corner}_$$mode,$$log); }; \
	    grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$corner  /"; \
	  done; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 3. Threshold mix, utilization and channels
# ------------------------------------------------------------------------------

check-layout:
	@mkdir -p $(CHECKS)/layout
	@failed=""; \
	$(PYTHON) checks/layout_figures.py bma_port $(call check_database,bma_port,def) \
	  --build $(BUILD)/bma_port > $(CHECKS)/layout/bma_port.txt || failed="$$failed bma_port"; \
	cat $(CHECKS)/layout/bma_port.txt; \
	$(PYTHON) checks/layout_figures.py bma_top $(call check_database,bma_top,def) \
	  --build $(BUILD)/bma_top --partition-lef $(BUILD)/bma_port/bma_port.lef \
	  > $(CHECKS)/layout/bma_top.txt || failed="$$failed bma_top"; \
	cat $(CHECKS)/layout/bma_top.txt; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 4. Scan shift through every chain
# ------------------------------------------------------------------------------

check-scan: check-export
	@failed=""; \
	for level in $(LEVELS); do \
	  case $$level in bma_port) netlist=$(call check_export,bma_port)/netlist.v;; \
	    bma_top) netlist=$(call check_export,bma_top)/netlist.v;; esac; \
	  build=$(CHECKS)/scan/$$level; \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/scan_shift.py $$level $$netlist \
	    --stitch-report $(BUILD)/$$level/reports/6_scan_stitch.txt \
	    --partition-netlist $(call check_export,bma_port)/netlist.v --build $$build \
	    || { failed="$$failed $$level"; continue; }; \
	  log=$$build/simulation.log; \
	  $(call check_simulate,$$build/files.f,scan_shift_tb,,$$log) \
	    && grep -q '^SCAN PASS all' $$log \
	    || { $(call check_result,scan_$$level,$$log); }; \
	  grep '^SCAN' $$log; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 5. Control outputs after reset, four states
# ------------------------------------------------------------------------------

# The top runs with the partitions' synthesized netlists in place of their
# black boxes, and with the SRAM models of macros/.
reset_x_files_bma_port := $(BUILD)/bma_port/1_synth.v
reset_x_files_bma_top  := macros/fakeram7_128x64.sv macros/fakeram7_64x256.sv \
  $(BUILD)/bma_port/1_synth.v $(BUILD)/bma_top/1_synth.v
reset_x_define_bma_top := -DRESET_TOP

check-reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) tests/asap7_lvt_cells.py $(CHECKS)/reset_x/cells.v > /dev/null
	@failed=""; \
	for level in $(LEVELS); do \
	  case $$level in bma_port) files="$(reset_x_files_bma_port)"; define="";; \
	    bma_top) files="$(reset_x_files_bma_top)"; define="$(reset_x_define_bma_top)";; esac; \
	  list=$(CHECKS)/reset_x/$$level.f; \
	  for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do echo "-v $$model"; done > $$list; \
	  printf '%s\n' $(CHECKS)/reset_x/cells.v $$files checks/reset_x_tb.sv >> $$list; \
	  for rate in 0 1; do \
	    log=$(CHECKS)/reset_x/$${level}_rate$$rate.log; \
	    $(call check_simulate,$$list,reset_x_tb,$$define +rate_sel=$$rate,$$log) \
	      && grep -q '^RESET PASS' $$log \
	      || { $(call check_result,reset_x_$${level}_rate$$rate,$$log); continue; }; \
	    echo "$$level rate_sel $$rate: $$(grep '^RESET PASS' $$log)"; \
	  done; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 6. Equivalence of the last netlist and the RTL
# ------------------------------------------------------------------------------

EQUIVALENCE_WALL_S ?= 5400

check_blackboxes_bma_top := bma_port

define check_equivalence_rules
check-equivalence-$(1): check-export
	@rm -rf $(CHECKS)/equivalence/$(1)
	@mkdir -p $(CHECKS)/equivalence/$(1)/in
	@$$(call check_reference,$(1),$(LIB_FILES_SS) $(SRAM_LIBS),$(check_blackboxes_$(1)),\
	  $(CHECKS)/equivalence/$(1)/in/ref.v,$($(1)_RTL),$(CHECKS)/equivalence/$(1)/reference.log) \
	  || { tail -n 20 $(CHECKS)/equivalence/$(1)/reference.log; exit 1; }
	@$(PYTHON) checks/equivalence_inputs.py $(1) $(call check_export,$(1))/netlist.v \
	  --stages $(BUILD)/$(1)/1_synth_stages --work $(CHECKS)/equivalence/$(1) \
	  --lib $(LIB_FILES_SS) $(SRAM_LIBS) --wall $(EQUIVALENCE_WALL_S) --threads $(CHECK_THREADS)
	@start=$$$$(date +%s); \
	$$(call check_prove,$(CHECKS)/equivalence/$(1),prove.log); code=$$$$?; \
	echo "equivalence $(1): exit $$$$code in $$$$(( $$$$(date +%s) - start )) s"; \
	tail -n 3 $(CHECKS)/equivalence/$(1)/prove.log; \
	[ $$$$code -eq 0 ]
endef

$(foreach level,$(LEVELS),$(eval $(call check_equivalence_rules,$(level))))

check-equivalence:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-equivalence-$$level || failed="$$failed $$level"; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# 7. Port clock mux on the partition netlist
# ------------------------------------------------------------------------------

check-clock-mux: check-export
	@rm -rf $(CHECKS)/clock_mux
	@mkdir -p $(CHECKS)/clock_mux
	@log=$(CHECKS)/clock_mux/run.log; \
	echo "netlist of $$(head -n 1 $(call check_export,bma_port)/source.txt)"; \
	$(call check_clock_mux,$(call check_export,bma_port)/netlist.v,$(CHECKS)/clock_mux,$$log); code=$$?; \
	grep -E '^(mux output|.*: BENCH (PASS|FAIL))' $$log || tail -n 5 $$log; \
	[ $$code -eq 0 ]

.PHONY: check-clock-mux

# ------------------------------------------------------------------------------
# 8. Clock muxes with routed delays
# ------------------------------------------------------------------------------

# The sign-off extraction is run again on each level's final DEF by the open
# timer, because the layout tool's own extraction builds another RC network.
# The layout tool then writes SDF at SS and FF from those parasitics.
EXTRACT_TOOL ?= openroad
TIMED_MUX    := $(CHECKS)/clock_mux_timed

timed_mux_macro_lefs_bma_top := $(SRAM_LEFS) $(BUILD)/bma_port/bma_port.lef
timed_mux_macro_libs_bma_top = $(SRAM_LIBS) $(BUILD)/bma_port/bma_port_$(1).lib

check-clock-mux-timed: check-export
	@rm -rf $(TIMED_MUX)
	@mkdir -p $(TIMED_MUX)
	@for level in $(LEVELS); do \
	  def=$(BUILD)/$$level/$(final_def); \
	  case $$level in bma_port) database=$(BUILD)/bma_port/$(final_odb);; bma_top) database=$(BUILD)/bma_top/$(final_odb);; esac; \
	  [ -f $$def ] && [ -f $$database ] || { echo "no routed database of $$level ($$def)"; exit 1; }; \
	  case $$level in \
	    bma_port) lefs=""; libs_ss=""; libs_ff="";; \
	    bma_top) lefs="$(timed_mux_macro_lefs_bma_top)"; \
	      libs_ss="$(call timed_mux_macro_libs_bma_top,SS)"; libs_ff="$(call timed_mux_macro_libs_bma_top,FF)";; \
	  esac; \
	  folder=$(TIMED_MUX)/$$level; \
	  mkdir -p $$folder; \
	  CHECK_OUT=$$folder CHECK_DEF=$$def CHECK_MACRO_LEFS="$$lefs" \
	  $(EXTRACT_TOOL) -no_splash -no_init -threads $(CHECK_THREADS) -exit checks/clock_mux_parasitics.tcl \
	    > $$folder/parasitics.log 2>&1 || { tail -n 20 $$folder/parasitics.log; exit 1; }; \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CHECK_LEVEL=$$level CHECK_OUT=$$folder \
	  CHECK_SDF_CORNERS="SS FF" CHECK_LIBS_SS="$(LIB_FILES_SS)" CHECK_LIBS_FF="$(LIB_FILES_FF)" \
	  CHECK_MACRO_LIBS_SS="$$libs_ss" CHECK_MACRO_LIBS_FF="$$libs_ff" \
	  CHECK_DATABASE=$$database CHECK_SPEF=$$folder/parasitics.spef \
	  $(call check_layout,checks/clock_mux_sdf.tcl,$$folder/sdf.log) || { tail -n 20 $$folder/sdf.log; exit 1; }; \
	  grep '^sdf ' $$folder/sdf.log; \
	done
	@log=$(TIMED_MUX)/run.log; \
	$(call check_clock_mux_timed,$(call check_export,bma_port)/netlist.v,$(TIMED_MUX)/bma_port,$(call \
	  check_export,bma_top)/netlist.v,$(TIMED_MUX)/bma_top,$(TIMED_MUX)/runs,$$log); code=$$?; \
	grep -E '(BENCH (PASS|FAIL)|^mux output|^error|^ERROR)' $$log || tail -n 5 $$log; \
	[ $$code -eq 0 ]

.PHONY: check-clock-mux-timed

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

CHECK_TARGETS := check-clock-tree check-flat-timing check-layout check-scan check-reset-x check-equivalence \
  check-clock-mux check-clock-mux-timed

# Every check runs whatever the others give, and the target fails if one did.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "== $$target took $$(( $$(date +%s) - start )) s"; \
	done; \
	$(check_exit)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off run. Both levels are built to GDS, the sign-off command runs
# whole on each level, one at a time and the partition first, and then every
# own check and the hand-off follow on the final databases. Each step runs
# whatever the earlier ones gave, and adds a line with its verdict and its
# time to the steps file. Only SIGNOFF PASS at both levels and a pass of every
# other step make the target pass.
#
# The release bars are a second whole run of the sign-off command on each
# level, with figures compared against runs/signoff.csv. Since they take as
# long again, they are a target of their own ('make release'), which runs
# only on the databases of a passing sign-off run of the same commit.
SIGNOFF_OUT     := $(BUILD)/signoff-make
SIGNOFF_STEPS   := $(SIGNOFF_OUT)/steps.txt
RELEASE_OUT     := $(BUILD)/signoff-release
RELEASE_STEPS   := $(RELEASE_OUT)/steps.txt
SIGNOFF_JOBS    ?= 4
SIGNOFF_COMMAND ?= signoff
SIGNOFF_FLAGS   := --record

# The configurations read build/, and the top's levels check reads the
# partition's verdict from the command's own folder under build/signoff, so
# the runs keep that folder and the target serves BUILD = build only.
signoff_make = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

# The hand-off step must never start a flow stage of its own.
signoff_routed = $(foreach level,$(LEVELS),-o $(BUILD)/$(level)/13_final.odb -o $(BUILD)/$(level)/final.gds) \
  $(addprefix -o ,$(VIEWS))

# $(call signoff_step,STEPS,NAME,COMMAND)
define signoff_step
mkdir -p $(dir $(1)); start=$$(date +%s); \
if $(3) > $(dir $(1))$(2).log 2>&1; then verdict=PASS; else verdict=FAIL; tail -n 5 $(dir $(1))$(2).log; fi; \
printf '%-28s %-8s %8d\n' $(2) $$verdict $$(( $$(date +%s) - start )) | tee -a $(1)
endef

# Total of a steps file, and the verdict of all its steps
define signoff_summary
summary=$$(awk '!/^#/ && $$1 != "step" { total += $$3; if ($$2 != "PASS") failed++ } \
  END { printf "%-28s %-8s %8d", "$(2)", failed ? "FAIL" : "PASS", total }' $(1)); \
echo "$$summary" | tee -a $(1); \
case "$$summary" in $(2)*" PASS "*) ;; *) exit 1;; esac
endef

signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@printf '# commit %s, started %s\n' "$$(git describe --always --dirty)" "$$(date -u +%Y-%m-%dT%H:%MZ)" > $(SIGNOFF_STEPS)
	@printf '%-28s %-8s %8s\n' step verdict seconds >> $(SIGNOFF_STEPS)

	@$(call signoff_step,$(SIGNOFF_STEPS),build,$(signoff_make) final views gds)

	@for level in $(LEVELS); do \
	  log=$(SIGNOFF_OUT)/signoff_$$level.log; \
	  start=$$(date +%s); \
	  $(SIGNOFF_COMMAND) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $$log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -n 1 | cut -d ' ' -f 2); \
	  [ -n "$$verdict" ] || { verdict=NONE; tail -n 5 $$log; }; \
	  printf '%-28s %-8s %8d\n' signoff_$$level $$verdict $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_STEPS); \
	done

	@for target in $(CHECK_TARGETS); do \
	  $(call signoff_step,$(SIGNOFF_STEPS),$$target,$(signoff_make) $$target CHECK_STAGE=final); \
	done

	@$(call signoff_step,$(SIGNOFF_STEPS),handoff,$(signoff_make) handoff $(signoff_routed))

	@$(call signoff_summary,$(SIGNOFF_STEPS),signoff)

# The release bars, on the databases of the sign-off run. The steps file of
# that run must name this commit, started with no local change, and end in a
# pass. The only local change allowed now is the record that the run wrote.
release:
	@commit=$$(git describe --always); \
	head -n 1 $(SIGNOFF_STEPS) 2>/dev/null | grep -q "^# commit $$commit," || \
	  { echo "release: no sign-off run of $$commit in $(SIGNOFF_STEPS)"; exit 1; }; \
	changed=$$(git status --porcelain --untracked-files=no | grep -v ' runs/signoff.csv$$' || true); \
	[ -z "$$changed" ] || { echo "release: local changes besides the record: $$changed"; exit 1; }; \
	tail -n 1 $(SIGNOFF_STEPS) | grep -Eq '^signoff +PASS ' || \
	  { echo "release: the sign-off run of $$commit did not pass"; exit 1; }
	@rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	@printf '# commit %s, started %s\n' "$$(git describe --always --dirty)" "$$(date -u +%Y-%m-%dT%H:%MZ)" > $(RELEASE_STEPS)
	@printf '%-28s %-8s %8s\n' step verdict seconds >> $(RELEASE_STEPS)
	@for level in $(LEVELS); do \
	  $(call signoff_step,$(RELEASE_STEPS),release_$$level,$(SIGNOFF_COMMAND) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/$$level); \
	done
	@$(call signoff_summary,$(RELEASE_STEPS),release)

.PHONY: check-export check-clock-tree check-flat-timing check-layout check-scan check-reset-x \
  check-equivalence $(foreach level,$(LEVELS),check-equivalence-$(level)) checks signoff release
