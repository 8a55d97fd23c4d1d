# ---------------------------------------------------------------------------
# drain_tests.mk : cases, monitor and faults of the drain status
# ---------------------------------------------------------------------------

# The cases run on the release testbench, which reads DRAINED over APB, and
# the monitor beside it checks DRAINED in every cycle against the holders.
# Runs read the patched copy as it stands and never make it again, so that
# a fault planted in the copy is what runs.
DRAIN_CASES  := drain_hold drain_race drain_resets
DRAIN_CHECKS ?= $(DRAIN_BUILD)/checks
DRAIN_RUN    ?= $(DRAIN_SOURCE)

# $(call drain_simulate,LABEL,DESIGN FILES,RUN FOLDER)
# The folder holds the generated bench and a log for each case. A run that
# prints no verdict (a compile error or a crash) is NOT RUN, which fails
# here and is no catch for a fault.
define drain_simulate
	@status=0; for case in $(DRAIN_CASES); do \
	   log=$(3)/$$case.log; \
	   $(call simulate,dpu_drain_bench,$(2) $(DRAIN_RUN)/tb/dpu_top_tb.sv $(DRAIN_RUN)/tb/dpu_drain_monitor.sv \
	     $(3)/dpu_drain_bench.sv +test=$$case +cases=$(DRAIN_RUN)/tests/cases/drain,$$log); \
	   simulator=$$?; bench="NOT RUN"; monitor="NOT RUN"; \
	   if test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS"; then bench=PASS; \
	   elif grep -q '^BENCH FAIL' $$log; then bench=FAIL; fi; \
	   if grep -q '^DRAIN MONITOR PASS' $$log && ! grep -q '^DRAIN FAIL' $$log; then monitor=PASS; \
	   elif grep -q '^DRAIN MONITOR FAIL' $$log; then monitor=FAIL; fi; \
	   grep -h '^drain monitor' $$log; \
	   echo "$(1): $$case BENCH $$bench, DRAIN MONITOR $$monitor"; \
	   if test $$simulator -ne 0 || test "$$bench" != PASS || test "$$monitor" != PASS; then status=1; fi; \
	 done; exit $$status
endef

drain-source-check:
	@test -f $(DRAIN_RUN)/tests/drain/gen_cases.py \
	 || { echo "drain: $(DRAIN_RUN) holds no drain tests; run make drain-source first"; exit 1; }

