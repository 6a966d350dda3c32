# Project checks beside the sign-off command: reset from X, scan shift, Vt mix, flat timing and clock trees
#
# Every check fails when it cannot run: a missing input, a crash, a time-out or a report without its
# closing line counts as a failure.

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

# Verdict of a simulation: exit status 0 and the bench's own closing line
# $(call checks_verdict,NAME,LOG,PASS_LINE,PREFIX)
checks_verdict = status=$$?; grep -E '$(4)|PASS|FAIL' $(2) | tail -n 30; \
  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2))" != "$(3)" ]; then \
    echo "$(1): FAIL (exit $$status), log in $(2)"; exit 1; fi; \
  echo "$(1): PASS"

checks_require = for file in $(2); do [ -f $$file ] || { echo "$(1): cannot run, $$file is missing"; exit 2; }; done

# Newest layout of a level, so that a stage redone upstream wins over an older final one
# $(call checks_latest,LEVEL,EXTENSION)
checks_stages = $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage).$(2)))
checks_latest = $(if $(checks_stages),$(shell ls -t $(checks_stages) | head -n 1))

# Reset from an unknown state
RESET_X_RTL ?= $(PKG_RTL) $(COMMON_RTL) $(SWIZZLER_RTL) $(CHANNEL_RTL) $(TOP_RTL)
RESET_X_FILES = $(RESET_X_RTL) $(CHECKS_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tests/reset_x/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(call checks_require,check-reset-x,$(RESET_X_FILES))
	@echo "check-reset-x: four-state simulation of esinor_top from power-up"
	@$(call checks_rtl_sim,reset_x_tb,$(RESET_X_FILES),$(CHECKS_DIR)/reset_x/sim.log); \
	  $(call checks_verdict,check-reset-x,$(CHECKS_DIR)/reset_x/sim.log,RESET-X PASS,reset_x:)

# Scan shift through every chain
# The top's flush runs through the partitions' own netlists, so every partition chain is checked end to
# end at the top's ports. Its flops are checked only at the partition's own level, on the same netlist,
# and at the top each partition pin must carry its chain's stream. The partitions' chains take the top's
# scan ports after its own: the swizzler's, then those of each channel instance.
SCAN_LEVELS_esinor_channel := esinor_channel
SCAN_LEVELS_esinor_swizzler := esinor_swizzler
SCAN_LEVELS_esinor_top := esinor_top esinor_swizzler esinor_channel
SCAN_CLOCKS_esinor_channel := clk
SCAN_CLOCKS_esinor_swizzler := clk
SCAN_CLOCKS_esinor_top := clk ring_clk
SCAN_INNER_esinor_top = $(foreach level,esinor_swizzler esinor_channel,--inner $(level)=$(SCAN_CHAINS_$(level)))

$(foreach level,$(LEVELS),$(eval SCAN_NETLIST_$(level) ?= $$(call checks_latest,$(level),v)))
$(foreach level,$(LEVELS),$(eval SCAN_CHAINS_$(level) ?= $(BUILD)/$(level)/scan_chains.txt))

define checks_scan_rules
check-scan-$(1):
	@mkdir -p $(CHECKS_DIR)/scan_$(1)
	@$$(foreach level,$$(SCAN_LEVELS_$(1)),[ -n "$$(SCAN_NETLIST_$$(level))" ] || \
	  { echo "check-scan-$(1): cannot run, $$(level) has no stitched netlist under $(BUILD)/$$(level)"; exit 2; };)
	@$$(call checks_require,check-scan-$(1),$$(foreach level,$$(SCAN_LEVELS_$(1)),$$(SCAN_NETLIST_$$(level)) $$(SCAN_CHAINS_$$(level))))
	@$$(foreach level,$$(SCAN_LEVELS_$(1)),[ ! $$(SCAN_CHAINS_$$(level)) -nt $$(SCAN_NETLIST_$$(level)) ] || \
	  { echo "check-scan-$(1): cannot run, $$(SCAN_CHAINS_$$(level)) is newer than $$(SCAN_NETLIST_$$(level))"; exit 2; };)
	@echo "check-scan-$(1): $$(foreach level,$$(SCAN_LEVELS_$(1)),$$(SCAN_NETLIST_$$(level)))"
	@python3 scripts/liberty_models.py $$(foreach level,$$(SCAN_LEVELS_$(1)),--netlist $$(SCAN_NETLIST_$$(level))) \
	  $(foreach lib,$(SS_LIBS),--lib $(lib)) $(foreach model,$(CHECKS_MACRO_MODELS),--model $(model)) \
	  --out $(CHECKS_DIR)/scan_$(1)/cells.v
	@python3 scripts/scan_bench.py --netlist $$(SCAN_NETLIST_$(1)) --module $(1) --chains $$(SCAN_CHAINS_$(1)) \
	  $$(SCAN_INNER_$(1)) $(foreach clock,$(SCAN_CLOCKS_$(1)),--clock $(clock)) --out $(CHECKS_DIR)/scan_$(1)/scan_tb.sv
	@$$(call checks_gate_sim,scan_tb,$(CHECKS_DIR)/scan_$(1)/cells.v $(CHECKS_MACRO_MODELS) \
	  $$(foreach level,$$(SCAN_LEVELS_$(1)),$$(SCAN_NETLIST_$$(level))) $(CHECKS_DIR)/scan_$(1)/scan_tb.sv,$(CHECKS_DIR)/scan_$(1)/sim.log); \
	  $$(call checks_verdict,check-scan-$(1),$(CHECKS_DIR)/scan_$(1)/sim.log,SCAN PASS,scan:)
.PHONY: check-scan-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call checks_scan_rules,$(level))))

