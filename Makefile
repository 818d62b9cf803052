LANES ?= 1

.PHONY: all
all: opu_part opu_cluster handoff

include flow/flow.mk

include mk/test.mk

# hand-off views of both levels, one folder a level
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow typical fast

part_handoff := $(HANDOFF_DIR)/opu_part
cluster_handoff := $(HANDOFF_DIR)/opu_cluster
part_view_files := opu_part.lef opu_part.v $(foreach corner,$(HANDOFF_CORNERS),opu_part_$(corner).lib opu_part_$(corner).spef)

.PHONY: handoff
handoff: $(part_handoff)/opu_part.gds $(addprefix $(part_handoff)/,$(part_view_files)) \
  $(cluster_handoff)/opu_cluster.gds $(cluster_handoff)/opu_cluster.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(cluster_handoff)/opu_cluster_$(corner).spef) \
  $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

$(part_handoff)/opu_part.gds: $(call stage_output,opu_part,13_gds)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(part_handoff)/,$(part_view_files)): $(part_handoff)/%: $(call stage_output,opu_part,14_views)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/opu_part/abstract/$* $@

$(cluster_handoff)/opu_cluster.gds: $(call stage_output,opu_cluster,13_gds)
	@mkdir -p $(@D)
	cp $< $@

$(cluster_handoff)/opu_cluster.v: $(call stage_output,opu_cluster,12_final)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/opu_cluster/final.v $@

$(cluster_handoff)/opu_cluster_%.spef: $(call stage_output,opu_cluster,12_final)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/opu_cluster/final_$*.spef $@

# constraints by mode: each level's SDC, read as sign-off reads it on the final layout and written out whole
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(call stage_output,$(1),12_final) constraints/$(1).sdc scripts/handoff_sdc.tcl
	@mkdir -p $$(@D) $(BUILD_DIR)/$(1)/logs
	SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD_DIR)/$(1) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(BUILD_DIR)/$(1)/logs/handoff_$$*.log 2>&1
	@tail -1 $(BUILD_DIR)/$(1)/logs/handoff_$$*.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_sdc,$(level))))

# both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks on the
# final databases (the checks name SPEF files by SS and FF)
SIGNOFF ?= signoff

.PHONY: signoff
signoff: opu_part opu_cluster generated-cases
	$(SIGNOFF) run signoff/opu_part.toml --record
	$(SIGNOFF) run signoff/opu_cluster.toml --record
	for level in opu_part opu_cluster; do \
	  ln -sf final_slow.spef $(BUILD_DIR)/$$level/final_SS.spef; \
	  ln -sf final_fast.spef $(BUILD_DIR)/$$level/final_FF.spef; \
	done
	$(MAKE) -f mk/checks.mk checks \
	  CHECK_PART_DB=$(BUILD_DIR)/opu_part/final.odb CHECK_CLUSTER_DB=$(BUILD_DIR)/opu_cluster/final.odb \
	  CHECK_PART_SPEF=$(BUILD_DIR)/opu_part/final_CORNER.spef CHECK_CLUSTER_SPEF=$(BUILD_DIR)/opu_cluster/final_CORNER.spef
