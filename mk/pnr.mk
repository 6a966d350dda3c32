# Layout stages of every level
#
# Each stage restarts from the saved database of the stage before. A stage is redone when the
# content of one of its inputs changes: its .inputs file holds their sha256 sums and is rewritten
# only when they differ.

PNR_LEVELS := esinor_channel esinor_swizzler esinor_top
PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_CELL_LEFS := $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PNR_CELL_GDS := $(foreach vt,R L SL,$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_SRAM_LEFS := $(PNR_PLATFORM)/lef/fakeram_256x64.lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef
PYTHON_EXE ?= python3
PNR_PARTITIONS := esinor_channel esinor_swizzler
PNR_BUILD ?= build
PNR_SDC_DIR ?= constraints
PNR_MACRO_LEFS = $(PNR_SRAM_LEFS) $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef)

pnr_flow_common = flow/common.tcl flow/$(1)/settings.tcl
pnr_partition_views = $(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef \
  $(PNR_BUILD)/$(block)/$(block).slow.lib $(PNR_BUILD)/$(block)/$(block).fast.lib)

pnr_floorplan_inputs = $(PNR_BUILD)/$(1)/synth.v $(PNR_SDC_DIR)/$(1).func.sdc $(call pnr_flow_common,$(1)) \
  flow/$(1)/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/spare_cells.tcl \
  $(if $(filter esinor_top,$(1)),flow/pdn_top.tcl $(pnr_partition_views),flow/pdn_block.tcl)
pnr_place_inputs = $(PNR_BUILD)/$(1)/floorplan.odb $(PNR_SDC_DIR)/$(1).func.sdc $(call pnr_flow_common,$(1)) \
  flow/place.tcl flow/scan_stitch.tcl \
  $(if $(filter esinor_top,$(1)),$(pnr_partition_views))
pnr_cts_inputs = $(PNR_BUILD)/$(1)/place.odb $(PNR_BUILD)/$(1)/scan_chains_placed.txt $(PNR_SDC_DIR)/$(1).func.sdc \
  $(call pnr_flow_common,$(1)) flow/cts.tcl flow/scan_restitch.tcl
# The top routes from its clock-pin step, which follows the tree.
pnr_route_from = $(PNR_BUILD)/$(1)/$(if $(filter esinor_top,$(1)),clock_pins,cts).odb
pnr_route_inputs = $(call pnr_route_from,$(1)) $(PNR_SDC_DIR)/$(1).func.sdc $(call pnr_flow_common,$(1)) flow/route.tcl
pnr_clock_pins_inputs = $(PNR_BUILD)/esinor_top/cts.odb $(PNR_SDC_DIR)/esinor_top.func.sdc \
  $(call pnr_flow_common,esinor_top) flow/esinor_top/clock_pins.tcl
pnr_final_inputs = $(PNR_BUILD)/$(1)/route.odb $(PNR_SDC_DIR)/$(1).func.sdc $(call pnr_flow_common,$(1)) flow/final.tcl
pnr_abstract_inputs = $(PNR_BUILD)/$(1)/route.odb $(PNR_SDC_DIR)/$(1).func.sdc $(call pnr_flow_common,$(1)) \
  flow/abstract.tcl

# Stage runner: level, stage, script, extra environment
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(1)
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) BUILD_DIR=$(PNR_BUILD)/$(1) BUILD_ROOT=$(PNR_BUILD) NETLIST=$(PNR_BUILD)/$(1)/synth.v \
	  SDC_FILE=$(PNR_SDC_DIR)/$(1).func.sdc $(4) \
	  $(PNR) $(3) > $(PNR_BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/$(2).log; echo "layout: $(1) $(2) failed, log in $(PNR_BUILD)/$(1)/$(2).log"; exit 1; }
endef

define pnr_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define pnr_level_rules
$(PNR_BUILD)/$(1)/floorplan.inputs: pnr-force $(PNR_BUILD)/$(1)/synth.v $(if $(filter esinor_top,$(1)),$(pnr_partition_views))
	$$(call pnr_stamp,$(1),$(call pnr_floorplan_inputs,$(1)))

$(PNR_BUILD)/$(1)/place.inputs: pnr-force $(PNR_BUILD)/$(1)/floorplan.odb
	$$(call pnr_stamp,$(1),$(call pnr_place_inputs,$(1)))

