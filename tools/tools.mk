SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE    := $(shell command -v laypnr)
SIMULATOR_EXE := $(shell command -v poppy)
EQUIVALENCE_EXE := $(shell command -v eqcheck)

# synthesis of the block: the script reads its settings from the SYNTH_ variables
run_synthesis = $(SYNTHESIS_EXE) tools/synth.tcl

# the size line of the synthesis log, and a stop on any constraint it could not apply
synth_summary = grep -h "FLOW-040" $(1)
synth_sdc_check = ! grep "SDC-002" $(1) | grep -v "tools/synth.tcl"

# the stock layout flow, run on the router
run_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) SDC_FILE=$(CURDIR)/$(SDC) \
  CLOCK_TRUNK_RULE_TCL=$(CURDIR)/tools/trunk_layers.tcl ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl

# one script on the router
run_layout_script = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# the reduce lane's unit testbench on the simulator; it exits non-zero on a failed check
run_lane_test = $(SIMULATOR_EXE) sim tb/cells/ICGx2_ASAP7_75t_L.v rtl/coe_clock_gate.v rtl/coe_fp32_gap.v \
  rtl/coe_reduce_lane.v tests/lane/coe_reduce_lane_tb.sv --top coe_reduce_lane_tb --seed 1

tool_versions:
	@$(SYNTHESIS_EXE) --version
	@$(LAYOUT_EXE) -version
	@$(SIMULATOR_EXE) --version
	@$(EQUIVALENCE_EXE) --version

# equivalence of a netlist with the RTL: $(1) the netlist, $(2) the run's folder, with the inputs one folder below it;
# scan_en is held low, the scan outputs come off both sides, and the macros are compared at their pins
run_equivalence = ( rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTHESIS_EXE) ref --top coe $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
    --remove-port scan_out --threads $(THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL) \
    > $(2)/reference.log 2>&1 && \
  sed -f tools/remove_scan_out.sed $(1) > $(2)/in/net.v && \
  cp -r $(BUILD)/synth/stages $(2)/in/stages && \
  { cat tools/equiv.yaml.in; echo "threads: $(THREADS)"; echo "liberty_files:"; printf "  - '%s'\n" $(SYNTH_LIBS); } \
    > $(2)/job.yaml && \
  cd $(2) && $(EQUIVALENCE_EXE) --config job.yaml > summary.log 2>&1; \
  status=$$?; grep -h "Verdict" $(CURDIR)/$(2)/summary.log 2>/dev/null | sed 's/.*Verdict/verdict/' | cut -c1-400; exit $$status )

# exit status of a proof that found a difference
equivalence_differs = test $(1) -eq 1

# four-state simulation of the RTL, or of a copy of it, with the kit cells and macro models; exits 1 on a failed check
run_four_state = $(SIMULATOR_EXE) sim $(wildcard tb/cells/*.v) $(wildcard macros/*.v) $(1) tests/four_state_tb.sv \
  --top four_state_tb --seed 1

# shift through every scan chain of a netlist at 10 ns: $(1) the netlist, $(2) the kit's cell models, $(3) the scan flop count
run_scan_shift = $(SIMULATOR_EXE) sim -nospecify $(2) tb/cells/ICGx2_ASAP7_75t_L.v $(wildcard macros/*.v) $(1) \
  tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 +scan_flops=$(3)

# idle power: the top-level testbench on a routed netlist, from X with the kit's cell models and no timing, on one
# thread; $(1) the cell models, $(2) the top module; the caller adds the netlist, the file of its top and the plusargs.
# BENCH_SOURCES is the folder that holds the bench and model, the checkout or an ECO's patched copy.
BENCH_SOURCES ?= $(CURDIR)
run_gate_bench = $(SIMULATOR_EXE) sim -nospecify --seed 1 --threads 1 --build-threads 1 -I $(abspath $(BENCH_SOURCES))/tb \
  $(abspath $(BENCH_SOURCES))/model/coe_model.sv $(abspath $(1)) $(CURDIR)/tb/cells/ICGx2_ASAP7_75t_L.v $(abspath $(wildcard macros/*.v)) \
  $(abspath $(BENCH_SOURCES))/tb/coe_tb.sv --top $(2)

# the top-level testbench's idle run on the RTL, or on a copy of it, with the probe bound into every clock gate cell;
# the bench prints BENCH PASS or BENCH FAIL, which the caller reads
run_idle_gates = $(SIMULATOR_EXE) sim +define+COE_GATE_PROBE --seed 1 --threads 4 --build-threads 4 -I $(BENCH_SOURCES)/tb \
  $(wildcard tb/cells/*.v) $(wildcard macros/*.v) $(1) $(BENCH_SOURCES)/model/coe_model.sv $(BENCH_SOURCES)/tb/coe_tb.sv \
  --top coe_tb +test=idle

# the work-request builder of two releases side by side on random traffic; $(1) the two renamed copies, $(2) the
# seed, $(3) the cycles, $(4) 1 to hold the tracker's credit rule; it exits non-zero on a difference
run_builder_compare = $(SIMULATOR_EXE) sim --seed 1 --threads 1 --build-threads 1 tb/cells/ICGx2_ASAP7_75t_L.v \
  rtl/coe_clock_gate.v rtl/coe_sram_sp_256x128.v macros/fakeram_256x128.v $(1) tests/builder_compare_tb.v \
  --top builder_compare_tb +seed=$(2) +cycles=$(3) +credit=$(4)
