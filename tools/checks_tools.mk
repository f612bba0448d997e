# ==============================================================================
# checks_tools.mk : tool command lines of the project's own checks
# ==============================================================================

CHECK_THREADS ?= 3

# The simulator runs one thread and compiles on the rest of the share.
CHECK_BUILD_THREADS ?= 2

# ------------------------------------------------------------------------------
# Layout tool
# ------------------------------------------------------------------------------

# $(call check_layout,SCRIPT,LOG)
define check_layout
$(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

# Four states, from X, with the cell models' specify blocks off.
# $(call check_simulate,FILE_LIST,TOP,ARGUMENTS,LOG)
define check_simulate
$(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 1 \
  --build-threads $(CHECK_BUILD_THREADS) $(3) > $(4) 2>&1
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The reference is written from the RTL by the synthesis tool, without the
# scan outputs that the RTL ties low.
# $(call check_reference,TOP,LIBRARIES,BLACKBOXES,OUTPUT,SOURCES,LOG)
define check_reference
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
  --remove-port scan_out --findings $(4).findings --threads $(CHECK_THREADS) \
  -o $(4) $(5) > $(6) 2>&1
endef

# The prover refuses a path through a symbolic link, so it runs in the real
# folder, with its inputs one folder below.
# $(call check_prove,FOLDER,LOG)
define check_prove
( cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1 )
endef

# ------------------------------------------------------------------------------
# Clock-mux testbench
# ------------------------------------------------------------------------------

# Verilator from all ones and from random, the simulator from all ones.
# $(call check_clock_mux,NETLIST,FOLDER,LOG)
define check_clock_mux
bash tests/run_clock_mux.sh --netlist $(1) --build $(2) --simulators "verilator hook" \
  --hook tools/simulate_all_ones.sh > $(3) 2>&1
endef

# ------------------------------------------------------------------------------
# Clock muxes with routed delays
# ------------------------------------------------------------------------------

# Four states with the cell models' specify blocks and timing checks on.
# $(call check_clock_mux_timed,PORT_NETLIST,PORT_SDF,TOP_NETLIST,TOP_SDF,FOLDER,LOG)
define check_clock_mux_timed
bash tests/run_clock_mux_timed.sh --port-netlist $(1) --port-sdf $(2) --top-netlist $(3) --top-sdf $(4) \
  --libs "$(LIB_FILES_SS)" --build $(5) --simulator tools/simulate_timed.sh > $(6) 2>&1
endef
