# ---------------------------------------------------------------------------
# top_eco.mk : the top around the ECO'd partition
# ---------------------------------------------------------------------------

# The top's database stays as the frozen flow builds it. Only the stream
# changes, since it carries the partition's new GDS, and the flat checks
# read the partition's new netlist and parasitics.
TOP_ECO_BUILD      := $(BUILD)/top_eco
TOP_ECO_SIGNOFF    := signoff/dpu_top_eco.toml
TOP_ECO_PART_VIEWS := $(BUILD)/part_eco/views
TOP_ECO_PART_LEF   := $(TOP_ECO_PART_VIEWS)/dpu_part.lef
TOP_ECO_PART_GDS   := $(TOP_ECO_PART_VIEWS)/dpu_part.gds
TOP_ECO_PART_VIEWS_USED := $(TOP_ECO_PART_LEF) $(TOP_ECO_PART_GDS) $(TOP_ECO_PART_VIEWS)/dpu_part.v \
                           $(foreach corner,slow fast,$(TOP_ECO_PART_VIEWS)/dpu_part_$(corner).spef)

# ---------------------------------------------------------------------------
# Layout and GDS
# ---------------------------------------------------------------------------
# The ECO's layout of the top is the signed-off one, copied so that the
# sign-off's frozen check compares two files.
$(TOP_ECO_BUILD)/final.def: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.def $@

# The frozen top's DEF, with the ECO'd partition's LEF and GDS in place of
# the signed-off ones
$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.def flow/top/gds_merge.py $(SRAM_GDS) $(SRAM_LEF) \
                            $(TOP_ECO_PART_GDS) $(TOP_ECO_PART_LEF)
	@echo "GDS of $(TOP_NAME) with the ECO'd partition"
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@$(PINNED) klayout -b -r flow/top/gds_merge.py \
	 -rd design_def=$(TOP_ECO_BUILD)/final.def -rd lefs='$(abspath $(KIT_LEFS) $(SRAM_LEF) $(TOP_ECO_PART_LEF))' \
	 -rd cells_gds=$(KIT_CELL_GDS) -rd macro_gds='$(abspath $(SRAM_GDS))' -rd block_gds='$(abspath $(TOP_ECO_PART_GDS))' \
	 -rd tech=$(KIT_LAYOUT_TECH) -rd top=$(TOP_NAME) -rd gds=$@ > $(TOP_ECO_BUILD)/logs/gds.log 2>&1 \
	 || { tail -20 $(TOP_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds_merge' $(TOP_ECO_BUILD)/logs/gds.log

top-eco: $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.gds

# ---------------------------------------------------------------------------
# Flat timing and partition budgets
# ---------------------------------------------------------------------------
# As flat-timing and budgets, with the ECO'd partition's netlist and SPEF.
TOP_ECO_FLAT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_THREADS=$(THREADS) FLOW_REPORTS=$(TOP_ECO_BUILD)/reports \
    FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_PART_NETLIST=$(TOP_ECO_PART_VIEWS)/dpu_part.v \
    FLAT_TOP_SPEF_ROOT=$(TOP_SPEF_DIR)/$(TOP_NAME) FLAT_PART_SPEF_ROOT=$(TOP_ECO_PART_VIEWS)/dpu_part \
    FLAT_MACRO_LIBS='$(SRAM_LIB)' FLAT_MACRO_LEFS='$(SRAM_LEF)'

top-eco-flat-timing: $(TOP_SPEFS) $(TOP_ECO_PART_VIEWS_USED)
	@mkdir -p $(TOP_ECO_BUILD)/logs
	@status=0; for mode in $(FLAT_MODES); do \
	   $(TOP_ECO_FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP_NAME)_$$mode.sdc \
	   $(LAYOUT) flow/top/flat_timing.tcl > $(TOP_ECO_BUILD)/logs/flat_$$mode.log 2>&1 || status=1; \
	   grep -E '^(flat|FAIL|Error)' $(TOP_ECO_BUILD)/logs/flat_$$mode.log; \
	 done; exit $$status

top-eco-budgets: $(TOP_SPEFS) $(TOP_ECO_PART_VIEWS_USED)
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
top-eco-signoff: $(TOP_ECO_BUILD)/final.def $(TOP_ECO_BUILD)/final.gds
	$(PINNED) signoff run $(TOP_ECO_SIGNOFF) -j $(THREADS)

top-eco-clean:
	rm -rf $(TOP_ECO_BUILD)

.PHONY: top-eco top-eco-flat-timing top-eco-budgets top-eco-signoff top-eco-clean
