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

.PHONY: drain-source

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
