# Synthesis and equivalence checking

NUM_BANKS ?= 7
SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_FLAVOURS := RVT LVT SLVT

SYNTH_RTL := rtl/scl_pkg.sv $(filter-out rtl/scl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/jericho_scl.sdc
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Slow corner (SS, 0.63 V, 100 C) of all three threshold flavours, unpacked into the build folder
synth_packed = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib.gz))
synth_flavour_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
    $(patsubst $(ASAP7_LIB_DIR)/%.lib.gz,$(SYNTH_DIR)/lib/%.lib,$(call synth_packed,$(1)))
SYNTH_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),$(call synth_flavour_libs,$(flavour))) $(SYNTH_MACRO_LIBS)
SYNTH_LIB_SOURCES := $(foreach flavour,$(SYNTH_FLAVOURS),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(call synth_packed,$(flavour))) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	@echo "unpacking $(@F)"
	@gzip -dc $< > $@.part && mv $@.part $@

# Stamp the inputs by content. A stamp file changes only when its text does, so a touched but unchanged
# input costs no new synthesis.
SYNTH_INPUTS = $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl /opt/signoff/sdc.tcl $(SYNTH_LIB_SOURCES)

$(SYNTH_DIR)/inputs.sha256: synth-always
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "NUM_BANKS=$(NUM_BANKS)"; sha256sum $(SYNTH_INPUTS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "synthesis inputs changed"; fi

$(EQUIV_DIR)/rtl.sha256: synth-always
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "NUM_BANKS=$(NUM_BANKS)"; sha256sum $(SYNTH_RTL) $(SYNTH_MACRO_LIBS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

.PHONY: synth-always
synth-always:

# Flat netlist, stages for equivalence checking, timing and threshold reports, and the layout's constraints
SYNTH_ENV = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(SYNTH_RTL)" SYNTH_SDC=$(SYNTH_SDC) NUM_BANKS=$(NUM_BANKS)

$(SYNTH_DIR)/jericho_scl.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@echo "synthesis: gatesyn on $(words $(SYNTH_RTL)) RTL files, NUM_BANKS=$(NUM_BANKS)"
	@rm -rf $(SYNTH_DIR)/stages
	@( $(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) flat; \
	  echo $$? > $(SYNTH_DIR)/synth.status ) 2>&1 | tee $(SYNTH_DIR)/synth.log | { grep -v LIB-010 || true; }
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0
	cp $(SYNTH_SDC) $(SYNTH_DIR)/jericho_scl.sdc
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt_share.txt

# Cell counts by module, from a second build that keeps the hierarchy
$(SYNTH_DIR)/hier/cells_by_module.txt: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@mkdir -p $(@D)
	@echo "synthesis: hierarchical build for the cell count by module"
	@( $(SYNTH_ENV) gatesyn tools/synth.tcl $(SYNTH_DIR)/hier hier; \
	  echo $$? > $(SYNTH_DIR)/hier/synth.status ) > $(SYNTH_DIR)/hier/synth.log 2>&1
	@test "$$(cat $(SYNTH_DIR)/hier/synth.status)" = 0 || { tail -20 $(SYNTH_DIR)/hier/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/hier/cells_by_module_summary.txt

.PHONY: synth synth-modules
synth: $(SYNTH_DIR)/jericho_scl.v
synth-modules: $(SYNTH_DIR)/hier/cells_by_module.txt

# Equivalence references from the RTL, one with the scan outputs taken off for stitched netlists
EQUIV_REF_ARGS = --top jericho_scl $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -G NUM_BANKS=$(NUM_BANKS)

$(EQUIV_DIR)/ref/jericho_scl.v: $(EQUIV_DIR)/rtl.sha256 $(SYNTH_LIBS)
	@mkdir -p $(@D)
	gatesyn ref $(EQUIV_REF_ARGS) -o $@ --findings $@.findings $(SYNTH_RTL) 2> $(@D)/ref.log || { tail $(@D)/ref.log; exit 1; }

$(EQUIV_DIR)/ref_scan/jericho_scl.v: $(EQUIV_DIR)/rtl.sha256 $(SYNTH_LIBS)
	@mkdir -p $(@D)
	gatesyn ref $(EQUIV_REF_ARGS) --remove-port scan_out -o $@ --findings $@.findings $(SYNTH_RTL) \
	  2> $(@D)/ref.log || { tail $(@D)/ref.log; exit 1; }

# Prove the synthesized netlist, and the netlist after global placement (scan stitched), equal to the RTL
PLACED_NETLIST ?= build/place/jericho_scl.v
EQUIV_RUN = EQUIV_LIBS="$(SYNTH_LIBS)" tools/eqcheck/run.sh

.PHONY: equiv equiv-placed
equiv: $(SYNTH_DIR)/jericho_scl.v $(EQUIV_DIR)/ref/jericho_scl.v
	$(EQUIV_RUN) $(EQUIV_DIR)/synth $(EQUIV_DIR)/ref/jericho_scl.v $(SYNTH_DIR)/jericho_scl.v $(SYNTH_DIR)/stages

equiv-placed: $(EQUIV_DIR)/ref_scan/jericho_scl.v $(SYNTH_DIR)/jericho_scl.v
	@test -f $(PLACED_NETLIST) || { echo "equivalence: no netlist at $(PLACED_NETLIST)"; exit 1; }
	$(EQUIV_RUN) --scan $(EQUIV_DIR)/placed $(EQUIV_DIR)/ref_scan/jericho_scl.v $(PLACED_NETLIST) $(SYNTH_DIR)/stages
