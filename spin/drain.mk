# ---------------------------------------------------------------------------
# drain.mk : drain status bit, a metal-only change of release 2.1's top
# ---------------------------------------------------------------------------

# The sources are the spin's with a fourth series on top: RTL, specification
# and interface document, model and tests.
DRAIN_BUILD  := $(LP_BUILD)/drain
DRAIN_SOURCE := $(DRAIN_BUILD)/src
DRAIN_SERIES := $(wildcard spin/drain/rtl.patch spin/drain/spec.patch spin/drain/model.patch spin/drain/tests.patch)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
$(DRAIN_SOURCE)/.applied: $(ECO_SERIES) $(METAL_SERIES) $(LP_SERIES) $(DRAIN_SERIES) \
                          $(shell find $(ECO_TREE) -type f -not -path 'tests/cases/*' 2>/dev/null)
	@echo "patched sources in $(DRAIN_SOURCE)"
	@rm -rf $(DRAIN_SOURCE).new
	@mkdir -p $(DRAIN_SOURCE).new
	@tar -cf - $(ECO_TREE) | tar -xf - -C $(DRAIN_SOURCE).new
	@for series in $(ECO_SERIES) $(METAL_SERIES) $(LP_SERIES) $(DRAIN_SERIES); do \
	     patch -d $(DRAIN_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $$series || exit 1; \
	 done
	@sed 's@^rtl/@$(DRAIN_SOURCE)/rtl/@' rtl/files_part.f > $(DRAIN_SOURCE).new/rtl/files_part_drain.f
	@sed 's@^rtl/@$(DRAIN_SOURCE)/rtl/@' rtl/files_top.f > $(DRAIN_SOURCE).new/rtl/files_top_drain.f
	@cd $(DRAIN_SOURCE).new && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@cd $(DRAIN_SOURCE).new && python3 tests/spin/gen_cases.py > gen_spin_cases.log 2>&1 || { tail -20 gen_spin_cases.log; exit 1; }
	@if test -d $(DRAIN_SOURCE) && diff -rq -x .applied $(DRAIN_SOURCE) $(DRAIN_SOURCE).new > /dev/null; then \
	     rm -rf $(DRAIN_SOURCE).new; \
	 else \
	     rm -rf $(DRAIN_SOURCE) && mv $(DRAIN_SOURCE).new $(DRAIN_SOURCE); \
	 fi
	@touch $@

drain-source: $(DRAIN_SOURCE)/.applied

drain-model: $(DRAIN_SOURCE)/.applied
	cd $(DRAIN_SOURCE) && python3 -m pytest -q model

.PHONY: drain-source drain-model

# ---------------------------------------------------------------------------
# Synthesis of the patched top
# ---------------------------------------------------------------------------
# Sign-off compares the routed netlist of the change with this netlist; the
# layout does not read it.
DRAIN_TOP_BUILD := $(LP_BUILD)/top_b_metal

DRAIN_MAKE = $(LP_B_MAKE) TOP_BUILD=$(DRAIN_TOP_BUILD) CHECKS=$(DRAIN_BUILD)/checks \
    TOP_FILE_LIST=$(DRAIN_SOURCE)/rtl/files_top_drain.f \
    TOP_SIGNOFF=signoff/dpu_top_lp_b_metal.toml

drain-synth: $(DRAIN_SOURCE)/.applied FORCE
	@$(DRAIN_MAKE) top-synth

.PHONY: drain-synth

# ---------------------------------------------------------------------------
# DRAINED window and latency
# ---------------------------------------------------------------------------
# Measures on the patched RTL the cleared enable's path to the partitions
# and the last marker's path to the lanes, and the window that they call
# for. It fails unless the RTL's window is the least safe one plus one
# spare cycle and DRAINED follows the holders 2 cycles late. The bench
# stays outside tests/, which every source copy takes.
drain-latency: $(DRAIN_SOURCE)/.applied
	@mkdir -p $(DRAIN_BUILD)/checks
	@$(call simulate,dpu_drain_latency_tb,$(KIT_SIM_MODELS) $(SIM_RTL_DELAY) $(SRAM_SIM_MODEL) \
	   -f $(DRAIN_SOURCE)/rtl/files_top_drain.f spin/drain/latency_tb.sv,$(DRAIN_BUILD)/checks/latency.log); \
	 status=$$?; grep -E '^(drain_latency|DRAIN_LATENCY)' $(DRAIN_BUILD)/checks/latency.log; \
	 test $$status -eq 0 && test "$$(grep -E '^DRAIN_LATENCY (PASS|FAIL)' $(DRAIN_BUILD)/checks/latency.log | tail -1)" = "DRAIN_LATENCY PASS"

.PHONY: drain-latency

# ---------------------------------------------------------------------------
# First APB access after each reset
# ---------------------------------------------------------------------------
# Releases rst_n, presetn, both together and presetn a pclk cycle before or
# after rst_n on a grid of clk and pclk phases, and reads STATUS with its
# setup phase at each pclk edge from the first the master may use. It fails
# where a read's outcome, the clk edge that takes it or the edge at which
# DRAINED rises differs from the interface document.
drain-first-access: $(DRAIN_SOURCE)/.applied
	@mkdir -p $(DRAIN_BUILD)/checks
	@$(call simulate,dpu_first_access_tb,$(KIT_SIM_MODELS) $(SIM_RTL_DELAY) $(SRAM_SIM_MODEL) \
	   -f $(DRAIN_SOURCE)/rtl/files_top_drain.f spin/drain/first_access_tb.sv,$(DRAIN_BUILD)/checks/first_access.log); \
	 status=$$?; grep -E '^(first_access|FIRST_ACCESS)' $(DRAIN_BUILD)/checks/first_access.log; \
	 test $$status -eq 0 && test "$$(grep -E '^FIRST_ACCESS (PASS|FAIL)' $(DRAIN_BUILD)/checks/first_access.log | tail -1)" = "FIRST_ACCESS PASS"

.PHONY: drain-first-access

# ---------------------------------------------------------------------------
# Release cases on the patched copy
# ---------------------------------------------------------------------------
# The release cases that the change's sign-off runs, on the patched RTL with
# the expectations that the copy's model wrote again
DRAIN_RELEASE_CASES = $(shell python3 -c "import json; \
    print(*(arg.split()[0].removeprefix('+test=') for arg in json.load(open('designs/dpu_top_lp_b_metal.json'))['bench']['plusargs']))")

drain-release-cases: $(DRAIN_SOURCE)/.applied
	@mkdir -p $(DRAIN_BUILD)/checks/cases
	@test -n "$(DRAIN_RELEASE_CASES)" || { echo "drain-release-cases: no cases in designs/dpu_top_lp_b_metal.json"; exit 1; }
	@status=0; for case in $(DRAIN_RELEASE_CASES); do \
	   $(call simulate,dpu_top_tb,$(KIT_SIM_MODELS) $(SIM_RTL_DELAY) $(SRAM_SIM_MODEL) \
	     -f $(DRAIN_SOURCE)/rtl/files_top_drain.f $(DRAIN_SOURCE)/tb/dpu_top_tb.sv \
	     +test=$$case +cases=$(DRAIN_SOURCE)/tests/cases,$(DRAIN_BUILD)/checks/cases/$$case.log); \
	   if test $$? -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(DRAIN_BUILD)/checks/cases/$$case.log | tail -1)" = "BENCH PASS"; \
	   then echo "drain-release-cases: $$case BENCH PASS"; \
	   else echo "drain-release-cases: $$case BENCH FAIL"; status=1; fi; \
	 done; exit $$status

