# ---------------------------------------------------------------------------
# top_metal.mk : the top around the metal ECO's partition
# ---------------------------------------------------------------------------

# The top keeps its netlist, placement, clock tree and wiring from the
# hysteresis ECO. Its database, netlist and parasitics are copied as they
# are; its stream and views take the metal ECO's partition.
TOP_METAL_BUILD      := $(BUILD)/top_metal
TOP_METAL_SIGNOFF    := signoff/dpu_top_metal.toml
TOP_METAL_PART_VIEWS := $(METAL_BUILD)/views
TOP_METAL_PART_LEF   := $(TOP_METAL_PART_VIEWS)/dpu_part.lef
TOP_METAL_PART_GDS   := $(TOP_METAL_PART_VIEWS)/dpu_part.gds
TOP_METAL_PART_LIBS   = $(foreach corner,slow fast typical,$(TOP_METAL_PART_VIEWS)/dpu_part_$(corner).lib)
TOP_METAL_PART_VIEWS_USED := $(TOP_METAL_PART_LEF) $(TOP_METAL_PART_GDS) $(TOP_METAL_PART_VIEWS)/dpu_part.v \
                             $(foreach corner,slow fast,$(TOP_METAL_PART_VIEWS)/dpu_part_$(corner).spef)
TOP_METAL_SPEFS       = $(foreach corner,$(TOP_CORNERS),$(TOP_METAL_BUILD)/spef/$(TOP_NAME)_$(corner).spef)

TOP_METAL_LAYOUT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_THREADS=$(THREADS) \
    FLOW_MACRO_LEFS='$(SRAM_LEF) $(TOP_METAL_PART_LEF)' \
    FLOW_MACRO_LIBS='$(SRAM_LIB) $(TOP_METAL_PART_VIEWS)/dpu_part_slow.lib' \
    FLOW_FAST_MACRO_LIBS='$(SRAM_LIB) $(TOP_METAL_PART_VIEWS)/dpu_part_fast.lib' \
    FLOW_TYPICAL_MACRO_LIBS='$(SRAM_LIB) $(TOP_METAL_PART_VIEWS)/dpu_part_typical.lib' \
    FLOW_PART_SDC=$(BUDGET_SDC) FLOW_REPORTS=$(TOP_METAL_BUILD)/reports

# ---------------------------------------------------------------------------
# Database, netlist and parasitics
# ---------------------------------------------------------------------------
$(addprefix $(TOP_METAL_BUILD)/final.,odb def v sdc): $(TOP_METAL_BUILD)/final.%: $(TOP_ECO_BUILD)/final.odb
	@mkdir -p $(TOP_METAL_BUILD)/logs $(TOP_METAL_BUILD)/reports
	cp $(TOP_ECO_BUILD)/final.$* $@

