# Chain, spare, scan shift and cell count checks of the channel after the metal-only change

ECO_SPARES := eco/fill_error_spares.txt
ECO_CHANNEL = $(ECO_BUILD)/esinor_channel
ECO_CHECKS_DIR = $(CHECKS_DIR)/eco

# Chains and spare groups of a channel layout against a spare list: $(call eco_check_floorplan,FOLDER,LIST)
# The change adds, moves and resizes no cell, so the release 1.2 floorplan stays the reference for the
# spare groups.
eco_check_floorplan = python3 scripts/check_floorplan.py --level esinor_channel \
  --floorplan $(PNR_BUILD)/esinor_channel/floorplan.def --def $(1)/final.def --chains $(1)/scan_chains.txt \
  --settings flow/esinor_channel/settings.tcl --limits signoff/esinor_channel.limits.toml \
  $(foreach lef,$(PNR_CELL_LEFS) $(wildcard $(PNR_MACRO_LEFS)),--lef $(lef)) --eco-spares $(2)

check-floorplan-eco:
	@$(call checks_require,check-floorplan-eco,$(PNR_BUILD)/esinor_channel/floorplan.def $(ECO_CHANNEL)/final.def \
	  $(ECO_CHANNEL)/scan_chains.txt $(ECO_SPARES))
	$(call eco_check_floorplan,$(ECO_CHANNEL),$(ECO_SPARES))

# Bad spare lists on the release 1.2 channel
# Each case must fail the chain and spare check with every message of its "# expect:" lines.
ECO_FAILING_LISTS := $(sort $(wildcard tests/cases/eco_spares_*.txt))

check-eco-list-fails:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call checks_require,check-eco-list-fails,$(PNR_BUILD)/esinor_channel/floorplan.def \
	  $(PNR_BUILD)/esinor_channel/final.def $(PNR_BUILD)/esinor_channel/scan_chains.txt $(ECO_FAILING_LISTS))
	@[ -n "$(ECO_FAILING_LISTS)" ] || { echo "check-eco-list-fails: cannot run, no tests/cases/eco_spares_*.txt"; exit 2; }
	@for list in $(ECO_FAILING_LISTS); do \
	  log=$(ECO_CHECKS_DIR)/$$(basename $$list .txt).log; \
	  $(call eco_check_floorplan,$(PNR_BUILD)/esinor_channel,$$list) > $$log 2>&1; status=$$?; \
	  grep -E '^FAIL|^check_floorplan' $$log; \
	  expected=$$(sed -n 's/^# expect: //p' $$list); \
	  [ -n "$$expected" ] || { echo "check-eco-list-fails: $$list has no '# expect:' line"; exit 2; }; \
	  [ $$status -eq 1 ] || { echo "check-eco-list-fails: FAIL, $$list gave exit $$status, not 1"; exit 1; }; \
	  while read -r message; do \
	    grep -qF -- "$$message" $$log || { echo "check-eco-list-fails: FAIL, $$list did not give '$$message'"; exit 1; }; \
	  done <<< "$$expected"; \
	  echo "check-eco-list-fails: $$list fails as expected"; \
	done
	@echo "check-eco-list-fails: PASS"

# Scan shift
# The channel's flush takes the flop that the change took over as a scan flop of its chain. The top's
# flush is the release's own one with the changed channel's netlist and chains.
ECO_SCAN_DIR = $(ECO_CHECKS_DIR)/scan_esinor_channel

