# The project's own checks, beside sign-off: make scan-flush LEVEL=soe_top

CHECK_DIR := build/checks
PYTHON ?= python3

.PHONY: scan-flush xreset targets clocks

# Cell behaviour from the kit's Liberty
# The reader leaves out the clock gate, whose model is in tb/models.
CELL_MODEL_LIBS = $(foreach vt,L R SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

$(CHECK_DIR)/cells/asap7_cells.v:
	@mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $(CELL_MODEL_LIBS); write_verilog -noattr $@' \
	  > $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; false; }

# Scan shift simulation
# Every chain is flushed at the 10 ns shift clock. The top takes the lane's
# placed netlist for each lane. The netlists come from the netlist target.
FLUSH_NETLIST ?= build/$(LEVEL)/3_place.v
FLUSH_LANE_NETLIST ?= build/soe_lane/3_place.v
FLUSH_WORK ?= $(CHECK_DIR)/$(LEVEL)/flush
FLUSH_CELLS ?= $(CHECK_DIR)/cells/asap7_cells.v
FLUSH_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
flush_soe_lane = --chains 4 --clocks clk
flush_soe_top = --chains 32 --clocks clk reg_clk --lane-netlist $(FLUSH_LANE_NETLIST)

scan-flush: $(FLUSH_NETLIST) $(if $(filter soe_top,$(LEVEL)),$(FLUSH_LANE_NETLIST)) $(FLUSH_CELLS)
	@mkdir -p $(FLUSH_WORK)
	taskset -c $(CPUS) $(PYTHON) scripts/scan_flush.py --netlist $(FLUSH_NETLIST) $(flush_$(LEVEL)) \
	  --cells $(FLUSH_CELLS) --models $(FLUSH_MODELS) \
	  --work $(FLUSH_WORK) --threads $(THREADS) | tee $(FLUSH_WORK)/scan_flush.log

# Reset from unknown registers, on RTL
# The testbench's closing line shows that it reached its checks.
TOP_RESET_LIST ?= tests/unit/top/top_reset_x.f
LANE_RESET_LIST ?= tests/unit/lane/lane_reset_x.f
XRESET_DIR ?= $(CHECK_DIR)/xreset

define reset_check
	$(call simulate_four_state,$(1),$(2)) > $(XRESET_DIR)/$(2).log 2>&1 || { cat $(XRESET_DIR)/$(2).log; false; }
	@grep -q '^reset check done' $(XRESET_DIR)/$(2).log || { cat $(XRESET_DIR)/$(2).log; echo '$(2): no result'; false; }
	@echo '$(2): pass'

endef

xreset:
	@mkdir -p $(XRESET_DIR)
	$(call reset_check,$(LANE_RESET_LIST),lane_reset_x)
	$(call reset_check,$(TOP_RESET_LIST),top_reset_x)

# Cell mix and channels of a placed or routed level
CHECK_DEF ?= build/$(LEVEL)/3_place.def
check_lefs = $(if $(filter soe_top,$(LEVEL)),$(TOP_LEFS),$(LANE_LEFS)) \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

targets:
	@mkdir -p $(CHECK_DIR)/$(LEVEL)
	LEVEL=$(LEVEL) DEF=$(CHECK_DEF) LEFS='$(check_lefs)' \
	  taskset -c $(CPUS) $(OPENROAD) -no_init -exit scripts/check_targets.tcl | tee $(CHECK_DIR)/$(LEVEL)/targets.log

# Clock skew and insertion delay, from a level with its clock tree
# (make clocks CLOCK_DEF=DEF, and CLOCK_SPEF=SPEF once routed)
CLOCK_DEF ?= build/$(LEVEL)/3_place.def
CLOCK_SPEF ?=
clock_libs = $(SLOW_LIBS) $(SRAM_LIB) $(if $(filter soe_top,$(LEVEL)),$(LANE)/soe_lane_slow.lib)

clocks:
	@mkdir -p $(CHECK_DIR)/$(LEVEL)
	LEVEL=$(LEVEL) DEF=$(CLOCK_DEF) SPEF='$(CLOCK_SPEF)' SDC=constraints/$(LEVEL)_func.sdc \
	  LEFS='$(check_lefs)' LIBS='$(clock_libs)' \
	  taskset -c $(CPUS) $(OPENROAD) -no_init -exit scripts/report_clocks.tcl | tee $(CHECK_DIR)/$(LEVEL)/clocks.log
