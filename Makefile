# Esinor-DSA build: synthesis, layout, checks and hand-off views
#
# A stage is redone when the content of its inputs changes: its .inputs file holds their sha256 sums
# and the settings, and is rewritten only when they differ.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
LEVELS := esinor_channel esinor_swizzler esinor_top
PARTITIONS := esinor_channel esinor_swizzler

include tools/tools.mk
include mk/pnr.mk
include mk/checks.mk
include mk/model.mk
# The release 1.3 metal-only change (mk/eco*.mk, eco/, flow/eco_*.tcl, scripts/eco_*.py and the
# *_eco sign-off configurations) builds from commit 31a8757. This layout holds its function in the
# RTL, so none of it runs here.

# RTL of each level
PKG_RTL := rtl/esinor_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
CHANNEL_RTL := $(sort $(wildcard rtl/channel/*.sv))
SWIZZLER_RTL := $(sort $(wildcard rtl/swizzler/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

esinor_channel_RTL := $(PKG_RTL) $(COMMON_RTL) $(CHANNEL_RTL)
esinor_swizzler_RTL := $(PKG_RTL) $(COMMON_RTL) $(SWIZZLER_RTL)
esinor_top_RTL := $(PKG_RTL) $(COMMON_RTL) $(TOP_RTL) rtl/channel/esinor_channel.sv rtl/swizzler/esinor_swizzler.sv

# The top sees its partitions as black boxes.
esinor_channel_BLACKBOXES :=
esinor_swizzler_BLACKBOXES :=
esinor_top_BLACKBOXES := $(PARTITIONS)

# The top's synthesis times the paths at the partitions by their slow views, so that enables
# behind a partition's outputs can get clock gates.
esinor_channel_SYNTH_LIBS :=
esinor_swizzler_SYNTH_LIBS :=
esinor_top_SYNTH_LIBS := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).slow.lib)

esinor_channel_RESETS := rst_sync_n
esinor_swizzler_RESETS := rst_sync_n
esinor_top_RESETS :=

esinor_channel_CLOCKS := clk
esinor_swizzler_CLOCKS := clk
esinor_top_CLOCKS := clk ring_clk

define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
define synth_rules
$(BUILD)/$(1)/synth.inputs: force $$($(1)_SYNTH_LIBS)
	$$(call content_stamp,$$($(1)_RTL) constraints/$(1).func.sdc $(SYNTH_SCRIPT) tools/tools.mk $$($(1)_SYNTH_LIBS),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_GATING) $$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth
	@mkdir -p $(BUILD)/$(1)/synth
	@$$(call synth_env,$(1),$(BUILD)/$(1)/synth,constraints/$(1).func.sdc,$$($(1)_RTL),$$($(1)_BLACKBOXES),$$($(1)_RESETS),$$($(1)_SYNTH_LIBS)) \
	  SYNTH_NETLIST=$$@ $(SYNTH_RUN) $(BUILD)/$(1)/synth/run.json $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/synth/synth.log; echo "synthesis: $(1) failed, log in $(BUILD)/$(1)/synth/synth.log"; exit 1; }
	@grep -o 'FLOW-04[0-2]\] .*' $(BUILD)/$(1)/synth/synth.log | sed 's/^/  /'

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# Equivalence of each level's last netlist with its RTL
# The last netlist is the newest of the stages' netlists, so one left from before a change of the RTL is never taken.
last_netlist = $$(ls -t $(foreach stage,final route place synth,$(BUILD)/$(1)/$(stage).v) 2>/dev/null | head -n 1)

define equivalence_rules
equivalence-$(1): $(BUILD)/$(1)/synth.v
	@LEVEL=$(1) NETLIST=$$(call last_netlist,$(1)) HINTS=$(BUILD)/$(1)/synth/hints RTL='$$($(1)_RTL)' \
	  BLACKBOXES='$$($(1)_BLACKBOXES)' CLOCKS='$$($(1)_CLOCKS)' WORK=$(BUILD)/$(1)/equivalence \
	  LIBS='$(SS_LIBS) $(MACRO_LIBS)' REF='$(REF)' EQUIV='$(EQUIV)' JOB=$(EQUIV_JOB) \
	  THREADS=$(THREADS) WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN)
.PHONY: equivalence-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

# Sign-off
lock:
	signoff lock

bench:
	signoff run signoff/esinor_top.toml --only lock,design,bench,coverage,mutants

early_input = $(if $(wildcard $(BUILD)/$(1)/place.def),$(BUILD)/$(1)/place.def,$(BUILD)/$(1)/synth.v)

define signoff_rules
early-$(1):
	signoff run signoff/$(1).toml --early $$(call early_input,$(1))

signoff-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS)
.PHONY: early-$(1) signoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The top's IR feed points are a committed file made from its floorplan: its run stops if they no
# longer match the floorplan that the layout was built from.
signoff-esinor_top: bump-sources-current

# The top's run reads all three corners of the partitions' views, the typical one for power.
signoff-esinor_top: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).typical.lib)

bump-sources-current: $(BUILD)/esinor_top/floorplan.def
	@python3 scripts/bump_sources.py $< > $(BUILD)/esinor_top/power.toml.new
	@cmp -s $(BUILD)/esinor_top/power.toml.new signoff/esinor_top.power.toml || \
	  { echo "signoff/esinor_top.power.toml does not match the top's floorplan: run make bump-sources"; exit 1; }

# Once the partitions have views, the top's run reads all three corners of them.
early-esinor_top: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).typical.lib)

early: $(foreach level,$(LEVELS),early-$(level))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs (to be committed); CI can't record.
SIGNOFF_FLAGS ?=

# Partitions first: the top's levels check needs their passing runs. Every step runs, and the summary counts them.
SIGNOFF_STEPS := signoff-esinor_channel signoff-esinor_swizzler signoff-esinor_top checks

signoff:
	@passed=0; failed=0; failures=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Setup and hold slack of the latest layout stage, unless signoff/pending lists the miss
latest_layout_log = $$(ls -t $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage).log) 2>/dev/null | head -n 1)

slack-%: $(BUILD)/%/place.odb
	python3 scripts/check_slack.py --level $* --log $(call latest_layout_log,$*)

slack: $(foreach level,$(LEVELS),slack-$(level))

# IR feed points of the top under its bump array, taken from the M9 straps of the floorplan
bump-sources: $(BUILD)/esinor_top/floorplan.def
	python3 scripts/bump_sources.py $< > signoff/esinor_top.power.toml

# Hand-off views
# One folder a level: GDS, LEF, Liberty of each corner (each written in a session of its own),
# netlist, SPEF, the SDC of both modes and the scan chain list traced in the routed database, and
# the port budget record beside them. The partitions' lists come first, because the top's list
# follows each partition chain through its partition's list.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

handoff: $(foreach level,$(LEVELS),final-$(level) views-$(level))
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.def $(HANDOFF)/$$level/$$level.def; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/$$level.lef $(HANDOFF)/$$level/; \
	  for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/$$level/$$level.$$corner.lib $(HANDOFF)/$$level/; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	  DB_IN=$(BUILD)/$$level/final.odb CHAIN_LIST=$(HANDOFF)/$$level/$$level.scan_chains.txt HANDOFF_DIR=$(HANDOFF) \
	    $(PNR) flow/scan_list.tcl > $(BUILD)/$$level/scan_list.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$$level/scan_list.log; echo "handoff: no scan chain list for $$level"; exit 1; }; \
	done
	@cp doc/budgets.rst $(HANDOFF)/
	@ls -l $(HANDOFF)/*

# Continuous integration: every step runs, and the summary counts them.
CI_STEPS := bench unit \
  synth-esinor_channel synth-esinor_swizzler synth-esinor_top \
  place-esinor_channel place-esinor_swizzler place-esinor_top \
  route-esinor_channel route-esinor_swizzler route-esinor_top \
  early-esinor_channel early-esinor_swizzler early-esinor_top \
  slack-esinor_channel slack-esinor_swizzler slack-esinor_top \
  check-floorplan-esinor_channel check-floorplan-esinor_swizzler check-floorplan-esinor_top \
  check-reset-x check-vt check-scan-esinor_channel check-scan-esinor_swizzler check-scan-esinor_top \
  equivalence-esinor_channel equivalence-esinor_swizzler equivalence-esinor_top

ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)

help:
	@echo "make synth | floorplan | place | route | final | bench | early | check-floorplan | slack | checks | equivalence | signoff | handoff | model | ci"

.PHONY: synth equivalence lock bench early signoff check-floorplan slack bump-sources bump-sources-current handoff ci versions help force
force:
