# Lantaura-SOE: synthesis and layout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
CPUS ?= 0-3
ROUTE_THREADS ?= 8
ROUTE_CPUS ?= 0-7
OPENROAD ?= openroad
KLAYOUT ?= klayout

LANE := build/soe_lane
TOP := build/soe_top

# Stage targets of one level: make place LEVEL=soe_top
LEVEL ?= soe_lane
LEVEL_DIR := build/$(LEVEL)

.PHONY: all lane top synth floorplan grid place netlist cts global-route route final gds abstract images \
  check-floorplan model-check unit ci-function equivalence early handoff clean FORCE
all: lane top

lane: $(LANE)/6_final.gds $(LANE)/soe_lane.lef
top: $(TOP)/6_final.gds
synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_1_floorplan.odb
grid: $(LEVEL_DIR)/2_floorplan.odb
place: $(LEVEL_DIR)/3_place.def
netlist: $(LEVEL_DIR)/3_place.v
cts: $(LEVEL_DIR)/4_cts.odb
global-route: $(LEVEL_DIR)/5_1_grt.odb
route: $(LEVEL_DIR)/5_route.odb
final: $(LEVEL_DIR)/6_final.def
gds: $(LEVEL_DIR)/6_final.gds
abstract: $(LANE)/soe_lane.lef

# Platform views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,L R,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The platform's own bars, and DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export PLATFORM_DIR THREADS ROUTE_THREADS DONT_USE
export LIBS := $(SLOW_LIBS)
export SLOW_LIBS FAST_LIBS

# Sources
COMMON_RTL := rtl/common/soe_pkg.sv $(filter-out rtl/common/soe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

LANE_LEFS := $(PLATFORM_LEFS)
TOP_LEFS := $(PLATFORM_LEFS) $(LANE)/soe_lane.lef

lane_env = DESIGN=soe_lane LEVEL_DIR=$(LANE) FLOW_SDC=constraints/soe_lane_flow.sdc \
  LEFS='$(LANE_LEFS)' MACRO_LIBS='$(SRAM_LIB)' \
  SLOW_MACRO_LIBS='$(SRAM_LIB)' FAST_MACRO_LIBS='$(SRAM_LIB)'
top_env = DESIGN=soe_top LEVEL_DIR=$(TOP) FLOW_SDC=constraints/soe_top_flow.sdc \
  LEFS='$(TOP_LEFS)' MACRO_LIBS='$(SRAM_LIB) $(LANE)/soe_lane_slow.lib' \
  SLOW_MACRO_LIBS='$(SRAM_LIB) $(LANE)/soe_lane_slow.lib' FAST_MACRO_LIBS='$(SRAM_LIB) $(LANE)/soe_lane_fast.lib'

# A stage runs again when the content of its inputs or settings changes, not
# their dates: its stamp holds their checksums and is rewritten only when
# these differ.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Runs a tool with its output in logs/, shown in part if it fails
log = > $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; false; }

FLOW_COMMON := flow/common/setup.tcl
FLOORPLAN_COMMON := $(FLOW_COMMON) flow/common/pins.tcl flow/common/scan_swap.tcl
PLACE_COMMON := $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/common/report_timing.tcl
CTS_COMMON := $(PLACE_COMMON) flow/common/corners.tcl flow/common/sram_clock.tcl flow/common/port_buffers.tcl \
  $(LAYOUT_HOOKS)
ROUTE_COMMON := $(FLOW_COMMON) flow/common/corners.tcl flow/common/port_buffers.tcl $(LAYOUT_HOOKS)
LANE_CLOSURE := flow/soe_lane/settings.tcl flow/soe_lane/closure_settings.tcl
TOP_CLOSURE := flow/soe_top/settings.tcl flow/soe_top/closure_settings.tcl

