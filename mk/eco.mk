# Release 1.3: metal-only change of the channel for metadata fill errors
#
# The 1.2 RTL, testbench and scripts stay as they are, so that the 1.2 databases still rebuild. The
# change is a pair of patches that are applied to a copy of the sources, and everything that it
# builds lands under $(ECO_BUILD).

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/fill_error_rtl.patch $(wildcard eco/fill_error_tb.patch)

# Patched copy of the sources
# It is made afresh in a scratch folder and copied over by content, so that files the patches leave
# alone keep their dates and nothing built from them is redone.
eco-sources: $(ECO_PATCHES)
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r rtl tb $(ECO_BUILD)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/src.new -name '*.orig' -delete
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_BUILD)/src.new
	@echo "eco-sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

.PHONY: eco-sources

# Patched channel RTL, resynthesized
# This netlist is not laid out: it is the reference that the changed layout's netlist is proved
# against, and the source of the change's logic.
ECO_CHANNEL_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(esinor_channel_RTL))

$(ECO_BUILD)/esinor_channel/synth.inputs: force eco-sources
	$(call content_stamp,$(ECO_CHANNEL_RTL) constraints/esinor_channel.func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_EFFORT) $(SYNTH_GATING))

$(ECO_BUILD)/esinor_channel/synth.v: $(ECO_BUILD)/esinor_channel/synth.inputs
	@echo "synthesis: esinor_channel with the fill-error change"
	@rm -rf $(ECO_BUILD)/esinor_channel/synth
	@mkdir -p $(ECO_BUILD)/esinor_channel/synth
	@$(call synth_env,esinor_channel,$(ECO_BUILD)/esinor_channel/synth,constraints/esinor_channel.func.sdc,$(ECO_CHANNEL_RTL),,rst_sync_n,) \
	  SYNTH_NETLIST=$@ $(SYNTH_RUN) $(ECO_BUILD)/esinor_channel/synth/run.json $(SYNTH_SCRIPT) > $(ECO_BUILD)/esinor_channel/synth/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/esinor_channel/synth/synth.log; echo "synthesis: failed, log in $(ECO_BUILD)/esinor_channel/synth/synth.log"; exit 1; }

eco-synth: $(ECO_BUILD)/esinor_channel/synth.v
.PHONY: eco-synth

# Layout of the change
# Every stage starts from the routed 1.2 channel and writes under $(ECO_CHANNEL_DIR) alone.
ECO_CHANNEL_DIR := $(ECO_BUILD)/esinor_channel
ECO_START := $(BUILD)/esinor_channel
ECO_LIST := eco/fill_error_spares.txt
ECO_PNR_ENV = LEVEL=esinor_channel BUILD_DIR=$(ECO_CHANNEL_DIR) BUILD_ROOT=$(BUILD) SDC_FILE=constraints/esinor_channel.func.sdc \
  ECO_DIR=$(ECO_CHANNEL_DIR) CLOCK_TREE_BUILT=1

# $(call eco_run,STEP,SCRIPT,ENVIRONMENT)
define eco_run
	@echo "eco: $(1)"
	@$(ECO_PNR_ENV) $(3) $(PNR) $(2) > $(ECO_CHANNEL_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_CHANNEL_DIR)/$(1).log; echo "eco: $(1) failed, log in $(ECO_CHANNEL_DIR)/$(1).log"; exit 1; }
endef

# Setup slack of the 1.2 timing through the fan-in of the read bit that the change joins
$(ECO_CHANNEL_DIR)/read_slack.inputs: force $(ECO_START)/final.def
	$(call content_stamp,$(ECO_START)/final.odb $(ECO_START)/final.spef flow/eco_slack.tcl \
	  $(call pnr_flow_common,esinor_channel) constraints/esinor_channel.func.sdc,)

$(ECO_CHANNEL_DIR)/read_slack.txt: $(ECO_CHANNEL_DIR)/read_slack.inputs
	$(call eco_run,read_slack,flow/eco_slack.tcl,DB_IN=$(ECO_START)/final.odb BUILD_DIR=$(ECO_START) CORNER=slow \
	  ECO_REGISTER='u_meta.u_regs.u_node.outgoing_q[1]$$_DFFE_PP_' ECO_SLACK_OUT=$@)

# Plan: taps, spare cells and chain hop, proved by simulation against the patched netlist
# The list of spare cells taken over is committed: the plan fails if it no longer gives that list.
$(ECO_CHANNEL_DIR)/plan.inputs: force $(ECO_CHANNEL_DIR)/synth.v $(ECO_START)/final.def $(ECO_CHANNEL_DIR)/read_slack.txt
	$(call content_stamp,$(ECO_CHANNEL_DIR)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def \
	  $(ECO_START)/scan_chains.txt $(ECO_CHANNEL_DIR)/read_slack.txt scripts/eco_plan.py scripts/eco_netlist.py,$(SS_LIBS))

$(ECO_CHANNEL_DIR)/plan.json: $(ECO_CHANNEL_DIR)/plan.inputs
	@echo "eco: plan"
	@python3 scripts/eco_plan.py --netlist $(ECO_START)/final.v --reference $(ECO_CHANNEL_DIR)/synth.v \
	  --def $(ECO_START)/final.def --chains $(ECO_START)/scan_chains.txt $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  --plan $@ --spares $(ECO_CHANNEL_DIR)/spares.txt --chains-out $(ECO_CHANNEL_DIR)/scan_chains.txt \
	  --read-slack $(ECO_CHANNEL_DIR)/read_slack.txt \
	  > $(ECO_CHANNEL_DIR)/plan.log 2>&1 || { tail -n 20 $(ECO_CHANNEL_DIR)/plan.log; rm -f $@; exit 1; }
	@grep -E '^(read term|chain|plan|patterns)' $(ECO_CHANNEL_DIR)/plan.log | sed 's/^/  /'
	@cmp -s $(ECO_CHANNEL_DIR)/spares.txt $(ECO_LIST) || \
	  { echo "eco: the plan's spare list differs from $(ECO_LIST) (diff $(ECO_CHANNEL_DIR)/spares.txt $(ECO_LIST))"; rm -f $@; exit 1; }

# Netlist edit on the routed database, with the change's paths timed for hold before routing
$(ECO_CHANNEL_DIR)/edit.inputs: force $(ECO_CHANNEL_DIR)/plan.json $(ECO_START)/final.def
	$(call content_stamp,$(ECO_CHANNEL_DIR)/plan.json $(ECO_START)/final.odb flow/eco_edit.tcl \
	  $(call pnr_flow_common,esinor_channel) constraints/esinor_channel.func.sdc,)

$(ECO_CHANNEL_DIR)/edit.def: $(ECO_CHANNEL_DIR)/edit.inputs
	@rm -f $(ECO_CHANNEL_DIR)/edit_paths.rpt
	$(call eco_run,edit,flow/eco_edit.tcl,DB_IN=$(ECO_START)/final.odb)
	@grep '^eco:' $(ECO_CHANNEL_DIR)/edit.log | sed 's/^/  /'

# Routing of the changed nets alone, every other net held as it is, and the result spliced into the
# edited DEF
$(ECO_CHANNEL_DIR)/route.inputs: force $(ECO_CHANNEL_DIR)/edit.def
	$(call content_stamp,$(ECO_CHANNEL_DIR)/edit.def $(ECO_CHANNEL_DIR)/changed_nets.txt flow/eco_route.tcl \
	  scripts/eco_splice.py flow/eco_load.tcl flow/esinor_channel/settings.tcl,)

$(ECO_CHANNEL_DIR)/route.odb: $(ECO_CHANNEL_DIR)/route.inputs
	$(call eco_run,route,flow/eco_route.tcl,ECO_DEF_IN=$(ECO_CHANNEL_DIR)/edit.def ECO_NETS=$(ECO_CHANNEL_DIR)/changed_nets.txt \
	  ECO_DEF_OUT=$(ECO_CHANNEL_DIR)/route_scratch.def)
	@grep -E '^eco route' $(ECO_CHANNEL_DIR)/route.log | tail -n 5 | sed 's/^/  /'
	@python3 scripts/eco_splice.py --input $(ECO_CHANNEL_DIR)/edit.def --routed $(ECO_CHANNEL_DIR)/route_scratch.def \
	  --nets $(ECO_CHANNEL_DIR)/changed_nets.txt --output $(ECO_CHANNEL_DIR)/route.def
	$(call eco_run,load,flow/eco_load.tcl,ECO_DEF_IN=$(ECO_CHANNEL_DIR)/route.def ECO_DB_OUT=$@)

# Final database, netlist, DEF and parasitics, views and GDS, by the 1.2 scripts
$(ECO_CHANNEL_DIR)/final.inputs: force $(ECO_CHANNEL_DIR)/route.odb
	$(call content_stamp,$(ECO_CHANNEL_DIR)/route.odb $(call pnr_final_inputs,esinor_channel),)

$(ECO_CHANNEL_DIR)/final.def: $(ECO_CHANNEL_DIR)/final.inputs
	$(call eco_run,final,flow/final.tcl,DB_IN=$(ECO_CHANNEL_DIR)/route.odb)
	@touch $(ECO_CHANNEL_DIR)/scan_chains.txt -r $(ECO_CHANNEL_DIR)/plan.json

