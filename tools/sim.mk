# Own simulations: four-state reset check, scan shift and the workload on the final netlist

# The simulator is poppy; it runs four-state from X by default.
SIM = poppy sim
SIM_DIR = $(BUILD)/sim
SIM_CELL_DIR = $(SIM_DIR)/cells
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FINAL_NETLIST ?= $(ECO_DIR)/jericho_scl.v
SCAN_LOG ?= $(FLOW_WORK)/logs/asap7/jericho_scl/base/3_1_place_gp_skip_io.log
RTL_FILES = rtl/scl_pkg.sv $(filter-out rtl/scl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS = rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv
BENCH_FILES = tb/jericho_scl_tb_pkg.sv tb/fetch_unit_model.sv tb/apb_master.sv tb/output_checker.sv tb/jericho_scl_tb.sv
ICG_MODELS = $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
# Core clock period of the bench's runs; the speed grade sets its own
SIM_PERIOD_NS ?= 1.0

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest netlist-workload sim-cells

# The kit ships RVT models only; the LVT and SLVT cells behave alike, so copies are renamed at run time.
sim-cells: $(SIM_CELL_DIR)/.done
$(SIM_CELL_DIR)/.done:
	@mkdir -p $(SIM_CELL_DIR)
	@for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELL_MODELS)/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(SIM_CELL_DIR)/$$name.v; \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(SIM_CELL_DIR)/$${name}_$$flavour.v; \
	  done; \
	done
	@touch $@

# Four-state simulation: no control output is unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	@echo "xcheck: four-state simulation of the RTL"
	$(SIM) $(RTL_FILES) $(MACRO_MODELS) $(ICG_MODELS) tests/xcheck/xcheck_tb.sv --top xcheck_tb --seed 1 \
	  > $(SIM_DIR)/xcheck/run.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck/run.log; exit 1; }
	@grep "^xcheck:" $(SIM_DIR)/xcheck/run.log
	@grep -q "xcheck: PASS" $(SIM_DIR)/xcheck/run.log

# The same check must fail on a copy of the RTL whose output head register has lost its reset
xcheck-selftest:
	@rm -rf $(SIM_DIR)/xcheck_fault && mkdir -p $(SIM_DIR)/xcheck_fault
	@cp -r rtl $(SIM_DIR)/xcheck_fault/
	@patch -s -p1 -d $(SIM_DIR)/xcheck_fault < tests/xcheck/no_head_reset.patch
	@if $(SIM) $(addprefix $(SIM_DIR)/xcheck_fault/,$(RTL_FILES) $(MACRO_MODELS)) $(ICG_MODELS) tests/xcheck/xcheck_tb.sv \
	    --top xcheck_tb --seed 1 > $(SIM_DIR)/xcheck_fault/run.log 2>&1; then \
	  echo "xcheck-selftest: FAIL the check passed an RTL without the head register's reset"; exit 1; \
	else \
	  grep -m3 "unknown" $(SIM_DIR)/xcheck_fault/run.log; \
	  echo "xcheck-selftest: PASS the check rejected an RTL without the head register's reset"; \
	fi

