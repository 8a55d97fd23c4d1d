# ---------------------------------------------------------------------------
# top_eco.mk : the top around the ECO'd partition
# ---------------------------------------------------------------------------

# The top's own logic is frozen. Its ECO is one stage on the signed-off
# database, sized for the ECO'd partition, and a stream that carries the
# partition's new GDS. The flat checks read the partition's new netlist and
# parasitics.
TOP_ECO_BUILD      := $(BUILD)/top_eco
TOP_ECO_SIGNOFF    := signoff/dpu_top_eco.toml
TOP_ECO_PART_VIEWS := $(BUILD)/part_eco/views
TOP_ECO_PART_LEF   := $(TOP_ECO_PART_VIEWS)/dpu_part.lef
TOP_ECO_PART_GDS   := $(TOP_ECO_PART_VIEWS)/dpu_part.gds
TOP_ECO_PART_VIEWS_USED := $(TOP_ECO_PART_LEF) $(TOP_ECO_PART_GDS) $(TOP_ECO_PART_VIEWS)/dpu_part.v \
                           $(foreach corner,slow fast,$(TOP_ECO_PART_VIEWS)/dpu_part_$(corner).spef)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
TOP_ECO_PART_LIBS = $(foreach corner,slow fast typical,$(TOP_ECO_PART_VIEWS)/dpu_part_$(corner).lib)
TOP_ECO_SPEFS     = $(foreach corner,$(TOP_CORNERS),$(TOP_ECO_BUILD)/spef/$(TOP_NAME)_$(corner).spef)

TOP_ECO_LAYOUT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_THREADS=$(THREADS) \
    FLOW_MACRO_LEFS='$(SRAM_LEF) $(TOP_ECO_PART_LEF)' \
    FLOW_MACRO_LIBS='$(SRAM_LIB) $(TOP_ECO_PART_VIEWS)/dpu_part_slow.lib' \
    FLOW_FAST_MACRO_LIBS='$(SRAM_LIB) $(TOP_ECO_PART_VIEWS)/dpu_part_fast.lib' \
    FLOW_TYPICAL_MACRO_LIBS='$(SRAM_LIB) $(TOP_ECO_PART_VIEWS)/dpu_part_typical.lib' \
    FLOW_PART_SDC=$(BUDGET_SDC) FLOW_REPORTS=$(TOP_ECO_BUILD)/reports

