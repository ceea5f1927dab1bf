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
  CLOCK_TRUNK_RULE_TCL=$(CURDIR)/tools/trunk_layers.tcl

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