$(PNR_BUILD)/$(1)/floorplan.odb: $(PNR_BUILD)/$(1)/floorplan.inputs
	$$(call pnr_run,$(1),floorplan,flow/$(1)/floorplan.tcl)

$(PNR_BUILD)/$(1)/place.odb: $(PNR_BUILD)/$(1)/place.inputs
	$$(call pnr_run,$(1),place,flow/place.tcl,DB_IN=$(PNR_BUILD)/$(1)/floorplan.odb)

$(PNR_BUILD)/$(1)/cts.inputs: pnr-force $(PNR_BUILD)/$(1)/place.odb
	$$(call pnr_stamp,$(1),$(call pnr_cts_inputs,$(1)))

$(PNR_BUILD)/$(1)/route.inputs: pnr-force $(call pnr_route_from,$(1))
	$$(call pnr_stamp,$(1),$(call pnr_route_inputs,$(1)))

$(PNR_BUILD)/$(1)/cts.odb: $(PNR_BUILD)/$(1)/cts.inputs
	$$(call pnr_run,$(1),cts,flow/cts.tcl,DB_IN=$(PNR_BUILD)/$(1)/place.odb)

$(PNR_BUILD)/$(1)/route.odb: $(PNR_BUILD)/$(1)/route.inputs
	$$(call pnr_run,$(1),route,flow/route.tcl,DB_IN=$(call pnr_route_from,$(1)) CLOCK_TREE_BUILT=1)

$(PNR_BUILD)/$(1)/final.inputs: pnr-force $(PNR_BUILD)/$(1)/route.odb
	$$(call pnr_stamp,$(1),$(call pnr_final_inputs,$(1)))

$(PNR_BUILD)/$(1)/final.def: $(PNR_BUILD)/$(1)/final.inputs
	$$(call pnr_run,$(1),final,flow/final.tcl,DB_IN=$(PNR_BUILD)/$(1)/route.odb CLOCK_TREE_BUILT=1)

# GDS merge of the cells', the SRAMs' and the partitions' layouts into the routed DEF. The SRAM
# abstracts have no layout, and the merge leaves them empty.
$(PNR_BUILD)/$(1)/final.gds: $(PNR_BUILD)/$(1)/final.def $(if $(filter esinor_top,$(1)),$(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/final.gds))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --output $(PNR_BUILD)/$(1)/klayout.lyt --reference-dir $(PNR_BUILD)/$(1) \
	  --lef-files $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) \
	    $(if $(filter esinor_top,$(1)),$(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/$(block).lef),$(PNR_SRAM_LEFS))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(PNR_BUILD)/$(1)/final.def \
	  -rd in_files="$(PNR_CELL_GDS) $(if $(filter esinor_top,$(1)),$(foreach block,$(PNR_PARTITIONS),$(PNR_BUILD)/$(block)/final.gds))" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$$@ -rd tech_file=$(PNR_BUILD)/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/gds.log; exit 1; }

floorplan-$(1): $(PNR_BUILD)/$(1)/floorplan.odb
place-$(1): $(PNR_BUILD)/$(1)/place.odb
cts-$(1): $(PNR_BUILD)/$(1)/cts.odb
route-$(1): $(PNR_BUILD)/$(1)/route.odb
final-$(1): $(PNR_BUILD)/$(1)/final.def $(PNR_BUILD)/$(1)/final.gds
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

# Clock pins of the top's partitions, after the tree
$(PNR_BUILD)/esinor_top/clock_pins.inputs: pnr-force $(PNR_BUILD)/esinor_top/cts.odb
	$(call pnr_stamp,esinor_top,$(pnr_clock_pins_inputs))

$(PNR_BUILD)/esinor_top/clock_pins.odb: $(PNR_BUILD)/esinor_top/clock_pins.inputs
	$(call pnr_run,esinor_top,clock_pins,flow/esinor_top/clock_pins.tcl,DB_IN=$(PNR_BUILD)/esinor_top/cts.odb CLOCK_TREE_BUILT=1)

# Partition views for the top
# One timing view per corner, each written in a session of its own.
define pnr_abstract_rules
$(PNR_BUILD)/$(1)/abstract.inputs: pnr-force $(PNR_BUILD)/$(1)/route.odb
	$$(call pnr_stamp,$(1),$(call pnr_abstract_inputs,$(1)))