# Cell layouts for the GDS. The SRAM model ships no layout, so its cell
# stays empty and is read as a black box.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_ALLOW_EMPTY := fakeram_.*
merge_gds = $(KLAYOUT) -zz -rd def_file=$(1) -rd lef_files='$(2)' -rd gds_files='$(3)' \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' -rd gds_out=$@ \
  -r flow/common/merge_gds.py

# Lane: synthesis
$(LANE)/synth.stamp: $(LANE_RTL) tools/synth.tcl constraints/soe_lane_flow.sdc FORCE
	$(call stamp,$(LIBS) $(SRAM_LIB) $(DONT_USE))

$(LANE)/1_synth.v: $(LANE)/synth.stamp
	@echo '$(LANE): synthesis'
	@$(lane_env) RTL_FILES='$(LANE_RTL)' $(synthesize) $(call log,1_synth)

# Lane: floorplan, power grid, placement
$(LANE)/floorplan.stamp: $(LANE)/1_synth.v $(FLOORPLAN_COMMON) flow/soe_lane/settings.tcl \
    flow/soe_lane/floorplan.tcl constraints/soe_lane_flow.sdc FORCE
	$(call stamp,$(LIBS) $(LANE_LEFS) $(DONT_USE))

$(LANE)/2_1_floorplan.odb: $(LANE)/floorplan.stamp
	@echo '$(LANE): floorplan'
	@$(lane_env) $(run_layout) flow/soe_lane/floorplan.tcl $(call log,2_1_floorplan)

$(LANE)/grid.stamp: $(LANE)/2_1_floorplan.odb $(FLOW_COMMON) flow/soe_lane/settings.tcl flow/soe_lane/grid.tcl flow/common/grid_vias.tcl FORCE
	$(call stamp,)

$(LANE)/2_floorplan.odb: $(LANE)/grid.stamp
	@echo '$(LANE): power grid'
	@$(lane_env) $(run_layout) flow/soe_lane/grid.tcl $(call log,2_2_grid)

$(LANE)/place.stamp: $(LANE)/2_floorplan.odb $(PLACE_COMMON) flow/soe_lane/settings.tcl flow/soe_lane/place.tcl FORCE
	$(call stamp,)

$(LANE)/3_place.odb $(LANE)/3_place.def &: $(LANE)/place.stamp
	@echo '$(LANE): placement'
	@$(lane_env) $(run_layout) flow/soe_lane/place.tcl $(call log,3_place)
	@$(lane_env) $(call run_checked_layout,flow/common/check_placed.tcl) $(call log,3_check)

# Lane: clock tree and repair at both corners
$(LANE)/cts.stamp: $(LANE)/3_place.odb $(CTS_COMMON) $(LANE_CLOSURE) flow/soe_lane/cts.tcl \
    constraints/soe_lane_flow.sdc FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS))

$(LANE)/4_cts.odb: $(LANE)/cts.stamp
	@echo '$(LANE): clock tree'
	@$(lane_env) $(run_layout) flow/soe_lane/cts.tcl $(call log,4_cts)

# Lane: global route, detailed route, fill
$(LANE)/grt.stamp: $(LANE)/4_cts.odb $(ROUTE_COMMON) $(LANE_CLOSURE) flow/common/global_route.tcl FORCE
	$(call stamp,)

$(LANE)/5_1_grt.odb: $(LANE)/grt.stamp
	@echo '$(LANE): global route'
	@$(lane_env) $(run_layout) flow/common/global_route.tcl $(call log,5_1_grt)

$(LANE)/route.stamp: $(LANE)/5_1_grt.odb $(ROUTE_COMMON) $(LANE_CLOSURE) flow/common/route.tcl FORCE
	$(call stamp,)

$(LANE)/5_route.odb: $(LANE)/route.stamp
	@echo '$(LANE): detailed route'
	@$(lane_env) $(run_route) flow/common/route.tcl $(call log,5_2_route)