check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

# Threshold-voltage mix
# The specification allows SLVT in at most 32% of the cells. The channel counts four times in the chip.
VT_SLVT_MAX_PCT := 32
VT_INSTANCES_esinor_channel := 4
VT_INSTANCES_esinor_swizzler := 1
VT_INSTANCES_esinor_top := 1
$(foreach level,$(LEVELS),$(eval VT_LAYOUT_$(level) ?= $$(call checks_latest,$(level),def)))

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_vt.py --slvt-max-pct $(VT_SLVT_MAX_PCT) \
	  $(foreach level,$(LEVELS),--level $(level),$(VT_LAYOUT_$(level)),$(VT_INSTANCES_$(level))) \
	  | tee $(CHECKS_DIR)/vt.txt; exit $${PIPESTATUS[0]}

# Flat timing across the hierarchy
# Each level's final netlist and parasitics; the channel's serve all four instances.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_ROOT ?= $(BUILD)
FLAT_SDC_DIR ?= constraints
FLAT_INPUTS = $(foreach level,$(LEVELS),$(FLAT_ROOT)/$(level)/final.v $(FLAT_ROOT)/$(level)/final.spef)

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@missing=0; for file in $(FLAT_INPUTS); do \
	  if [ ! -f $$file ]; then echo "flat-timing: cannot run, $$file is missing (no routed and extracted layout yet)"; missing=1; fi; \
	done; [ $$missing = 0 ] || exit 2
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(CHECKS_DIR)/flat/$$mode.$$corner.txt; \
	  echo "flat-timing: $$mode at $$corner"; \
	  MODE=$$mode CORNER=$$corner BUILD_ROOT=$(FLAT_ROOT) SDC_DIR=$(FLAT_SDC_DIR) REPORT=$(CHECKS_DIR)/flat/$$mode.$$corner.txt \
	    $(call checks_timing,flow/flat_timing.tcl,$(CHECKS_DIR)/flat/$$mode.$$corner.log); \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ ! -f $(CHECKS_DIR)/flat/$$mode.$$corner.txt ]; then \
	    tail -n 20 $(CHECKS_DIR)/flat/$$mode.$$corner.log; \
	    echo "flat-timing: $$mode $$corner did not finish (exit $$status), log in $(CHECKS_DIR)/flat/$$mode.$$corner.log"; exit 1; fi; \
	done; done
	@python3 scripts/check_reports.py --title "Flat timing" $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode).$(corner).txt)) \
	  | tee $(CHECKS_DIR)/flat/summary.txt; exit $${PIPESTATUS[0]}

# Clock trees: insertion delay, skew and slew at every pin of each tree
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast
CLOCK_SDC_DIR ?= constraints
$(foreach level,$(LEVELS),$(eval CLOCK_DB_$(level) ?= $$(call checks_latest,$(level),odb)))

