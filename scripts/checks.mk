# The project's own checks, beside sign-off: make scan-flush LEVEL=soe_top

CHECK_DIR := build/checks
PYTHON ?= python3

.PHONY: scan-flush xreset targets clocks flat-timing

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
CLOCK_LANE_LIB ?= $(LANE)/soe_lane_slow.lib
clock_libs = $(SLOW_LIBS) $(SRAM_LIB) $(if $(filter soe_top,$(LEVEL)),$(CLOCK_LANE_LIB))

clocks:
	@mkdir -p $(CHECK_DIR)/$(LEVEL)
	LEVEL=$(LEVEL) DEF=$(CLOCK_DEF) SPEF='$(CLOCK_SPEF)' SDC=constraints/$(LEVEL)_func.sdc \
	  LEFS='$(check_lefs)' LIBS='$(clock_libs)' \
	  taskset -c $(CPUS) $(OPENROAD) -no_init -exit scripts/report_clocks.tcl | tee $(CHECK_DIR)/$(LEVEL)/clocks.log

# Flat timing across the hierarchy, from each level's sign-off layout and
# parasitics (make flat-timing once both levels have a sign-off run)
FLAT_TOP_DIR ?= build/signoff/soe_top
FLAT_LANE_DIR ?= build/signoff/soe_lane
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_EXTRA_SDC ?=
FLAT_LANES := u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5
flat_corner_setup = SS
flat_corner_hold = FF
flat_libs_setup = $(SLOW_LIBS) $(SRAM_LIB)
flat_libs_hold = $(FAST_LIBS) $(SRAM_LIB)

# $(call flat_session,MODE,CHECK)
define flat_session
	@MODE=$(1) CHECK=$(2) LANES='$(FLAT_LANES)' LIBS='$(flat_libs_$(2))' \
	  TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v LANE_NETLIST=$(FLAT_LANE_DIR)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$(flat_corner_$(2)).spef \
	  LANE_SPEF=$(FLAT_LANE_DIR)/parasitics/$(flat_corner_$(2)).spef \
	  EXTRA_SDC='$(FLAT_EXTRA_SDC)' REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
	  $(run_layout) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(flat timing|  worst|unannotated|drivers without)' $(FLAT_DIR)/$(1)_$(2).log; \
	  grep -q '^flat timing $(1) $(2): PASS$$' $(FLAT_DIR)/$(1)_$(2).log || { \
	    [ $$status -eq 0 ] && { tail -5 $(FLAT_DIR)/$(1)_$(2).log; echo 'flat timing $(1) $(2): FAIL (no verdict)'; }; \
	    echo $(1)_$(2) >> $(FLAT_DIR)/failed; }

endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/failed
	$(foreach mode,func shift,$(foreach check,setup hold,$(call flat_session,$(mode),$(check))))
	@if [ -e $(FLAT_DIR)/failed ]; then echo "flat timing: FAIL ($$(tr '\n' ' ' < $(FLAT_DIR)/failed))"; false; \
	  else echo 'flat timing: PASS'; fi

# Sign-off of every level from a clean checkout
# The levels are built to GDS, each is judged by the sign-off command (the
# lane first, since the top's levels check reads the lane's run), and then
# the project's own checks run. Each prints one verdict line, and the target
# fails unless every level says SIGNOFF PASS and every check passes.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs, after a
# change that moves the main figures.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
signoff_env = env -u LIBS -u DONT_USE -u PLATFORM_DIR -u THREADS

# $(call signoff_level,LEVEL)
define signoff_level
	@$(signoff_env) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || true; \
	  verdict=$$(tail -1 $(SIGNOFF_LOGS)/$(1).log); \
	  case "$$verdict" in SIGNOFF*) echo "$(1): $$verdict";; *) echo "$(1): SIGNOFF FAIL (no verdict, see $(SIGNOFF_LOGS)/$(1).log)";; esac \
	  | tee -a $(SIGNOFF_LOGS)/verdicts