# Scan shift through every chain of the final netlist, lengths from the stitching step's log
scan_lengths = $$(sed -n 's/^Scan: chain \([0-9]\), \([0-9]*\) flops.*/+chain\1=\2/p' $(SCAN_LOG) | tr '\n' ' ')
scan-shift: $(SIM_CELL_DIR)/.done
	@mkdir -p $(SIM_DIR)/scan
	@test -s $(FINAL_NETLIST) && test -s $(SCAN_LOG)
	@echo "scan-shift: chains $(scan_lengths)"
	$(SIM) $(SIM_CELL_DIR)/*.v $(MACRO_MODELS) $(FINAL_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  -nospecify --seed 1 $(scan_lengths) > $(SIM_DIR)/scan/run.log 2>&1 || { tail -20 $(SIM_DIR)/scan/run.log; exit 1; }
	@grep "^scan_shift:" $(SIM_DIR)/scan/run.log
	@grep -q "scan_shift: PASS" $(SIM_DIR)/scan/run.log

# The shift check must fail when one chain is claimed a flip-flop longer than it is
scan-shift-selftest: $(SIM_CELL_DIR)/.done
	@mkdir -p $(SIM_DIR)/scan_fault
	@lengths="$(scan_lengths)"; wrong=$$(echo $$lengths | awk '{split($$1, part, "="); $$1 = part[1] "=" part[2] + 1; print}'); \
	if $(SIM) $(SIM_CELL_DIR)/*.v $(MACRO_MODELS) $(FINAL_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	    -nospecify --seed 1 $$wrong > $(SIM_DIR)/scan_fault/run.log 2>&1; then \
	  echo "scan-shift-selftest: FAIL the check passed a wrong chain length"; exit 1; \
	else \
	  echo "scan-shift-selftest: PASS the check rejected a wrong chain length ($$(echo $$wrong | cut -d' ' -f1))"; \
	fi

# Requirement 2's workload on the final netlist
WORKLOAD_TEST ?= workload
WORKLOAD_DIR = $(SIM_DIR)/$(WORKLOAD_TEST)
netlist-workload: $(SIM_CELL_DIR)/.done
	@mkdir -p $(WORKLOAD_DIR)
	@test -s $(FINAL_NETLIST)
	$(SIM) $(SIM_CELL_DIR)/*.v $(MACRO_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) --top jericho_scl_tb -nospecify \
	  --seed 1 --threads 4 +test=$(WORKLOAD_TEST) +period_ns=$(SIM_PERIOD_NS) > $(WORKLOAD_DIR)/run.log 2>&1 || { tail -20 $(WORKLOAD_DIR)/run.log; exit 1; }
	@grep "FIGURE\|worst line\|BENCH" $(WORKLOAD_DIR)/run.log
	@tail -1 $(WORKLOAD_DIR)/run.log | grep -q "BENCH PASS"

# Clock gate check: the gate bench's runs, with the probe bound to every gate cell of the RTL or of a netlist.
# Each checker named in GATE_CHECKS must print its own summary with no failures.
GATE_RUNS ?= workload drain core_reset,blend_core_reset sync,blend_commit
GATE_CHECKS ?= "clock gate check"
GATE_PROBE ?= tb/clock_gate_probe.sv
GATE_NETLIST ?=
GATE_NAME ?= rtl
GATE_DESIGN = $(if $(GATE_NETLIST),$(SIM_CELL_DIR)/*.v $(MACRO_MODELS) $(GATE_NETLIST) -nospecify,$(RTL_FILES) $(MACRO_MODELS) $(ICG_MODELS))

.PHONY: gate-check
gate-check: $(if $(GATE_NETLIST),$(SIM_CELL_DIR)/.done)
	@mkdir -p $(SIM_DIR)/gates_$(GATE_NAME)
	@for run in $(GATE_RUNS); do \
	  echo "gate-check: $(GATE_NAME) run $$run"; \
	  log=$(SIM_DIR)/gates_$(GATE_NAME)/$$run.log; \
	  $(SIM) $(GATE_DESIGN) $(BENCH_FILES) $(GATE_PROBE) --top jericho_scl_tb --seed 1 --threads 1 --build-threads 1 \
	    +test=$$run +clock_gates +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep "clock gate\|BENCH" $$log | head -20; \
	  test $$status = 0 || { echo "gate-check: FAIL $$run, see $$log"; exit 1; }; \
	  grep -q "BENCH PASS" $$log || { echo "gate-check: FAIL $$run, the testbench did not pass, see $$log"; exit 1; }; \
	  for check in $(GATE_CHECKS); do \
	    grep -q "^$$check: 0 failures" $$log || { echo "gate-check: FAIL $$run, no clean summary from $$check"; exit 1; }; \
	  done; \
	done
	@echo "gate-check: PASS $(GATE_NAME)"

# The main testbench's runs in four-state simulation, on the RTL or on a netlist. Each run must end in BENCH PASS
# with the simulator's exit status 0.
BENCH_RUNS ?= workload
BENCH_PLUSARGS ?=
BENCH_NETLIST ?=
BENCH_NAME ?= rtl
BENCH_THREADS ?= 1
BENCH_DESIGN = $(if $(BENCH_NETLIST),$(SIM_CELL_DIR)/*.v $(MACRO_MODELS) $(BENCH_NETLIST) -nospecify,$(RTL_FILES) $(MACRO_MODELS) $(ICG_MODELS))

# The survivor invariants print their counts at the end of a run, after the bench's last line
.PHONY: bench-runs
bench-runs: $(if $(BENCH_NETLIST),$(SIM_CELL_DIR)/.done)
	@mkdir -p $(SIM_DIR)/bench_$(BENCH_NAME)
	@failed=0; for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/bench_$(BENCH_NAME)/$$run.log; \
	  $(SIM) $(BENCH_DESIGN) $(BENCH_FILES) --top jericho_scl_tb --seed 1 --threads $(BENCH_THREADS) --build-threads 1 \
	    +test=$$run $(BENCH_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if test $$status = 0 && grep -v "^survivor invariants:" $$log | tail -1 | grep -q "^BENCH PASS" \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-runs: $(BENCH_NAME) $$run PASS, $$(grep '^four-state check' $$log | tail -1)"; \
	  else \
	    echo "bench-runs: $(BENCH_NAME) $$run FAIL (exit $$status), $$(grep -m1 'BENCH FAIL' $$log), see $$log"; \
	    grep -m4 "^ERROR" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed = 0 || { echo "bench-runs: FAIL $(BENCH_NAME), $$failed of $(words $(BENCH_RUNS)) runs failed"; exit 1; }
	@echo "bench-runs: PASS $(BENCH_NAME), $(words $(BENCH_RUNS)) runs"