$(LANE)/final.stamp: $(LANE)/5_route.odb $(ROUTE_COMMON) $(LANE_CLOSURE) flow/common/final.tcl FORCE
	$(call stamp,)

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.spef &: $(LANE)/final.stamp
	@echo '$(LANE): fill and final database'
	@$(lane_env) $(run_route) flow/common/final.tcl $(call log,6_final)

$(LANE)/6_final.gds: $(LANE)/6_final.def flow/common/merge_gds.py
	@echo '$(LANE): GDS'
	@$(call merge_gds,$<,$(LANE_LEFS),$(CELL_GDS)) $(call log,6_gds)

# Lane: abstract and timing views of the routed lane for the top, one
# corner a session
$(LANE)/abstract.stamp: $(LANE)/6_final.odb $(LANE)/6_final.spef $(FLOW_COMMON) flow/soe_lane/abstract.tcl constraints/soe_lane_flow.sdc FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(LANE)/soe_lane.lef $(LANE)/soe_lane_slow.lib $(LANE)/soe_lane_fast.lib $(LANE)/soe_lane_typical.lib &: $(LANE)/abstract.stamp
	@echo '$(LANE): abstract'
	@$(lane_env) CORNER=slow LIBS='$(SLOW_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_slow)
	@$(lane_env) CORNER=fast LIBS='$(FAST_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_fast)
	@$(lane_env) CORNER=typical LIBS='$(TYPICAL_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_typical)

# Top: synthesis against the lane's slow view
$(TOP)/synth.stamp: $(TOP_RTL) tools/synth.tcl constraints/soe_top_flow.sdc $(LANE)/soe_lane_slow.lib FORCE
	$(call stamp,$(LIBS) $(SRAM_LIB) $(DONT_USE))

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	@echo '$(TOP): synthesis'
	@$(top_env) RTL_FILES='$(TOP_RTL)' $(synthesize) $(call log,1_synth)

# Top: floorplan, power grid, placement
$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(FLOORPLAN_COMMON) flow/soe_top/settings.tcl \
    flow/soe_top/floorplan.tcl constraints/soe_top_flow.sdc $(LANE)/soe_lane.lef FORCE
	$(call stamp,$(LIBS) $(TOP_LEFS) $(DONT_USE))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	@echo '$(TOP): floorplan'
	@$(top_env) $(run_layout) flow/soe_top/floorplan.tcl $(call log,2_1_floorplan)

$(TOP)/grid.stamp: $(TOP)/2_1_floorplan.odb $(FLOW_COMMON) flow/soe_top/settings.tcl flow/soe_top/grid.tcl FORCE
	$(call stamp,)

$(TOP)/2_floorplan.odb: $(TOP)/grid.stamp
	@echo '$(TOP): power grid'
	@$(top_env) $(run_layout) flow/soe_top/grid.tcl $(call log,2_2_grid)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(PLACE_COMMON) flow/soe_top/settings.tcl flow/soe_top/place.tcl \
    flow/soe_top/channel_repeaters.tcl flow/soe_top/edge_ties.tcl flow/soe_top/scan_order.tcl \
    $(LANE)/soe_lane_slow.lib FORCE
	$(call stamp,)

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/place.stamp
	@echo '$(TOP): placement'
	@$(top_env) $(run_layout) flow/soe_top/place.tcl $(call log,3_place)

# Top: clock trees and repair at both corners, on the lanes' views
$(TOP)/cts.stamp: $(TOP)/3_place.odb $(CTS_COMMON) $(TOP_CLOSURE) flow/soe_top/cts.tcl \
    constraints/soe_top_flow.sdc $(LANE)/soe_lane_slow.lib $(LANE)/soe_lane_fast.lib FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS))

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	@echo '$(TOP): clock tree'
	@$(top_env) $(run_layout) flow/soe_top/cts.tcl $(call log,4_cts)