endef

# $(call signoff_check,NAME,MAKE ARGUMENTS)
# NAME holds spaces, so its log name is quoted.
define signoff_check
	@$(MAKE) --no-print-directory $(2) > '$(SIGNOFF_LOGS)/$(1).log' 2>&1 \
	  && echo '$(1): PASS' | tee -a $(SIGNOFF_LOGS)/check_verdicts \
	  || echo '$(1): FAIL, see $(SIGNOFF_LOGS)/$(1).log' | tee -a $(SIGNOFF_LOGS)/check_verdicts

endef

# Both levels and their ECO revision to GDS and judged by the sign-off
# command, then the project's own checks on what they judged.
# signoff-checks alone repeats the checks.
.PHONY: signoff signoff-levels signoff-checks
.NOTPARALLEL: signoff
signoff: signoff-levels signoff-checks
	@echo 'sign-off verdicts:'
	@cat $(SIGNOFF_LOGS)/verdicts $(SIGNOFF_LOGS)/check_verdicts
	@! grep -v -h -E '(: SIGNOFF PASS |: PASS$$)' $(SIGNOFF_LOGS)/verdicts $(SIGNOFF_LOGS)/check_verdicts > /dev/null

signoff-levels:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/verdicts
	@$(MAKE) --no-print-directory lane top eco $(LANE)/3_place.v $(TOP)/3_place.v \
	  $(LANE_ECO)/6_final_logic.v $(TOP_ECO)/6_final_logic.v > $(SIGNOFF_LOGS)/build.log 2>&1 \
	  || { tail -30 $(SIGNOFF_LOGS)/build.log; echo 'build: FAIL'; false; }
	@echo 'build: both levels and their ECO revision to GDS'
	$(call signoff_level,soe_lane)
	$(call signoff_level,soe_top)
	$(call signoff_level,soe_lane_eco)
	$(call signoff_level,soe_top_eco)

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/check_verdicts
	$(call signoff_check,flat timing,flat-timing)
	$(foreach level,soe_lane soe_top,\
	  $(call signoff_check,$(level) floorplan,check-floorplan LEVEL=$(level))\
	  $(call signoff_check,$(level) targets,targets LEVEL=$(level) CHECK_DEF=build/$(level)/6_final.def)\
	  $(call signoff_check,$(level) clocks,clocks LEVEL=$(level) CLOCK_DEF=build/$(level)/6_final.def CLOCK_SPEF=build/$(level)/6_final.spef)\
	  $(call signoff_check,$(level) scan flush,scan-flush LEVEL=$(level)))
	$(call signoff_check,reset from unknown,xreset)
	$(call signoff_check,ECO flat timing,flat-timing FLAT_TOP_DIR=build/signoff/soe_top_eco \
	  FLAT_LANE_DIR=build/signoff/soe_lane_eco FLAT_EXTRA_SDC=$(ECO_SDC) FLAT_DIR=$(CHECK_DIR)/flat_eco)
	$(foreach level,soe_lane soe_top,\
	  $(call signoff_check,$(level) ECO targets,targets LEVEL=$(level) CHECK_DIR=$(CHECK_DIR)/eco \
	    CHECK_DEF=build/$(level)_eco/6_final.def)\
	  $(call signoff_check,$(level) ECO clocks,clocks LEVEL=$(level) CHECK_DIR=$(CHECK_DIR)/eco \
	    CLOCK_DEF=build/$(level)_eco/6_final.def CLOCK_SPEF=build/$(level)_eco/6_final.spef \
	    CLOCK_LANE_LIB=$(LANE_ECO)/soe_lane_slow.lib)\
	  $(call signoff_check,$(level) ECO scan flush,scan-flush LEVEL=$(level) CHECK_DIR=$(CHECK_DIR)/eco \
	    FLUSH_NETLIST=build/$(level)_eco/6_final_logic.v FLUSH_LANE_NETLIST=$(LANE_ECO)/6_final_logic.v))