define checks_clock_rules
check-clock-$(1):
	@mkdir -p $(CHECKS_DIR)/clock_$(1)
	@[ -n "$$(CLOCK_DB_$(1))" ] || { echo "check-clock-$(1): cannot run, no layout database under $(BUILD)/$(1)"; exit 2; }
	@case "$$(CLOCK_DB_$(1))" in *place.odb) echo "check-clock-$(1): cannot run, $$(CLOCK_DB_$(1)) has no clock tree yet"; exit 2;; esac
	@case "$$(CLOCK_DB_$(1))" in *final.odb) [ -f $(BUILD)/$(1)/final.spef ] && [ ! $$(CLOCK_DB_$(1)) -nt $(BUILD)/$(1)/final.spef ] || \
	  { echo "check-clock-$(1): cannot run, $(BUILD)/$(1)/final.spef is missing or older than $$(CLOCK_DB_$(1))"; exit 2; };; esac
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CHECKS_DIR)/clock_$(1)/$$$$mode.$$$$corner.txt; \
	  echo "check-clock-$(1): $$$$mode at $$$$corner, $$(CLOCK_DB_$(1))"; \
	  LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner DB_IN=$$(CLOCK_DB_$(1)) BUILD_ROOT=$(BUILD) SDC_DIR=$(CLOCK_SDC_DIR) \
	  SPEF=$$(if $$(filter %final.odb,$$(CLOCK_DB_$(1))),$(BUILD)/$(1)/final.spef) \
	    REPORT=$(CHECKS_DIR)/clock_$(1)/$$$$mode.$$$$corner.txt \
	    $(call checks_timing,flow/clock_check.tcl,$(CHECKS_DIR)/clock_$(1)/$$$$mode.$$$$corner.log); \
	  status=$$$$?; \
	  if [ $$$$status -ne 0 ] || [ ! -f $(CHECKS_DIR)/clock_$(1)/$$$$mode.$$$$corner.txt ]; then \
	    tail -n 20 $(CHECKS_DIR)/clock_$(1)/$$$$mode.$$$$corner.log; \
	    echo "check-clock-$(1): $$$$mode $$$$corner did not finish (exit $$$$status)"; exit 1; fi; \
	done; done
	@python3 scripts/check_reports.py --title "Clock trees of $(1)" \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock_$(1)/$(mode).$(corner).txt)) \
	  | tee $(CHECKS_DIR)/clock_$(1)/summary.txt; exit $$$${PIPESTATUS[0]}
.PHONY: check-clock-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call checks_clock_rules,$(level))))

check-clock: $(foreach level,$(LEVELS),check-clock-$(level))

checks: unit check-reset-x check-scan check-vt flat-timing check-clock

# Unit tests of the metadata cache and the channel's register node
unit:
	@UNIT_BUILD=$(abspath $(CHECKS_DIR)/unit) tb/unit/chanmeta_run.sh

# Cells added after synthesis, by kind
# The routed databases are in the router's own schema, which stock OpenROAD cannot read, so the count
# runs in the router's shell. CELL_BREAKDOWN_ROOT may name another build, which is only read.
CELL_BREAKDOWN_ROOT ?= $(BUILD)
CELL_BREAKDOWN_NETLIST ?= synth.v

cell-breakdown:
	@mkdir -p $(CHECKS_DIR)/cell_breakdown
	@for level in $(LEVELS); do \
	  for file in $(CELL_BREAKDOWN_ROOT)/$$level/final.odb $(CELL_BREAKDOWN_ROOT)/$$level/$(CELL_BREAKDOWN_NETLIST); do \
	    [ -f $$file ] || { echo "cell-breakdown: cannot run, $$file is missing"; exit 2; }; \
	  done; \
	  rm -f $(CHECKS_DIR)/cell_breakdown/$$level.txt; \
	  LEVEL=$$level BUILD_ROOT=$(CELL_BREAKDOWN_ROOT) SYNTH_NETLIST=$(CELL_BREAKDOWN_ROOT)/$$level/$(CELL_BREAKDOWN_NETLIST) \
	    REPORT=$(CHECKS_DIR)/cell_breakdown/$$level.txt \
	    $(call checks_timing,scripts/cell_breakdown.tcl,$(CHECKS_DIR)/cell_breakdown/$$level.log) \
	    || { tail -n 3 $(CHECKS_DIR)/cell_breakdown/$$level.log; echo "cell-breakdown: $$level FAIL"; exit 1; }; \
	done
	@python3 scripts/cell_breakdown.py --reports $(CHECKS_DIR)/cell_breakdown \
	  | tee $(CHECKS_DIR)/cell_breakdown/table.txt; exit $${PIPESTATUS[0]}

.PHONY: unit check-reset-x check-scan check-vt flat-timing check-clock checks cell-breakdown