# Top: global route, detailed route, fill
$(TOP)/grt.stamp: $(TOP)/4_cts.odb $(ROUTE_COMMON) $(TOP_CLOSURE) flow/common/global_route.tcl FORCE
	$(call stamp,)

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	@echo '$(TOP): global route'
	@$(top_env) $(run_layout) flow/common/global_route.tcl $(call log,5_1_grt)

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb $(ROUTE_COMMON) $(TOP_CLOSURE) flow/common/route.tcl FORCE
	$(call stamp,)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	@echo '$(TOP): detailed route'
	@$(top_env) $(run_route) flow/common/route.tcl $(call log,5_2_route)

$(TOP)/final.stamp: $(TOP)/5_route.odb $(ROUTE_COMMON) $(TOP_CLOSURE) flow/common/final.tcl FORCE
	$(call stamp,)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef &: $(TOP)/final.stamp
	@echo '$(TOP): fill and final database'
	@$(top_env) $(run_route) flow/common/final.tcl $(call log,6_final)

# The lanes come in as the routed lane's own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/6_final.gds flow/common/merge_gds.py
	@echo '$(TOP): GDS'
	@$(call merge_gds,$<,$(TOP_LEFS),$(CELL_GDS) $(LANE)/6_final.gds) $(call log,6_gds)


# ECO revision: the raised hold margin and the tighter data transition
# limit, repaired on each level's routed database. Floorplan, pins, macros,
# power grid and clock tree stay as built, and the top takes the revised
# lane's views.
LANE_ECO := build/soe_lane_eco
TOP_ECO := build/soe_top_eco
ECO_SDC := constraints/eco_margins.sdc

lane_eco_env = $(lane_env) LEVEL_DIR=$(LANE_ECO) BASE_DIR=$(LANE) ECO_SDC=$(ECO_SDC)
top_eco_env = $(top_env) LEVEL_DIR=$(TOP_ECO) BASE_DIR=$(TOP) ECO_SDC=$(ECO_SDC) \
  MACRO_LIBS='$(SRAM_LIB) $(LANE_ECO)/soe_lane_slow.lib' \
  SLOW_MACRO_LIBS='$(SRAM_LIB) $(LANE_ECO)/soe_lane_slow.lib' FAST_MACRO_LIBS='$(SRAM_LIB) $(LANE_ECO)/soe_lane_fast.lib'
TOP_ECO_LEFS := $(PLATFORM_LEFS) $(LANE_ECO)/soe_lane.lef

.PHONY: eco lane-eco top-eco
eco: lane-eco top-eco
lane-eco: $(LANE_ECO)/6_final.gds $(LANE_ECO)/soe_lane.lef
top-eco: $(TOP_ECO)/6_final.gds

$(LANE_ECO)/eco.stamp: $(LANE)/6_final.odb $(LANE)/6_final.spef $(ROUTE_COMMON) $(LANE_CLOSURE) \
    flow/soe_lane/eco_settings.tcl flow/common/eco.tcl $(ECO_HOOKS) $(ECO_SDC) FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS))

