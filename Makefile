# Jericho-SCL build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/jericho_scl.v
NETLIST_SDC ?= $(SYNTH_DIR)/jericho_scl.sdc
FLOW_WORK ?= $(BUILD)/flow
STAMPS = $(FLOW_WORK)/stamps
RESULTS = $(FLOW_WORK)/results/asap7/jericho_scl/base
FINAL_DIR = $(BUILD)/final
ECO_DIR = $(BUILD)/eco
VIEWS_DIR = $(BUILD)/views
# Database and constraints that the views, their read-back and the own checks take; a release's ECO sets its own
VIEWS_SOURCE = $(ECO_DIR)
VIEWS_CONSTRAINTS = constraints
VIEWS_VARIANT = eco
RECORD_NAME = jericho_scl
PLACE_DIR = $(BUILD)/place

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/synth.mk
include tools/sim.mk

# The flow's own steps depend on one another's files, so they run one at a time even under make -j.
# Layout settings; the speed grade sets its own
FLOW_CONFIG ?= flow/config.mk
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(FLOW_WORK)) SCL_SDC_FILE=$(abspath $(NETLIST_SDC))
DB_TOOL = $(OPENROAD_EXE) -no_init -threads 8 -exit

.PHONY: all synth floorplan place cts route final eco views picture ci-flow clock-report excerpts \
  check-floorplan check-floorplan-selftest clean-flow FORCE
.DELETE_ON_ERROR:

all: final eco views picture blend blend-views blend-picture grade grade-views grade-picture lp lp-views lp-picture \
  revision revision-views revision-picture fix fix-views fix-picture 8bank 8bank-views 8bank-picture

synth: $(NETLIST) $(NETLIST_SDC)
$(NETLIST_SDC): $(NETLIST)