check-scan-eco-esinor_channel:
	@mkdir -p $(ECO_SCAN_DIR)
	@$(call checks_require,check-scan-eco-esinor_channel,$(ECO_CHANNEL)/final.v $(ECO_CHANNEL)/scan_chains.txt $(ECO_SPARES))
	@[ ! $(ECO_CHANNEL)/scan_chains.txt -nt $(ECO_CHANNEL)/final.v ] || \
	  { echo "check-scan-eco-esinor_channel: cannot run, $(ECO_CHANNEL)/scan_chains.txt is newer than $(ECO_CHANNEL)/final.v"; exit 2; }
	@echo "check-scan-eco-esinor_channel: $(ECO_CHANNEL)/final.v"
	@python3 scripts/liberty_models.py --netlist $(ECO_CHANNEL)/final.v $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  $(foreach model,$(CHECKS_MACRO_MODELS),--model $(model)) --out $(ECO_SCAN_DIR)/cells.v
	@python3 scripts/scan_bench.py --netlist $(ECO_CHANNEL)/final.v --module esinor_channel \
	  --chains $(ECO_CHANNEL)/scan_chains.txt --eco-spares $(ECO_SPARES) \
	  $(foreach clock,$(SCAN_CLOCKS_esinor_channel),--clock $(clock)) --out $(ECO_SCAN_DIR)/scan_tb.sv
	@$(call checks_gate_sim,scan_tb,$(ECO_SCAN_DIR)/cells.v $(CHECKS_MACRO_MODELS) $(ECO_CHANNEL)/final.v \
	  $(ECO_SCAN_DIR)/scan_tb.sv,$(ECO_SCAN_DIR)/sim.log); \
	  $(call checks_verdict,check-scan-eco-esinor_channel,$(ECO_SCAN_DIR)/sim.log,SCAN PASS,scan:)

check-scan-eco-esinor_top:
	@$(call checks_require,check-scan-eco-esinor_top,$(ECO_CHANNEL)/final.v $(ECO_CHANNEL)/scan_chains.txt)
	@echo "check-scan-eco-esinor_top: the top's flush with the channel of $(ECO_CHANNEL)"
	@$(MAKE) --no-print-directory check-scan-esinor_top CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  SCAN_NETLIST_esinor_channel=$(ECO_CHANNEL)/final.v SCAN_CHAINS_esinor_channel=$(ECO_CHANNEL)/scan_chains.txt

check-scan-eco: check-scan-eco-esinor_channel check-scan-eco-esinor_top

# Cells by kind with the changed channel
# The changed channel is counted from its routed database, or from its routed DEF where the change
# saved no database. Its cells are compared with the release 1.2 netlist from synthesis, which is the
# one that was laid out. The swizzler and the top are those of release 1.2.
ECO_BREAKDOWN_DIR = $(ECO_CHECKS_DIR)/cell_breakdown
ECO_BREAKDOWN_DB_esinor_channel = $(firstword $(wildcard $(ECO_CHANNEL)/final.odb) $(ECO_CHANNEL)/final.def)
ECO_BREAKDOWN_DB_esinor_swizzler = $(CELL_BREAKDOWN_ROOT)/esinor_swizzler/final.odb
ECO_BREAKDOWN_DB_esinor_top = $(CELL_BREAKDOWN_ROOT)/esinor_top/final.odb
ECO_BREAKDOWN_SPARES_esinor_channel = $(ECO_SPARES)

cell-breakdown-eco:
	@mkdir -p $(ECO_BREAKDOWN_DIR)
	@$(call checks_require,cell-breakdown-eco,$(ECO_SPARES) $(foreach level,$(LEVELS),\
	  $(ECO_BREAKDOWN_DB_$(level)) $(CELL_BREAKDOWN_ROOT)/$(level)/$(CELL_BREAKDOWN_NETLIST)))
	@$(foreach level,$(LEVELS),rm -f $(ECO_BREAKDOWN_DIR)/$(level).txt; \
	  LEVEL=$(level) BUILD_ROOT=$(CELL_BREAKDOWN_ROOT) CELL_BREAKDOWN_DB=$(ECO_BREAKDOWN_DB_$(level)) \
	  SYNTH_NETLIST=$(CELL_BREAKDOWN_ROOT)/$(level)/$(CELL_BREAKDOWN_NETLIST) ECO_SPARES=$(ECO_BREAKDOWN_SPARES_$(level)) \
	  REPORT=$(ECO_BREAKDOWN_DIR)/$(level).txt \
	  $(call checks_timing,scripts/cell_breakdown.tcl,$(ECO_BREAKDOWN_DIR)/$(level).log) \
	  || { tail -n 3 $(ECO_BREAKDOWN_DIR)/$(level).log; echo "cell-breakdown-eco: $(level) FAIL"; exit 1; };)
	@python3 scripts/cell_breakdown.py --reports $(ECO_BREAKDOWN_DIR) --eco-level esinor_channel \
	  | tee $(ECO_BREAKDOWN_DIR)/table.txt; exit $${PIPESTATUS[0]}

.PHONY: check-floorplan-eco check-eco-list-fails check-scan-eco-esinor_channel check-scan-eco-esinor_top check-scan-eco \
  cell-breakdown-eco
