# ---------------------------------------------------------------------------
# metal.mk : full-scale breakpoint rise, a metal-only ECO
# ---------------------------------------------------------------------------

# The change is made on the routed database of the hysteresis ECO, which is
# release 1.0's partition. Its sources are the hysteresis ECO's patched
# copy with a second series on top.
METAL_SOURCE := $(BUILD)/metal/src
METAL_BUILD  := $(BUILD)/part_metal
METAL_SERIES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/tests.patch eco/metal/spec.patch

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
$(METAL_SOURCE)/.applied: $(ECO_SERIES) $(METAL_SERIES) $(shell find $(ECO_TREE) -type f -not -path 'tests/cases/*' 2>/dev/null)
	@echo "patched sources in $(METAL_SOURCE)"
	@rm -rf $(METAL_SOURCE)
	@mkdir -p $(METAL_SOURCE)
	@tar -cf - $(ECO_TREE) | tar -xf - -C $(METAL_SOURCE)
	@for series in $(ECO_SERIES) $(METAL_SERIES); do \
	     patch -d $(METAL_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$series || exit 1; \
	 done
	@sed 's@^rtl/@$(METAL_SOURCE)/rtl/@' rtl/files_part.f > $(METAL_SOURCE)/rtl/files_part_metal.f
	@cd $(METAL_SOURCE) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@touch $@

metal-source: $(METAL_SOURCE)/.applied

metal-model: $(METAL_SOURCE)/.applied
	cd $(METAL_SOURCE) && python3 -m pytest -q model

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# Sign-off compares the routed netlist with this one; the layout does not
# read it.
part_metal_TOP       := dpu_part
part_metal_FILE_LIST := $(METAL_SOURCE)/rtl/files_part_metal.f
part_metal_RESETS    := rst_n
part_metal_SDC       := constraints/dpu_part_func.sdc
part_metal_SETTINGS  := flow/part/settings.tcl
part_metal_SIGNOFF   := signoff/dpu_part_metal.toml
part_metal_CLOCKS    := clk
part_metal_HELD      := scan_en=0
part_metal_SCAN_OUTS := scan_out
part_metal_SPARES    := spare_*

$(METAL_BUILD)/synth/inputs.sha256: $(METAL_SOURCE)/.applied FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(part_metal_FILE_LIST) $$(cat $(part_metal_FILE_LIST)) $(part_metal_SDC) $(SYNTHESIS_INPUTS); \
	   printf '%s\n' "$(SYNTHESIS_OPTIONS) $(part_metal_TOP) $(part_metal_RESETS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(METAL_BUILD)/synth/dpu_part.v: $(METAL_BUILD)/synth/inputs.sha256
	@echo "synthesis of the metal ECO's dpu_part"
	@SYNTH_TOP=$(part_metal_TOP) SYNTH_FILE_LIST=$(part_metal_FILE_LIST) SYNTH_SDC=$(part_metal_SDC) \
	 SYNTH_RESETS='$(part_metal_RESETS)' SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) \
	 $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/results.txt

part-metal-synth: $(METAL_BUILD)/synth/dpu_part.v

# ---------------------------------------------------------------------------
# Spare rewiring and routing of the changed nets
# ---------------------------------------------------------------------------
METAL_LAYOUT_ENV = FLOW_SETTINGS=$(part_metal_SETTINGS) FLOW_SDC=$(part_metal_SDC) FLOW_THREADS=$(THREADS) \
                   FLOW_REPORTS=$(METAL_BUILD)/reports

$(METAL_BUILD)/metal_patch.sha256: $(ECO_BUILD)/final.odb FORCE
	$(call refresh_hash,$@,$(ECO_BUILD)/final.odb flow/eco/metal_patch.tcl $(FLOW_COMMON) $(part_metal_SETTINGS) $(part_metal_SDC) $(LAYOUT_INPUTS),$(LAYOUT_OPTIONS))

$(METAL_BUILD)/metal_patch.odb: $(METAL_BUILD)/metal_patch.sha256
	@echo "metal ECO of dpu_part on its spare cells"
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	@$(METAL_LAYOUT_ENV) FLOW_INPUT=$(ECO_BUILD)/final.odb FLOW_OUTPUT=$@ \
	 $(LAYOUT) flow/eco/metal_patch.tcl > $(METAL_BUILD)/logs/metal_patch.log 2>&1 \
	 || { tail -20 $(METAL_BUILD)/logs/metal_patch.log; exit 1; }
	@grep '^metal_patch: [0-9a]' $(METAL_BUILD)/logs/metal_patch.log

$(METAL_BUILD)/final.sha256: $(METAL_BUILD)/metal_patch.odb FORCE
	$(call refresh_hash,$@,$(METAL_BUILD)/metal_patch.odb flow/final.tcl $(FLOW_COMMON) $(part_metal_SETTINGS) $(part_metal_SDC) $(LAYOUT_INPUTS),$(LAYOUT_OPTIONS))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.sha256
	@echo "metal ECO final database of dpu_part"
	@$(METAL_LAYOUT_ENV) FLOW_INPUT=$(METAL_BUILD)/metal_patch.odb FLOW_OUTPUT=$@ FLOW_DEF=$(METAL_BUILD)/final.def \
	 $(LAYOUT) flow/final.tcl > $(METAL_BUILD)/logs/final.log 2>&1 \
	 || { tail -20 $(METAL_BUILD)/logs/final.log; exit 1; }

# The final stage writes its DEF, netlist and constraints beside the database.
$(addprefix $(METAL_BUILD)/final.,def v sdc): $(METAL_BUILD)/final.odb ;

# ---------------------------------------------------------------------------
# Parasitics, GDS, views and equivalence, as for the partition
# ---------------------------------------------------------------------------
$(eval $(call handoff_rules,part_metal))

part-metal:         $(METAL_BUILD)/final.odb
part-metal-extract: part_metal-extract
part-metal-gds:     part_metal-gds
part-metal-views:   part_metal-views
part-metal-equiv:   part_metal-equiv

part-metal-signoff: $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.gds part_metal-extract
	$(PINNED) signoff run $(part_metal_SIGNOFF) -j $(THREADS)

part-metal-clean:
	rm -rf $(METAL_BUILD) $(BUILD)/metal

.PHONY: metal-source metal-model part-metal-synth part-metal part-metal-extract part-metal-gds \
        part-metal-views part-metal-equiv part-metal-signoff part-metal-clean

# The check reads the patched RTL as its reference.
part_metal-equiv: $(METAL_SOURCE)/.applied