.PHONY: drain-release-cases

# ---------------------------------------------------------------------------
# The change on release 2.1's routed top
# ---------------------------------------------------------------------------
# Two stages in build/lp/top_b_metal: the spare rewiring and route of the
# changed nets on release 2.1's final database, and the final database.
# Release 1's top rules then give its parasitics, GDS, views and checks
# there: drain-top-final, drain-top-gds, drain-flat-timing, drain-budgets
# and so on.
DRAIN_MAKE += TOP_STAGES='metal_patch final' TOP_NETLIST=$(LP_B_BUILD)/final.odb \
    TOP_metal_patch_SCRIPT=flow/spin/drain_patch.tcl \
    TOP_REGISTER_FILE=$(DRAIN_TOP_BUILD)/reports/drain_registers.txt

drain-%: $(DRAIN_SOURCE)/.applied FORCE
	@test -f $(LP_B_BUILD)/final.odb || $(MAKE) --no-print-directory lp-b-top-final
	@$(MAKE) --no-print-directory drain-nets > /dev/null
	@$(DRAIN_MAKE) $*

# Nets of release 2.1's top that carry a function the change needs; the
# patch takes only nets listed here.
DRAIN_NETS := $(DRAIN_TOP_BUILD)/reports/drain_nets.txt

drain-nets:
	@mkdir -p $(dir $(DRAIN_NETS))
	@python3 flow/spin/equivalent_nets.py $(LP_B_BUILD)/final.v $(KIT_SLOW_LIB) flow/spin/drain_nets.txt > $(DRAIN_NETS).new \
	 || { cat $(DRAIN_NETS).new; exit 1; }
	@if cmp -s $(DRAIN_NETS).new $(DRAIN_NETS); then rm $(DRAIN_NETS).new; else mv $(DRAIN_NETS).new $(DRAIN_NETS); fi
	@cat $(DRAIN_NETS)

.PHONY: drain-nets