# Stage inputs, tracked by content
COMMON_INPUTS = tools/flow.mk $(sort flow/config.mk $(FLOW_CONFIG)) $(NETLIST_SDC)
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(NETLIST) $(NETLIST_SDC) flow/outline.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(FLOORPLAN_EXTRA_INPUTS)
PLACE_INPUTS = $(COMMON_INPUTS) $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl $(PLACE_EXTRA_INPUTS)
CTS_INPUTS = $(COMMON_INPUTS) $(RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl $(CTS_EXTRA_INPUTS)
ROUTE_INPUTS = $(COMMON_INPUTS) $(RESULTS)/4_cts.odb $(ROUTE_EXTRA_INPUTS)
FINAL_INPUTS = $(COMMON_INPUTS) $(RESULTS)/5_route.odb flow/layer_rc.tcl
ECO_INPUTS = $(COMMON_INPUTS) $(RESULTS)/6_final.odb flow/eco.tcl flow/layer_rc.tcl $(ECO_EXTRA_INPUTS)
VIEWS_INPUTS = $(COMMON_INPUTS) $(VIEWS_SOURCE)/jericho_scl.odb flow/views.tcl flow/layer_rc.tcl $(VIEWS_CONSTRAINTS)/*.sdc \
  flow/abstract_notch.py $(if $(VIEWS_EXTRACTION),flow/extract.tcl $(VIEWS_SOURCE)/jericho_scl.def)

# A stamp is rewritten only when the digest of its inputs changes
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/floorplan.sum: $(NETLIST) $(NETLIST_SDC) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS))
$(STAMPS)/eco.sum: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(ECO_INPUTS))
VIEWS_STAMP = $(STAMPS)/views.sum
$(VIEWS_STAMP): $(VIEWS_SOURCE)/jericho_scl.odb FORCE
	$(call stamp,$(VIEWS_INPUTS))

# Write the DEF beside each stage's database
define write_def
	ODB_FILE=$(1) DEF_FILE=$(basename $(1)).def $(DB_TOOL) flow/write_def.tcl
endef

# Floorplan: outline, pins, macros, taps, grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(NETLIST_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,$@)

# Placement, with the scan chains stitched after a first global placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place
	@mkdir -p $(PLACE_DIR)
	NETLIST_FILE=$(PLACE_DIR)/jericho_scl.v $(call write_def,$@)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(call write_def,$@)

# Global and detailed routing, then filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-route
	$(call write_def,$@)

# Final report and GDS merged with the macros, copied where sign-off reads them
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds
	$(call write_def,$(RESULTS)/6_final.odb)
	@mkdir -p $(FINAL_DIR)
	for kind in odb def v sdc spef gds; do cp $(RESULTS)/6_final.$$kind $(FINAL_DIR)/jericho_scl.$$kind; done

# Timing fixes on the routed database, with its own database and GDS
ECO_RESULTS = $(FLOW_WORK)/results/asap7/jericho_scl/eco
eco: $(ECO_DIR)/jericho_scl.gds
$(addprefix $(ECO_DIR)/jericho_scl.,odb def v sdc spef gds) &: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_DIR)
	ECO_INPUT=$(abspath $(RESULTS)/6_final.odb) ECO_SDC=$(abspath $(RESULTS)/6_final.sdc) \
	  $(ORFS) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl run
	$(ORFS) FLOW_VARIANT=eco do-gds
	for kind in odb def v sdc spef gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/jericho_scl.$$kind; done

# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDC for each mode
VIEWS_RUN = VIEWS_INPUT=$(abspath $(VIEWS_SOURCE)/jericho_scl.odb) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/views.tcl
# Release 1.0's views take the router's own extraction. From release 1.2 on, the views' parasitics are
# extracted from the final DEF as sign-off extracts them, because the router's extractor lumps the via
# resistances into the wire segments and gave the new source-product paths 15 ps less slack.
VIEWS_EXTRACTION ?=
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_128x64.lef)
VIEWS_PARASITICS = $(VIEWS_DIR)/jericho_scl.extracted.spef
VIEWS_EXTRACT = EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(VIEWS_SOURCE)/jericho_scl.def EXTRACT_SPEF=$(VIEWS_PARASITICS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(EXTRACT_EXE) -no_init -threads 4 -exit flow/extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 || { tail $(VIEWS_DIR)/extract.log; exit 1; }
views: $(VIEWS_DIR)/jericho_scl.lef
$(VIEWS_DIR)/jericho_scl.lef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	$(if $(VIEWS_EXTRACTION),$(VIEWS_EXTRACT))
	grep -v set_driving_cell $(VIEWS_SOURCE)/jericho_scl.sdc > $(VIEWS_DIR)/views.sdc
	for corner in slow fast; do \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/views.sdc) $(if $(VIEWS_EXTRACTION),VIEWS_PARASITICS=$(abspath $(VIEWS_PARASITICS))) \
	    $(VIEWS_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	for mode in func shift; do \
	  VIEWS_MODE=$$mode VIEWS_MODE_SDC=$(abspath $(VIEWS_CONSTRAINTS))/jericho_scl_$$mode.sdc \
	    $(VIEWS_RUN) CORNERS=slow RUN_LOG_NAME_STEM=views_$$mode run || exit 1; \
	done
	python3 flow/abstract_notch.py $(VIEWS_DIR)/jericho_scl.box.lef $(VIEWS_SOURCE)/jericho_scl.def $(VIEWS_DIR)/jericho_scl.lef
	cp $(VIEWS_SOURCE)/jericho_scl.gds $(VIEWS_DIR)/jericho_scl.gds

# Clock tree figures of the routed block at each corner, one corner a session
CHECK_DIR = $(BUILD)/check
clock-report: $(CHECK_DIR)/clock_slow.txt $(CHECK_DIR)/clock_fast.txt
$(CHECK_DIR)/clock_%.txt: $(VIEWS_DIR)/jericho_scl.lef scripts/clock_report.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_INPUT=$(abspath $(VIEWS_SOURCE)/jericho_scl.odb) CLOCK_REPORT_SPEF=$(abspath $(VIEWS_DIR)/jericho_scl.$*.spef) \
	  CLOCK_REPORT_SDC=$(abspath $(VIEWS_CONSTRAINTS)/jericho_scl_func.sdc) \
	  $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$* RUN_LOG_NAME_STEM=clock_$* RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl run \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^Clock report/,$$p' $@.log | grep -v "^\[" > $@
	@grep -q "^Clock tree clk:.*buffers" $@ || { echo "clock-report: no tree figures in $@.log"; exit 1; }
	@cat $@

# Read-back of the views as the top's integration reads them, into build/views/readback/
READBACK_DIR = $(VIEWS_DIR)/readback
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
STA_EXE ?= sta
READBACK_TOLERANCE_PS ?= 10
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
readback_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(SYNTH_MACRO_LIBS)
READBACK_LIBS_slow = $(call readback_libs,SS)
READBACK_LIBS_fast = $(call readback_libs,FF)

# Run one read-back step into NAME.log, keep its own lines in NAME.txt, and pass on its exit status
define readback
	@mkdir -p $(READBACK_DIR)
	@echo "views-check: $(1)"
	@$(2) > $(READBACK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -v "^Warning\|^\[INFO\|^\[WARNING$(if $(ROUTER_LOG_LINES),\|$(ROUTER_LOG_LINES))" $(READBACK_DIR)/$(1).log > $(READBACK_DIR)/$(1).txt; \
	  cat $(READBACK_DIR)/$(1).txt; exit $$status
endef

LEF_READBACK = READBACK_TECH_LEF=$(TECH_LEF) READBACK_DEF=$(VIEWS_SOURCE)/jericho_scl.def \
  $(OPENROAD_EXE) -no_init -threads 4 -exit scripts/readback_lef.tcl
GDS_READBACK = $(READBACK_PYTHON) scripts/readback_gds.py
LIB_READBACK = READBACK_SDC=$(VIEWS_DIR)/views.sdc READBACK_OUT=$(READBACK_DIR) READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) \
  READBACK_NETLIST=$(VIEWS_DIR)/jericho_scl.v
STA_READBACK = READBACK_NETLIST=$(VIEWS_DIR)/jericho_scl.v READBACK_RECORD=runs/signoff.csv READBACK_NAME=$(RECORD_NAME) \
  READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS)
STA_RUN = $(STA_EXE) -no_init -no_splash -threads 4 -exit

LIB_CHECKS = $(foreach corner,slow fast,views-check-lib-$(corner))
STA_CHECKS = $(foreach mode,func shift,$(foreach corner,slow fast,views-check-sta-$(mode)-$(corner)))
.PHONY: views-check views-check-lef views-check-gds views-check-lib views-check-sta views-check-selftest \
  $(LIB_CHECKS) $(STA_CHECKS)

views-check: views-check-lef views-check-gds views-check-lib views-check-sta
	@echo "views-check: PASS every view read back in line with the routed block and the sign-off record"

# Abstract: outline, pins, straps and the free notch, and the pin table of the integration notes
views-check-lef: $(VIEWS_DIR)/jericho_scl.lef
	$(call readback,lef,READBACK_LEF=$(VIEWS_DIR)/jericho_scl.lef $(LEF_READBACK))
	python3 scripts/pin_table.py $(VIEWS_DIR)/jericho_scl.lef --doc doc/integration.rst > $(READBACK_DIR)/pins.rst

# Layout: top cell, box, macro references and the cells without geometry
views-check-gds: $(VIEWS_DIR)/jericho_scl.lef
	$(call readback,gds,$(GDS_READBACK) $(VIEWS_DIR)/jericho_scl.gds $(VIEWS_SOURCE)/jericho_scl.def)

# Timing models against the routed block at the same corner
views-check-lib: $(LIB_CHECKS)
$(LIB_CHECKS): views-check-lib-%: $(VIEWS_DIR)/jericho_scl.lef
	$(call readback,lib_$*_block,READBACK_SIDE=block READBACK_CORNER=$* READBACK_LIBS="$(READBACK_LIBS_$*)" \
	  READBACK_SPEF=$(VIEWS_DIR)/jericho_scl.$*.spef $(LIB_READBACK) $(STA_RUN) scripts/readback_lib.tcl)
	$(call readback,lib_$*,READBACK_SIDE=model READBACK_CORNER=$* READBACK_LIB=$(VIEWS_DIR)/jericho_scl.$*.lib \
	  $(LIB_READBACK) $(STA_RUN) scripts/readback_lib.tcl)

# Worst setup at the slow corner and hold at the fast one in each mode, against the sign-off record.
# The record's setup slack is the functional mode's, so the shift mode need only stay above it.
views-check-sta: $(STA_CHECKS)
$(STA_CHECKS): views-check-sta-%: $(VIEWS_DIR)/jericho_scl.lef
	$(call readback,sta_$*,$(if $(filter shift-%,$*),READBACK_ABOVE_ONLY=1) READBACK_MODE=$(word 1,$(subst -, ,$*)) \
	  READBACK_CORNER=$(word 2,$(subst -, ,$*)) READBACK_LIBS="$(READBACK_LIBS_$(word 2,$(subst -, ,$*)))" \
	  READBACK_SPEF=$(VIEWS_DIR)/jericho_scl.$(word 2,$(subst -, ,$*)).spef \
	  READBACK_SDC=$(VIEWS_DIR)/jericho_scl.$(word 1,$(subst -, ,$*)).sdc $(STA_READBACK) $(STA_RUN) scripts/readback_sta.tcl)

# Each read-back must fail on a bad input: a LEF without a pin, a GDS without a bank, the fast model
# against the slow block, and the functional constraints with a core clock 10% or more short
CORE_PERIOD_PS ?= 1000
SELFTEST_PERIOD_PS ?= 900
SELFTEST_DIR = $(READBACK_DIR)/selftest
expect_failure = if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
	  echo "views-check-selftest: FAIL the $(2) read-back passed $(3)"; exit 1; \
	else grep -m3 "FAIL" $(SELFTEST_DIR)/$(2).log; echo "views-check-selftest: PASS the $(2) read-back rejected $(3)"; fi
views-check-selftest: views-check-lib-slow
	@mkdir -p $(SELFTEST_DIR)
	@sed '/^  PIN layer0_tvalid$$/,/^  END layer0_tvalid$$/d' $(VIEWS_DIR)/jericho_scl.lef > $(SELFTEST_DIR)/no_pin.lef
	@$(call expect_failure,READBACK_LEF=$(SELFTEST_DIR)/no_pin.lef $(LEF_READBACK),lef,a LEF without layer0_tvalid)
	@$(READBACK_PYTHON) -c "import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell('jericho_scl'); bank = layout.cell('fakeram_256x128').cell_index(); \
	  [instance.delete() for instance in list(top.each_inst()) if instance.cell_index == bank]; \
	  layout.write(sys.argv[2])" $(VIEWS_DIR)/jericho_scl.gds $(SELFTEST_DIR)/no_bank.gds
	@$(call expect_failure,$(GDS_READBACK) $(SELFTEST_DIR)/no_bank.gds $(VIEWS_SOURCE)/jericho_scl.def,gds,a GDS without its line banks)
	@cp $(READBACK_DIR)/lib_slow_block.tsv $(SELFTEST_DIR)/
	@$(call expect_failure,READBACK_SIDE=model READBACK_CORNER=slow READBACK_LIB=$(VIEWS_DIR)/jericho_scl.fast.lib \
	  $(LIB_READBACK) READBACK_OUT=$(SELFTEST_DIR) $(STA_RUN) scripts/readback_lib.tcl,lib,the fast model against the slow block)
	@sed 's/-name clk -period $(CORE_PERIOD_PS).0000/-name clk -period $(SELFTEST_PERIOD_PS).0000/' $(VIEWS_DIR)/jericho_scl.func.sdc \
	  > $(SELFTEST_DIR)/fast_clock.sdc
	@grep -q "period $(SELFTEST_PERIOD_PS).0000" $(SELFTEST_DIR)/fast_clock.sdc
	@$(call expect_failure,READBACK_MODE=func READBACK_CORNER=slow READBACK_LIBS="$(READBACK_LIBS_slow)" \
	  READBACK_SPEF=$(VIEWS_DIR)/jericho_scl.slow.spef READBACK_SDC=$(SELFTEST_DIR)/fast_clock.sdc $(STA_READBACK) \
	  $(STA_RUN) scripts/readback_sta.tcl,sta,a $(SELFTEST_PERIOD_PS) ps clock)

# Picture of the final layout
picture: doc/layout.png
doc/layout.png: $(BUILD)/jericho_scl.png
	cp $< $@
$(BUILD)/jericho_scl.png: $(ECO_DIR)/jericho_scl.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/jericho_scl.def PICTURE_FILE=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/picture.tcl

# Continuous integration: placement, then the floorplan and scan check
ci-flow: place check-floorplan

check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DEF=$(RESULTS)/3_place.def CHECK_CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(DB_TOOL) scripts/check_floorplan.tcl

# The check must fail once a west pin is moved to the north edge
check-floorplan-selftest: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/check
	python3 scripts/move_pin.py $(RESULTS)/3_place.def layer0_tvalid north $(BUILD)/check/pin_north.def
	@if CHECK_DEF=$(BUILD)/check/pin_north.def CHECK_CONFIG=flow/config.mk \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(DB_TOOL) scripts/check_floorplan.tcl; then \
	  echo "Self-test failed: the check passed a pin on the north edge"; exit 1; \
	else \
	  echo "Self-test passed: the check rejected a pin on the north edge"; \
	fi

clean-flow:
	rm -rf $(FLOW_WORK) $(PLACE_DIR) $(FINAL_DIR) $(ECO_DIR) $(VIEWS_DIR)

# Own checks of the targets that the sign-off command does not measure
SIGNOFF_CONFIG = signoff/jericho_scl.toml
CHECK_NETLIST ?= $(VIEWS_SOURCE)/jericho_scl.v
CHECK_SPEF ?= $(VIEWS_SOURCE)/jericho_scl.spef

.PHONY: hold-buffers-selftest model-test cases-check slvt slvt-selftest bank-slack bank-slack-selftest own-checks selftests \
  signoff ci ci-signoff ci-early

# Reference model self-test, with its planted faults, and the committed cases against a fresh generation
model-test:
	python3 model/test_model.py
	@if python3 model/test_model.py --fault filter > /dev/null; then echo "model-test: FAIL a planted fault passed"; exit 1; fi
	@echo "model-test: the planted filter fault fails as it must"

cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	@for run in $$(ls $(BUILD)/cases); do diff -r -q $(BUILD)/cases/$$run tests/cases/$$run || exit 1; done
	@echo "cases-check: the committed cases equal a fresh generation"

# SLVT share of the final netlist (at most 32% of cells), and its negative case
slvt:
	tclsh scripts/slvt_share.tcl $(CHECK_NETLIST) 32
slvt-selftest:
	@if tclsh scripts/slvt_share.tcl tests/cases/slvt_share/too_many_slvt.v 32; then \
	  echo "slvt-selftest: FAIL the check passed a netlist with 75% SLVT"; exit 1; \
	else echo "slvt-selftest: PASS the check rejected a netlist with 75% SLVT"; fi

# Worst setup slack of each bank's crossbar paths on the routed block, at the slow corner with the parasitics
# extracted for the hand-off views, and its negative case
BANK_SLACK_SPEF ?= $(VIEWS_DIR)/jericho_scl.slow.spef
BANK_SLACK = SCL_LIBS="$(SYNTH_LIBS)" SCL_NETLIST=$(CHECK_NETLIST) SCL_SPEF=$(BANK_SLACK_SPEF)
bank-slack: $(SYNTH_LIBS) $(VIEWS_DIR)/jericho_scl.lef
	@mkdir -p $(CHECK_DIR)
	@{ $(BANK_SLACK) SCL_SDC=$(VIEWS_CONSTRAINTS)/jericho_scl_func.sdc SCL_REPORTS=$(CHECK_DIR)/bank_slack \
	  $(OPENROAD_EXE) -no_init -exit scripts/bank_slack.tcl; echo $$? > $(CHECK_DIR)/bank_slack.status; } \
	  | tee $(CHECK_DIR)/bank_slack.log
	@test "$$(cat $(CHECK_DIR)/bank_slack.status)" = 0

# Short excerpts of the last whole run's reports, committed under runs/final
excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl --check $(CHECK_DIR) \
	  --logs $(FLOW_WORK)/logs/asap7/jericho_scl/base --out runs/final
bank-slack-selftest: $(SYNTH_LIBS) $(VIEWS_DIR)/jericho_scl.lef
	@if $(BANK_SLACK) SCL_SDC=tests/cases/bank_slack/tight_clock.sdc $(OPENROAD_EXE) -no_init -exit scripts/bank_slack.tcl \
	    > $(BUILD)/bank_slack_selftest.log 2>&1; then \
	  echo "bank-slack-selftest: FAIL the check passed a 300 ps clock"; exit 1; \
	else grep -m2 "FAIL" $(BUILD)/bank_slack_selftest.log; echo "bank-slack-selftest: PASS the check rejected a 300 ps clock"; fi

# Hold buffer census on its small case, and its rejection of a netlist it cannot parse
HOLD_CASES = tests/cases/hold_buffers
hold-buffers-selftest:
	@python3 scripts/hold_buffers.py $(HOLD_CASES)/chains.v > $(BUILD)/hold_buffers_selftest.log
	@grep -Eq '^line bank macro input +2 ' $(BUILD)/hold_buffers_selftest.log && grep -Eq '^scan hop +1 ' $(BUILD)/hold_buffers_selftest.log \
	  && grep -Eq '^scan_en tree +1 ' $(BUILD)/hold_buffers_selftest.log && grep -Eq '^other +1 ' $(BUILD)/hold_buffers_selftest.log \
	  || { echo "hold-buffers-selftest: FAIL the chains case was classed wrongly"; exit 1; }
	@if python3 scripts/hold_buffers.py $(HOLD_CASES)/broken.v > /dev/null 2>&1; then \
	  echo "hold-buffers-selftest: FAIL a netlist with a missing comma passed"; exit 1; fi
	@echo "hold-buffers-selftest: PASS the chains case is classed as built and the broken netlist fails"

selftests: model-test slvt-selftest hold-buffers-selftest xcheck-selftest check-floorplan-selftest bank-slack-selftest scan-shift-selftest release-checksums-selftest \
  views-check-selftest congestion-selftest

own-checks: check-floorplan slvt bank-slack netlist-workload scan-shift xcheck

# Full sign-off: every stage from the RTL to the GDS, release 1.0's timing ECO, the blend-mode ECO, the speed
# grade, releases 1.4, 1.5 and 1.6 and the eight-bank derivative, then their configurations and the own checks of
# each. Two whole runs go side by side at most, since three at once can exceed the machine's memory. Releases
# 1.0 and 1.2 are compared with their committed records; the others' figures are recorded.
signoff: all blend-frozen-check release-checksums-check
	$(MAKE) -j 2 signoff-release signoff-blend
	$(MAKE) -j 2 signoff-grade signoff-lp
	$(MAKE) -j 2 signoff-revision signoff-checks-release
	$(MAKE) -j 2 signoff-fix signoff-checks-revision
	$(MAKE) -j 2 signoff-8bank signoff-checks-fix
	$(MAKE) -k -j 4 signoff-checks-blend signoff-checks-grade signoff-checks-lp signoff-checks-8bank
	$(MAKE) excerpts blend-excerpts grade-excerpts lp-excerpts revision-excerpts fix-excerpts 8bank-excerpts

.PHONY: signoff-checks-release signoff-checks-blend signoff-checks-grade signoff-checks-lp
signoff-checks-release:
	$(MAKE) -k own-checks clock-report views-check
signoff-checks-blend:
	$(MAKE) -k blend-own-checks blend-clock-report blend-views-check congestion-compare blend-rerouted-nets
signoff-checks-grade:
	$(MAKE) -k grade-own-checks grade-clock-report grade-views-check
signoff-checks-lp:
	$(MAKE) -k lp-own-checks lp-clock-report lp-views-check

.PHONY: signoff-release signoff-blend signoff-grade signoff-grade-release signoff-blend-release blend-excerpts blend-picture
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j 7
signoff-blend:
	signoff run $(BLEND_CONFIG) -j 7
signoff-grade:
	signoff run $(GRADE_CONFIG) -j 7 --record

# The release bars on the speed grade's configuration, into a folder of its own
signoff-grade-release:
	signoff run $(GRADE_CONFIG) -j 14 --release --out $(BUILD)/signoff/jericho_scl_1100_release

# The release bars on the ECO's configuration, into a folder of its own
signoff-blend-release:
	signoff run $(BLEND_CONFIG) -j 6 --release --out $(BUILD)/signoff/jericho_scl_blend_release

# Continuous integration: the README's test command
ci: model-test cases-check ci-signoff synth slvt-selftest xcheck xcheck-selftest ci-flow check-floorplan-selftest \
  equiv-placed ci-early ci-blend ci-grade ci-lp ci-revision ci-fix ci-8bank

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j 4

# The placed netlist comes from the placement stage.
equiv-placed: $(RESULTS)/3_place.odb

ci-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early

# Release 1.1: the blend-mode ECO on release 1.0's routed database. The patches in eco/ apply to a copy of
# the RTL, the testbench and the model, which is renewed only when the content of its inputs changes.
BLEND_DIR = $(BUILD)/blend
BLEND_SRC = $(BLEND_DIR)/src
BLEND_PATCHES = eco/rtl.patch eco/constraints.patch eco/bench.patch
BLEND_SOURCES = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py constraints/*.sdc)) $(BLEND_PATCHES)
BLEND_LAYOUT = $(BLEND_DIR)/layout

include tools/blend.mk

.PHONY: blend-src
blend-src: $(BLEND_SRC)/inputs.sha256
$(BLEND_SRC)/inputs.sha256: FORCE
	@mkdir -p $(BLEND_DIR)
	@sha256sum $(BLEND_SOURCES) > $(BLEND_DIR)/src.sha256.new
	@if cmp -s $(BLEND_DIR)/src.sha256.new $@; then rm $(BLEND_DIR)/src.sha256.new; else \
	  echo "blend-src: applying $(BLEND_PATCHES) to a copy of rtl, constraints, tb and model"; \
	  rm -rf $(BLEND_SRC) && mkdir -p $(BLEND_SRC) && cp -r rtl constraints tb model $(BLEND_SRC)/ && \
	  for patch in $(BLEND_PATCHES); do patch -s -p1 -d $(BLEND_SRC) < $$patch || exit 1; done && \
	  mv $(BLEND_DIR)/src.sha256.new $@; fi

# Patch of the routed netlist: the changed registers' cones from the new netlist, by name and signature
BLEND_PATCH = $(BLEND_DIR)/patch.tcl
BLEND_PATCH_LIBS = $(filter-out %fakeram_256x128.lib %fakeregfile_128x64.lib,$(SYNTH_LIBS)) $(SYNTH_MACRO_LIBS)
BLEND_PATCH_INPUTS = $(BLEND_SYNTH_DIR)/jericho_scl.v $(ECO_DIR)/jericho_scl.v scripts/eco_patch.py
$(BLEND_DIR)/patch.sum: $(BLEND_SYNTH_DIR)/jericho_scl.v $(ECO_DIR)/jericho_scl.v FORCE
	$(call stamp,$(BLEND_PATCH_INPUTS))
$(BLEND_PATCH): $(BLEND_DIR)/patch.sum $(BLEND_SYNTH_LIBS)
	python3 scripts/eco_patch.py --old $(ECO_DIR)/jericho_scl.v --new $(BLEND_SYNTH_DIR)/jericho_scl.v \
	  --lib $(BLEND_PATCH_LIBS) --tcl $@.part --report $(BLEND_DIR)/patch.txt
	mv $@.part $@

# Placement of the change, with every unchanged cell locked, then routing, repair and fill
BLEND_RESULTS = $(FLOW_WORK)/results/asap7/jericho_scl/blend
BLEND_SDC = $(BLEND_SRC)/constraints/jericho_scl.sdc
BLEND_RUN = ECO_INPUT=$(abspath $(ECO_DIR)/jericho_scl.odb) ECO_SPEF=$(abspath $(ECO_DIR)/jericho_scl.spef) ECO_SDC=$(abspath $(BLEND_SDC)) \
  ECO_PATCH=$(abspath $(BLEND_PATCH)) $(ORFS) FLOW_VARIANT=blend
BLEND_PLACE_INPUTS = $(COMMON_INPUTS) $(ECO_DIR)/jericho_scl.odb $(ECO_DIR)/jericho_scl.spef $(BLEND_PATCH) $(BLEND_SDC) flow/eco_blend_place.tcl \
  flow/layer_rc.tcl
BLEND_ROUTE_INPUTS = $(COMMON_INPUTS) $(BLEND_RESULTS)/eco_place.odb flow/eco_blend_route.tcl flow/eco_guard.tcl tools/blend.mk \
  tools/eco_blend_repair.tcl

$(STAMPS)/blend_place.sum: $(BLEND_PATCH) $(BLEND_SRC)/inputs.sha256 FORCE
	$(call stamp,$(BLEND_PLACE_INPUTS))
$(STAMPS)/blend_route.sum: $(BLEND_RESULTS)/eco_place.odb FORCE
	$(call stamp,$(BLEND_ROUTE_INPUTS))

.PHONY: blend blend-patch blend-place blend-route
blend-patch: $(BLEND_PATCH)
blend-place: $(BLEND_RESULTS)/eco_place.odb
$(BLEND_RESULTS)/eco_place.odb: $(STAMPS)/blend_place.sum
	@mkdir -p $(BLEND_RESULTS)
	$(BLEND_RUN) RUN_LOG_NAME_STEM=eco_blend_place RUN_SCRIPT=$(CURDIR)/flow/eco_blend_place.tcl run

blend-route: $(BLEND_RESULTS)/6_final.odb
$(BLEND_RESULTS)/6_final.odb: $(STAMPS)/blend_route.sum
	$(BLEND_RUN) RUN_LOG_NAME_STEM=eco_blend_route RUN_SCRIPT=$(CURDIR)/flow/eco_blend_route.tcl run

# The ECO's database, DEF, netlist, constraints, parasitics and GDS, where its sign-off reads them
blend: $(BLEND_LAYOUT)/jericho_scl.gds
$(BLEND_LAYOUT)/jericho_scl.gds: $(BLEND_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=blend do-gds
	@mkdir -p $(BLEND_LAYOUT)
	for kind in odb def v sdc spef gds; do cp $(BLEND_RESULTS)/6_final.$$kind $(BLEND_LAYOUT)/jericho_scl.$$kind; done

# Views, read-back, clock report and own checks of the ECO's database, by the release's rules on the ECO's
# files, constraints, testbench and record
BLEND_CHECK_DIR = $(BLEND_DIR)/check
BLEND_SETTINGS = VIEWS_SOURCE=$(BLEND_LAYOUT) VIEWS_DIR=$(BLEND_DIR)/views VIEWS_STAMP=$(BLEND_DIR)/views.sum VIEWS_EXTRACTION=1 \
  VIEWS_CONSTRAINTS=$(BLEND_SRC)/constraints VIEWS_VARIANT=blend RECORD_NAME=jericho_scl_blend \
  CHECK_DIR=$(BLEND_CHECK_DIR) SIM_DIR=$(BLEND_DIR)/sim RTL_FILES="$(addprefix $(BLEND_SRC)/,$(RTL_FILES))" \
  BENCH_FILES="$(addprefix $(BLEND_SRC)/,$(BENCH_FILES) tb/clock_gate_check.sv)" FINAL_NETLIST=$(BLEND_LAYOUT)/jericho_scl.v \
  GATE_PROBE=$(BLEND_SRC)/tb/clock_gate_probe.sv SCAN_LOG=$(FLOW_WORK)/logs/asap7/jericho_scl/blend/eco_blend_route.log
BLEND_MAKE = $(MAKE) --no-print-directory $(BLEND_SETTINGS)

.PHONY: blend-views blend-views-check blend-clock-report blend-own-checks blend-selftests check-floorplan-blend
blend-views: blend blend-src
	$(BLEND_MAKE) views
blend-views-check: blend-views
	$(BLEND_MAKE) views-check
blend-clock-report: blend-views
	$(BLEND_MAKE) clock-report

# Floorplan and scan targets on the ECO's layout, SLVT share, crossbar slack per bank, the workload runs on
# the ECO's netlist (release 1.0's and the one with blend modes), scan shift and the four-state reset check
blend-own-checks: blend-views
	$(BLEND_MAKE) -k check-floorplan-blend slvt bank-slack scan-shift xcheck
	$(BLEND_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(BLEND_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(MAKE) --no-print-directory blend-gate-check blend-gate-check-netlists

# Clock gate check of the gate bench on the patched RTL, and on the patched synthesis and the ECO's netlist
.PHONY: blend-gate-check blend-gate-check-netlists
blend-gate-check: blend-src
	$(BLEND_MAKE) gate-check
blend-gate-check-netlists: blend-src
	$(BLEND_MAKE) gate-check GATE_RUNS=workload GATE_NAME=synth GATE_NETLIST=$(BLEND_SYNTH_DIR)/jericho_scl.v
	$(BLEND_MAKE) gate-check GATE_RUNS=workload GATE_NAME=layout GATE_NETLIST=$(BLEND_LAYOUT)/jericho_scl.v

check-floorplan-blend:
	CHECK_DEF=$(BLEND_LAYOUT)/jericho_scl.def CHECK_CONFIG=flow/config.mk \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(DB_TOOL) scripts/check_floorplan.tcl

# The release's self-tests of the own checks, on the ECO's files where a check reads them, and the routing
# stage's guard against moved release cells on the ECO's database with one cell moved
blend-selftests: blend-views
	$(BLEND_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest
	$(MAKE) --no-print-directory blend-guard-selftest

.PHONY: blend-guard-selftest
blend-guard-selftest: $(BLEND_LAYOUT)/jericho_scl.gds
	GUARD_DB=$(BLEND_LAYOUT)/jericho_scl.odb GUARD_PLACES=$(BLEND_RESULTS)/eco_release_places.txt \
	  $(DB_TOOL) scripts/eco_guard_selftest.tcl

# The ECO's model self-test with its planted faults, and every committed case, release 1.0's and the blend
# runs, against a fresh generation by the patched model
.PHONY: blend-model-test blend-cases-check blend-frozen-check ci-blend
blend-model-test: blend-src
	python3 $(BLEND_SRC)/model/test_model.py

blend-cases-check: blend-src
	@rm -rf $(BLEND_DIR)/cases && mkdir -p $(BLEND_DIR)/cases
	python3 $(BLEND_SRC)/model/gen_cases.py --out $(BLEND_DIR)/cases > /dev/null
	@for run in $$(ls $(BLEND_DIR)/cases); do diff -r -q $(BLEND_DIR)/cases/$$run tests/cases/$$run || exit 1; done
	@echo "blend-cases-check: the committed cases equal a fresh generation by the patched model"

# The committed [frozen] exceptions must be those of the patch that the ECO applies
blend-frozen-check: $(BLEND_PATCH)
	python3 scripts/blend_frozen.py --check $(BLEND_DIR)/patch.txt signoff/jericho_scl_blend.frozen.toml

# Continuous integration of the ECO: its configuration's lock, design and bench checks on the patched copy
BLEND_CONFIG = signoff/jericho_scl_blend.toml
ci-blend: blend-model-test blend-cases-check
	signoff run $(BLEND_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-blend -j 4

# Short excerpts of the ECO's last whole run into runs/final-blend. The ECO ran no full global route, so it
# has no congestion excerpt.
blend-excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_blend --check $(BLEND_CHECK_DIR) \
	  --logs $(FLOW_WORK)/logs/asap7/jericho_scl/blend --scan-log eco_blend_route.log --grt-log none --out runs/final-blend

# Placement picture of the ECO's database with its added cells marked
blend-picture: doc/layout_blend.png
doc/layout_blend.png: $(BLEND_DIR)/layout_blend.png
	cp $< $@
$(BLEND_DIR)/layout_blend.png: $(BLEND_LAYOUT)/jericho_scl.gds scripts/picture_eco.py
	$(READBACK_PYTHON) scripts/picture_eco.py $(ECO_DIR)/jericho_scl.def $(BLEND_LAYOUT)/jericho_scl.def $@ \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Rerouted nets of the ECO by class, from release 1.0's and the ECO's final DEF
.PHONY: blend-rerouted-nets
blend-rerouted-nets: $(BLEND_LAYOUT)/jericho_scl.gds
	python3 scripts/rerouted_nets.py $(ECO_DIR)/jericho_scl.def $(BLEND_LAYOUT)/jericho_scl.def \
	  --list $(BLEND_DIR)/rerouted_nets.tsv > $(BLEND_DIR)/rerouted_nets.txt
	@cat $(BLEND_DIR)/rerouted_nets.txt

# Congestion of each release's final database after a full global route by the routing stage's settings,
# into build/congestion/. The router reads a copy, and the input's checksum must not change.
CONGESTION_DIR = $(BUILD)/congestion
CONGESTION_LOGS = $(FLOW_WORK)/logs/asap7/jericho_scl
# Window: centre x and y and side in um, around the tightest area of release 1.0's global route
CONGESTION_WINDOW = 140.2 95.8 10
CONGESTION_SOURCE_jericho_scl = $(ECO_DIR)
CONGESTION_SOURCE_jericho_scl_blend = $(BLEND_LAYOUT)
CONGESTION_VARIANT_jericho_scl = eco
CONGESTION_VARIANT_jericho_scl_blend = blend
CONGESTION_LABELS = "release 1.0" "release 1.2"

.PHONY: congestion blend-congestion congestion-compare congestion-selftest
congestion: $(CONGESTION_DIR)/jericho_scl.txt
blend-congestion: $(CONGESTION_DIR)/jericho_scl_blend.txt

$(CONGESTION_DIR)/jericho_scl.txt: $(ECO_DIR)/jericho_scl.odb
$(CONGESTION_DIR)/jericho_scl_blend.txt: $(BLEND_LAYOUT)/jericho_scl.gds
$(CONGESTION_DIR)/%.txt: scripts/congestion.tcl scripts/congestion_report.py flow/config.mk tools/flow.mk
	@mkdir -p $(CONGESTION_DIR)/$*
	@echo "congestion: copying $(CONGESTION_SOURCE_$*)/jericho_scl.odb into $(CONGESTION_DIR)/$*"
	cd $(CONGESTION_SOURCE_$*) && sha256sum jericho_scl.odb jericho_scl.sdc > $(abspath $(CONGESTION_DIR))/$*/input.sha256
	rm -f $(CONGESTION_DIR)/$*/jericho_scl.odb $(CONGESTION_DIR)/$*/jericho_scl.sdc
	cp $(CONGESTION_SOURCE_$*)/jericho_scl.odb $(CONGESTION_SOURCE_$*)/jericho_scl.sdc $(CONGESTION_DIR)/$*/
	chmod a-w $(CONGESTION_DIR)/$*/jericho_scl.odb $(CONGESTION_DIR)/$*/jericho_scl.sdc
	CONGESTION_INPUT=$(abspath $(CONGESTION_DIR)/$*/jericho_scl.odb) CONGESTION_SDC=$(abspath $(CONGESTION_DIR)/$*/jericho_scl.sdc) \
	  CONGESTION_REPORT=$(abspath $(CONGESTION_DIR)/$*/congestion.rpt) CONGESTION_WINDOW="$(CONGESTION_WINDOW)" \
	  $(ORFS) FLOW_VARIANT=$(CONGESTION_VARIANT_$*) NUM_CORES=4 RUN_LOG_NAME_STEM=congestion \
	  RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl run > $(CONGESTION_DIR)/$*/run.log 2>&1 || { tail -20 $(CONGESTION_DIR)/$*/run.log; exit 1; }
	cd $(CONGESTION_SOURCE_$*) && sha256sum --check --quiet $(abspath $(CONGESTION_DIR))/$*/input.sha256
	cd $(CONGESTION_DIR)/$* && sha256sum --check --quiet input.sha256
	python3 scripts/congestion_report.py report $(CONGESTION_LOGS)/$(CONGESTION_VARIANT_$*)/congestion.log \
	  --input $(CONGESTION_SOURCE_$*)/jericho_scl.odb --checksums $(CONGESTION_DIR)/$*/input.sha256 \
	  --router-report $(CONGESTION_DIR)/$*/congestion.rpt \
	  --out $@ --json $(CONGESTION_DIR)/$*.json

# Both releases side by side
congestion-compare: $(CONGESTION_DIR)/jericho_scl.txt $(CONGESTION_DIR)/jericho_scl_blend.txt
	python3 scripts/congestion_report.py compare $(CONGESTION_DIR)/jericho_scl.json $(CONGESTION_DIR)/jericho_scl_blend.json \
	  --labels $(CONGESTION_LABELS) --out $(CONGESTION_DIR)/compare.txt

# The report must fail on a log without the M4 row of the router's table, and on one without the window
CONGESTION_SELFTEST = $(CONGESTION_DIR)/selftest
congestion-selftest: $(CONGESTION_DIR)/jericho_scl.txt
	@mkdir -p $(CONGESTION_SELFTEST)
	@sed '/^M4 /d' $(CONGESTION_LOGS)/eco/congestion.log > $(CONGESTION_SELFTEST)/no_layer.log
	@sed '/^Congestion window/d' $(CONGESTION_LOGS)/eco/congestion.log > $(CONGESTION_SELFTEST)/no_window.log
	@for case in no_layer no_window; do \
	  if python3 scripts/congestion_report.py report $(CONGESTION_SELFTEST)/$$case.log --out $(CONGESTION_SELFTEST)/$$case.txt \
	      > $(CONGESTION_SELFTEST)/$$case.out 2>&1; then \
	    echo "congestion-selftest: FAIL the report passed $$case.log"; exit 1; \
	  else grep "FAIL" $(CONGESTION_SELFTEST)/$$case.out; echo "congestion-selftest: PASS the report rejected $$case.log"; fi; \
	done

# Release 1.3: the 1.1 GHz speed grade of the blend-mode block, built again from the patched RTL at a 909 ps
# core clock in a build folder of its own. It takes release 1.2's patches and the grade's constraint patch,
# and runs this Makefile's own stages there with the grade's layout settings.
GRADE_BUILD = $(BUILD)/g1100
GRADE_SRC = $(GRADE_BUILD)/blend/src
GRADE_PATCHES = $(BLEND_PATCHES) eco/constraints_1100.patch
GRADE_CONFIG = signoff/jericho_scl_1100.toml
GRADE_CHECK_DIR = $(GRADE_BUILD)/check
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) BLEND_PATCHES="$(GRADE_PATCHES)" FLOW_CONFIG=flow/config_1100.mk \
  SYNTH_RTL="$(addprefix $(GRADE_SRC)/,$(SYNTH_RTL))" SYNTH_SDC=$(GRADE_SRC)/$(SYNTH_SDC) EQUIV_DIR=$(GRADE_BUILD)/equiv \
  VIEWS_EXTRACTION=1 VIEWS_CONSTRAINTS=$(GRADE_SRC)/constraints RECORD_NAME=jericho_scl_1100 SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  RTL_FILES="$(addprefix $(GRADE_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(GRADE_SRC)/,$(BENCH_FILES) tb/clock_gate_check.sv)" \
  SIM_PERIOD_NS=0.909 CORE_PERIOD_PS=909 SELFTEST_PERIOD_PS=800
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade grade-src grade-synth grade-place grade-cts grade-route grade-views
GRADE_FAULTS = $(patsubst tests/cases/faults/%,$(GRADE_BUILD)/faults/%,$(wildcard tests/cases/faults/blend_*.patch))
grade-src: $(GRADE_FAULTS)
	$(GRADE_MAKE) blend-src