define eco_view_rule
$(ECO_CHANNEL_DIR)/esinor_channel.$(1): $(ECO_CHANNEL_DIR)/final.inputs
	$$(call eco_run,abstract_$(2),flow/abstract.tcl,DB_IN=$(ECO_CHANNEL_DIR)/route.odb VIEW=$(2))
endef
$(eval $(call eco_view_rule,lef,lef))
$(foreach corner,slow typical fast,$(eval $(call eco_view_rule,$(corner).lib,$(corner))))

$(ECO_CHANNEL_DIR)/final.gds: $(ECO_CHANNEL_DIR)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_CHANNEL_DIR)/klayout.lyt --reference-dir $(ECO_CHANNEL_DIR) \
	  --lef-files $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(PNR_SRAM_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esinor_channel -rd in_def=$(ECO_CHANNEL_DIR)/final.def \
	  -rd in_files="$(PNR_CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_CHANNEL_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_CHANNEL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_CHANNEL_DIR)/gds.log; exit 1; }

# The top keeps its 1.2 layout. It is read with the changed channel's abstract and written again
# (only the member order of its placement groups differs), and its GDS is merged again with the
# changed channel.
$(ECO_BUILD)/esinor_top/final.def: $(BUILD)/esinor_top/final.def $(ECO_CHANNEL_DIR)/esinor_channel.lef flow/eco_top.tcl \
  $(BUILD)/esinor_swizzler/esinor_swizzler.lef
	@mkdir -p $(ECO_BUILD)/esinor_top
	@echo "eco: top"
	@ECO_DEF_IN=$(BUILD)/esinor_top/final.def ECO_DEF_OUT=$@ CHANNEL_LEF=$(ECO_CHANNEL_DIR)/esinor_channel.lef \
	  SWIZZLER_LEF=$(BUILD)/esinor_swizzler/esinor_swizzler.lef $(PNR) flow/eco_top.tcl > $(ECO_BUILD)/esinor_top/top.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/esinor_top/top.log; exit 1; }

$(ECO_BUILD)/esinor_top/final.gds: $(ECO_BUILD)/esinor_top/final.def $(ECO_CHANNEL_DIR)/final.gds $(BUILD)/esinor_swizzler/final.gds \
  $(ECO_CHANNEL_DIR)/esinor_channel.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/esinor_top/klayout.lyt --reference-dir $(ECO_BUILD)/esinor_top \
	  --lef-files $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) \
	    $(ECO_CHANNEL_DIR)/esinor_channel.lef $(BUILD)/esinor_swizzler/esinor_swizzler.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esinor_top -rd in_def=$(ECO_BUILD)/esinor_top/final.def \
	  -rd in_files="$(PNR_CELL_GDS) $(ECO_CHANNEL_DIR)/final.gds $(BUILD)/esinor_swizzler/final.gds" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/esinor_top/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/esinor_top/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/esinor_top/gds.log; exit 1; }

eco-plan: $(ECO_CHANNEL_DIR)/plan.json
eco-edit: $(ECO_CHANNEL_DIR)/edit.def
eco-route: $(ECO_CHANNEL_DIR)/route.odb
eco-final: $(ECO_CHANNEL_DIR)/final.def $(ECO_CHANNEL_DIR)/final.gds
eco-views: $(foreach view,lef slow.lib typical.lib fast.lib,$(ECO_CHANNEL_DIR)/esinor_channel.$(view))
eco-layout: eco-final eco-views $(ECO_BUILD)/esinor_top/final.gds
.PHONY: eco-plan eco-edit eco-route eco-final eco-views eco-layout

# Levels of release 1.3: the changed channel beside the 1.2 swizzler and top
# The project's checks of 1.2 run on this folder of links as their build.
ECO_LEVELS := $(ECO_BUILD)/levels

eco-levels:
	@mkdir -p $(ECO_LEVELS)
	@ln -sfn ../esinor_channel $(ECO_LEVELS)/esinor_channel
	@ln -sfn ../../esinor_swizzler $(ECO_LEVELS)/esinor_swizzler
	@ln -sfn ../../esinor_top $(ECO_LEVELS)/esinor_top

eco-vt: eco-levels
	@$(MAKE) --no-print-directory check-vt BUILD=$(ECO_LEVELS) CHECKS_DIR=$(CHECKS_DIR)/eco

eco-flat-timing: eco-levels
	@$(MAKE) --no-print-directory flat-timing FLAT_ROOT=$(ECO_LEVELS) CHECKS_DIR=$(CHECKS_DIR)/eco

eco-clock: eco-levels
	@$(MAKE) --no-print-directory check-clock BUILD=$(ECO_LEVELS) CHECKS_DIR=$(CHECKS_DIR)/eco