$(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.def $(LANE_ECO)/6_final.spef &: $(LANE_ECO)/eco.stamp
	@echo '$(LANE_ECO): ECO repair and routing'
	@$(lane_eco_env) $(run_route) flow/common/eco.tcl $(call log,7_eco)

$(LANE_ECO)/6_final.gds: $(LANE_ECO)/6_final.def flow/common/merge_gds.py
	@echo '$(LANE_ECO): GDS'
	@$(call merge_gds,$<,$(LANE_LEFS),$(CELL_GDS)) $(call log,6_gds)

# The revised lane keeps the base lane's abstract, pin for pin.
$(LANE_ECO)/abstract.stamp: $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.spef $(FLOW_COMMON) flow/soe_lane/abstract.tcl \
    constraints/soe_lane_flow.sdc FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(LANE_ECO)/soe_lane.lef $(LANE_ECO)/soe_lane_slow.lib $(LANE_ECO)/soe_lane_fast.lib $(LANE_ECO)/soe_lane_typical.lib &: \
    $(LANE_ECO)/abstract.stamp $(LANE)/soe_lane.lef
	@echo '$(LANE_ECO): abstract'
	@$(lane_eco_env) CORNER=slow LIBS='$(SLOW_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_slow)
	@$(lane_eco_env) CORNER=fast LIBS='$(FAST_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_fast)
	@$(lane_eco_env) CORNER=typical LIBS='$(TYPICAL_LIBS)' $(run_layout) flow/soe_lane/abstract.tcl $(call log,4_abstract_typical)
	@cmp $(LANE)/soe_lane.lef $(LANE_ECO)/soe_lane.lef || { echo 'the revised lane abstract differs from the base'; false; }

$(TOP_ECO)/eco.stamp: $(TOP)/6_final.odb $(TOP)/6_final.spef $(ROUTE_COMMON) $(TOP_CLOSURE) \
    flow/soe_top/eco_settings.tcl flow/common/eco.tcl $(ECO_HOOKS) $(ECO_SDC) $(LANE_ECO)/soe_lane_slow.lib $(LANE_ECO)/soe_lane_fast.lib FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS))

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.spef &: $(TOP_ECO)/eco.stamp
	@echo '$(TOP_ECO): ECO repair and routing'
	@$(top_eco_env) $(run_route) flow/common/eco.tcl $(call log,7_eco)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(LANE_ECO)/6_final.gds $(LANE_ECO)/soe_lane.lef flow/common/merge_gds.py
	@echo '$(TOP_ECO): GDS'
	@$(call merge_gds,$<,$(TOP_ECO_LEFS),$(CELL_GDS) $(LANE_ECO)/6_final.gds) $(call log,6_gds)


# Netlists of the placed levels
$(LANE)/3_place.v $(TOP)/3_place.v: build/%/3_place.v: build/%/3_place.odb scripts/write_netlist.tcl
	@echo '$(@D): netlist'
	@NETLIST_ODB=$< NETLIST=$@ $(run_layout) scripts/write_netlist.tcl $(call log,3_netlist)

# Netlists of the ECO revision, without fill
$(LANE_ECO)/6_final_logic.v $(TOP_ECO)/6_final_logic.v: build/%/6_final_logic.v: build/%/6_final.odb scripts/write_netlist.tcl
	@echo '$(@D): netlist'
	@NETLIST_ODB=$< NETLIST=$@ $(run_layout) scripts/write_netlist.tcl $(call log,7_netlist)

# Equivalence of the placed lane with its RTL
# The scan chains are compared held in function, and their outputs, which
# the RTL ties low, are left out.
NETLIST ?= $(LANE)/3_place.v
EQUIV_DIR ?= $(LANE)/equivalence

equivalence: $(NETLIST) $(LANE)/1_synth.v
	$(if $(filter soe_lane,$(LEVEL)),,$(error equivalence is proved for LEVEL=soe_lane only))
	@$(lane_env) RTL_FILES='$(LANE_RTL)' NETLIST=$(NETLIST) STAGES=$(LANE)/synth_stages CLOCKS=clk \
	  HOLD='scan_en=0' REMOVED_PORTS=scan_out EQUIV_DIR=$(EQUIV_DIR) $(prove_equivalence)

# Pictures of the placed and routed levels, from their DEF
# The picture is drawn large, so that cells show, and then scaled down.
images: doc/images/soe_lane_placed.png doc/images/soe_top_placed.png doc/images/soe_lane_routed.png \
  doc/images/soe_top_routed.png

draw = QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3000 $(OPENROAD) -no_init -exit flow/common/image.tcl

doc/images/soe_lane_placed.png: $(LANE)/3_place.def flow/common/image.tcl
	@mkdir -p $(@D)
	LEFS='$(LANE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(LANE)/reports/placed.png $(draw) > $(LANE)/logs/image.log 2>&1
	convert $(LANE)/reports/placed.png -resize 900x -colors 64 $@