# Release 1.2's planted faults, pointed at the grade's patched copy
$(GRADE_BUILD)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed 's|build/blend/src/|$(GRADE_SRC)/|g' $< > $@
grade-synth: grade-src
	$(GRADE_MAKE) synth
grade-place: grade-synth
	$(GRADE_MAKE) place
grade-cts: grade-synth
	$(GRADE_MAKE) cts
grade-route: grade-synth
	$(GRADE_MAKE) route
grade: grade-synth
	$(GRADE_MAKE) eco
grade-views: grade
	$(GRADE_MAKE) views

# Clock gate check of the gate bench on the grade's patched RTL with its bank owner half, and on its synthesis
# and final netlists with the gate half alone, since a flat netlist has no allocator for the owner check to bind to
GRADE_GATE_SETTINGS = BENCH_FILES="$(addprefix $(GRADE_SRC)/,$(BENCH_FILES) tb/clock_gate_check.sv)" \
  GATE_PROBE=$(GRADE_SRC)/tb/clock_gate_probe.sv
GRADE_OWNER_SETTINGS = BENCH_FILES="$(addprefix $(GRADE_SRC)/,$(BENCH_FILES) tb/clock_gate_check.sv tb/clock_gate_owner_check.sv)" \
  GATE_PROBE=$(GRADE_SRC)/tb/clock_gate_probe.sv GATE_CHECKS='"clock gate check" "clock gate owner check"'
