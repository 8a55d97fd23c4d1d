# ---------------------------------------------------------------------------
# tools.mk : commands and options of synthesis and layout tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------
# Each run is pinned to its own cores, since the machine is shared. By
# default those are all the cores that make itself may use.
THREADS ?= 8
CPUS    ?= $(shell python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)), sep=",")')
PINNED  := taskset -c $(CPUS)

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
KIT_LIB_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LEF_DIR     := $(FLOW_HOME)/platforms/sky130hd/lef
KIT_SLOW_LIB    := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_LEFS        := $(KIT_LEF_DIR)/sky130_fd_sc_hd.tlef $(KIT_LEF_DIR)/sky130_fd_sc_hd_merged.lef
KIT_CELL_GDS    := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
KIT_LAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------
# Scan flops come only from the layout's swap, so synthesis may not use
# them, nor enable flops, latches or gates without a test enable.
SYNTH_DONT_USE := \
    sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__probe_p_* \
    sky130_fd_sc_hd__probec_p_* \
    sky130_fd_sc_hd__dlx* \
    sky130_fd_sc_hd__dlr* \
    sky130_fd_sc_hd__dlclkp_* \
    sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__sdf*

SYNTH_EFFORT := medium

SYNTHESIS_OPTIONS = \
    SYNTH_LIBS='$(KIT_SLOW_LIB)' \
    SYNTH_LEFS='$(KIT_LEFS)' \
    SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_EFFORT='$(SYNTH_EFFORT)'

SYNTHESIS        = $(SYNTHESIS_OPTIONS) SYNTH_THREADS=$(THREADS) $(PINNED) gatesyn tools/synth.tcl
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk

# ---------------------------------------------------------------------------
# Layout (laypnr)
# ---------------------------------------------------------------------------
# laypnr runs the flow's scripts. They hold OpenROAD's commands and options
# and reach laypnr's own through the hooks of layout_hooks.tcl, which
# flow/kit.tcl sources. make layout-options checks them against OpenROAD's
# help.
LAYOUT         = $(PINNED) laypnr -exit
LAYOUT_INPUTS  = tools/tools.mk tools/layout_hooks.tcl
LAYOUT_OPTIONS =

layout-options:
	@$(PINNED) python3 tools/check_layout_options.py

.PHONY: layout-options

# ---------------------------------------------------------------------------
# GDS merge (KLayout)
# ---------------------------------------------------------------------------
STREAM = $(PINNED) klayout -zz

# ---------------------------------------------------------------------------
# Equivalence (eqcheck)
# ---------------------------------------------------------------------------
# equiv.sh writes the reference from the RTL and a job from equiv.yaml, and
# passes only on the checker's exit code 0.
EQUIVALENCE        = EQUIV_THREADS=$(THREADS) $(PINNED) tools/equiv.sh
EQUIVALENCE_BUDGET = 3600

# mutant_equiv.sh compares a mutant's module with the design's from reset,
# registers free; its exit code is the checker's (0 equivalent, 1 not, 2 no
# answer).
MUTANT_EQUIVALENCE = MUTANT_THREADS=$(THREADS) $(PINNED) tools/mutant_equiv.sh

# ---------------------------------------------------------------------------
# Simulation (poppy)
# ---------------------------------------------------------------------------
# Four-state, compile and run in one step; exit 1 on $error. The flops of
# a netlist get one unit of clock-to-output delay, so that the delta cycles
# of clock buffers and clock gates never race the data.
SIM_THREADS     ?= 4
KIT_SIM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SIM_MODELS  := -DFUNCTIONAL $(KIT_SIM_DIR)/primitives.v $(KIT_SIM_DIR)/sky130_fd_sc_hd.v
SRAM_SIM_MODEL  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_RTL_DELAY   := -DUNIT_DELAY=
SIM_GATE_DELAY  := -DUNIT_DELAY=\#1

# $(call simulate,BENCH TOP,SOURCES AND OPTIONS,LOG)
simulate = $(PINNED) poppy sim --threads $(SIM_THREADS) --seed 1 --top $(1) $(2) > $(3) 2>&1