$(PNR_BUILD)/$(1)/$(1).lef: $(PNR_BUILD)/$(1)/abstract.inputs
	$$(call pnr_run,$(1),abstract_lef,flow/abstract.tcl,DB_IN=$(PNR_BUILD)/$(1)/route.odb CLOCK_TREE_BUILT=1 VIEW=lef)

$(PNR_BUILD)/$(1)/$(1).slow.lib: $(PNR_BUILD)/$(1)/abstract.inputs
	$$(call pnr_run,$(1),abstract_slow,flow/abstract.tcl,DB_IN=$(PNR_BUILD)/$(1)/route.odb CLOCK_TREE_BUILT=1 VIEW=slow)

$(PNR_BUILD)/$(1)/$(1).fast.lib: $(PNR_BUILD)/$(1)/abstract.inputs
	$$(call pnr_run,$(1),abstract_fast,flow/abstract.tcl,DB_IN=$(PNR_BUILD)/$(1)/route.odb CLOCK_TREE_BUILT=1 VIEW=fast)

# The typical view serves the sign-off's power and typical-corner checks of the top alone.
$(PNR_BUILD)/$(1)/$(1).typical.lib: $(PNR_BUILD)/$(1)/abstract.inputs
	$$(call pnr_run,$(1),abstract_typical,flow/abstract.tcl,DB_IN=$(PNR_BUILD)/$(1)/route.odb CLOCK_TREE_BUILT=1 VIEW=typical)

views-$(1): $(PNR_BUILD)/$(1)/$(1).lef $(PNR_BUILD)/$(1)/$(1).slow.lib $(PNR_BUILD)/$(1)/$(1).fast.lib \
  $(PNR_BUILD)/$(1)/$(1).typical.lib
.PHONY: views-$(1)
endef

# The top's own views are part of the hand-off to chip integration.
$(foreach block,$(PNR_PARTITIONS) esinor_top,$(eval $(call pnr_abstract_rules,$(block))))

floorplan: $(foreach level,$(PNR_LEVELS),floorplan-$(level))
place: $(foreach level,$(PNR_LEVELS),place-$(level))
cts: $(foreach level,$(PNR_LEVELS),cts-$(level))
route: $(foreach level,$(PNR_LEVELS),route-$(level))
final: $(foreach level,$(PNR_LEVELS),final-$(level))
.PHONY: floorplan place cts route final pnr-force
pnr-force:

# Layout pictures
# doc/images/LEVEL_placed.png is generated here from the placed DEF, and LEVEL_routed.png from the final one.

doc/images/%_placed.png: $(PNR_BUILD)/%/place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen EXTRA_LEFS="$(wildcard $(PNR_MACRO_LEFS))" DEF_IN=$(PNR_BUILD)/$*/place.def \
	  IMAGE_OUT=$@ $(OPENROAD) flow/image.tcl > $(PNR_BUILD)/$*/image.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$*/image.log; exit 1; }

doc/images/%_routed.png: $(PNR_BUILD)/%/final.def flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=1 EXTRA_LEFS="$(wildcard $(PNR_MACRO_LEFS))" DEF_IN=$(PNR_BUILD)/$*/final.def \
	  IMAGE_OUT=$@ $(OPENROAD) flow/image.tcl > $(PNR_BUILD)/$*/image_routed.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$*/image_routed.log; exit 1; }

layout-images: $(foreach level,$(PNR_LEVELS),doc/images/$(level)_placed.png)
routed-images: $(foreach level,$(PNR_LEVELS),doc/images/$(level)_routed.png)
.PHONY: layout-images routed-images

# Floorplan and scan targets
check-floorplan-%: $(PNR_BUILD)/%/place.odb
	python3 scripts/check_floorplan.py --level $* --floorplan $(PNR_BUILD)/$*/floorplan.def \
	  --def $(PNR_BUILD)/$*/place.def --chains $(PNR_BUILD)/$*/scan_chains_placed.txt \
	  --settings flow/$*/settings.tcl --limits signoff/$*.limits.toml \
	  $(foreach lef,$(PNR_CELL_LEFS) $(wildcard $(PNR_MACRO_LEFS)),--lef $(lef))