doc/images/soe_lane_routed.png: $(LANE)/6_final.def flow/common/image.tcl
	@mkdir -p $(@D)
	LEFS='$(LANE_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(LANE)/reports/routed.png $(draw) > $(LANE)/logs/image_routed.log 2>&1
	convert $(LANE)/reports/routed.png -resize 900x -colors 64 $@

doc/images/soe_top_routed.png: $(TOP)/6_final.def flow/common/image.tcl
	@mkdir -p $(@D)
	LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(TOP)/reports/routed.png $(draw) > $(TOP)/logs/image_routed.log 2>&1
	convert $(TOP)/reports/routed.png -resize 900x -colors 64 $@

doc/images/soe_top_placed.png: $(TOP)/3_place.def flow/common/image.tcl
	@mkdir -p $(@D)
	LEFS='$(TOP_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$(TOP)/reports/placed.png $(draw) > $(TOP)/logs/image.log 2>&1
	convert $(TOP)/reports/placed.png -resize 900x -colors 64 $@

# Floorplan and scan targets of a placed level
FLOORPLAN_DEF ?= $(LEVEL_DIR)/3_place.def

check-floorplan: $(FLOORPLAN_DEF)
	LEVEL=$(LEVEL) DEF=$< LEFS='$(if $(filter soe_top,$(LEVEL)),$(TOP_LEFS),$(LANE_LEFS))' \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Function and early sign-off
# A run passes on SIGNOFF PASS, OPEN (all that fails is pending) and PARTIAL.
# Sign-off runs without the flow's exported settings, since the simulator's
# build would take LIBS for its link libraries.
comma := ,
run_signoff = mkdir -p build/signoff; \
  env -u LIBS -u DONT_USE -u PLATFORM_DIR -u THREADS taskset -c $(CPUS) signoff run $(1) -j $(THREADS) \
    --out build/signoff/$(2) 2>&1 | tee build/signoff/$(2).log; \
  tail -1 build/signoff/$(2).log | grep -q -E '^SIGNOFF (PASS|OPEN|PARTIAL) '

model-check:
	taskset -c $(CPUS) python3 -B model/test_model.py

# Unit tests of the lane's units, the lane and the top, one after another,
# each with its log under build/unit. They run without the flow's LIBS,
# which the simulator's build would take for its link libraries.
UNIT_TESTS := array_merge bitmap_unit type_convert lane top record_hold desc_latency run_overlap record_release

unit:
	@mkdir -p build/unit
	@failed=; for test in $(UNIT_TESTS); do \
	  if env -u LIBS taskset -c $(CPUS) tests/unit/$$test/run.sh > build/unit/$$test.log 2>&1; then \
	    echo "unit $$test: pass"; \
	  else \
	    echo "unit $$test: FAIL, see build/unit/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; test -z "$$failed"

# Mutants and coverage on request: make ci-function LEVEL=soe_top MUTANTS=1
function_checks := lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)$(if $(filter 1,$(COVERAGE)),$(comma)coverage)

ci-function:
	@$(call run_signoff,signoff/$(LEVEL).toml --only $(function_checks),$(LEVEL)_function)

# The lane is judged on its placed DEF. The top is judged on its DEF as it
# stands where one was placed, since its placement is too long to redo here,
# else on its synthesized netlist.
ifeq ($(LEVEL),soe_top)
early_input := $(or $(wildcard $(TOP)/3_place.def),$(TOP)/1_synth.v)
early_needs := $(filter %.v,$(early_input)) $(LANE)/soe_lane.lef
else
early_input := $(LEVEL_DIR)/3_place.def
early_needs := $(early_input)
endif

early: $(early_needs)
	@$(call run_signoff,signoff/$(LEVEL).toml --early $(early_input),$(LEVEL)_early)

clean:
	rm -rf $(LEVEL_DIR)

FORCE:

# Own checks: scan flush, four-state reset, targets, clocks
include scripts/checks.mk

# Handoff views of both levels and revisions
include scripts/handoff.mk
