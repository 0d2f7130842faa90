# Synthesis of the blend-mode ECO's patched RTL, with the release's script, libraries and settings

BLEND_SYNTH_DIR = $(BLEND_DIR)/synth
BLEND_SYNTH_RTL = $(addprefix $(BLEND_SRC)/,$(SYNTH_RTL))
BLEND_SYNTH_SDC = $(BLEND_SRC)/$(SYNTH_SDC)
BLEND_SYNTH_LIBS = $(SYNTH_LIBS)

$(BLEND_SYNTH_DIR)/inputs.sha256: $(BLEND_SRC)/inputs.sha256 synth-always
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "NUM_BANKS=$(NUM_BANKS)"; sha256sum $(BLEND_SYNTH_RTL) $(BLEND_SRC)/constraints/*.sdc \
	  tools/synth.tcl /opt/signoff/sdc.tcl $(SYNTH_LIB_SOURCES); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "blend synthesis inputs changed"; fi

$(BLEND_SYNTH_DIR)/jericho_scl.v: $(BLEND_SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@echo "synthesis: gatesyn on the patched RTL, NUM_BANKS=$(NUM_BANKS)"
	@rm -rf $(BLEND_SYNTH_DIR)/stages
	@( SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_RTL="$(BLEND_SYNTH_RTL)" SYNTH_SDC=$(BLEND_SYNTH_SDC) NUM_BANKS=$(NUM_BANKS) \
	  gatesyn --run-record $(BLEND_SYNTH_DIR)/run.json tools/synth.tcl $(BLEND_SYNTH_DIR) flat; \
	  echo $$? > $(BLEND_SYNTH_DIR)/synth.status ) > $(BLEND_SYNTH_DIR)/synth.log 2>&1
	@test "$$(cat $(BLEND_SYNTH_DIR)/synth.status)" = 0 || { tail -20 $(BLEND_SYNTH_DIR)/synth.log; exit 1; }
	cp $(BLEND_SYNTH_SDC) $(BLEND_SYNTH_DIR)/jericho_scl.sdc
	@cat $(BLEND_SYNTH_DIR)/results.txt

.PHONY: blend-synth
blend-synth: $(BLEND_SYNTH_DIR)/jericho_scl.v

# Router settings of the ECO's repair, read by the layout script
export ECO_REPAIR_HOOK = $(CURDIR)/tools/eco_blend_repair.tcl

# Equivalence of the ECO's routed netlist, scan stitched, with the patched RTL
BLEND_EQUIV_DIR = $(BLEND_DIR)/equiv
$(BLEND_EQUIV_DIR)/ref_scan/jericho_scl.v: $(BLEND_SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	@mkdir -p $(@D)
	gatesyn ref $(EQUIV_REF_ARGS) --remove-port scan_out -o $@ --findings $@.findings $(BLEND_SYNTH_RTL) \
	  2> $(@D)/ref.log || { tail $(@D)/ref.log; exit 1; }

.PHONY: blend-equiv
blend-equiv: $(BLEND_EQUIV_DIR)/ref_scan/jericho_scl.v $(BLEND_LAYOUT)/jericho_scl.gds
	$(EQUIV_RUN) --scan $(BLEND_EQUIV_DIR)/layout $(BLEND_EQUIV_DIR)/ref_scan/jericho_scl.v $(BLEND_LAYOUT)/jericho_scl.v \
	  $(BLEND_SYNTH_DIR)/stages
