BUILD_DIR ?= build
DESIGNS_DIR ?= designs
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export FLOW_BUILD := $(BUILD_DIR)
export FLOW_LIBRARY_CACHE := $(BUILD_DIR)/asap7_lib

FLOW_LEVELS := opu_part opu_cluster
FLOW_STAGES := 1_synth 2_floorplan 3_place_macros 4_tapcell 5_pdn 6_global_place 7_detail_place \
  8_clock_tree 9_global_route 10_detail_route 11_eco 12_final 13_gds
FLOW_COMMON := flow/digest.sh flow/platform.tcl

# the partition's views: early ones from placement, so that the top can start, and the hand-off views from
# the routed partition, which every stage of the top reads unless PARTITION_VIEWS=early is given
PARTITION_VIEWS ?= abstract
export PARTITION_VIEWS

# stage names as make targets: opu_part-floorplan and so on
stage_name = $(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1))))

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS_DIR)/$(1).json)

stage_script_1_synth := flow/synth.tcl flow/opu_clock_gate.sv flow/opu_lockup_latch.sv
stage_script_2_floorplan := flow/floorplan.tcl flow/scan.tcl
stage_script_3_place_macros := flow/place_macros.tcl
stage_script_4_tapcell := flow/tapcell.tcl
stage_script_5_pdn := flow/pdn.tcl
stage_script_6_global_place := flow/global_place.tcl
stage_script_7_detail_place := flow/detail_place.tcl
stage_script_8_clock_tree := flow/clock_tree.tcl flow/closure.tcl
stage_script_9_global_route := flow/global_route.tcl flow/closure.tcl
stage_script_10_detail_route := flow/detail_route.tcl flow/closure.tcl
stage_script_11_eco := flow/eco.tcl flow/eco_route.tcl flow/eco_contacts.py flow/closure.tcl
stage_script_12_final := flow/final.tcl flow/closure.tcl
stage_script_13_gds := flow/gds.tcl flow/gds.py
stage_script_7_early_views := flow/abstract.tcl flow/timing_model.tcl
stage_script_14_views := flow/views.tcl flow/timing_model.tcl flow/closure.tcl flow/cover_abstract.py

stage_output = $(BUILD_DIR)/$(1)/$(strip \
  $(if $(filter 1_synth,$(2)),$(2).v, \
  $(if $(filter 7_early_views,$(2)),early/$(1)_slow.lib, \
  $(if $(filter 14_views,$(2)),abstract/$(1)_slow.lib, \
  $(if $(filter 12_final,$(2)),final.odb, \
  $(if $(filter 13_gds,$(2)),final.gds,$(2).odb))))))

# $(1) level, $(2) stage
synthesis_command = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD_DIR)/$(1) FLOW_RTL="$(call design_files,$(1))" LANES=$(LANES) \
  $(YOSYS) -q -l $(BUILD_DIR)/$(1)/logs/$(2).log -c flow/synth.tcl
openroad_command = FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD_DIR)/$(1) \
  $(OPENROAD) -no_init -no_splash -exit $(firstword $(stage_script_$(2))) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1

# ECO_SKIP_LEVELS=opu_cluster passes the routed database to the final stage unchanged, for a first pass to GDS
# when the ECO's route (about as long as the first detailed route at the top) does not fit; the skip enters the
# stage's digest, so a later build without it runs the ECO and every stage after it
ECO_SKIP_LEVELS ?=
eco_skipped = $(and $(filter 11_eco,$(2)),$(filter $(1),$(ECO_SKIP_LEVELS)))
eco_skip_command = cp $(BUILD_DIR)/$(1)/10_detail_route.odb $(BUILD_DIR)/$(1)/11_eco.odb && \
  echo "11_eco: skipped (ECO_SKIP_LEVELS), the routed database passed on unchanged" > $(BUILD_DIR)/$(1)/logs/11_eco.log

# the top reads the partition's abstract and timing models from its floorplan on
level_uses_opu_cluster := opu_part
partition_views_stage = $(if $(filter early,$(PARTITION_VIEWS)),7_early_views,14_views)

$(FLOW_LIBRARY_CACHE)/.unpacked_ss_tt_ff:
	mkdir -p $(FLOW_LIBRARY_CACHE)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_[SFT][SFT]_nldm_*.lib.gz; do \
	  gunzip -c $$file > $(FLOW_LIBRARY_CACHE)/$$(basename $$file .gz); \
	done
	touch $@

.DELETE_ON_ERROR:

.PHONY: flow-force
flow-force:

define flow_stage
# $(1) level, $(2) stage, $(3) previous stage
$(BUILD_DIR)/$(1)/.$(2).inputs: flow-force | $(if $(3),$(BUILD_DIR)/$(1)/.$(3).inputs) \
  $(if $(filter 2_floorplan,$(2)),$(foreach used,$(level_uses_$(1)),$(BUILD_DIR)/$(used)/.$(partition_views_stage).inputs))
	@flow/digest.sh $$@ $(FLOW_COMMON) $(if $(filter-out 1_synth,$(2)),flow/common.tcl) flow/settings/$(1).tcl $(stage_script_$(2)) \
	  $(if $(filter 1_synth,$(2)),$(DESIGNS_DIR)/$(1).json $$(call design_files,$(1)) LANES=$(LANES),constraints/$(1).sdc) \
	  $(wildcard flow/hooks/$(1)/$(2).tcl) $(if $(3),$(BUILD_DIR)/$(1)/.$(3).inputs) \
	  $(if $(call eco_skipped,$(1),$(2)),ECO=skipped) \
	  $(if $(filter 2_floorplan,$(2)),$(if $(level_uses_$(1)),PARTITION_VIEWS=$(PARTITION_VIEWS)) \
	    $(foreach used,$(level_uses_$(1)),$(BUILD_DIR)/$(used)/.$(partition_views_stage).inputs))