# ---------------------------------------------------------------------------
# Cases and their generator
# ---------------------------------------------------------------------------
# tests/cases/drain is committed from what the series' generator writes.
# The copy of the sources takes the cases as committed, and the runs and
# sign-off read them there, so a change to them makes the copy again.
$(DRAIN_SOURCE)/.applied: $(wildcard tests/cases/drain/*)

drain-cases-check: drain-source-check
	@rm -rf $(DRAIN_CHECKS)/cases
	@mkdir -p $(DRAIN_CHECKS)/cases
	@python3 $(DRAIN_RUN)/tests/drain/gen_cases.py --out $(DRAIN_CHECKS)/cases > $(DRAIN_CHECKS)/cases.log 2>&1 \
	 || { tail -20 $(DRAIN_CHECKS)/cases.log; exit 1; }
	@diff -r tests/cases/drain $(DRAIN_CHECKS)/cases > $(DRAIN_CHECKS)/cases.diff \
	 || { echo "drain-cases: FAIL tests/cases/drain differs from what tests/drain/gen_cases.py writes"; exit 1; }
	@diff -r $(DRAIN_RUN)/tests/cases/drain $(DRAIN_CHECKS)/cases >> $(DRAIN_CHECKS)/cases.diff \
	 || { echo "drain-cases: FAIL $(DRAIN_RUN)/tests/cases/drain is not the committed cases; run make drain-source"; exit 1; }
	@echo "drain-cases: tests/cases/drain is what its generator writes"

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------
drain-cases: drain-cases-check
	@mkdir -p $(DRAIN_CHECKS)/rtl
	@python3 $(DRAIN_RUN)/tests/drain/drain_probes.py --output $(DRAIN_CHECKS)/rtl/dpu_drain_bench.sv
	$(call drain_simulate,drain-cases,$(KIT_SIM_MODELS) $(SIM_RTL_DELAY) $(SRAM_SIM_MODEL) -f $(DRAIN_RUN)/rtl/files_top_drain.f,$(DRAIN_CHECKS)/rtl)

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# NETLIST is a flat netlist of the patched top: the synthesized one by
# default, or the routed one of the change. The partitions run as their own
# netlist, the synthesized one unless DRAIN_PART_NETLIST names another.
# The monitor's probes are bound to the netlist's registers by name, and
# DRAIN_REGISTERS is the register map of a layout that holds RTL registers
# in spares of other names (lines of 'INSTANCE REGISTER').
NETLIST            ?= $(DRAIN_TOP_BUILD)/synth/dpu_top.v
DRAIN_PART_NETLIST ?= $(LP_BUILD)/part/synth/dpu_part.v
DRAIN_REGISTERS    ?=
DRAIN_NETLIST_RUN   = $(DRAIN_CHECKS)/netlist/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))

drain-netlist-cases: drain-source-check
	@test -f $(NETLIST) || { echo "drain-netlist-cases: FAIL no netlist $(NETLIST)"; exit 1; }
	@test -f $(DRAIN_PART_NETLIST) || { echo "drain-netlist-cases: FAIL no partition netlist $(DRAIN_PART_NETLIST)"; exit 1; }
	@test -z "$(DRAIN_REGISTERS)" || test -f $(DRAIN_REGISTERS) \
	 || { echo "drain-netlist-cases: FAIL no register map $(DRAIN_REGISTERS)"; exit 1; }
	@mkdir -p $(DRAIN_NETLIST_RUN)
	@python3 $(DRAIN_RUN)/tests/drain/drain_probes.py --netlist $(NETLIST) $(addprefix --registers ,$(DRAIN_REGISTERS)) \
	 --output $(DRAIN_NETLIST_RUN)/dpu_drain_bench.sv
	$(call drain_simulate,drain-netlist-cases,$(KIT_SIM_MODELS) $(SIM_GATE_DELAY) $(SRAM_SIM_MODEL) $(DRAIN_PART_NETLIST) $(NETLIST),$(DRAIN_NETLIST_RUN))

# The routed netlist of the change, with the register map that its patch
# wrote, on the partition's routed netlist. Nothing is built here: a missing
# netlist or map fails the run.
drain-routed-cases:
	@$(MAKE) --no-print-directory drain-netlist-cases NETLIST=$(DRAIN_TOP_BUILD)/final.v \
	 DRAIN_REGISTERS=$(DRAIN_TOP_BUILD)/reports/drain_registers.txt DRAIN_PART_NETLIST=$(LP_BUILD)/part/final.v

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# Each patch of tests/drain/faults is planted in a copy of the patched
# sources, laid out under the same relative path so that the patch applies
# as sign-off applies it, and the cases must fail on it.
DRAIN_FAULTS := $(sort $(wildcard tests/drain/faults/*.patch))

drain-faults: drain-cases
	@status=0; for fault in $(DRAIN_FAULTS); do \
	   name=$$(basename $$fault .patch); root=$(DRAIN_CHECKS)/faults/$$name; \
	   rm -rf $$root; mkdir -p $$root/$(dir $(DRAIN_SOURCE)); \
	   cp -r $(DRAIN_SOURCE) $$root/$(DRAIN_SOURCE); \
	   sed -i 's@^$(DRAIN_SOURCE)/@'$$root/$(DRAIN_SOURCE)/'@' $$root/$(DRAIN_SOURCE)/rtl/files_top_drain.f; \
	   patch -d $$root -p1 --quiet --no-backup-if-mismatch < $$fault || { echo "drain-faults: FAIL $$name does not apply"; status=1; continue; }; \
	   $(MAKE) --no-print-directory drain-cases DRAIN_RUN=$$root/$(DRAIN_SOURCE) DRAIN_CHECKS=$$root/checks \
	     > $$root/cases.log 2>&1; \
	   result=$$?; \
	   caught=$$(grep -E '^drain-cases: drain_[a-z]+ ' $$root/cases.log | grep FAIL | sed -e 's/^drain-cases: //' | paste -sd ';' | sed 's/;/; /g'); \
	   if grep -q 'NOT RUN' $$root/cases.log || ! grep -q '^drain-cases: tests/cases/drain is what' $$root/cases.log; then \
	     echo "drain-faults: FAIL $$name: a case did not run (see $$root/cases.log)"; status=1; \
	   elif test $$result -ne 0 && test -n "$$caught"; then echo "drain-faults: $$name caught: $$caught"; \
	   else echo "drain-faults: FAIL $$name passed every case"; status=1; fi; \
	 done; exit $$status

.PHONY: drain-source-check drain-cases-check drain-cases drain-netlist-cases drain-routed-cases drain-faults