.PHONY: grade-gate-check grade-gate-check-netlists
grade-gate-check: grade-src
	$(GRADE_MAKE) $(GRADE_OWNER_SETTINGS) gate-check
grade-gate-check-netlists: grade-src
	$(GRADE_MAKE) $(GRADE_GATE_SETTINGS) gate-check GATE_RUNS=workload GATE_NAME=synth GATE_NETLIST=$(GRADE_BUILD)/synth/jericho_scl.v
	$(GRADE_MAKE) $(GRADE_GATE_SETTINGS) gate-check GATE_RUNS=workload GATE_NAME=layout GATE_NETLIST=$(GRADE_BUILD)/eco/jericho_scl.v

# Own checks of the grade by the release's rules on its files: floorplan and scan targets on its placed
# database, SLVT share, crossbar slack per bank, the workload runs on its final netlist at 909 ps, scan shift,
# the four-state reset check and the clock gate check
.PHONY: grade-own-checks grade-selftests grade-clock-report grade-views-check
grade-own-checks: grade-views
	$(GRADE_MAKE) -k check-floorplan slvt bank-slack scan-shift xcheck
	$(GRADE_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(GRADE_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(MAKE) --no-print-directory grade-gate-check grade-gate-check-netlists
grade-selftests: grade-views
	$(GRADE_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest check-floorplan-selftest
grade-clock-report: grade-views
	$(GRADE_MAKE) clock-report
grade-views-check: grade-views
	$(GRADE_MAKE) views-check

# Short excerpts of the grade's last whole run into runs/final-1100
.PHONY: grade-excerpts
grade-excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_1100 --check $(GRADE_CHECK_DIR) \
	  --logs $(GRADE_BUILD)/flow/logs/asap7/jericho_scl/base --out runs/final-1100

# Continuous integration of the grade: its configuration's lock, design and bench checks on its patched copy
.PHONY: ci-grade
ci-grade: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-grade -j 4

# Placement picture of the grade's final layout
.PHONY: grade-picture
grade-picture: grade
	$(GRADE_MAKE) $(GRADE_BUILD)/jericho_scl.png
	cmp -s $(GRADE_BUILD)/jericho_scl.png doc/layout_1100.png || cp $(GRADE_BUILD)/jericho_scl.png doc/layout_1100.png

# Worst slack by path class on a stage's database of the speed grade: place, cts, route or eco (with its parasitics)
CLASSES_STAGE ?= place
GRADE_RESULTS = $(GRADE_BUILD)/flow/results/asap7/jericho_scl/base
CLASSES_DB_place = $(GRADE_RESULTS)/3_place
CLASSES_DB_cts = $(GRADE_RESULTS)/4_cts
CLASSES_DB_route = $(GRADE_RESULTS)/6_final
CLASSES_DB_eco = $(GRADE_BUILD)/eco/jericho_scl
.PHONY: grade-classes
grade-classes:
	@mkdir -p $(GRADE_BUILD)/check
	CLASSES_INPUT=$(abspath $(CLASSES_DB_$(CLASSES_STAGE)).odb) CLASSES_STAGE=$(CLASSES_STAGE) \
	  CLASSES_SDC=$(abspath $(GRADE_SRC)/constraints/jericho_scl_func.sdc) CLASSES_SPEF=$(abspath $(CLASSES_DB_$(CLASSES_STAGE)).spef) \
	  $(GRADE_MAKE) -s ORFS_RUN=1 classes-run > $(GRADE_BUILD)/check/classes_$(CLASSES_STAGE).log 2>&1 || \
	  { tail -20 $(GRADE_BUILD)/check/classes_$(CLASSES_STAGE).log; exit 1; }
	@grep "^class\|^Path classes" $(GRADE_BUILD)/check/classes_$(CLASSES_STAGE).log | tee $(GRADE_BUILD)/check/classes_$(CLASSES_STAGE).txt
.PHONY: classes-run
classes-run:
	$(ORFS) CORNERS="slow fast" NUM_CORES=4 RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/timing_classes.tcl run

# Own checks of release 1.4 by the release's rules on its files, and its spare cell cover
LP_LAYOUT = $(LP_BUILD)/eco
.PHONY: lp-own-checks lp-selftests lp-clock-report lp-views-check lp-excerpts lp-picture lp-spares lp-spares-selftest
lp-own-checks: lp-views
	$(LP_MAKE) -k check-floorplan slvt bank-slack scan-shift xcheck
	$(LP_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(LP_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(MAKE) --no-print-directory lp-gate-check lp-gate-check-netlists lp-spares
lp-selftests: lp-views
	$(LP_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest check-floorplan-selftest
	$(MAKE) --no-print-directory lp-spares-selftest
lp-clock-report: lp-views
	$(LP_MAKE) clock-report
lp-views-check: lp-views
	$(LP_MAKE) views-check

# Every logic cell of the final layout must have a spare group within the cover radius
SPARE_RADIUS_UM = 30
lp-spares: lp
	@mkdir -p $(LP_CHECK_DIR)
	python3 scripts/spare_cover.py $(LP_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --report $(LP_CHECK_DIR)/spares.txt

# The cover check must fail once the spare groups of the layout's densest quarter are taken out
lp-spares-selftest: lp
	@mkdir -p $(LP_CHECK_DIR)
	@if python3 scripts/spare_cover.py $(LP_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --drop-every 2 \
	    > $(LP_CHECK_DIR)/spares_selftest.log 2>&1; then \
	  echo "lp-spares-selftest: FAIL the check passed a layout with every second spare group removed"; exit 1; \
	else grep -m2 "FAIL" $(LP_CHECK_DIR)/spares_selftest.log; \
	  echo "lp-spares-selftest: PASS the check rejected a layout with every second spare group removed"; fi

# Short excerpts of release 1.4's last whole run into runs/final-lp
lp-excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_lp --check $(LP_CHECK_DIR) \
	  --logs $(LP_BUILD)/flow/logs/asap7/jericho_scl/base --out runs/final-lp
	{ echo "# Generated by make lp-spares (scripts/spare_cover.py) from the final DEF"; cat $(LP_CHECK_DIR)/spares.txt; } \
	  > runs/final-lp/spares.txt

# Placement picture of release 1.4's final layout, spare cells marked: the marking script shows what the
# final DEF has and a start DEF lacks, so the start is the final DEF without its spare cells
lp-picture: lp scripts/picture_eco.py
	grep -v '^ *- spare_[0-9]*_' $(LP_LAYOUT)/jericho_scl.def > $(LP_BUILD)/no_spares.def
	$(READBACK_PYTHON) scripts/picture_eco.py $(LP_BUILD)/no_spares.def $(LP_LAYOUT)/jericho_scl.def $(LP_BUILD)/jericho_scl.png \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	cmp -s $(LP_BUILD)/jericho_scl.png doc/layout_lp.png || cp $(LP_BUILD)/jericho_scl.png doc/layout_lp.png

# A second layout of the same netlist with another placement and routing seed on four threads, in build/lp-alt
LP_ALT_SETTINGS = $(LP_SETTINGS) BUILD=$(BUILD)/lp-alt SYNTH_DIR=$(LP_BUILD)/synth FLOW_CONFIG=flow/config_lp_alt.mk \
  PLACE_EXTRA_INPUTS="$(LP_PLACE_INPUTS) tools/placement_seed.mk"
.PHONY: lp-alt
lp-alt: lp-synth
	$(MAKE) --no-print-directory $(LP_ALT_SETTINGS) eco

# Continuous integration of release 1.4: its configuration's lock, design and bench checks on its patched copy
.PHONY: ci-lp signoff-lp signoff-lp-release
ci-lp: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-lp -j 4
signoff-lp:
	signoff run $(LP_CONFIG) -j 7 --record
signoff-lp-release:
	signoff run $(LP_CONFIG) -j 14 --release --out $(BUILD)/signoff/jericho_scl_lp_release

# Worst slack by path class on a stage's database of release 1.4: place, cts, route or eco (with its parasitics)
LP_RESULTS = $(LP_BUILD)/flow/results/asap7/jericho_scl/base
LP_CLASSES_DB_place = $(LP_RESULTS)/3_place
LP_CLASSES_DB_cts = $(LP_RESULTS)/4_cts
LP_CLASSES_DB_route = $(LP_RESULTS)/6_final
LP_CLASSES_DB_eco = $(LP_LAYOUT)/jericho_scl
.PHONY: lp-classes
lp-classes:
	@mkdir -p $(LP_CHECK_DIR)
	CLASSES_INPUT=$(abspath $(LP_CLASSES_DB_$(CLASSES_STAGE)).odb) CLASSES_STAGE=$(CLASSES_STAGE) \
	  CLASSES_SDC=$(abspath $(LP_SRC)/constraints/jericho_scl_func.sdc) CLASSES_SPEF=$(abspath $(LP_CLASSES_DB_$(CLASSES_STAGE)).spef) \
	  $(LP_MAKE) -s ORFS_RUN=1 classes-run > $(LP_CHECK_DIR)/classes_$(CLASSES_STAGE).log 2>&1 || \
	  { tail -20 $(LP_CHECK_DIR)/classes_$(CLASSES_STAGE).log; exit 1; }
	@grep "^class\|^Path classes" $(LP_CHECK_DIR)/classes_$(CLASSES_STAGE).log | tee $(LP_CHECK_DIR)/classes_$(CLASSES_STAGE).txt

# Checksums of each release's final DEF, netlist and parasitics, committed in runs/release_checksums.txt, so
# that a later build can show that it still makes every release byte for byte
RELEASE_FILES = eco/jericho_scl.def eco/jericho_scl.v eco/jericho_scl.spef blend/layout/jericho_scl.def \
  blend/layout/jericho_scl.v blend/layout/jericho_scl.spef g1100/eco/jericho_scl.def g1100/eco/jericho_scl.v \
  g1100/eco/jericho_scl.spef lp/eco/jericho_scl.def lp/eco/jericho_scl.v lp/eco/jericho_scl.spef \
  revision/layout/jericho_scl.def revision/layout/jericho_scl.v revision/layout/jericho_scl.spef \
  fix/eco/jericho_scl.def fix/eco/jericho_scl.v fix/eco/jericho_scl.spef
RELEASE_CHECKSUMS = $(CURDIR)/runs/release_checksums.txt
.PHONY: release-checksums release-checksums-check release-checksums-selftest
release-checksums:
	@echo "# Generated by make release-checksums from a clean build; make release-checksums-check compares a build" \
	  > $(RELEASE_CHECKSUMS)
	cd $(BUILD) && sha256sum $(RELEASE_FILES) >> $(RELEASE_CHECKSUMS)
release-checksums-check:
	@echo "release-checksums: comparing $(words $(RELEASE_FILES)) release files with runs/release_checksums.txt"
	@test "$$(grep -vc '^#' $(RELEASE_CHECKSUMS))" = $(words $(RELEASE_FILES))
	cd $(BUILD) && grep -v '^#' $(RELEASE_CHECKSUMS) | sha256sum --check --strict

# The comparison must fail once one checksum differs
release-checksums-selftest:
	@mkdir -p $(BUILD)/check
	@awk 'NR == 2 {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2)} {print}' $(RELEASE_CHECKSUMS) \
	  > $(BUILD)/check/bad_checksums.txt
	@if $(MAKE) --no-print-directory RELEASE_CHECKSUMS=$(abspath $(BUILD)/check/bad_checksums.txt) release-checksums-check \
	    > $(BUILD)/check/bad_checksums.log 2>&1; then \
	  echo "release-checksums-selftest: FAIL the comparison passed a wrong checksum"; exit 1; \
	else grep -m1 "FAILED" $(BUILD)/check/bad_checksums.log; \
	  echo "release-checksums-selftest: PASS the comparison rejected a wrong checksum"; fi

# Release 1.4: power and area recovery of the 1.0 GHz blend-mode block, built again from release 1.2's RTL with
# the macros' clocks gated by access, on release 1.2's outline and pins, in a build folder of its own with its
# own layout settings and spare cells
LP_BUILD = $(BUILD)/lp
LP_SRC = $(LP_BUILD)/blend/src
LP_PATCHES = $(BLEND_PATCHES) eco/rtl_lp.patch
LP_CONFIG = signoff/jericho_scl_lp.toml
LP_CHECK_DIR = $(LP_BUILD)/check
LP_BENCH = $(BENCH_FILES) tb/clock_gate_check.sv
LP_SETTINGS = BUILD=$(LP_BUILD) BLEND_PATCHES="$(LP_PATCHES)" FLOW_CONFIG=flow/config_lp.mk \
  SYNTH_RTL="$(addprefix $(LP_SRC)/,$(SYNTH_RTL))" SYNTH_SDC=$(LP_SRC)/$(SYNTH_SDC) EQUIV_DIR=$(LP_BUILD)/equiv \
  VIEWS_EXTRACTION=1 VIEWS_CONSTRAINTS=$(LP_SRC)/constraints RECORD_NAME=jericho_scl_lp SIGNOFF_CONFIG=$(LP_CONFIG) \
  RTL_FILES="$(addprefix $(LP_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(LP_SRC)/,$(LP_BENCH))" \
  PLACE_EXTRA_INPUTS="$(LP_PLACE_INPUTS)" CTS_EXTRA_INPUTS="$(LP_CTS_INPUTS)"
LP_MAKE = $(MAKE) --no-print-directory $(LP_SETTINGS)
LP_PLACE_INPUTS = flow/spares.tcl
LP_CTS_INPUTS = flow/cts_pre_lp.tcl flow/cts_post_lp.tcl

.PHONY: lp lp-src lp-synth lp-place lp-cts lp-route lp-views
LP_FAULTS = $(patsubst tests/cases/faults/%,$(LP_BUILD)/faults/%,$(wildcard tests/cases/faults/blend_*.patch tests/cases/faults/lp_*.patch))
lp-src: $(LP_FAULTS)
	$(LP_MAKE) blend-src

# Planted faults, pointed at the patched copy of this build
$(LP_BUILD)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed 's|build/blend/src/|$(LP_SRC)/|g' $< > $@
lp-synth: lp-src
	$(LP_MAKE) synth
lp-place: lp-synth
	$(LP_MAKE) place
lp-cts: lp-synth
	$(LP_MAKE) cts
lp-route: lp-synth
	$(LP_MAKE) route
lp: lp-synth
	$(LP_MAKE) eco
lp-views: lp
	$(LP_MAKE) views

# Clock gate checks of release 1.4's gate bench: the released gate check, the bank owner check and the macro
# access check on the patched RTL, and the gate and access checks alone on its synthesis and final netlists,
# since a flat netlist has no allocator for the owner check to bind to
LP_GATE_FILES = tb/clock_gate_check.sv tb/clock_gate_access_check.sv
LP_GATE_SETTINGS = BENCH_FILES="$(addprefix $(LP_SRC)/,$(BENCH_FILES) $(LP_GATE_FILES))" \
  GATE_PROBE=$(LP_SRC)/tb/clock_gate_probe.sv GATE_CHECKS='"clock gate check" "clock gate access check"'
LP_OWNER_SETTINGS = BENCH_FILES="$(addprefix $(LP_SRC)/,$(BENCH_FILES) $(LP_GATE_FILES) tb/clock_gate_owner_check.sv)" \
  GATE_PROBE=$(LP_SRC)/tb/clock_gate_probe.sv \
  GATE_CHECKS='"clock gate check" "clock gate owner check" "clock gate access check"'
# The gate bench's runs, with the APB domain reset alone for the coefficient macro's write gate, unless
# GATE_RUNS is given on the command line
LP_GATE_RUNS ?= workload drain core_reset,blend_core_reset sync,blend_commit apb_reset,blend_apb_reset
.PHONY: lp-gate-check lp-gate-check-netlists
lp-gate-check: lp-src
	$(LP_MAKE) $(LP_OWNER_SETTINGS) gate-check \
	  GATE_RUNS="$(if $(filter command line,$(origin GATE_RUNS)),$(GATE_RUNS),$(LP_GATE_RUNS))"
lp-gate-check-netlists: lp-src
	$(LP_MAKE) $(LP_GATE_SETTINGS) gate-check GATE_RUNS=workload GATE_NAME=synth GATE_NETLIST=$(LP_BUILD)/synth/jericho_scl.v
	$(LP_MAKE) $(LP_GATE_SETTINGS) gate-check GATE_RUNS=workload GATE_NAME=layout GATE_NETLIST=$(LP_BUILD)/eco/jericho_scl.v

# Release 1.5: a read-only revision register, made by a metal-only change on release 1.4's final routed
# database with its spare cells. The copy of the sources takes release 1.4's patches and the revision's RTL and
# testbench patches; its synthesis is the reference for equivalence and is not placed.
REV_BUILD = $(BUILD)/revision
REV_SRC = $(REV_BUILD)/blend/src
REV_PATCHES = $(LP_PATCHES) eco/rtl_revision.patch eco/bench_revision.patch
REV_CONFIG = signoff/jericho_scl_revision.toml
REV_CHECK_DIR = $(REV_BUILD)/check
REV_SETTINGS = BUILD=$(REV_BUILD) BLEND_PATCHES="$(REV_PATCHES)" FLOW_CONFIG=flow/config_lp.mk \
  SYNTH_RTL="$(addprefix $(REV_SRC)/,$(SYNTH_RTL))" SYNTH_SDC=$(REV_SRC)/$(SYNTH_SDC) EQUIV_DIR=$(REV_BUILD)/equiv \
  VIEWS_EXTRACTION=1 VIEWS_CONSTRAINTS=$(REV_SRC)/constraints RECORD_NAME=jericho_scl_revision \
  SIGNOFF_CONFIG=$(REV_CONFIG) RTL_FILES="$(addprefix $(REV_SRC)/,$(RTL_FILES))" \
  BENCH_FILES="$(addprefix $(REV_SRC)/,$(LP_BENCH))" REV_START=$(LP_LAYOUT) VIEWS_SOURCE=$(REV_BUILD)/layout \
  VIEWS_VARIANT=views FINAL_NETLIST=$(REV_BUILD)/layout/jericho_scl.v \
  SCAN_LOG=$(LP_BUILD)/flow/logs/asap7/jericho_scl/base/3_1_place_gp_skip_io.log
REV_MAKE = $(MAKE) --no-print-directory $(REV_SETTINGS)
REV_FAULTS = $(patsubst tests/cases/faults/%,$(REV_BUILD)/faults/%,$(wildcard tests/cases/faults/blend_*.patch \
  tests/cases/faults/lp_*.patch tests/cases/faults/rev_*.patch))

.PHONY: revision-src revision-synth
revision-src: $(REV_FAULTS)
	$(REV_MAKE) blend-src

# Planted faults, pointed at the patched copy of this build
$(REV_BUILD)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed 's|build/blend/src/|$(REV_SRC)/|g' $< > $@
revision-synth: revision-src
	$(REV_MAKE) synth

# The metal-only change on release 1.4's final database, a database after each step: the cells are rewired,
# the changed nets are routed alone with every other wire fixed, and their wiring is copied into the
# rewired DEF, whose other lines stay as they were
REV_RESULTS = $(FLOW_WORK)/results/asap7/jericho_scl/revision
REV_LAYOUT = $(BUILD)/layout
REV_TOOL = $(OPENROAD_EXE) -no_init -threads 4 -exit
REV_LEFS = REVISION_LEFS="$(LAYOUT_LEFS)"

$(STAMPS)/revision_edit.sum: FORCE
	$(call stamp,$(REV_START)/jericho_scl.odb flow/revision_edit.tcl)
$(REV_RESULTS)/1_edit.odb $(REV_RESULTS)/1_edit.def $(REV_RESULTS)/nets.txt &: $(STAMPS)/revision_edit.sum
	@mkdir -p $(REV_RESULTS)
	REVISION_INPUT=$(REV_START)/jericho_scl.odb REVISION_NETS=$(REV_RESULTS)/nets.txt \
	  REVISION_EDIT_ODB=$(REV_RESULTS)/1_edit.odb REVISION_EDIT_DEF=$(REV_RESULTS)/1_edit.def \
	  $(REV_TOOL) flow/revision_edit.tcl > $(REV_RESULTS)/1_edit.log 2>&1 || { tail $(REV_RESULTS)/1_edit.log; exit 1; }
	@grep "^revision:" $(REV_RESULTS)/1_edit.log | tail -1

$(STAMPS)/revision_route.sum: $(REV_RESULTS)/1_edit.def FORCE
	$(call stamp,$(REV_RESULTS)/1_edit.def $(REV_RESULTS)/nets.txt flow/revision_route.tcl scripts/revision_splice.py)
$(REV_RESULTS)/2_route.def: $(STAMPS)/revision_route.sum
	$(REV_LEFS) REVISION_EDIT_DEF=$(REV_RESULTS)/1_edit.def REVISION_NETS=$(REV_RESULTS)/nets.txt \
	  REVISION_ROUTE_DEF=$(REV_RESULTS)/2_scratch.def \
	  $(REV_TOOL) flow/revision_route.tcl > $(REV_RESULTS)/2_route.log 2>&1 || { tail $(REV_RESULTS)/2_route.log; exit 1; }
	python3 scripts/revision_splice.py --edit $(REV_RESULTS)/1_edit.def --routed $(REV_RESULTS)/2_scratch.def \
	  --nets $(REV_RESULTS)/nets.txt --out $@ > $(REV_RESULTS)/splice.log || { cat $(REV_RESULTS)/splice.log; exit 1; }
	@tail -1 $(REV_RESULTS)/splice.log

$(STAMPS)/revision_final.sum: $(REV_RESULTS)/2_route.def FORCE
	$(call stamp,$(REV_RESULTS)/2_route.def $(REV_START)/jericho_scl.sdc flow/revision_final.tcl flow/layer_rc.tcl)
$(addprefix $(REV_LAYOUT)/jericho_scl.,odb def v sdc spef gds) &: $(STAMPS)/revision_final.sum
	@mkdir -p $(REV_LAYOUT)
	cp $(REV_RESULTS)/2_route.def $(REV_RESULTS)/6_final.def
	cp $(REV_START)/jericho_scl.sdc $(REV_RESULTS)/6_final.sdc
	$(REV_LEFS) REVISION_DEF=$(REV_RESULTS)/6_final.def REVISION_ODB=$(REV_RESULTS)/6_final.odb \
	  REVISION_VERILOG=$(REV_RESULTS)/6_final.v REVISION_SPEF=$(REV_RESULTS)/6_final.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(REV_TOOL) flow/revision_final.tcl > $(REV_RESULTS)/6_final.log 2>&1 || { tail $(REV_RESULTS)/6_final.log; exit 1; }
	@mkdir -p $(FLOW_WORK)/logs/asap7/jericho_scl/revision
	$(ORFS) FLOW_VARIANT=revision do-gds
	for kind in odb def v sdc spef gds; do cp $(REV_RESULTS)/6_final.$$kind $(REV_LAYOUT)/jericho_scl.$$kind; done

.PHONY: revision revision-layout
revision-layout: $(REV_LAYOUT)/jericho_scl.gds
revision: revision-synth lp
	$(REV_MAKE) revision-layout

# Tap points of the revision register in release 1.4's final netlist, and a run on word 6, whose register
# reads non-zero, that must fail the check of the old next states
REV_TAPS = python3 scripts/revision_taps.py --netlist $(LP_LAYOUT)/jericho_scl.v --def $(LP_LAYOUT)/jericho_scl.def \
  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM
.PHONY: revision-taps revision-taps-selftest
revision-taps: lp
	@mkdir -p $(REV_CHECK_DIR)
	$(REV_TAPS) > $(REV_CHECK_DIR)/taps.txt || { cat $(REV_CHECK_DIR)/taps.txt; exit 1; }
	@cat $(REV_CHECK_DIR)/taps.txt
revision-taps-selftest: lp
	@mkdir -p $(REV_CHECK_DIR)
	@if $(REV_TAPS) --word 6 --seeds 3 > $(REV_CHECK_DIR)/taps_selftest.txt; then \
	  echo "revision-taps-selftest: FAIL, word 6 passed the check"; exit 1; fi
	@grep -q "FAIL" $(REV_CHECK_DIR)/taps_selftest.txt && echo "revision-taps-selftest: pass, word 6 fails the check"

# Setup and hold of the revision register's new paths, one corner a session, on the new layout's parasitics
REV_PATHS_DIR = $(REV_BUILD)/check
.PHONY: revision-paths
revision-paths: revision-views
	@mkdir -p $(REV_PATHS_DIR)
	for corner in slow fast; do \
	  PATHS_INPUT=$(abspath $(REV_BUILD)/layout/jericho_scl.odb) \
	    PATHS_SPEF=$(abspath $(REV_BUILD)/views/jericho_scl.extracted.spef) \
	    PATHS_SDC_DIR=$(abspath $(REV_SRC)/constraints) \
	    $(REV_MAKE) -s ORFS_RUN=1 revision-paths-run CORNERS=$$corner > $(REV_PATHS_DIR)/paths_$$corner.log 2>&1 || \
	    { tail -20 $(REV_PATHS_DIR)/paths_$$corner.log; exit 1; }; \
	done
	grep -h "^Revision paths:" $(REV_PATHS_DIR)/paths_slow.log $(REV_PATHS_DIR)/paths_fast.log > $(REV_PATHS_DIR)/paths.txt
	@test $$(grep -c "through" $(REV_PATHS_DIR)/paths.txt) = 40 || { echo "revision-paths: expected 40 path lines"; exit 1; }
	@cat $(REV_PATHS_DIR)/paths.txt
revision-paths-run:
	$(ORFS) FLOW_VARIANT=revision RUN_LOG_NAME_STEM=paths_$(CORNERS) RUN_SCRIPT=$(CURDIR)/scripts/revision_paths.tcl run

# Release 1.5's gate bench: release 1.4's clock gate, owner and access checks on the revision's patched copy,
# for the planted faults that its configuration runs through this target
.PHONY: revision-gate-check
revision-gate-check: revision-src
	$(REV_MAKE) BENCH_FILES="$(addprefix $(REV_SRC)/,$(BENCH_FILES) $(LP_GATE_FILES) tb/clock_gate_owner_check.sv)" \
	  GATE_PROBE=$(REV_SRC)/tb/clock_gate_probe.sv \
	  GATE_CHECKS='"clock gate check" "clock gate owner check" "clock gate access check"' gate-check \
	  GATE_RUNS="$(if $(filter command line,$(origin GATE_RUNS)),$(GATE_RUNS),$(LP_GATE_RUNS))"

# Four-state runs of release 1.5's main testbench: the runs of its design file on the revision's RTL, and
# the same testbench on release 1.4's RTL and on a final netlist of release 1.4 (LP_RECORD_NETLIST), where
# +revision=0 expects the unmapped offset's 0 in place of REVISION
REV_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace('+test=', '') for run in \
  json.load(open('eco/design_revision.json'))['bench']['plusargs']))")
LP_RECORD_BUILD = $(BUILD)/lp-record
LP_RECORD_SRC = $(LP_RECORD_BUILD)/blend/src
LP_RECORD_NETLIST ?= $(LP_BUILD)/eco/jericho_scl.v
LP_RECORD_PLUSARGS ?= +revision=0
LP_RECORD_SETTINGS = BUILD=$(LP_RECORD_BUILD) SIM_DIR=$(LP_RECORD_BUILD)/sim BENCH_PLUSARGS="$(LP_RECORD_PLUSARGS)" \
  RTL_FILES="$(addprefix $(LP_RECORD_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(LP_RECORD_SRC)/,$(LP_BENCH))"

.PHONY: revision-bench-x revision-netlist-x lp-record-src lp-record-bench-x lp-record-netlist-x
revision-bench-x: revision-src
	$(REV_MAKE) SIM_DIR=$(REV_BUILD)/sim bench-runs BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(REV_BENCH_RUNS))"
revision-netlist-x: revision
	$(REV_MAKE) SIM_DIR=$(REV_BUILD)/sim bench-runs BENCH_NAME=netlist BENCH_NETLIST=$(REV_BUILD)/layout/jericho_scl.v \
	  BENCH_THREADS=4 BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(REV_BENCH_RUNS))"
lp-record-src:
	$(MAKE) --no-print-directory BUILD=$(LP_RECORD_BUILD) BLEND_PATCHES="$(LP_PATCHES) eco/bench_revision.patch" blend-src
lp-record-bench-x: lp-record-src
	$(MAKE) --no-print-directory $(LP_RECORD_SETTINGS) bench-runs \
	  BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(REV_BENCH_RUNS))"
lp-record-netlist-x: lp-record-src
	$(MAKE) --no-print-directory $(LP_RECORD_SETTINGS) bench-runs BENCH_NAME=netlist BENCH_NETLIST=$(LP_RECORD_NETLIST) \
	  BENCH_THREADS=4 BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(REV_BENCH_RUNS))"

# Spare groups after the revision: the used cells off their ties, every other spare on its tie, and the
# cover of the free cells. Without the list of used cells the check must fail.
REV_USED_SPARES = spare_03_nor2,spare_03_oai21,spare_03_xor2,spare_07_xor2
.PHONY: revision-spares revision-spares-selftest
revision-spares: revision
	@mkdir -p $(REV_CHECK_DIR)
	python3 scripts/spare_cover.py $(REV_BUILD)/layout/jericho_scl.def --radius $(SPARE_RADIUS_UM) \
	  --used $(REV_USED_SPARES) --report $(REV_CHECK_DIR)/spares.txt
revision-spares-selftest: revision
	@mkdir -p $(REV_CHECK_DIR)
	@if python3 scripts/spare_cover.py $(REV_BUILD)/layout/jericho_scl.def --radius $(SPARE_RADIUS_UM) \
	    > $(REV_CHECK_DIR)/spares_selftest.log 2>&1; then \
	  echo "revision-spares-selftest: FAIL the check passed the used spares without their list"; exit 1; \
	else grep -m2 "FAIL" $(REV_CHECK_DIR)/spares_selftest.log; \
	  echo "revision-spares-selftest: PASS the check rejected the used spares without their list"; fi

# Views, own checks and self-tests of release 1.5. The placement is release 1.4's, which sign-off's frozen
# check holds cell by cell, so the floorplan check is not run again; the scan chains are release 1.4's too.
.PHONY: revision-views revision-views-check revision-clock-report revision-own-checks revision-selftests
revision-views: revision
	$(REV_MAKE) views
revision-views-check: revision-views
	$(REV_MAKE) views-check
revision-clock-report: revision-views
	$(REV_MAKE) clock-report
revision-own-checks: revision-views
	$(REV_MAKE) -k slvt bank-slack scan-shift xcheck
	$(REV_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(REV_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(MAKE) --no-print-directory revision-taps revision-spares revision-paths revision-wire revision-bench-x revision-netlist-x
revision-selftests: revision-views
	$(REV_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest
	$(MAKE) --no-print-directory revision-taps-selftest revision-spares-selftest

# Sign-off of release 1.5, its release bars, and its continuous integration
.PHONY: ci-revision signoff-revision signoff-revision-release signoff-checks-revision
ci-revision: revision-src
	signoff run $(REV_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-revision -j 4
signoff-revision:
	signoff run $(REV_CONFIG) -j 7 --record
signoff-revision-release:
	signoff run $(REV_CONFIG) -j 14 --release --out $(BUILD)/signoff/jericho_scl_revision_release
signoff-checks-revision:
	$(MAKE) -k revision-own-checks revision-clock-report revision-views-check

# Layout pictures of release 1.5 with the used cells and the changed nets, whole and around the change
REV_USED_CELLS = _103338_,$(REV_USED_SPARES)
revision-picture: revision scripts/picture_revision.py
	$(READBACK_PYTHON) scripts/picture_revision.py $(REV_BUILD)/layout/jericho_scl.def \
	  $(REV_BUILD)/flow/results/asap7/jericho_scl/revision/nets.txt $(REV_USED_CELLS) \
	  $(REV_BUILD)/jericho_scl.png $(REV_BUILD)/jericho_scl_zoom.png 10,118,72,160 \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	cmp -s $(REV_BUILD)/jericho_scl.png doc/layout_revision.png || cp $(REV_BUILD)/jericho_scl.png doc/layout_revision.png
	cmp -s $(REV_BUILD)/jericho_scl_zoom.png doc/layout_revision_zoom.png || \
	  cp $(REV_BUILD)/jericho_scl_zoom.png doc/layout_revision_zoom.png

# Short excerpts of release 1.5's last whole run and of its own checks into runs/final-revision. No full
# global route ran, and the scan chains are release 1.4's.
REV_STAGE_LOGS = $(REV_BUILD)/flow/results/asap7/jericho_scl/revision
revision-excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_revision --check $(REV_CHECK_DIR) \
	  --logs $(LP_BUILD)/flow/logs/asap7/jericho_scl/base --grt-log none --out runs/final-revision
	{ echo "# Generated by make revision-spares (scripts/spare_cover.py) from the final DEF"; \
	  head -5 $(REV_CHECK_DIR)/spares.txt; grep "^used" $(REV_CHECK_DIR)/spares.txt; } > runs/final-revision/spares.txt
	{ echo "# Generated by make revision-paths (scripts/revision_paths.tcl) on the final layout's parasitics"; \
	  cat $(REV_CHECK_DIR)/paths.txt; } > runs/final-revision/paths.txt
	{ echo "# Generated by make revision-taps (scripts/revision_taps.py) on release 1.4's final netlist and DEF"; \
	  cat $(REV_CHECK_DIR)/taps.txt; } > runs/final-revision/taps.txt
	{ echo "# Generated by make revision-wire (scripts/revision_wire.py) from release 1.4's and the final DEF"; \
	  cat $(REV_CHECK_DIR)/wire.txt; } > runs/final-revision/wire.txt
	{ echo "# Generated by make revision from the rewiring and splice steps' logs"; \
	  grep -h "^revision:\|^splice:" $(REV_STAGE_LOGS)/1_edit.log $(REV_STAGE_LOGS)/2_route.log; \
	  grep -h "^splice:" $(REV_STAGE_LOGS)/splice.log; } > runs/final-revision/changes.txt

# Nets whose wiring differs from release 1.4's, and the wire added and removed by layer
.PHONY: revision-wire
revision-wire: revision
	@mkdir -p $(REV_CHECK_DIR)
	python3 scripts/revision_wire.py $(LP_LAYOUT)/jericho_scl.def $(REV_BUILD)/layout/jericho_scl.def > $(REV_CHECK_DIR)/wire.txt
	@cat $(REV_CHECK_DIR)/wire.txt

# Release 1.6: release 1.5's function with five faults at the ports mended, laid out again from the patched RTL
# by release 1.4's settings on release 1.5's outline, pins and macro places, in a build folder of its own. The
# copy of the sources takes release 1.5's patches, the mend's RTL and testbench patches and the revision value.
FIX_BUILD = $(BUILD)/fix
FIX_SRC = $(FIX_BUILD)/blend/src
FIX_PATCHES = $(LP_PATCHES) eco/rtl_revision.patch eco/bench_revision.patch eco/rtl_fix.patch eco/bench_fix.patch \
  eco/revision_fix.patch
FIX_CONFIG = signoff/jericho_scl_fix.toml
FIX_CHECK_DIR = $(FIX_BUILD)/check
FIX_SETTINGS = BUILD=$(FIX_BUILD) BLEND_PATCHES="$(FIX_PATCHES)" FLOW_CONFIG=flow/config_lp.mk \
  SYNTH_RTL="$(addprefix $(FIX_SRC)/,$(SYNTH_RTL))" SYNTH_SDC=$(FIX_SRC)/$(SYNTH_SDC) EQUIV_DIR=$(FIX_BUILD)/equiv \
  VIEWS_EXTRACTION=1 VIEWS_CONSTRAINTS=$(FIX_SRC)/constraints RECORD_NAME=jericho_scl_fix SIGNOFF_CONFIG=$(FIX_CONFIG) \
  RTL_FILES="$(addprefix $(FIX_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(FIX_SRC)/,$(LP_BENCH))" \
  PLACE_EXTRA_INPUTS="$(LP_PLACE_INPUTS)" CTS_EXTRA_INPUTS="$(LP_CTS_INPUTS)"
FIX_MAKE = $(MAKE) --no-print-directory $(FIX_SETTINGS)
FIX_FAULTS = $(patsubst tests/cases/faults/%,$(FIX_BUILD)/faults/%,$(wildcard tests/cases/faults/blend_*.patch \
  tests/cases/faults/lp_*.patch tests/cases/faults/rev_*.patch tests/cases/faults/fix_*.patch))
FIX_LAYOUT = $(FIX_BUILD)/eco
FIX_RESULTS = $(FIX_BUILD)/flow/results/asap7/jericho_scl/base

.PHONY: fix fix-src fix-synth fix-place fix-cts fix-route
fix-src: $(FIX_FAULTS)
	$(FIX_MAKE) blend-src

# Planted faults, pointed at the patched copy of this build
$(FIX_BUILD)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed 's|build/blend/src/|$(FIX_SRC)/|g' $< > $@
fix-synth: fix-src
	$(FIX_MAKE) synth
fix-place: fix-synth
	$(FIX_MAKE) place
fix-cts: fix-synth
	$(FIX_MAKE) cts
fix-route: fix-synth
	$(FIX_MAKE) route
fix: fix-synth
	$(FIX_MAKE) eco

# Views, own checks and self-tests of release 1.6 by release 1.4's rules on its files, with the design file's
# runs in four states on its RTL and final netlist
FIX_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace('+test=', '') for run in \
  json.load(open('eco/design_fix.json'))['bench']['plusargs']))")
.PHONY: fix-views fix-views-check fix-clock-report fix-own-checks fix-selftests fix-spares fix-spares-selftest
.PHONY: fix-gate-check fix-bench-x fix-netlist-x fix-picture fix-excerpts fix-classes
fix-views: fix
	$(FIX_MAKE) views
fix-views-check: fix-views
	$(FIX_MAKE) views-check
fix-clock-report: fix-views
	$(FIX_MAKE) clock-report
fix-own-checks: fix-views
	$(FIX_MAKE) -k check-floorplan slvt bank-slack scan-shift xcheck
	$(FIX_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(FIX_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(MAKE) --no-print-directory fix-gate-check fix-spares fix-bench-x fix-netlist-x
fix-selftests: fix-views
	$(FIX_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest check-floorplan-selftest
	$(MAKE) --no-print-directory fix-spares-selftest
fix-gate-check: fix-src
	$(FIX_MAKE) BENCH_FILES="$(addprefix $(FIX_SRC)/,$(BENCH_FILES) $(LP_GATE_FILES) tb/clock_gate_owner_check.sv)" \
	  GATE_PROBE=$(FIX_SRC)/tb/clock_gate_probe.sv \
	  GATE_CHECKS='"clock gate check" "clock gate owner check" "clock gate access check"' gate-check \
	  GATE_RUNS="$(if $(filter command line,$(origin GATE_RUNS)),$(GATE_RUNS),$(LP_GATE_RUNS))"
fix-bench-x: fix-src
	$(FIX_MAKE) SIM_DIR=$(FIX_BUILD)/sim bench-runs BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(FIX_BENCH_RUNS))"
fix-netlist-x: fix
	$(FIX_MAKE) SIM_DIR=$(FIX_BUILD)/sim bench-runs BENCH_NAME=netlist BENCH_NETLIST=$(FIX_LAYOUT)/jericho_scl.v \
	  BENCH_THREADS=4 BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(FIX_BENCH_RUNS))"
fix-spares: fix
	@mkdir -p $(FIX_CHECK_DIR)
	python3 scripts/spare_cover.py $(FIX_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --report $(FIX_CHECK_DIR)/spares.txt
fix-spares-selftest: fix
	@mkdir -p $(FIX_CHECK_DIR)
	@if python3 scripts/spare_cover.py $(FIX_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --drop-every 2 \
	    > $(FIX_CHECK_DIR)/spares_selftest.log 2>&1; then \
	  echo "fix-spares-selftest: FAIL the check passed a layout with every second spare group removed"; exit 1; \
	else grep -m2 "FAIL" $(FIX_CHECK_DIR)/spares_selftest.log; \
	  echo "fix-spares-selftest: PASS the check rejected a layout with every second spare group removed"; fi

# Placement picture of release 1.6's final layout, spare cells marked as in release 1.4's
fix-picture: fix scripts/picture_eco.py
	grep -v '^ *- spare_[0-9]*_' $(FIX_LAYOUT)/jericho_scl.def > $(FIX_BUILD)/no_spares.def
	$(READBACK_PYTHON) scripts/picture_eco.py $(FIX_BUILD)/no_spares.def $(FIX_LAYOUT)/jericho_scl.def $(FIX_BUILD)/jericho_scl.png \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	cmp -s $(FIX_BUILD)/jericho_scl.png doc/layout_fix.png || cp $(FIX_BUILD)/jericho_scl.png doc/layout_fix.png

# Short excerpts of release 1.6's last whole run into runs/final-fix
fix-excerpts:
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_fix --check $(FIX_CHECK_DIR) \
	  --logs $(FIX_BUILD)/flow/logs/asap7/jericho_scl/base --out runs/final-fix
	{ echo "# Generated by make fix-spares (scripts/spare_cover.py) from the final DEF"; cat $(FIX_CHECK_DIR)/spares.txt; } \
	  > runs/final-fix/spares.txt

# Worst slack by path class on a stage's database of release 1.6: place, cts, route or eco (with its parasitics)
FIX_CLASSES_DB_place = $(FIX_RESULTS)/3_place
FIX_CLASSES_DB_cts = $(FIX_RESULTS)/4_cts
FIX_CLASSES_DB_route = $(FIX_RESULTS)/6_final
FIX_CLASSES_DB_eco = $(FIX_LAYOUT)/jericho_scl
fix-classes:
	@mkdir -p $(FIX_CHECK_DIR)
	CLASSES_INPUT=$(abspath $(FIX_CLASSES_DB_$(CLASSES_STAGE)).odb) CLASSES_STAGE=$(CLASSES_STAGE) \
	  CLASSES_SDC=$(abspath $(FIX_SRC)/constraints/jericho_scl_func.sdc) CLASSES_SPEF=$(abspath $(FIX_CLASSES_DB_$(CLASSES_STAGE)).spef) \
	  $(FIX_MAKE) -s ORFS_RUN=1 classes-run > $(FIX_CHECK_DIR)/classes_$(CLASSES_STAGE).log 2>&1 || \
	  { tail -20 $(FIX_CHECK_DIR)/classes_$(CLASSES_STAGE).log; exit 1; }
	@grep "^class\|^Path classes" $(FIX_CHECK_DIR)/classes_$(CLASSES_STAGE).log | tee $(FIX_CHECK_DIR)/classes_$(CLASSES_STAGE).txt

# The port fault runs against a fresh generation by the patched copy's generator, and a copy of one run with
# a word changed, which the comparison must reject
FIX_CASES = fix_align fix_sync fix_line0 fix_core_reset fix_abandon
.PHONY: fix-cases-check
fix-cases-check: fix-src
	@rm -rf $(FIX_BUILD)/cases && mkdir -p $(FIX_BUILD)/cases
	python3 $(FIX_SRC)/model/gen_fix_cases.py --out $(FIX_BUILD)/cases > /dev/null
	@test "$$(ls $(FIX_BUILD)/cases | xargs)" = "$(sort $(FIX_CASES))" || \
	  { echo "fix-cases-check: FAIL the generator wrote $$(ls $(FIX_BUILD)/cases | xargs)"; exit 1; }
	@for run in $(FIX_CASES); do diff -r -q $(FIX_BUILD)/cases/$$run tests/cases/$$run || exit 1; done
	@rm -rf $(FIX_BUILD)/cases_bad && cp -r tests/cases/fix_sync $(FIX_BUILD)/cases_bad
	@sed -i '3s/^\(.\)/f/' $(FIX_BUILD)/cases_bad/config.hex
	@if diff -r -q $(FIX_BUILD)/cases/fix_sync $(FIX_BUILD)/cases_bad > /dev/null; then \
	  echo "fix-cases-check: FAIL the comparison passed a changed word"; exit 1; fi
	@echo "fix-cases-check: $(words $(FIX_CASES)) committed port fault runs equal a fresh generation, and a changed word is rejected"

# Sign-off of release 1.6, its release bars, and its continuous integration
.PHONY: ci-fix signoff-fix signoff-fix-release signoff-checks-fix
ci-fix: fix-src
	signoff run $(FIX_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-fix -j 4
	$(MAKE) --no-print-directory fix-cases-check
signoff-fix:
	signoff run $(FIX_CONFIG) -j 7 --record
signoff-fix-release:
	signoff run $(FIX_CONFIG) -j 14 --release --out $(BUILD)/signoff/jericho_scl_fix_release
signoff-checks-fix:
	$(MAKE) -k fix-own-checks fix-clock-report fix-views-check

# Release 2.0: the eight-bank derivative, release 1.6's function at NUM_BANKS 8 with eight line bank macros and
# the coefficient macro, laid out anew on an outline derived from its netlist, in a build folder of its own.
# The copy of the sources takes release 1.5's patches, the derivative's RTL and testbench patches and the mend's.
B8_BUILD = $(BUILD)/8bank
B8_SRC = $(B8_BUILD)/blend/src
B8_PATCHES = $(LP_PATCHES) eco/rtl_revision.patch eco/bench_revision.patch eco/rtl_8bank.patch eco/bench_8bank.patch \
  eco/rtl_fix.patch eco/bench_fix.patch
B8_CONFIG = signoff/jericho_scl_8bank.toml
B8_CHECK_DIR = $(B8_BUILD)/check
# The derivative's RTL holds the macro clock gate in a file of its own
B8_RTL_LIST = rtl/scl_pkg.sv $(sort $(filter-out rtl/scl_pkg.sv,$(wildcard rtl/*.sv)) rtl/macro_clock_gate.sv)
B8_SETTINGS = BUILD=$(B8_BUILD) BLEND_PATCHES="$(B8_PATCHES)" FLOW_CONFIG=flow/config_8bank.mk NUM_BANKS=8 \
  SYNTH_RTL="$(addprefix $(B8_SRC)/,$(B8_RTL_LIST))" SYNTH_SDC=$(B8_SRC)/$(SYNTH_SDC) EQUIV_DIR=$(B8_BUILD)/equiv \
  VIEWS_EXTRACTION=1 VIEWS_CONSTRAINTS=$(B8_SRC)/constraints RECORD_NAME=jericho_scl_8bank SIGNOFF_CONFIG=$(B8_CONFIG) \
  RTL_FILES="$(addprefix $(B8_SRC)/,$(B8_RTL_LIST))" BENCH_FILES="$(addprefix $(B8_SRC)/,$(LP_BENCH))" \
  PLACE_EXTRA_INPUTS="$(LP_PLACE_INPUTS)" CTS_EXTRA_INPUTS="$(LP_CTS_INPUTS)" FLOORPLAN_EXTRA_INPUTS=flow/outline_frozen.tcl
B8_MAKE = $(MAKE) --no-print-directory $(B8_SETTINGS)

.PHONY: 8bank 8bank-src 8bank-synth 8bank-floorplan 8bank-place 8bank-cts 8bank-route 8bank-final
8bank-src:
	$(B8_MAKE) blend-src
8bank-synth: 8bank-src
	$(B8_MAKE) synth
8bank-floorplan: 8bank-synth
	$(B8_MAKE) floorplan
8bank-place: 8bank-synth
	$(B8_MAKE) place
8bank-cts: 8bank-synth
	$(B8_MAKE) cts
8bank-route: 8bank-synth
	$(B8_MAKE) route
8bank-final: 8bank-synth
	$(B8_MAKE) final
8bank: 8bank-synth
	$(B8_MAKE) eco

# A second layout of the derivative's netlist with another placement and routing seed on four threads, in
# build/8bank-alt, and sign-off's placement, routing and timing checks on it from a copy of the
# configuration that points at its files (build/8bank-alt/jericho_scl_8bank_alt.toml)
B8_ALT_BUILD = $(BUILD)/8bank-alt
B8_ALT_SETTINGS = $(B8_SETTINGS) BUILD=$(B8_ALT_BUILD) SYNTH_DIR=$(B8_BUILD)/synth FLOW_CONFIG=flow/config_8bank_alt.mk \
  PLACE_EXTRA_INPUTS="$(LP_PLACE_INPUTS) tools/placement_seed.mk"
B8_ALT_CONFIG = $(B8_ALT_BUILD)/jericho_scl_8bank_alt.toml
.PHONY: 8bank-alt 8bank-alt-signoff
8bank-alt: 8bank-synth
	$(MAKE) --no-print-directory $(B8_ALT_SETTINGS) eco
8bank-alt-signoff: 8bank-alt
	sed 's|^def = "build/8bank/eco/|def = "$(B8_ALT_BUILD)/eco/|; s|^gds = "build/8bank/eco/|gds = "$(B8_ALT_BUILD)/eco/|' \
	  $(B8_CONFIG) > $(B8_ALT_CONFIG)
	test $$(grep -c '^[dg][ed][fs] = "$(B8_ALT_BUILD)/eco/jericho_scl\.' $(B8_ALT_CONFIG)) = 2
	signoff run $(B8_ALT_CONFIG) --only placement,routing,timing,drc,lvs --out $(BUILD)/signoff/8bank-alt -j 4

# Layout trial: the derivative's netlist laid out with no cell in the rows under the bank macros
# (flow/config_8bank_strip.mk), to the routing stage in build/8bank-strip, and its overflow by band
B8_STRIP_BUILD = $(BUILD)/8bank-strip
B8_STRIP_SETTINGS = $(B8_SETTINGS) BUILD=$(B8_STRIP_BUILD) SYNTH_DIR=$(B8_BUILD)/synth FLOW_CONFIG=flow/config_8bank_strip.mk \
  FLOORPLAN_EXTRA_INPUTS="flow/outline_frozen.tcl flow/strip_blockage.tcl"
.PHONY: 8bank-strip-trial
8bank-strip-trial: 8bank-synth scripts/overflow_bands.py
	$(MAKE) --no-print-directory $(B8_STRIP_SETTINGS) route
	python3 scripts/overflow_bands.py $(B8_STRIP_BUILD)/flow/reports/asap7/jericho_scl/base/congestion.rpt \
	  $(B8_STRIP_BUILD)/flow/results/asap7/jericho_scl/base/4_cts.def $(B8_BANDS) \
	  $(addprefix --lef ,$(filter %_1x_220121a.lef,$(LAYOUT_LEFS)))

# The trial on through the ECO stage, and sign-off's placement, routing, timing, DRC and LVS checks on it
# from a copy of the configuration that points at its files
B8_STRIP_CONFIG = $(B8_STRIP_BUILD)/jericho_scl_8bank_strip.toml
.PHONY: 8bank-strip-signoff
8bank-strip-signoff: 8bank-strip-trial
	$(MAKE) --no-print-directory $(B8_STRIP_SETTINGS) eco
	sed 's|^def = "build/8bank/eco/|def = "$(B8_STRIP_BUILD)/eco/|; s|^gds = "build/8bank/eco/|gds = "$(B8_STRIP_BUILD)/eco/|' \
	  $(B8_CONFIG) > $(B8_STRIP_CONFIG)
	test $$(grep -c '^[dg][ed][fs] = "$(B8_STRIP_BUILD)/eco/jericho_scl\.' $(B8_STRIP_CONFIG)) = 2
	signoff run $(B8_STRIP_CONFIG) --only placement,routing,timing,drc,lvs --out $(BUILD)/signoff/8bank-strip -j 4

# Views, own checks and self-tests of the derivative by release 1.4's rules on its files
B8_LAYOUT = $(B8_BUILD)/eco
.PHONY: 8bank-views 8bank-views-check 8bank-clock-report 8bank-own-checks 8bank-selftests 8bank-spares 8bank-spares-selftest
8bank-views: 8bank
	$(B8_MAKE) views
8bank-views-check: 8bank-views
	$(B8_MAKE) views-check
8bank-clock-report: 8bank-views
	$(B8_MAKE) clock-report
8bank-own-checks: 8bank-views
	$(B8_MAKE) -k check-floorplan slvt bank-slack scan-shift xcheck
	$(B8_MAKE) netlist-workload WORKLOAD_TEST=workload
	$(B8_MAKE) netlist-workload WORKLOAD_TEST=blend_workload
	$(B8_MAKE) netlist-workload WORKLOAD_TEST=b8_sustain
	$(MAKE) --no-print-directory 8bank-spares 8bank-levels 8bank-macro-offsets 8bank-bench-x 8bank-netlist-x 8bank-gate-check
8bank-selftests: 8bank-views
	$(B8_MAKE) -k scan-shift-selftest views-check-selftest bank-slack-selftest check-floorplan-selftest
	$(MAKE) --no-print-directory 8bank-spares-selftest
8bank-spares: 8bank
	@mkdir -p $(B8_CHECK_DIR)
	python3 scripts/spare_cover.py $(B8_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --report $(B8_CHECK_DIR)/spares.txt
8bank-spares-selftest: 8bank
	@mkdir -p $(B8_CHECK_DIR)
	@if python3 scripts/spare_cover.py $(B8_LAYOUT)/jericho_scl.def --radius $(SPARE_RADIUS_UM) --drop-every 2 \
	    > $(B8_CHECK_DIR)/spares_selftest.log 2>&1; then \
	  echo "8bank-spares-selftest: FAIL the check passed a layout with every second spare group removed"; exit 1; \
	else grep -m2 "FAIL" $(B8_CHECK_DIR)/spares_selftest.log; \
	  echo "8bank-spares-selftest: PASS the check rejected a layout with every second spare group removed"; fi

# Each bank macro's clock against its bank port's registers on the views' parasitics, one corner a session
.PHONY: 8bank-macro-offsets macro-offsets
8bank-macro-offsets: 8bank-views
	$(B8_MAKE) macro-offsets
macro-offsets:
	@mkdir -p $(CHECK_DIR)
	for corner in slow fast; do \
	  OFFSETS_INPUT=$(abspath $(VIEWS_SOURCE)/jericho_scl.odb) OFFSETS_SPEF=$(abspath $(VIEWS_DIR)/jericho_scl.$$corner.spef) \
	    OFFSETS_SDC=$(abspath $(VIEWS_CONSTRAINTS)/jericho_scl_func.sdc) \
	    $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) CORNERS=$$corner RUN_LOG_NAME_STEM=offsets_$$corner \
	    RUN_SCRIPT=$(CURDIR)/scripts/macro_offsets.tcl run > $(CHECK_DIR)/offsets_$$corner.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/offsets_$$corner.log; exit 1; }; \
	done
	grep -h "^Macro offset:" $(CHECK_DIR)/offsets_slow.log $(CHECK_DIR)/offsets_fast.log > $(CHECK_DIR)/offsets.txt
	@test $$(grep -c "offset [+-]" $(CHECK_DIR)/offsets.txt) = 16 || { echo "macro-offsets: expected 16 bank lines"; exit 1; }
	@cat $(CHECK_DIR)/offsets.txt

# Levels of the register clock tree by sink class on the final netlist
.PHONY: 8bank-levels
8bank-levels: 8bank
	@mkdir -p $(B8_CHECK_DIR)
	python3 scripts/clock_levels.py $(B8_LAYOUT)/jericho_scl.v --deepest 5 > $(B8_CHECK_DIR)/levels.txt
	@cat $(B8_CHECK_DIR)/levels.txt

# Sign-off of the derivative and its continuous integration: the configuration's lock, design and bench checks,
# then the flow through global placement and sign-off's early check on that placement
B8_RESULTS = $(B8_BUILD)/flow/results/asap7/jericho_scl/base
.PHONY: ci-8bank signoff-8bank signoff-8bank-release signoff-checks-8bank 8bank-early
ci-8bank: 8bank-src
	signoff run $(B8_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-8bank -j 4
	$(MAKE) --no-print-directory 8bank-model-test 8bank-cases-check
	$(MAKE) --no-print-directory 8bank-early
8bank-early: 8bank-synth
	$(B8_MAKE) place
	signoff run $(B8_CONFIG) --early $(B8_RESULTS)/3_place.def --out $(BUILD)/signoff/8bank-early -j 4
signoff-8bank:
	signoff run $(B8_CONFIG) -j 7 --record
signoff-8bank-release:
	signoff run $(B8_CONFIG) -j 14 --release --out $(BUILD)/signoff/jericho_scl_8bank_release
signoff-checks-8bank:
	$(MAKE) -k 8bank-own-checks 8bank-clock-report 8bank-views-check

# Power and static drop with all eight banks owned: sign-off's power and drop checks on the derivative's
# layout, with the sustained eight-bank run as the workload in place of requirement 2's, from a copy of the
# configuration written here (build/8bank/jericho_scl_8bank_fullpool.toml)
B8_FULLPOOL_CONFIG = $(B8_BUILD)/jericho_scl_8bank_fullpool.toml
.PHONY: 8bank-fullpool-power
8bank-fullpool-power: 8bank
	sed 's/^workload = "test=workload"$$/workload = "+test=b8_sustain"/' $(B8_CONFIG) > $(B8_FULLPOOL_CONFIG)
	grep -qx 'workload = "+test=b8_sustain"' $(B8_FULLPOOL_CONFIG)
	signoff run $(B8_FULLPOOL_CONFIG) --only power,ir --out $(BUILD)/signoff/8bank-fullpool -j 4

# Power by instance prefix at requirement 2's workload (the derivative's whole run, make signoff-8bank)
# against the full-pool run; fails if either run folder is missing
.PHONY: 8bank-power-compare 8bank-overflow-bands
8bank-power-compare: scripts/power_by_prefix.py
	python3 scripts/power_by_prefix.py $(BUILD)/signoff/jericho_scl_8bank $(BUILD)/signoff/8bank-fullpool

# Where the global route's overflow lies in the derivative's layouts (the second one if it was built):
# the strip of rows under the bank row, the channels beside the banks, the rows above the bank row
B8_BANDS = --band strip:120,180,0,8.64 --band under:120,180,8.64,40 --band above:100,200,80,120 \
  --band strip_west:0,120,0,8.64 --band strip_east:180,264,0,8.64
8bank-overflow-bands: 8bank scripts/overflow_bands.py
	for layout in $(B8_BUILD) $(wildcard $(B8_ALT_BUILD)); do \
	  echo "$$layout:"; \
	  python3 scripts/overflow_bands.py $$layout/flow/reports/asap7/jericho_scl/base/congestion.rpt \
	    $$layout/flow/results/asap7/jericho_scl/base/4_cts.def $(B8_BANDS) \
	    $(addprefix --lef ,$(filter %_1x_220121a.lef,$(LAYOUT_LEFS))) || exit 1; \
	done

# Placement picture of the derivative's final layout, spare cells marked as in release 1.4's
8bank-picture: 8bank scripts/picture_eco.py
	grep -v '^ *- spare_[0-9]*_' $(B8_LAYOUT)/jericho_scl.def > $(B8_BUILD)/no_spares.def
	$(READBACK_PYTHON) scripts/picture_eco.py $(B8_BUILD)/no_spares.def $(B8_LAYOUT)/jericho_scl.def $(B8_BUILD)/jericho_scl.png \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	cmp -s $(B8_BUILD)/jericho_scl.png doc/layout_8bank.png || cp $(B8_BUILD)/jericho_scl.png doc/layout_8bank.png

# Short excerpts of the derivative's last whole run into runs/final-8bank, with the outline query and the
# placed path classes, which the whole run does not make
8bank-excerpts: 8bank-outline
	$(MAKE) --no-print-directory 8bank-classes CLASSES_STAGE=place
	python3 scripts/excerpts.py --signoff $(BUILD)/signoff/jericho_scl_8bank --check $(B8_CHECK_DIR) \
	  --logs $(B8_BUILD)/flow/logs/asap7/jericho_scl/base --out runs/final-8bank
	{ echo "# Generated by make 8bank-spares (scripts/spare_cover.py) from the final DEF"; cat $(B8_CHECK_DIR)/spares.txt; } \
	  > runs/final-8bank/spares.txt
	{ echo "# Generated by make 8bank-outline (scripts/outline_query.tcl) from the synthesis netlist"; \
	  cat $(B8_CHECK_DIR)/outline.txt; } > runs/final-8bank/outline.txt
	{ echo "# Generated by make 8bank-macro-offsets (scripts/macro_offsets.tcl) on the views' parasitics"; \
	  cat $(B8_CHECK_DIR)/offsets.txt; } > runs/final-8bank/offsets.txt
	{ echo "# Generated by make 8bank-levels (scripts/clock_levels.py) from the final netlist"; \
	  head -8 $(B8_CHECK_DIR)/levels.txt; } > runs/final-8bank/levels.txt
	{ echo "# Generated by make 8bank-classes CLASSES_STAGE=place (scripts/timing_classes.tcl) on the placed database"; \
	  cat $(B8_CHECK_DIR)/classes_place.txt; } > runs/final-8bank/classes_place.txt

# Worst slack by path class on a stage's database of the derivative: place, cts, route or eco (with its parasitics)
B8_CLASSES_DB_place = $(B8_RESULTS)/3_place
B8_CLASSES_DB_cts = $(B8_RESULTS)/4_cts
B8_CLASSES_DB_route = $(B8_RESULTS)/6_final
B8_CLASSES_DB_eco = $(B8_LAYOUT)/jericho_scl
.PHONY: 8bank-classes
8bank-classes:
	@mkdir -p $(B8_CHECK_DIR)
	CLASSES_INPUT=$(abspath $(B8_CLASSES_DB_$(CLASSES_STAGE)).odb) CLASSES_STAGE=$(CLASSES_STAGE) \
	  CLASSES_SDC=$(abspath $(B8_SRC)/constraints/jericho_scl_func.sdc) CLASSES_SPEF=$(abspath $(B8_CLASSES_DB_$(CLASSES_STAGE)).spef) \
	  $(B8_MAKE) -s ORFS_RUN=1 classes-run > $(B8_CHECK_DIR)/classes_$(CLASSES_STAGE).log 2>&1 || \
	  { tail -20 $(B8_CHECK_DIR)/classes_$(CLASSES_STAGE).log; exit 1; }
	@grep "^class\|^Path classes" $(B8_CHECK_DIR)/classes_$(CLASSES_STAGE).log | tee $(B8_CHECK_DIR)/classes_$(CLASSES_STAGE).txt

# Outline that the floorplan's script derives from the derivative's synthesis netlist, by query alone
.PHONY: 8bank-outline
8bank-outline: 8bank-synth
	@mkdir -p $(B8_CHECK_DIR)
	QUERY_LEFS="$(LAYOUT_LEFS)" QUERY_NETLIST=$(B8_BUILD)/synth/jericho_scl.v \
	  $(OPENROAD_EXE) -no_init -threads 4 -exit scripts/outline_query.tcl > $(B8_CHECK_DIR)/outline.log 2>&1 || \
	  { tail $(B8_CHECK_DIR)/outline.log; exit 1; }
	@grep "^Outline:" $(B8_CHECK_DIR)/outline.log | tee $(B8_CHECK_DIR)/outline.txt

# Release 2.0 testbench
B8_DESIGN = eco/design_8bank.json
B8_BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(run.replace('+test=', '') for run in \
  json.load(open('$(B8_DESIGN)'))['bench']['plusargs']))")
B8_FAULTS = $(patsubst tests/cases/faults/%,$(B8_BUILD)/faults/%,$(wildcard tests/cases/faults/blend_*.patch \
  tests/cases/faults/lp_*.patch tests/cases/faults/rev_*.patch tests/cases/faults/b8_*.patch tests/cases/faults/fix_*.patch))
# The gate bench's runs of release 1.4 and the eight-bank runs that own bank 7
B8_GATE_RUNS = $(LP_GATE_RUNS) b8_sustain b8_drop,b8_reuse

.PHONY: 8bank-faults 8bank-bench-x 8bank-gate-check 8bank-model-test 8bank-cases-check
8bank-src: $(B8_FAULTS)
8bank-faults: $(B8_FAULTS)

# Planted faults, pointed at the derivative's patched copy
$(B8_BUILD)/faults/%.patch: tests/cases/faults/%.patch
	@mkdir -p $(@D)
	sed 's|build/blend/src/|$(B8_SRC)/|g' $< > $@

# The design file's runs in four-state simulation on the derivative's RTL
8bank-bench-x: 8bank-src
	$(B8_MAKE) SIM_DIR=$(B8_BUILD)/sim bench-runs BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(B8_BENCH_RUNS))"

# Clock gate, owner and access checks of the gate bench at eight banks
8bank-gate-check: 8bank-src
	$(B8_MAKE) SIM_DIR=$(B8_BUILD)/sim BENCH_FILES="$(addprefix $(B8_SRC)/,$(BENCH_FILES) $(LP_GATE_FILES) tb/clock_gate_owner_check.sv)" \
	  GATE_PROBE=$(B8_SRC)/tb/clock_gate_probe.sv \
	  GATE_CHECKS='"clock gate check" "clock gate owner check" "clock gate access check"' gate-check \
	  GATE_RUNS="$(if $(filter command line,$(origin GATE_RUNS)),$(GATE_RUNS),$(B8_GATE_RUNS))"

# The patched model's self-test, and its planted seven-bank fault, which must fail
8bank-model-test: 8bank-src
	python3 $(B8_SRC)/model/test_model.py
	@if python3 $(B8_SRC)/model/test_model.py --fault banks > /dev/null; then \
	  echo "8bank-model-test: FAIL the model passed at NUM_BANKS 7"; exit 1; fi
	@echo "8bank-model-test: the planted banks fault fails as it must"

# Every committed case, the release runs and the eight-bank runs, against a fresh generation
8bank-cases-check: 8bank-src
	@rm -rf $(B8_BUILD)/cases && mkdir -p $(B8_BUILD)/cases
	python3 $(B8_SRC)/model/gen_cases.py --out $(B8_BUILD)/cases > /dev/null
	@for run in $$(ls $(B8_BUILD)/cases); do diff -r -q $(B8_BUILD)/cases/$$run tests/cases/$$run || exit 1; done
	@echo "8bank-cases-check: $$(ls $(B8_BUILD)/cases | wc -l) committed cases equal a fresh generation by the patched model"

# Survivors of the mutation check, each planted by hand in a copy of the derivative's RTL and run through the
# design file's runs. A survivor that passes every run is reported, not failed; a patch that does not apply fails.
B8_SURVIVORS = $(sort $(wildcard tests/cases/survivors_8bank/[0-9]*.patch))
B8_INVARIANTS = tests/cases/survivors_8bank/invariants.sv
.PHONY: 8bank-survivors 8bank-invariants 8bank-slot-proof
8bank-survivors: 8bank-src
	@for patch in $(B8_SURVIVORS); do \
	  name=$$(basename $$patch .patch); copy=$(B8_BUILD)/survivors/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(B8_SRC)/rtl $$copy/ && patch -s -p1 -d $$copy < $$patch || exit 1; \
	  if $(B8_MAKE) SIM_DIR=$$copy/sim BENCH_NAME=$$name RTL_FILES="$(addprefix $$copy/,$(B8_RTL_LIST))" \
	      bench-runs BENCH_RUNS="$(B8_BENCH_RUNS)" > $$copy/runs.txt; then \
	    echo "8bank-survivors: $$name survives, all $(words $(B8_BENCH_RUNS)) runs pass"; \
	  else \
	    echo "8bank-survivors: $$name is caught, $$(grep -c ' FAIL (' $$copy/runs.txt) runs fail"; \
	  fi; \
	done

# The survivors' invariants bound into the unmutated RTL over the design file's runs, with the cycles that each
# judged, and their negative case, a copy whose pass slot loads a cycle early, which must trip them
8bank-invariants: 8bank-src
	$(B8_MAKE) SIM_DIR=$(B8_BUILD)/sim BENCH_NAME=invariants BENCH_FILES="$(addprefix $(B8_SRC)/,$(LP_BENCH)) \
	  $(B8_INVARIANTS)" bench-runs BENCH_RUNS="$(B8_BENCH_RUNS)"
	@for key in "MAC starts" "pass cycles" "frame starts in a pass" "arrivals" "core resets"; do \
	  total=$$(grep -h "^survivor invariants:" $(B8_BUILD)/sim/bench_invariants/*.log | grep -o "$$key [0-9]*" \
	    | awk '{ sum += $$NF } END { print sum + 0 }'); \
	  echo "8bank-invariants: $$key judged $$total times over all runs"; \
	done
	@rm -rf $(B8_BUILD)/survivors/negative && mkdir -p $(B8_BUILD)/survivors/negative
	@cp -r $(B8_SRC)/rtl $(B8_BUILD)/survivors/negative/
	@patch -s -p1 -d $(B8_BUILD)/survivors/negative < tests/cases/survivors_8bank/plan_slot_early.patch
	@if $(B8_MAKE) SIM_DIR=$(B8_BUILD)/survivors/negative/sim BENCH_NAME=negative \
	    RTL_FILES="$(addprefix $(B8_BUILD)/survivors/negative/,$(B8_RTL_LIST))" \
	    BENCH_FILES="$(addprefix $(B8_SRC)/,$(LP_BENCH)) $(B8_INVARIANTS)" bench-runs BENCH_RUNS=workload > /dev/null 2>&1; then \
	  echo "8bank-invariants: FAIL the invariants passed a pass slot loaded a cycle early"; exit 1; \
	elif ! grep -q "slot_held_to_run_end" $(B8_BUILD)/survivors/negative/sim/bench_negative/workload.log; then \
	  echo "8bank-invariants: FAIL the early pass slot failed the run, but not by the slot invariant"; exit 1; \
	else \
	  echo "8bank-invariants: the early pass slot trips the slot invariant as it must"; \
	fi

# Proof of the pass slot property on the vertical scaler alone, and the same property on the negative case's
# scaler, where a bounded run must find a counterexample
8bank-slot-proof: 8bank-invariants
	@mkdir -p $(B8_BUILD)/survivors
	sed -e 's|@SOURCE@|$(CURDIR)/$(B8_SRC)|' -e 's|@NEGATIVE@|$(CURDIR)/$(B8_BUILD)/survivors/negative|' \
	  -e 's|@ROOT@|$(CURDIR)|' tests/cases/survivors_8bank/slot_proof.sby > $(B8_BUILD)/survivors/slot_proof.sby
	sby -f $(B8_BUILD)/survivors/slot_proof.sby -d $(B8_BUILD)/survivors/slot_prove prove > $(B8_BUILD)/survivors/slot_prove.log 2>&1 \
	  || { tail -5 $(B8_BUILD)/survivors/slot_prove.log; echo "8bank-slot-proof: FAIL the pass slot property was not proved"; exit 1; }
	@grep "successful proof" $(B8_BUILD)/survivors/slot_prove.log | sed 's/^.*summary: /8bank-slot-proof: /'
	@if sby -f $(B8_BUILD)/survivors/slot_proof.sby -d $(B8_BUILD)/survivors/slot_negative negative \
	    > $(B8_BUILD)/survivors/slot_negative.log 2>&1; then \
	  echo "8bank-slot-proof: FAIL the property held on a pass slot loaded a cycle early"; exit 1; \
	elif grep -q "DONE (FAIL" $(B8_BUILD)/survivors/slot_negative.log; then \
	  echo "8bank-slot-proof: the early pass slot fails the property at $$(grep 'failed assertion' $(B8_BUILD)/survivors/slot_negative.log | grep -o 'step [0-9]*' | head -1)"; \
	else \
	  echo "8bank-slot-proof: FAIL the negative case ended without a counterexample"; exit 1; \
	fi

# The design file's runs in four-state simulation on the derivative's final netlist
.PHONY: 8bank-netlist-x
8bank-netlist-x: 8bank
	$(B8_MAKE) SIM_DIR=$(B8_BUILD)/sim bench-runs BENCH_NAME=netlist BENCH_NETLIST=$(B8_LAYOUT)/jericho_scl.v \
	  BENCH_THREADS=4 BENCH_RUNS="$(if $(filter command line,$(origin BENCH_RUNS)),$(BENCH_RUNS),$(B8_BENCH_RUNS))"