# ---------------------------------------------------------------------------
# Checks of the changed top
# ---------------------------------------------------------------------------
# Derived budgets, SRAM timing and spare inventory as for release 2.1's top
drain-derive-budgets: drain-budgets
	@python3 flow/spin/derive_budgets.py $(DRAIN_TOP_BUILD)/reports/budgets_slow/budgets_func.txt \
	 $(DRAIN_TOP_BUILD)/reports/budgets_fast/budgets_func.txt | tee $(DRAIN_TOP_BUILD)/reports/derived_budgets.txt; \
	 grep -q 'derive_budgets: PASS' $(DRAIN_TOP_BUILD)/reports/derived_budgets.txt

$(eval $(call sram_timing_rules,sram-timing-drain,$(DRAIN_TOP_BUILD),$(LP_BUILD)/part/views))

drain-spares: drain-top-final
	@FLOW_SETTINGS=flow/spin/top_b_settings.tcl FLOW_INPUT=$(DRAIN_TOP_BUILD)/final.odb \
	 FLOW_OUTPUT=$(DRAIN_TOP_BUILD)/reports/spares.txt $(LAYOUT) flow/eco/spare_report.tcl \
	 > $(DRAIN_TOP_BUILD)/logs/spares_report.log 2>&1 || { tail -20 $(DRAIN_TOP_BUILD)/logs/spares_report.log; exit 1; }
	@grep '^spare_report' $(DRAIN_TOP_BUILD)/logs/spares_report.log

# Mask list against release 2.1's GDS; it fails on any layer below mcon.
DRAIN_MASKS := $(DRAIN_TOP_BUILD)/views_out/dpu_top_masks.txt

$(DRAIN_MASKS): $(DRAIN_TOP_BUILD)/final.gds $(LP_B_BUILD)/final.gds flow/eco/mask_diff.py
	@mkdir -p $(@D)
	@$(MASK_DIFF) --old $(LP_B_BUILD)/final.gds --new $(DRAIN_TOP_BUILD)/final.gds --top dpu_top --report $@.new \
	 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

drain-masks: drain-top-gds
	@$(MAKE) --no-print-directory $(DRAIN_MASKS)
	@grep -E '^(mask_diff|layer|[a-z0-9.]+ +[0-9]+/[0-9]+ +(base|metal) +yes)' $(DRAIN_MASKS)

# doc/figures/dpu_top_drain_metal.png: the metal and vias that release 2.2
# changed, against release 2.1's GDS, without fill
picture-drain: drain-top-gds
	$(STREAM) -r flow/eco/mask_picture.py -rd old=$(LP_B_BUILD)/final.gds -rd new=$(DRAIN_TOP_BUILD)/final.gds \
	 -rd top=dpu_top -rd png=doc/figures/dpu_top_drain_metal.png -rd width=900

# Clock figures of the changed top against release 2.1's targets
drain-clock-figures:
	@$(MAKE) --no-print-directory clock-figures CLOCK_TOP=$(DRAIN_TOP_BUILD) \
	 CLOCK_REPORT=$(BUILD)/signoff/dpu_top-lp-b-metal/report.json

.PHONY: drain-derive-budgets drain-spares drain-masks picture-drain drain-clock-figures

# The early check of sign-off on the changed top's final DEF, since the
# change has no placed database of its own
drain-early: drain-top-final
	signoff run signoff/dpu_top_lp_b_metal.toml --early $(DRAIN_TOP_BUILD)/final.def

.PHONY: drain-early

# Timing of the shift mode after the edit's global route, before the
# detailed route: the patch repeated in that mode's constraints, saving
# nothing (the func mode's is in the patch's own log)
drain-shift-before-route: drain-top-metal_patch
	@mkdir -p $(DRAIN_TOP_BUILD)/reports
	@$(DRAIN_MAKE) --no-print-directory drain-shift-session

.PHONY: drain-shift-before-route

drain-shift-session:
	@$(TOP_LAYOUT_ENV) DRAIN_MODE=shift FLOW_INPUT=$(TOP_NETLIST) FLOW_OUTPUT=$(TOP_BUILD)/shift_scratch.odb \
	 $(LAYOUT) flow/spin/drain_patch.tcl > $(TOP_BUILD)/logs/drain_patch_shift.log 2>&1 \
	 || { tail -20 $(TOP_BUILD)/logs/drain_patch_shift.log; exit 1; }
	@grep 'before the detailed route' $(TOP_BUILD)/logs/drain_patch_shift.log

.PHONY: drain-shift-session

# Sign-off's equivalence pairs registers by name, and a spare register keeps
# its own name in the layout. Its netlist is the patched RTL's synthesis
# with each new register named after the spare that holds it.
DRAIN_SYNTH_SPARES := $(DRAIN_TOP_BUILD)/synth/dpu_top_spares.v

drain-synth-spares: drain-synth drain-top-final
	@python3 flow/spin/spare_names.py $(DRAIN_TOP_BUILD)/synth/dpu_top.v \
	 $(DRAIN_TOP_BUILD)/reports/drain_registers.txt $(DRAIN_TOP_BUILD)/final.v $(DRAIN_SYNTH_SPARES)

.PHONY: drain-synth-spares