# Every check of release 1.3 runs, and the summary counts them.
ECO_CHECK_STEPS := eco-unit eco-reset-x check-eco-list-fails check-floorplan-eco check-scan-eco eco-vt eco-flat-timing eco-clock

eco-checks:
	@passed=0; failed=0; failures=; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of the release 1.3 levels
signoff-esinor_channel_eco: eco-synth eco-layout
	signoff run signoff/esinor_channel_eco.toml $(SIGNOFF_FLAGS)

signoff-esinor_top_eco: eco-layout bump-sources-current $(BUILD)/esinor_swizzler/esinor_swizzler.typical.lib
	signoff run signoff/esinor_top_eco.toml $(SIGNOFF_FLAGS)

# Lock, design description and bench of both 1.3 levels, as in continuous integration
eco-bench: eco-sources
	signoff run signoff/esinor_channel_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff_bench/esinor_channel_eco
	signoff run signoff/esinor_top_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff_bench/esinor_top_eco

early-esinor_channel_eco: eco-synth eco-layout
	signoff run signoff/esinor_channel_eco.toml --early $(ECO_CHANNEL_DIR)/final.def

.PHONY: eco-levels eco-vt eco-flat-timing eco-clock eco-checks signoff-esinor_channel_eco signoff-esinor_top_eco \
  early-esinor_channel_eco eco-bench

# Layers that the change redraws, from the 1.2 and 1.3 channel GDS, for the mask list of the hand-off
$(ECO_CHANNEL_DIR)/layers.txt: $(BUILD)/esinor_channel/final.gds $(ECO_CHANNEL_DIR)/final.gds scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BUILD)/esinor_channel/final.gds $(ECO_CHANNEL_DIR)/final.gds \
	  --layers $(PNR_PLATFORM)/KLayout/asap7.lyp > $@.new && mv $@.new $@
	@grep -E 'changed' $@

eco-layers: $(ECO_CHANNEL_DIR)/layers.txt
.PHONY: eco-layers

# Hand-off views of release 1.3
# The channel's views are the changed channel's. The swizzler's and the top's are those of 1.2, but
# the top's GDS holds the changed channel, and its chain list follows the changed channel's list.
ECO_HANDOFF = $(HANDOFF)/release_1.3

handoff-eco: eco-layout eco-layers final-esinor_swizzler final-esinor_top views-esinor_swizzler views-esinor_top
	@for level in $(LEVELS); do \
	  case $$level in esinor_channel) source=$(ECO_CHANNEL_DIR);; *) source=$(BUILD)/$$level;; esac; \
	  mkdir -p $(ECO_HANDOFF)/$$level; \
	  cp $$source/final.def $(ECO_HANDOFF)/$$level/$$level.def; \
	  cp $$source/final.v $(ECO_HANDOFF)/$$level/$$level.v; \
	  cp $$source/final.spef $(ECO_HANDOFF)/$$level/$$level.spef; \
	  cp $$source/$$level.lef $(ECO_HANDOFF)/$$level/; \
	  for corner in $(HANDOFF_CORNERS); do cp $$source/$$level.$$corner.lib $(ECO_HANDOFF)/$$level/; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(ECO_HANDOFF)/$$level/; \
	  DB_IN=$$source/final.odb CHAIN_LIST=$(ECO_HANDOFF)/$$level/$$level.scan_chains.txt HANDOFF_DIR=$(ECO_HANDOFF) \
	    $(PNR) flow/scan_list.tcl > $(ECO_BUILD)/scan_list_$$level.log 2>&1 \
	    || { tail -n 5 $(ECO_BUILD)/scan_list_$$level.log; echo "handoff-eco: no scan chain list for $$level"; exit 1; }; \
	done
	@cp $(ECO_CHANNEL_DIR)/final.gds $(ECO_HANDOFF)/esinor_channel/esinor_channel.gds
	@cp $(BUILD)/esinor_swizzler/final.gds $(ECO_HANDOFF)/esinor_swizzler/esinor_swizzler.gds
	@cp $(ECO_BUILD)/esinor_top/final.gds $(ECO_HANDOFF)/esinor_top/esinor_top.gds
	@cp $(ECO_BUILD)/esinor_top/final.def $(ECO_HANDOFF)/esinor_top/esinor_top.def
	@cp $(ECO_CHANNEL_DIR)/layers.txt $(ECO_HANDOFF)/esinor_channel/esinor_channel.changed_layers.txt
	@cp $(ECO_LIST) doc/budgets.rst $(ECO_HANDOFF)/
	@ls -l $(ECO_HANDOFF)/*

.PHONY: handoff-eco
