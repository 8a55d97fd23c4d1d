# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and checks for each level
# ---------------------------------------------------------------------------

LEVEL ?= part
BUILD := build

include tools/tools.mk

.DEFAULT_GOAL := place
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
LEVELS := part

part_TOP        := dpu_part
part_FILE_LIST  ?= rtl/files_part.f
part_RESETS     := rst_n
part_SDC        := constraints/dpu_part_func.sdc
part_SETTINGS   := flow/part/settings.tcl
part_SIGNOFF    := signoff/dpu_part.toml
part_STAGES     := floorplan scan_swap tapcell pdn global_place scan_stitch spares \
                   detail_place repair_timing placed
part_DEF_STAGES := floorplan placed

FLOW_COMMON := flow/open_design.tcl flow/kit.tcl

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------
# A step reruns when the hash of its inputs and options changes, not when
# a date does. The hash file is rewritten only when its content differs.
define refresh_hash
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' "$(3)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# Sources named in a file list, one a line, without options or comments
file_list_sources = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' -e '/^[[:space:]]*[-+]/d' $(1) 2>/dev/null)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@test -f $$($(1)_FILE_LIST) || { echo "missing file list $$($(1)_FILE_LIST)"; exit 1; }
	$$(call refresh_hash,$$@,$$($(1)_FILE_LIST) $$(call file_list_sources,$$($(1)_FILE_LIST)) $$($(1)_SDC) $$(SYNTHESIS_INPUTS),$$(SYNTHESIS_OPTIONS) $$($(1)_TOP) $$($(1)_RESETS))

$(BUILD)/$(1)/synth/$$($(1)_TOP).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synthesis of $$($(1)_TOP)"
	@SYNTH_TOP=$$($(1)_TOP) SYNTH_FILE_LIST=$$($(1)_FILE_LIST) SYNTH_SDC=$$($(1)_SDC) SYNTH_RESETS='$$($(1)_RESETS)' \
	 SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/synth \
	 $$(SYNTHESIS) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/synth/results.txt

$(1)-synth: $(BUILD)/$(1)/synth/$$($(1)_TOP).v
.PHONY: $(1)-synth
endef

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each stage reads the last stage's database (the first reads the netlist)
# and saves its own, with a DEF where another tool reads it.
stage_input = $(if $(filter 1,$(3)),$(BUILD)/$(1)/synth/$($(1)_TOP).v,$(BUILD)/$(1)/$(word $(shell expr $(3) - 1),$($(1)_STAGES)).odb)

define stage_rules
$(BUILD)/$(1)/$(2).sha256: $(3) FORCE
	$$(call refresh_hash,$$@,$(3) flow/$(2).tcl $(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_SDC) $$(LAYOUT_INPUTS),$$(LAYOUT_OPTIONS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	@echo "layout stage $(2) of $(1)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_SDC=$$($(1)_SDC) FLOW_THREADS=$$(THREADS) \
	 FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(BUILD)/$(1)/reports \
	 FLOW_DEF=$(if $(filter $(2),$($(1)_DEF_STAGES)),$(BUILD)/$(1)/$(2).def) \
	 $$(LAYOUT) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The floorplan's share is judged on the grid stage, before placement adds
# port, repair and spare cells; pins, layers and chains on the placed design.
define check_rules
$(1)-check: $(BUILD)/$(1)/pdn.odb $(BUILD)/$(1)/placed.odb
	@FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_INPUT=$(BUILD)/$(1)/pdn.odb FLOW_CHECK_STAGE=floorplan \
	 $$(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_floorplan.txt 2>&1; \
	 status=$$$$?; grep -E '^(PASS|FAIL)|^check_floorplan' $(BUILD)/$(1)/reports/check_floorplan.txt; exit $$$$status
	@FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_INPUT=$(BUILD)/$(1)/placed.odb FLOW_CHECK_STAGE=placed \
	 $$(LAYOUT) flow/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_placed.txt 2>&1; \
	 status=$$$$?; grep -E '^(PASS|FAIL)|^check_floorplan' $(BUILD)/$(1)/reports/check_placed.txt; exit $$$$status

$(1)-early: $(BUILD)/$(1)/placed.odb
	signoff run $$($(1)_SIGNOFF) --early $(BUILD)/$(1)/placed.def

$(1)-report: $(BUILD)/$(1)/placed.odb
	@cat $(BUILD)/$(1)/reports/placed_summary.txt

$(1)-clean:
	rm -rf $(BUILD)/$(1)

.PHONY: $(1)-check $(1)-early $(1)-report $(1)-clean
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach index,$(shell seq 1 $(words $($(level)_STAGES))),\
    $(eval $(call stage_rules,$(level),$(word $(index),$($(level)_STAGES)),$(call stage_input,$(level),,$(index))))))
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

include flow/top/top.mk

# ---------------------------------------------------------------------------
# Targets for the level in LEVEL
# ---------------------------------------------------------------------------
synth:     $(LEVEL)-synth
place:     $(LEVEL)-placed
check:     $(LEVEL)-check
early:     $(LEVEL)-early
report:    $(LEVEL)-report
clean:     $(LEVEL)-clean
$(foreach stage,$($(LEVEL)_STAGES),$(eval $(stage): $(LEVEL)-$(stage)))

.PHONY: synth place check early report clean $($(LEVEL)_STAGES)
