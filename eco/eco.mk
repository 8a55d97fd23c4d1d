# ---------------------------------------------------------------------------
# eco.mk : breakpoint hysteresis ECO on the signed-off partition
# ---------------------------------------------------------------------------

# The frozen partition's sources and database stay as they are. The ECO
# patches a copy of the sources and edits a copy of the routed database.
ECO_SOURCE := $(BUILD)/eco/src
ECO_BUILD  := $(BUILD)/part_eco
ECO_SERIES := eco/rtl.patch eco/model.patch eco/tests.patch eco/spec.patch
ECO_TREE   := rtl model tests tb doc constraints

# Registers whose fan-in the change reaches; added registers are found
ECO_REGISTERS := u_lookup.above_q* g_pixel*.u_context.next_order_q* g_pixel*.u_context.next_window_q*

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The cases are written again by the patched model in the copy.
$(ECO_SOURCE)/.applied: $(ECO_SERIES) $(shell find $(ECO_TREE) -type f -not -path 'tests/cases/*' 2>/dev/null)
	@echo "patched sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_TREE) | tar -xf - -C $(ECO_SOURCE)
	@for series in $(ECO_SERIES); do \
	     patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$series || exit 1; \
	 done
	@sed 's@^rtl/@$(ECO_SOURCE)/rtl/@' rtl/files_part.f > $(ECO_SOURCE)/rtl/files_part_eco.f
	@cd $(ECO_SOURCE) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@touch $@

eco-source: $(ECO_SOURCE)/.applied

eco-model: $(ECO_SOURCE)/.applied
	cd $(ECO_SOURCE) && python3 -m pytest -q model

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
part_eco_TOP       := dpu_part
part_eco_FILE_LIST := $(ECO_SOURCE)/rtl/files_part_eco.f
part_eco_RESETS    := rst_n
part_eco_SDC       := constraints/dpu_part_func.sdc
part_eco_SETTINGS  := flow/part/settings.tcl
part_eco_SIGNOFF   := signoff/dpu_part_eco.toml
part_eco_CLOCKS    := clk
part_eco_HELD      := scan_en=0
part_eco_SCAN_OUTS := scan_out
part_eco_SPARES    := spare_*

# Synthesis reruns when the patched RTL's content changes, not when the
# copy is made again for a change elsewhere in the tree.
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SOURCE)/.applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(part_eco_FILE_LIST) $$(cat $(part_eco_FILE_LIST)) $(part_eco_SDC) $(SYNTHESIS_INPUTS); \
	   printf '%s\n' "$(SYNTHESIS_OPTIONS) $(part_eco_TOP) $(part_eco_RESETS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/synth/dpu_part.v: $(ECO_BUILD)/synth/inputs.sha256
	@echo "synthesis of the patched dpu_part"
	@SYNTH_TOP=$(part_eco_TOP) SYNTH_FILE_LIST=$(part_eco_FILE_LIST) SYNTH_SDC=$(part_eco_SDC) \
	 SYNTH_RESETS='$(part_eco_RESETS)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	 $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/results.txt

part-eco-synth: $(ECO_BUILD)/synth/dpu_part.v

# ---------------------------------------------------------------------------
# Cone patch and ECO round
# ---------------------------------------------------------------------------
# Register groups for the count of copied gates in the ECO record
ECO_SPLIT := rise_q,fall_q,above_q rate_ahead_q,order_ahead_q,window_ahead_q match_q next_order_q,next_window_q

ECO_LAYOUT_ENV = FLOW_SETTINGS=$(part_eco_SETTINGS) FLOW_SDC=$(part_eco_SDC) FLOW_THREADS=$(THREADS) \
                 FLOW_REPORTS=$(ECO_BUILD)/reports

$(ECO_BUILD)/cone_patch.tcl: $(ECO_BUILD)/synth/dpu_part.v $(BUILD)/part/synth/dpu_part.v \
                             $(BUILD)/part/final.odb flow/eco/cone_patch.py
	@echo "cone patch of dpu_part"
	@mkdir -p $(ECO_BUILD)/reports
	@python3 flow/eco/cone_patch.py --old $(BUILD)/part/synth/dpu_part.v --new $(ECO_BUILD)/synth/dpu_part.v \
	 --layout $(BUILD)/part/final.v --def $(BUILD)/part/final.def --lef $(KIT_LEFS) \
	 --registers $(ECO_REGISTERS) --spares '$(part_eco_SPARES)' \
	 --split $(ECO_SPLIT) --tcl $@ --report $(ECO_BUILD)/reports/cone_patch.txt

$(ECO_BUILD)/eco_patch.odb: $(ECO_BUILD)/cone_patch.tcl $(BUILD)/part/final.odb flow/eco/eco_patch.tcl $(FLOW_COMMON)
	@echo "ECO patch, placement and global route of dpu_part"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(ECO_LAYOUT_ENV) FLOW_INPUT=$(BUILD)/part/final.odb FLOW_OUTPUT=$@ ECO_PATCH=$(ECO_BUILD)/cone_patch.tcl \
	 $(LAYOUT) flow/eco/eco_patch.tcl > $(ECO_BUILD)/logs/eco_patch.log 2>&1 \
	 || { tail -20 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_patch.odb flow/eco/eco_route.tcl
	@echo "ECO detailed route and fill of dpu_part"
	@$(ECO_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	 $(LAYOUT) flow/eco/eco_route.tcl > $(ECO_BUILD)/logs/eco_route.log 2>&1 \
	 || { tail -20 $(ECO_BUILD)/logs/eco_route.log; exit 1; }

$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/eco_route.odb flow/eco/eco_repair.tcl
	@echo "ECO repair on extracted wires of dpu_part"
	@$(ECO_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ ECO_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
	 $(LAYOUT) flow/eco/eco_repair.tcl > $(ECO_BUILD)/logs/eco_repair.log 2>&1 \
	 || { tail -20 $(ECO_BUILD)/logs/eco_repair.log; exit 1; }

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco_repair.odb flow/final.tcl
	@echo "ECO final database of dpu_part"
	@$(ECO_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_DEF=$(ECO_BUILD)/final.def \
	 $(LAYOUT) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	 || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }

# ---------------------------------------------------------------------------
# Parasitics, GDS, views and equivalence, as for the partition
# ---------------------------------------------------------------------------
$(eval $(call handoff_rules,part_eco))

part-eco:         $(ECO_BUILD)/final.odb
part-eco-extract: part_eco-extract
part-eco-gds:     part_eco-gds
part-eco-views:   part_eco-views
part-eco-equiv:   part_eco-equiv

part-eco-signoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds part_eco-extract
	$(PINNED) signoff run $(part_eco_SIGNOFF) -j $(THREADS)

part-eco-clean:
	rm -rf $(ECO_BUILD) $(BUILD)/eco

.PHONY: eco-source eco-model part-eco-synth part-eco part-eco-extract part-eco-gds part-eco-views \
        part-eco-equiv part-eco-signoff part-eco-clean