$(call stage_output,$(1),$(2)): $(BUILD_DIR)/$(1)/.$(2).inputs $(if $(3),$(call stage_output,$(1),$(3))) | $(FLOW_LIBRARY_CACHE)/.unpacked_ss_tt_ff \
  $(if $(filter 2_floorplan,$(2)),$(foreach used,$(level_uses_$(1)),$(call stage_output,$(used),$(partition_views_stage))))
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(1): $(2)"
	$$(if $$(filter 1_synth,$(2)),$$(call synthesis_command,$(1),$(2)),$$(if $$(call eco_skipped,$(1),$(2)),$$(call eco_skip_command,$(1)),$$(call openroad_command,$(1),$(2))))
	@grep -h "^$(2):" $(BUILD_DIR)/$(1)/logs/$(2).log || true

.PHONY: $(1)-$(call stage_name,$(2))
$(1)-$(call stage_name,$(2)): $(call stage_output,$(1),$(2))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage,$(level),1_synth,)))
$(foreach level,$(FLOW_LEVELS),$(foreach index,2 3 4 5 6 7 8 9 10 11 12 13,\
  $(eval $(call flow_stage,$(level),$(word $(index),$(FLOW_STAGES)),$(word $(shell expr $(index) - 1),$(FLOW_STAGES))))))
$(eval $(call flow_stage,opu_part,7_early_views,7_detail_place))
$(eval $(call flow_stage,opu_part,14_views,13_gds))

.PHONY: $(FLOW_LEVELS) opu_part-handoff
opu_part: opu_part-gds opu_part-views
opu_cluster: opu_cluster-gds

# the partition's hand-off: GDS, abstract LEF, Liberty at three corners, netlist, SPEF per corner and SDC
opu_part-handoff: opu_part-gds opu_part-views

# floorplan and scan targets of the placed levels
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(foreach vt,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x64 fakeram_256x128 fakeram7_64x256,--lef $(KIT_LEF)/$(memory).lef)

.PHONY: floorplan-check floorplan-check-opu_part floorplan-check-opu_cluster floorplan-check-cases
floorplan-check: floorplan-check-opu_part floorplan-check-opu_cluster

floorplan-check-opu_part: $(BUILD_DIR)/opu_part/7_detail_place.odb $(BUILD_DIR)/opu_part/early/opu_part_slow.lib
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/opu_part/7_detail_place.def --settings flow/settings/opu_part.tcl \
	  --limits signoff/opu_part.limits.toml $(CHECK_LEFS) --abstract $(BUILD_DIR)/opu_part/early/opu_part.lef

floorplan-check-opu_cluster: $(BUILD_DIR)/opu_cluster/7_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/opu_cluster/7_detail_place.def --settings flow/settings/opu_cluster.tcl \
	  --limits signoff/opu_cluster.limits.toml $(CHECK_LEFS) --lef $(BUILD_DIR)/opu_part/$(PARTITION_VIEWS)/opu_part.lef

# the checker must pass the small placed case and fail the same case with a port on the wrong edge
floorplan-check-cases:
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/placed.def --settings tests/cases/floorplan/settings.tcl \
	  --limits signoff/opu_part.limits.toml $(CHECK_LEFS)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan/wrong_pin_side.def --settings tests/cases/floorplan/settings.tcl \
	  --limits signoff/opu_part.limits.toml $(CHECK_LEFS)

# IR feed points for the sign-off configurations, from the top's grid and the routed partition
.PHONY: power-sources
power-sources: $(BUILD_DIR)/opu_cluster/5_pdn.odb $(BUILD_DIR)/opu_part/final.odb
	FLOW_PART_DB=$(BUILD_DIR)/opu_part/final.odb FLOW_PLACEMENT=u_part0 \
	  $(OPENROAD) -no_init -no_splash -exit flow/power_sources.tcl

# early bump-fed IR analysis of the placed top, with the partition's vectorless power estimate
.PHONY: ir-early
$(BUILD_DIR)/opu_part/power_estimate.txt: $(BUILD_DIR)/opu_part/8_clock_tree.odb flow/power_estimate.tcl
	FLOW_LEVEL=opu_part FLOW_RESULTS=$(BUILD_DIR)/opu_part $(OPENROAD) -no_init -no_splash -exit flow/power_estimate.tcl \
	  > $(BUILD_DIR)/opu_part/logs/power_estimate.log 2>&1
	tail -1 $(BUILD_DIR)/opu_part/logs/power_estimate.log

ir-early: $(BUILD_DIR)/opu_cluster/7_detail_place.odb $(BUILD_DIR)/opu_part/power_estimate.txt
	FLOW_LEVEL=opu_cluster FLOW_RESULTS=$(BUILD_DIR)/opu_cluster $(OPENROAD) -no_init -no_splash -exit flow/ir_early.tcl \
	  > $(BUILD_DIR)/opu_cluster/logs/ir_early.log 2>&1
	grep -A9 "IR report" $(BUILD_DIR)/opu_cluster/logs/ir_early.log
	$(PYTHON) scripts/ir_map.py $(BUILD_DIR)/opu_cluster/ir_early/VDD.voltage.csv --supply 0.7 --nominal 0.7 --scale-pct 10 \
	  --die $$(cat $(BUILD_DIR)/opu_cluster/ir_early/die.txt) --bin 3 --out $(BUILD_DIR)/opu_cluster/ir_early/VDD.png
