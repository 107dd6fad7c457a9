# Handoff views of both levels and both revisions: make handoff

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Layouts of each revision, and the lane views that its top was built on
layout_base_soe_lane := $(LANE)
layout_base_soe_top := $(TOP)
layout_eco_soe_lane := $(LANE_ECO)
layout_eco_soe_top := $(TOP_ECO)
lane_views_base := $(LANE)
lane_views_eco := $(LANE_ECO)
revision_sdc_base :=
revision_sdc_eco := $(ECO_SDC)

corner_libs_slow := $(SLOW_LIBS)
corner_libs_typical := $(TYPICAL_LIBS)
corner_libs_fast := $(FAST_LIBS)

# $(call handoff_macro_libs,REVISION,LEVEL,CORNER)
handoff_macro_libs = $(SRAM_LIB) $(if $(filter soe_top,$(2)),$(lane_views_$(1))/soe_lane_$(3).lib)

# The files of one folder, in the order of its list
# $(call handoff_files,LEVEL)
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1)_physical.v $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# Inputs of one folder
# The handoff takes the layouts as make signoff left them and never builds a
# stage. A missing file fails it, and a file whose checksum changed has its
# folder written again.
# $(call handoff_inputs,REVISION,LEVEL)
handoff_inputs = $(addprefix $(layout_$(1)_$(2))/,6_final.odb 6_final.gds 6_final.spef) \
  $(if $(filter soe_lane,$(2)),$(addprefix $(layout_$(1)_$(2))/,soe_lane.lef \
    $(foreach corner,$(HANDOFF_CORNERS),soe_lane_$(corner).lib)), \
    $(foreach corner,$(HANDOFF_CORNERS),$(lane_views_$(1))/soe_lane_$(corner).lib))

# Runs a layout script with its output in the folder's logs
# $(call handoff_log,REVISION/LEVEL,NAME)
handoff_log = > $(HANDOFF_LOGS)/$(1)/$(2).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1)/$(2).log; false; }

# $(call handoff_rules,REVISION,LEVEL)
define handoff_rules
$(HANDOFF)/stamps/$(1)_$(2).stamp: flow/handoff/abstract.tcl flow/handoff/netlist.tcl flow/handoff/sdc.tcl \
    flow/common/setup.tcl constraints/$(2)_flow.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) \
    $(revision_sdc_$(1)) scripts/handoff.mk FORCE
	@mkdir -p $$(@D)
	@for file in $(call handoff_inputs,$(1),$(2)); do \
	  [ -s $$$$file ] || { echo "$$$$file: missing, make signoff builds it"; exit 1; }; done
	@{ sha256sum $(call handoff_inputs,$(1),$(2)) $$(filter-out FORCE,$$^); \
	  echo '$(foreach corner,$(HANDOFF_CORNERS),$(corner_libs_$(corner))) $(SRAM_LIB)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(HANDOFF)/$(1)/$(2)/files.txt: $(HANDOFF)/stamps/$(1)_$(2).stamp
	@echo '$(HANDOFF)/$(1)/$(2): handoff'
	@rm -rf $$(@D) $(HANDOFF_LOGS)/$(1)/$(2)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)/$(1)/$(2)
	@cp $(layout_$(1)_$(2))/6_final.gds $$(@D)/$(2).gds
	@cp $(layout_$(1)_$(2))/6_final.spef $$(@D)/$(2).spef
	$(call handoff_views_$(2),$(1))
	@DESIGN=$(2) LEVEL_DIR=$(layout_$(1)_$(2)) HANDOFF_DIR=$$(@D) \
	  $$(run_layout) flow/handoff/netlist.tcl $(call handoff_log,$(1)/$(2),netlist)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(2),$(mode)))
	@for file in $(call handoff_files,$(2)); do \
	  [ -s $$(@D)/$$$$file ] || { echo "$$(@D)/$$$$file: not written"; exit 1; }; done
	@printf '%s\n' $(call handoff_files,$(2)) > $$@
endef

# The lane's views are the ones that the top was built on, so they are
# handed off as the abstract stage wrote them.
# $(call handoff_views_soe_lane,REVISION)
define handoff_views_soe_lane
@cp $(layout_$(1)_soe_lane)/soe_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(layout_$(1)_soe_lane)/soe_lane_$(corner).lib) $$(@D)/
endef

# The top's views, one corner a session
# $(call handoff_views_soe_top,REVISION)
define handoff_views_soe_top
$(foreach corner,$(HANDOFF_CORNERS),
	@DESIGN=soe_top LEVEL_DIR=$(layout_$(1)_soe_top) FLOW_SDC=constraints/soe_top_flow.sdc \
	  $(if $(revision_sdc_$(1)),ECO_SDC=$(revision_sdc_$(1))) CORNER=$(corner) HANDOFF_DIR=$$(@D) \
	  LIBS='$(corner_libs_$(corner))' MACRO_LIBS='$(call handoff_macro_libs,$(1),soe_top,$(corner))' \
	  $$(run_layout) flow/handoff/abstract.tcl $(call handoff_log,$(1)/soe_top,abstract_$(corner)))
endef

# The constraints of a mode, as its sign-off configuration reads them
# $(call handoff_sdc,REVISION,LEVEL,MODE)
define handoff_sdc

	@LEVEL_DIR=$(layout_$(1)_$(2)) LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(call handoff_macro_libs,$(1),$(2),slow)' \
	  MODE_SDC='constraints/$(2)_$(3).sdc $(revision_sdc_$(1))' HANDOFF_SDC=$$(@D)/$(2)_$(3).sdc \
	  $$(run_layout) flow/handoff/sdc.tcl $(call handoff_log,$(1)/$(2),sdc_$(3))
endef

$(foreach revision,base eco,$(foreach level,soe_lane soe_top,$(eval $(call handoff_rules,$(revision),$(level)))))

# Every folder, then the top's LEF and Liberty of each revision read back
handoff: $(foreach revision,base eco,$(foreach level,soe_lane soe_top,$(HANDOFF)/$(revision)/$(level)/files.txt))
	@$(foreach revision,base eco,\
	  DESIGN=soe_top HANDOFF_DIR=$(HANDOFF)/$(revision)/soe_top TECH_LEF=$(TECH_LEF) \
	    $(run_layout) flow/handoff/check.tcl > $(HANDOFF_LOGS)/check_$(revision).log 2>&1 \
	    || { tail -30 $(HANDOFF_LOGS)/check_$(revision).log; echo 'handoff $(revision): read-back FAIL'; false; }; \
	  grep '^check:' $(HANDOFF_LOGS)/check_$(revision).log; \
	  grep -c '^check: soe_top_.*\.lib, cell' $(HANDOFF_LOGS)/check_$(revision).log | grep -q '^3$$' \
	    || { echo 'handoff $(revision): read-back FAIL (no verdict)'; false; };)
	@echo 'handoff: PASS'