$(TOP_ECO_BUILD)/reset_repair.odb: $(TOP_BUILD)/final.odb flow/eco/top_reset_repair.tcl $(TOP_ECO_PART_LEF) $(TOP_ECO_PART_LIBS)
	@echo "ECO reset path repair of $(TOP_NAME)"
	@mkdir -p $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports
	@$(TOP_ECO_LAYOUT_ENV) FLOW_INPUT=$(TOP_BUILD)/final.odb FLOW_OUTPUT=$@ \
	 $(LAYOUT) flow/eco/top_reset_repair.tcl > $(TOP_ECO_BUILD)/logs/reset_repair.log 2>&1 \
	 || { tail -20 $(TOP_ECO_BUILD)/logs/reset_repair.log; exit 1; }
	@grep '^top_reset_repair' $(TOP_ECO_BUILD)/logs/reset_repair.log

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/reset_repair.odb flow/top/final.tcl
	@echo "ECO final database of $(TOP_NAME)"
	@$(TOP_ECO_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_DEF=$(TOP_ECO_BUILD)/final.def \
	 $(LAYOUT) flow/top/final.tcl > $(TOP_ECO_BUILD)/logs/final.log 2>&1 \
	 || { tail -20 $(TOP_ECO_BUILD)/logs/final.log; exit 1; }

$(TOP_ECO_SPEFS) &: $(TOP_ECO_BUILD)/final.odb flow/top/extract.tcl
	@echo "ECO parasitics of $(TOP_NAME)"
	@$(TOP_ECO_LAYOUT_ENV) FLOW_INPUT=$< FLOW_SPEF_DIR=$(TOP_ECO_BUILD)/spef \
	 $(LAYOUT) flow/top/extract.tcl > $(TOP_ECO_BUILD)/logs/extract.log 2>&1 \
	 || { tail -20 $(TOP_ECO_BUILD)/logs/extract.log; exit 1; }

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The ECO's DEF, with the ECO'd partition's LEF and GDS in place of the
# signed-off ones
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.odb flow/top/gds_merge.py $(SRAM_GDS) $(SRAM_LEF) \
                            $(TOP_ECO_PART_GDS) $(TOP_ECO_PART_LEF)
	@echo "GDS of $(TOP_NAME) with the ECO'd partition"
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@$(PINNED) klayout -b -r flow/top/gds_merge.py \
	 -rd design_def=$(TOP_ECO_BUILD)/final.def -rd lefs='$(abspath $(KIT_LEFS) $(SRAM_LEF) $(TOP_ECO_PART_LEF))' \
	 -rd cells_gds=$(KIT_CELL_GDS) -rd macro_gds='$(abspath $(SRAM_GDS))' -rd block_gds='$(abspath $(TOP_ECO_PART_GDS))' \
	 -rd tech=$(KIT_LAYOUT_TECH) -rd top=$(TOP_NAME) -rd gds=$@ > $(TOP_ECO_BUILD)/logs/gds.log 2>&1 \
	 || { tail -20 $(TOP_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds_merge' $(TOP_ECO_BUILD)/logs/gds.log

top-eco: $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_SPEFS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# As the signed-off top's, against the ECO'd partition's views
$(eval $(call top_views_rules,$(TOP_ECO_BUILD),$(TOP_ECO_PART_VIEWS),TOP_ECO_LAYOUT_ENV,top-eco-views))

# ---------------------------------------------------------------------------
# Flat timing and partition budgets
# ---------------------------------------------------------------------------
# As flat-timing and budgets, on the ECO's top and partition.
TOP_ECO_FLAT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_THREADS=$(THREADS) FLOW_REPORTS=$(TOP_ECO_BUILD)/reports \
    FLAT_TOP_NETLIST=$(TOP_ECO_BUILD)/final.v FLAT_PART_NETLIST=$(TOP_ECO_PART_VIEWS)/dpu_part.v \
    FLAT_TOP_SPEF_ROOT=$(TOP_ECO_BUILD)/spef/$(TOP_NAME) FLAT_PART_SPEF_ROOT=$(TOP_ECO_PART_VIEWS)/dpu_part \
    FLAT_MACRO_LIBS='$(SRAM_LIB)' FLAT_MACRO_LEFS='$(SRAM_LEF)'

top-eco-flat-timing: $(TOP_ECO_SPEFS) $(TOP_ECO_PART_VIEWS_USED)
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@status=0; for mode in $(FLAT_MODES); do \
	   $(TOP_ECO_FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP_NAME)_$$mode.sdc \
	   $(LAYOUT) flow/top/flat_timing.tcl > $(TOP_ECO_BUILD)/logs/flat_$$mode.log 2>&1 || status=1; \
	   grep -E '^(flat|FAIL|Error)' $(TOP_ECO_BUILD)/logs/flat_$$mode.log; \
	 done; exit $$status

top-eco-budgets: $(TOP_ECO_SPEFS) $(TOP_ECO_PART_VIEWS_USED)
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@status=0; for corner in slow fast; do \
	   $(TOP_ECO_FLAT_ENV) FLAT_MODE=func FLAT_CORNERS=$$corner FLAT_SDC=constraints/$(TOP_NAME)_func.sdc \
	   FLAT_PART_SDC=$(BUDGET_SDC) FLOW_REPORTS=$(TOP_ECO_BUILD)/reports/budgets_$$corner \
	   $(LAYOUT) flow/top/budgets.tcl > $(TOP_ECO_BUILD)/logs/budgets_$$corner.log 2>&1 || status=1; \
	   grep -E '^(budgets|FAIL|Error)' $(TOP_ECO_BUILD)/logs/budgets_$$corner.log; \
	 done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
top-eco-signoff: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.gds
	$(PINNED) signoff run $(TOP_ECO_SIGNOFF) -j $(THREADS)

top-eco-clean:
	rm -rf $(TOP_ECO_BUILD)

.PHONY: top-eco top-eco-flat-timing top-eco-budgets top-eco-signoff top-eco-clean