$(TOP_METAL_SPEFS): $(TOP_METAL_BUILD)/spef/%: $(TOP_ECO_SPEFS)
	@mkdir -p $(@D)
	cp $(TOP_ECO_BUILD)/spef/$* $@

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
$(TOP_METAL_BUILD)/final.gds: $(TOP_METAL_BUILD)/final.def flow/top/gds_merge.py $(SRAM_GDS) $(SRAM_LEF) \
                              $(TOP_METAL_PART_GDS) $(TOP_METAL_PART_LEF)
	@echo "GDS of $(TOP_NAME) with the metal ECO's partition"
	@mkdir -p $(TOP_METAL_BUILD)/logs
	@$(PINNED) klayout -b -r flow/top/gds_merge.py \
	 -rd design_def=$(TOP_METAL_BUILD)/final.def -rd lefs='$(abspath $(KIT_LEFS) $(SRAM_LEF) $(TOP_METAL_PART_LEF))' \
	 -rd cells_gds=$(KIT_CELL_GDS) -rd macro_gds='$(abspath $(SRAM_GDS))' -rd block_gds='$(abspath $(TOP_METAL_PART_GDS))' \
	 -rd tech=$(KIT_LAYOUT_TECH) -rd top=$(TOP_NAME) -rd gds=$@ > $(TOP_METAL_BUILD)/logs/gds.log 2>&1 \
	 || { tail -20 $(TOP_METAL_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds_merge' $(TOP_METAL_BUILD)/logs/gds.log

top-metal: $(addprefix $(TOP_METAL_BUILD)/final.,odb def v sdc gds) $(TOP_METAL_SPEFS)

# ---------------------------------------------------------------------------
# Masks
# ---------------------------------------------------------------------------
# Each level's GDS against release 1.0's; the list fails on any base layer.
MASK_DIFF = $(PINNED) $(PYTHON_EXE) flow/eco/mask_diff.py --layer-names $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp

$(METAL_BUILD)/views/dpu_part_masks.txt: $(ECO_BUILD)/final.gds $(METAL_BUILD)/final.gds flow/eco/mask_diff.py
	@mkdir -p $(@D)
	@$(MASK_DIFF) --old $(ECO_BUILD)/final.gds --new $(METAL_BUILD)/final.gds --top dpu_part --report $@.new \
	 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(TOP_METAL_BUILD)/views_out/$(TOP_NAME)_masks.txt: $(TOP_ECO_BUILD)/final.gds $(TOP_METAL_BUILD)/final.gds flow/eco/mask_diff.py
	@mkdir -p $(@D)
	@$(MASK_DIFF) --old $(TOP_ECO_BUILD)/final.gds --new $(TOP_METAL_BUILD)/final.gds --top $(TOP_NAME) --report $@.new \
	 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

masks-metal: $(METAL_BUILD)/views/dpu_part_masks.txt $(TOP_METAL_BUILD)/views_out/$(TOP_NAME)_masks.txt

# The list must fail on the hysteresis ECO, which moved and added cells.
masks-metal-broken: $(BUILD)/part/final.gds $(ECO_BUILD)/final.gds
	@mkdir -p $(CHECKS)/masks
	@if $(MASK_DIFF) --old $(BUILD)/part/final.gds --new $(ECO_BUILD)/final.gds --top dpu_part \
	     --report $(CHECKS)/masks/hysteresis.txt; then \
	     echo "masks-metal-broken: the hysteresis ECO passed as metal-only"; exit 1; fi
	@echo "masks-metal-broken: the hysteresis ECO failed as it must"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
$(eval $(call top_views_rules,$(TOP_METAL_BUILD),$(TOP_METAL_PART_VIEWS),TOP_METAL_LAYOUT_ENV,top-metal-views))

# ---------------------------------------------------------------------------
# Flat timing and partition budgets
# ---------------------------------------------------------------------------
TOP_METAL_FLAT_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_THREADS=$(THREADS) FLOW_REPORTS=$(TOP_METAL_BUILD)/reports \
    FLAT_TOP_NETLIST=$(TOP_METAL_BUILD)/final.v FLAT_PART_NETLIST=$(TOP_METAL_PART_VIEWS)/dpu_part.v \
    FLAT_TOP_SPEF_ROOT=$(TOP_METAL_BUILD)/spef/$(TOP_NAME) FLAT_PART_SPEF_ROOT=$(TOP_METAL_PART_VIEWS)/dpu_part \
    FLAT_MACRO_LIBS='$(SRAM_LIB)' FLAT_MACRO_LEFS='$(SRAM_LEF)'

top-metal-flat-timing: $(TOP_METAL_SPEFS) $(TOP_METAL_BUILD)/final.v $(TOP_METAL_PART_VIEWS_USED)
	@mkdir -p $(TOP_METAL_BUILD)/logs
	@status=0; for mode in $(FLAT_MODES); do \
	   $(TOP_METAL_FLAT_ENV) FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP_NAME)_$$mode.sdc \
	   $(LAYOUT) flow/top/flat_timing.tcl > $(TOP_METAL_BUILD)/logs/flat_$$mode.log 2>&1 || status=1; \
	   grep -E '^(flat|FAIL|Error)' $(TOP_METAL_BUILD)/logs/flat_$$mode.log; \
	 done; exit $$status

top-metal-budgets: $(TOP_METAL_SPEFS) $(TOP_METAL_BUILD)/final.v $(TOP_METAL_PART_VIEWS_USED)
	@mkdir -p $(TOP_METAL_BUILD)/logs
	@status=0; for corner in slow fast; do \
	   $(TOP_METAL_FLAT_ENV) FLAT_MODE=func FLAT_CORNERS=$$corner FLAT_SDC=constraints/$(TOP_NAME)_func.sdc \
	   FLAT_PART_SDC=$(BUDGET_SDC) FLOW_REPORTS=$(TOP_METAL_BUILD)/reports/budgets_$$corner \
	   $(LAYOUT) flow/top/budgets.tcl > $(TOP_METAL_BUILD)/logs/budgets_$$corner.log 2>&1 || status=1; \
	   grep -E '^(budgets|FAIL|Error)' $(TOP_METAL_BUILD)/logs/budgets_$$corner.log; \
	 done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
top-metal-signoff: $(addprefix $(TOP_METAL_BUILD)/final.,odb def gds)
	$(PINNED) signoff run $(TOP_METAL_SIGNOFF) -j $(THREADS)

top-metal-clean:
	rm -rf $(TOP_METAL_BUILD)

.PHONY: top-metal masks-metal masks-metal-broken top-metal-flat-timing top-metal-budgets \
        top-metal-signoff top-metal-clean

# ---------------------------------------------------------------------------
# Spare inventory
# ---------------------------------------------------------------------------
# Spares of the partition before and after the change, by kind and place
$(METAL_BUILD)/reports/spares_%.txt: flow/eco/spare_report.tcl
	@mkdir -p $(@D)
	@FLOW_SETTINGS=$(part_metal_SETTINGS) FLOW_INPUT=$(if $(filter before,$*),$(ECO_BUILD),$(METAL_BUILD))/final.odb \
	 FLOW_OUTPUT=$@ $(LAYOUT) flow/eco/spare_report.tcl > $(METAL_BUILD)/logs/spares_$*.log 2>&1 \
	 || { tail -20 $(METAL_BUILD)/logs/spares_$*.log; exit 1; }
	@grep '^spare_report' $(METAL_BUILD)/logs/spares_$*.log

$(METAL_BUILD)/reports/spares_before.txt: $(ECO_BUILD)/final.odb
$(METAL_BUILD)/reports/spares_after.txt: $(METAL_BUILD)/final.odb

spares-metal: $(METAL_BUILD)/reports/spares_before.txt $(METAL_BUILD)/reports/spares_after.txt

.PHONY: spares-metal

# ---------------------------------------------------------------------------
# Kept top
# ---------------------------------------------------------------------------
# Sign-off refuses a frozen start equal to the final layout, which the top
# of release 1.1 is; this comparison stands in for its frozen check.
TOP_METAL_KEPT_FROM ?= $(TOP_ECO_BUILD)

top-metal-kept: $(addprefix $(TOP_METAL_BUILD)/final.,def v) $(TOP_METAL_KEPT_FROM)/final.odb
	@for kind in def v; do \
	     cmp -s $(TOP_METAL_KEPT_FROM)/final.$$kind $(TOP_METAL_BUILD)/final.$$kind \
	     || { echo "top-metal-kept: final.$$kind differs from $(TOP_METAL_KEPT_FROM)"; exit 1; }; \
	 done
	@echo "top-metal-kept: the top's DEF and netlist equal $(TOP_METAL_KEPT_FROM)'s"

.PHONY: top-metal-kept
