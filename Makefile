THREADS := 8
BUILD := build/coe
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

RTL := $(sort $(wildcard rtl/*.v))
SDC ?= constraints/coe_flow.sdc
# the constraint files of the layout's modes; the 1.2 GHz bin has its own folder
CONSTRAINT_DIR ?= constraints
CONSTRAINTS := $(sort $(wildcard $(CONSTRAINT_DIR)/*.sdc)) $(SDC)
# the layout flow's settings; a layout with its own file names it here, and that file and the scripts beside it
# join each stage's key
LAYOUT_CONFIG ?= flow/config.mk
layout_config_files := $(if $(filter-out flow/config.mk,$(LAYOUT_CONFIG)),$(LAYOUT_CONFIG) $(wildcard $(dir $(LAYOUT_CONFIG))*.tcl)) \
  $(LAYOUT_CONFIG_BASE)
layout_config := $(if $(layout_config_files),DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG))
# the name of the layout's pictures in runs/
PICTURES ?= coe
GRADE := build/grade/coe_grade.sdc

include tools/tools.mk

RESULTS := $(BUILD)/results/asap7/coe/base
REPORTS := $(BUILD)/reports/asap7/coe/base
KEYS := $(BUILD)/keys

.PHONY: all synth floorplan place cts grt route final clean

all: place

# Each stage reruns only when the contents of its inputs change. A key holds the sums of the stage's
# own files and settings and is rewritten only when they differ; each stage also rewrites the sum of
# its result only when that differs, so a rerun that gives the same result leaves later stages alone.
key = $(shell mkdir -p $(KEYS) && { sha256sum $(2) 2>&1; echo '$(3)'; } > $(KEYS)/$(1).new && \
  if cmp -s $(KEYS)/$(1).new $(KEYS)/$(1).key; then rm $(KEYS)/$(1).new; else mv $(KEYS)/$(1).new $(KEYS)/$(1).key; fi; \
  echo $(KEYS)/$(1).key)
result_sum = sha256sum $(1) | cmp -s - $(KEYS)/$(2).sum || sha256sum $(1) > $(KEYS)/$(2).sum
stage_time = echo "$(1) $$(( $$(date +%s) - $(2) )) s" >> $(BUILD)/runtime.txt

# the long-life grade, which the constraints read
grade_key := $(call key,grade,$(sort $(wildcard grade/*)) design.json,)

$(BUILD)/grade.done: $(grade_key)
	tclsh grade/grade.tcl
	@$(call result_sum,$(GRADE),grade)
	touch $@
$(KEYS)/grade.sum: $(BUILD)/grade.done ;

# synthesis: slow corner, LVT and SLVT, macros last as black boxes
liberty := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT SLVT,$(liberty)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(liberty)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(liberty)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(liberty)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(liberty)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128
SYNTH_LIBS += $(foreach macro,$(MACROS),$(liberty)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_UNITS := coe_intake coe_step_tracker coe_psum_buffer coe_reduce_lane coe_wr_builder coe_regs coe_cdc_handshake
SYNTH_EFFORT := medium
synth_settings := $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_UNITS) $(SYNTH_EFFORT) $(THREADS)

synth_key := $(call key,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(synth_settings))

$(BUILD)/synth.done: $(synth_key) $(KEYS)/grade.sum
	@test -f $(SDC) || { echo "no constraints: $(SDC)"; exit 1; }
	rm -rf $(BUILD)/synth
	@start=$$(date +%s); \
	DESIGN_DIR=$(CURDIR) SYNTH_TOP=coe SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIRS="/opt/signoff $(realpath $(dir $(GRADE)))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	SYNTH_OUT=$(BUILD)/synth SYNTH_REPORTS=$(BUILD)/synth/reports \
	$(run_synthesis) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }; \
	$(call stage_time,synth,$$start)
	@$(call synth_summary,$(BUILD)/synth.log)
	@$(call synth_sdc_check,$(BUILD)/synth.log)
	cp $(BUILD)/synth/coe.v $(BUILD)/synth.v
	@$(call result_sum,$(BUILD)/synth/coe.v,synth)
	touch $@
$(KEYS)/synth.sum: $(BUILD)/synth.done ;

synth: $(BUILD)/synth.done

# floorplan: die, pins, macros, taps, power grid and the scan swap
floorplan_files := flow/config.mk flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/scan_swap.tcl \
  flow/lib/macros.tcl flow/lib/taps.tcl flow/lib/power_grid.tcl flow/lib/macro_stacks.tcl flow/lib/post_grid.tcl \
  flow/lib/grid_check.tcl tools/tools.mk $(layout_config_files)
floorplan_key := $(call key,floorplan,$(floorplan_files) $(CONSTRAINTS),$(THREADS))

$(BUILD)/floorplan.done: $(floorplan_key) $(KEYS)/synth.sum $(KEYS)/grade.sum
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-9]_*
	cp $(BUILD)/synth/coe.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(SDC)" > $(RESULTS)/1_2_yosys.sdc
	@start=$$(date +%s); \
	$(run_layout) $(layout_config) do-1_synth do-floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }; \
	$(call stage_time,floorplan,$$start)
	@grep -h "^floorplan:\|^pins:\|^macros:\|^taps:\|^scan swap:" $(BUILD)/floorplan.log
	@$(call result_sum,$(RESULTS)/2_floorplan.odb,floorplan)
	touch $@
$(KEYS)/floorplan.sum: $(BUILD)/floorplan.done ;

floorplan: $(BUILD)/floorplan.done

# placement: global, scan stitch, repair and detailed placement
place_files := flow/config.mk flow/lib/setup.tcl flow/lib/scan_stitch.tcl flow/lib/placement.tcl flow/lib/picture.tcl tools/tools.mk \
  $(layout_config_files)
place_key := $(call key,place,$(place_files) $(CONSTRAINTS),$(THREADS))

$(BUILD)/place.done: $(place_key) $(KEYS)/floorplan.sum $(KEYS)/grade.sum
	rm -f $(RESULTS)/3_*
	@start=$$(date +%s); \
	$(run_layout) $(layout_config) do-place > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }; \
	$(call stage_time,place,$$start)
	@grep -h "^scan stitch:" $(BUILD)/place.log
	cp $(RESULTS)/3_place.def $(BUILD)/placed.def
	cp $(REPORTS)/placed.txt $(BUILD)/placed.txt
	cat $(BUILD)/placed.txt
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(BUILD)/placed_full.png DEF=$(BUILD)/placed.def \
	  LEFS="$(SYNTH_LEFS)" openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1
	@! grep "Failed to write" $(BUILD)/picture.log
	convert $(BUILD)/placed_full.png -resize 640x -colors 96 -strip PNG8:runs/$(PICTURES)_placed.png
	@$(call result_sum,$(RESULTS)/3_place.odb,place)
	touch $@
$(KEYS)/place.sum: $(BUILD)/place.done ;

place: $(BUILD)/place.done

# clock tree: trunk to the root gates, trees below them, timing repair with the tree in place
cts_files := flow/config.mk flow/lib/setup.tcl flow/lib/clock_trunk.tcl flow/lib/clock.tcl tools/tools.mk tools/trunk_layers.tcl \
  $(layout_config_files)
cts_key := $(call key,cts,$(cts_files) $(CONSTRAINTS),$(THREADS))

$(BUILD)/cts.done: $(cts_key) $(KEYS)/place.sum $(KEYS)/grade.sum
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	@start=$$(date +%s); \
	$(run_layout) $(layout_config) do-cts > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }; \
	$(call stage_time,cts,$$start)
	@grep -h "^clock trunk:" $(BUILD)/cts.log
	@$(call result_sum,$(RESULTS)/4_cts.odb,cts)
	touch $@
$(KEYS)/cts.sum: $(BUILD)/cts.done ;

cts: $(BUILD)/cts.done

# global routing with its repairs; it stops on overflow
grt_files := flow/config.mk flow/lib/setup.tcl flow/lib/route.tcl tools/tools.mk tools/trunk_layers.tcl $(layout_config_files)
grt_key := $(call key,grt,$(grt_files) $(CONSTRAINTS),$(THREADS))

$(BUILD)/grt.done: $(grt_key) $(KEYS)/cts.sum $(KEYS)/grade.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	@start=$$(date +%s); \
	$(run_layout) $(layout_config) do-grt > $(BUILD)/grt.log 2>&1 || { tail -30 $(BUILD)/grt.log; exit 1; }; \
	$(call stage_time,grt,$$start)
	@grep -h "^clock trunk:\|GRT-0096\|overflow" $(BUILD)/grt.log | tail -4
	@$(call result_sum,$(RESULTS)/5_1_grt.odb,grt)
	touch $@
$(KEYS)/grt.sum: $(BUILD)/grt.done ;

grt: $(BUILD)/grt.done

# detailed routing, fill, the final views and the GDS merge; then the grade's layer check
route_files := flow/config.mk flow/lib/setup.tcl flow/lib/via_keepout.tcl flow/lib/post_route.tcl \
  flow/lib/via_keepout_clear.tcl flow/lib/picture.tcl tools/tools.mk tools/routed_repair.tcl $(layout_config_files)
route_key := $(call key,route,$(route_files) $(CONSTRAINTS),$(THREADS))

$(BUILD)/route.done: $(route_key) $(KEYS)/grt.sum $(KEYS)/grade.sum
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	@start=$$(date +%s); \
	$(run_layout) $(layout_config) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(BUILD)/route.log 2>&1 || \
	  { tail -30 $(BUILD)/route.log; exit 1; }; \
	$(call stage_time,route,$$start)
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(BUILD)/routed_full.png DEF=$(BUILD)/final.def PICTURE_WIRES=1 \
	  LEFS="$(SYNTH_LEFS)" openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	@! grep "Failed to write" $(BUILD)/picture_routed.log
	convert $(BUILD)/routed_full.png -resize 640x -colors 96 -strip PNG8:runs/$(PICTURES)_routed.png
	@$(call result_sum,$(BUILD)/final.def,route)
	touch $@
$(KEYS)/route.sum: $(BUILD)/route.done ;

route final: $(BUILD)/route.done
	@LAYOUT=$(BUILD)/final.def openroad -no_init -exit grade/check_trunk_layers.tcl > $(BUILD)/trunk_layers.log 2>&1; \
	  status=$$?; grep "^trunk\|check_trunk_layers" $(BUILD)/trunk_layers.log; exit $$status

clean:
	rm -rf $(BUILD)

# SIGNOFF_FLAGS=--record writes each layout's figures into runs/signoff.csv
SIGNOFF_FLAGS :=

# sign-off: release 1.0's layout from the sources, then ECO 1 on it, then the 1.2 GHz bin and the base for metal-only
# changes; each gets the sign-off command and the project's own checks on its routed layout, and all four must pass
.PHONY: signoff signoff-base check-clock-slew
signoff:
	@$(MAKE) --no-print-directory signoff-base; base=$$?; \
	$(MAKE) --no-print-directory eco-signoff; eco=$$?; \
	$(MAKE) --no-print-directory bin-signoff; bin=$$?; \
	$(MAKE) --no-print-directory spare-signoff; spare=$$?; \
	echo "make signoff: release 1.0 layout exit $$base, ECO 1 layout exit $$eco, 1.2 GHz bin exit $$bin, base exit $$spare"; \
	test $$base -eq 0 -a $$eco -eq 0 -a $$bin -eq 0 -a $$spare -eq 0

# the clock slew check reads the parasitics that the sign-off run extracts
signoff-base:
	$(MAKE) --no-print-directory route
	signoff run signoff/coe.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff.log
	rm -rf $(CHECKS)
	$(MAKE) --no-print-directory check-routed check-slvt check-clock-slew check-idle-power check-equiv check-scan-shift check-four-state
	@cat $(CHECKS)/summary
	@! grep -q ' failed$$' $(CHECKS)/summary
	@tail -1 build/signoff.log | grep -q "^SIGNOFF PASS"

SIGNOFF_OUT := build/signoff/coe
CLOCK_SLEW_PARASITICS :=

check-clock-slew:
	@$(call check_step,clock-slew,env NETLIST=$(BUILD)/final.v WORK=$(BUILD)/clock_slew \
	  $(if $(CLOCK_SLEW_PARASITICS),PARASITICS=$(CLOCK_SLEW_PARASITICS)) tclsh scripts/check_clock_slew.tcl)

# checks that CI runs on every landing; each step writes one line to the summary
comma := ,
CHECKS := build/checks
LAYOUT_LEFS = $(SYNTH_LEFS)
check_step = mkdir -p $(CHECKS); if $(2) > $(CHECKS)/$(1).log 2>&1; then echo "$(1) passed" >> $(CHECKS)/summary; \
  else echo "$(1) failed" >> $(CHECKS)/summary; tail -20 $(CHECKS)/$(1).log; fi

.PHONY: ci check-sources check-lane check-flow check-early check-floorplan check-grade check-routed routed-bad
ci:
	rm -rf $(CHECKS)
	$(MAKE) --no-print-directory check-sources check-lane check-four-state check-idle-gates check-grade check-flow \
	  check-early check-floorplan check-routed check-slvt check-equiv check-scan-shift check-handoff check-eco check-bin \
	  check-spare-base
	@cat $(CHECKS)/summary
	@echo "ci: $$(grep -c ' passed$$' $(CHECKS)/summary) passed, $$(grep -c ' failed$$' $(CHECKS)/summary) failed"
	@! grep -q ' failed$$' $(CHECKS)/summary

# lock, design.json, the testbench, its coverage and the mutants on the RTL; an open item must stand in the pending list
check-sources:
	@$(call check_step,signoff-sources,signoff run signoff/coe.toml -j 8 --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/signoff-ci)

check-lane:
	@$(call check_step,lane-unit-test,$(run_lane_test))

# the trunk layer check must fail on the bad layout and pass on the good one
check-grade:
	@$(call check_step,trunk-check-bad-case,sh -c 'CASE=bad openroad -no_init -exit tests/cases/trunk_layers.tcl && \
	  ! LAYOUT=build/grade/cases/trunk_bad.def openroad -no_init -exit grade/check_trunk_layers.tcl')
	@$(call check_step,trunk-check-good-case,sh -c 'CASE=good openroad -no_init -exit tests/cases/trunk_layers.tcl && \
	  LAYOUT=build/grade/cases/trunk_good.def openroad -no_init -exit grade/check_trunk_layers.tcl')

# the flow at full size through detailed routing, with the trunk layer check on the routed layout
check-flow:
	@$(call check_step,flow-to-route,$(MAKE) --no-print-directory route)

check-early:
	@$(call check_step,signoff-early,signoff run signoff/coe.toml --early $(BUILD)/placed.def --out build/signoff-early)

check-floorplan:
	@$(call check_step,floorplan-check,env DEF=$(BUILD)/placed.def NETLIST=$(BUILD)/synth/coe.v LEFS="$(LAYOUT_LEFS)" \
	  LIBS="$(SYNTH_LIBS)" CONFIG=flow/config.mk PENDING=signoff/pending $(if $(SPARE_CELL_PREFIX),SPARE_PREFIX=$(SPARE_CELL_PREFIX)) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl)

# the routed layout in each mode: macros, supplies, routing, constraints and slack that the pending list does not hold
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(foreach macro,$(MACROS),%/$(macro).lib),$(SYNTH_LIBS))) \
  $(foreach macro,$(MACROS),$(liberty)/$(macro).lib)
ROUTED_SPEF := $(RESULTS)/6_final.spef
ROUTED_DRC := $(REPORTS)/5_route_drc.rpt
routed_check = env MODE=$(1) SDC=$(2) ODB=$(3) DRC_REPORT=$(4) SPEF=$(ROUTED_SPEF) PENDING=signoff/pending \
  $(if $(SPARE_CELL_PREFIX),SPARE_PREFIX=$(SPARE_CELL_PREFIX)) \
  LIBS_SLOW="$(SYNTH_LIBS)" LIBS_FAST="$(FAST_LIBS)" $(run_layout_script) scripts/check_routed.tcl

check-routed:
	@$(call check_step,routed-func,$(MAKE) --no-print-directory routed-func)
	@$(call check_step,routed-shift,$(MAKE) --no-print-directory routed-shift)
	@$(call check_step,routed-bad-cases,$(MAKE) --no-print-directory routed-bad)

.PHONY: routed-func routed-shift
routed-func:
	@$(call routed_check,func,$(CONSTRAINT_DIR)/coe_func.sdc,$(BUILD)/final.odb,$(ROUTED_DRC))

routed-shift:
	@$(call routed_check,shift,$(CONSTRAINT_DIR)/coe_shift.sdc,$(BUILD)/final.odb,$(ROUTED_DRC))

# the same check on a damaged copy of the layout, a constraint that matches nothing, a clock
# too fast for the layout and a router violation; each must fail
ROUTED_BAD := build/routed-bad
routed-bad:
	@rm -rf $(ROUTED_BAD) && mkdir -p $(ROUTED_BAD)
	@ODB=$(BUILD)/final.odb DAMAGED=$(ROUTED_BAD)/damaged.odb $(run_layout_script) tests/cases/routed_damage.tcl > $(ROUTED_BAD)/damage.log 2>&1
	@! $(call routed_check,func,$(CONSTRAINT_DIR)/coe_func.sdc,$(ROUTED_BAD)/damaged.odb,$(ROUTED_DRC)) > $(ROUTED_BAD)/damaged.log 2>&1
	@grep -q "is PLACED, not fixed" $(ROUTED_BAD)/damaged.log
	@grep -q "nets have no wires" $(ROUTED_BAD)/damaged.log
	@grep -q "supply pin .* is not on VDD" $(ROUTED_BAD)/damaged.log
	@sed 's/^set_load 10 \[all_outputs\]$$/&\nset_load 10 [get_ports no_such_port]/' $(CONSTRAINT_DIR)/coe_common.sdc > $(CONSTRAINT_DIR)/.bad_common.sdc
	@sed 's/coe_common.sdc/.bad_common.sdc/; s/-period [0-9$$a-z_]* /-period 600 /' $(CONSTRAINT_DIR)/coe_func.sdc > $(CONSTRAINT_DIR)/.bad_func.sdc
	@! $(call routed_check,func,$(CONSTRAINT_DIR)/.bad_func.sdc,$(BUILD)/final.odb,$(ROUTED_DRC)) > $(ROUTED_BAD)/sdc.log 2>&1; \
	  status=$$?; rm -f $(CONSTRAINT_DIR)/.bad_common.sdc $(CONSTRAINT_DIR)/.bad_func.sdc; exit $$status
	@grep -q "constraint matches nothing" $(ROUTED_BAD)/sdc.log
	@grep -q "func setup at slow: -.*not in the pending list" $(ROUTED_BAD)/sdc.log
	@printf 'violation type: Short\n  srcs: net1 net2\n' > $(ROUTED_BAD)/drc.rpt
	@! $(call routed_check,func,$(CONSTRAINT_DIR)/coe_func.sdc,$(BUILD)/final.odb,$(ROUTED_BAD)/drc.rpt) > $(ROUTED_BAD)/drc.log 2>&1
	@grep -q "the router left 1 violations" $(ROUTED_BAD)/drc.log
	@echo "routed check: failed on every bad case"

check-slvt:
	@$(call check_step,slvt-share,env LAYOUT=$(BUILD)/final.def $(if $(SPARE_CELL_PREFIX),SPARE_PREFIX=$(SPARE_CELL_PREFIX)) \
	  openroad -no_init -no_splash -exit scripts/check_slvt_share.tcl)
	@$(call check_step,slvt-share-bad-case,$(MAKE) --no-print-directory slvt-bad)

# the SLVT check on a copy of the layout with every LVT cell turned SLVT, which it must fail
slvt-bad:
	@mkdir -p build/slvt-bad
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD)/final.def > build/slvt-bad/final.def
	@! env LAYOUT=build/slvt-bad/final.def openroad -no_init -no_splash -exit scripts/check_slvt_share.tcl > build/slvt-bad/check.log 2>&1
	@grep "check_slvt_share: FAIL" build/slvt-bad/check.log

# equivalence of the routed netlist with the RTL, and the same proof on a copy whose hreadyout buffer is an inverter
# of the kit (INVx2, whatever the buffer's size)
.PHONY: equiv equiv-bad four-state four-state-bad check-equiv check-four-state
EQUIV := build/equiv
OWNSIM := build/ownsim

equiv:
	@test -f $(BUILD)/final.v || { echo "equivalence: no routed netlist $(BUILD)/final.v"; exit 1; }
	@start=$$(date +%s); $(call run_equivalence,$(BUILD)/final.v,$(EQUIV)/coe); status=$$?; \
	  echo "equivalence: exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

equiv-bad:
	@test -f $(BUILD)/final.v || { echo "equivalence: no routed netlist $(BUILD)/final.v"; exit 1; }
	mkdir -p $(EQUIV)
	sed '/^ BUF[A-Za-z0-9_]* [^ ]* (.A([^)]*),$$/{N;s/^ BUF[A-Za-z0-9_]* \(.*\n *\.Y(hreadyout));\)/ INVx2_ASAP7_75t_L \1/}' \
	  $(BUILD)/final.v > $(EQUIV)/changed_gate.v
	! cmp -s $(BUILD)/final.v $(EQUIV)/changed_gate.v
	@$(call run_equivalence,$(EQUIV)/changed_gate.v,$(EQUIV)/changed_gate); status=$$?; \
	  if $(call equivalence_differs,$$status); then echo "equivalence: the changed gate was found"; \
	  else echo "equivalence: the changed gate was not found (exit $$status)"; exit 1; fi

# four-state simulation: no control output unknown after both resets; it must fail on a copy with one reset taken out
four-state:
	$(call run_four_state,$(RTL))

four-state-bad:
	rm -rf $(OWNSIM)/four_state_bad
	mkdir -p $(OWNSIM)/four_state_bad
	cp $(RTL) $(OWNSIM)/four_state_bad/
	sed -i '/^      valid <= 2.b00;$$/d' $(OWNSIM)/four_state_bad/coe_intake.v
	! cmp -s rtl/coe_intake.v $(OWNSIM)/four_state_bad/coe_intake.v
	! $(call run_four_state,$(OWNSIM)/four_state_bad/*.v) > $(OWNSIM)/four_state_bad.log 2>&1
	grep "four-state: FAIL" $(OWNSIM)/four_state_bad.log

check-equiv:
	@$(call check_step,equivalence,$(MAKE) --no-print-directory equiv)
	@$(call check_step,equivalence-bad-case,$(MAKE) --no-print-directory equiv-bad)

check-four-state:
	@$(call check_step,four-state,$(MAKE) --no-print-directory four-state)
	@$(call check_step,four-state-bad-case,$(MAKE) --no-print-directory four-state-bad)

# scan shift through every chain of the routed netlist, with the kit's cell models in both threshold flavours;
# it must fail on a copy whose first chain has its input tied low
.PHONY: scan-shift scan-shift-bad check-scan-shift
CELL_MODELS := $(OWNSIM)/scan/cells.v
scan_flops = $$(grep -c '^ *SDF[A-Za-z0-9]*_ASAP7_75t_[LSR]* ' $(1))

$(CELL_MODELS): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) tb/cells/ICGx2_ASAP7_75t_L.v
	mkdir -p $(dir $@)
	awk '/^primitive/ { name = $$2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; inside = 1 } \
	  inside && keep { print } /^endprimitive/ { inside = 0 }' $(filter-out tb/%,$^) > $@.new
	for flavour in L SL; do \
	  awk -v flavour=$$flavour '/^primitive/ { inside = 1 } /^module ICG/ { gate = 1 } \
	    !gate && !inside { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print } \
	    /^endmodule/ { gate = 0 } /^endprimitive/ { inside = 0 }' $(filter-out tb/%,$^) >> $@.new; \
	done
	sed 's/ICGx2_ASAP7_75t_L\b/ICGx2_ASAP7_75t_SL/' tb/cells/ICGx2_ASAP7_75t_L.v >> $@.new
	mv $@.new $@

scan-shift: $(CELL_MODELS)
	@test -f $(BUILD)/final.v || { echo "scan shift: no routed netlist $(BUILD)/final.v"; exit 1; }
	$(call run_scan_shift,$(BUILD)/final.v,$(CELL_MODELS),$(call scan_flops,$(BUILD)/final.v)) > $(OWNSIM)/scan_shift.log 2>&1 || \
	  { grep "scan shift" $(OWNSIM)/scan_shift.log; exit 1; }
	grep "scan shift" $(OWNSIM)/scan_shift.log

scan-shift-bad: $(CELL_MODELS)
	@test -f $(BUILD)/final.v || { echo "scan shift: no routed netlist $(BUILD)/final.v"; exit 1; }
	sed 's/(scan_in\[0\])/(1'"'"'b0)/' $(BUILD)/final.v > $(OWNSIM)/scan/tied_chain.v
	! cmp -s $(BUILD)/final.v $(OWNSIM)/scan/tied_chain.v
	! $(call run_scan_shift,$(OWNSIM)/scan/tied_chain.v,$(CELL_MODELS),$(call scan_flops,$(BUILD)/final.v)) \
	  > $(OWNSIM)/scan_shift_bad.log 2>&1
	grep "does not shift\|FAIL" $(OWNSIM)/scan_shift_bad.log

check-scan-shift:
	@$(call check_step,scan-shift,$(MAKE) --no-print-directory scan-shift)
	@$(call check_step,scan-shift-bad-case,$(MAKE) --no-print-directory scan-shift-bad)

# idle power ratio: the routed netlist simulated through the bench's idle and workload runs, with standard-cell
# power at TT from the sign-off parasitics; it must fail on an activity dump cut short
.PHONY: idle-power idle-power-bad check-idle-power
IDLE_POWER := build/idle-power

BENCH_PLUSARGS :=

idle-power: $(CELL_MODELS)
	SIMULATE='$(call run_gate_bench,$(CELL_MODELS),idle_power_top) $(BENCH_PLUSARGS)' ANALYZE='openroad -no_init -no_splash -threads 1 -exit' WORK=$(IDLE_POWER) \
	  LAYOUT=$(BUILD) SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef python3 scripts/idle_power_ratio.py

idle-power-bad:
	rm -rf $(IDLE_POWER)/cut
	mkdir -p $(IDLE_POWER)/cut/idle $(IDLE_POWER)/cut/workload
	ln -s $(CURDIR)/$(IDLE_POWER)/inputs $(IDLE_POWER)/cut/inputs
	cp $(IDLE_POWER)/idle/full.log $(IDLE_POWER)/cut/idle/
	cp $(IDLE_POWER)/workload/full.log $(IDLE_POWER)/cut/workload/
	ln -s $(CURDIR)/$(IDLE_POWER)/workload/nets.vcd $(IDLE_POWER)/cut/workload/nets.vcd
	head -c $$(( $$(stat -c %s $(IDLE_POWER)/idle/nets.vcd) * 3 / 4 )) $(IDLE_POWER)/idle/nets.vcd > $(IDLE_POWER)/cut/idle/nets.vcd
	! ANALYZE='openroad -no_init -no_splash -threads 1 -exit' WORK=$(IDLE_POWER)/cut python3 scripts/idle_power_ratio.py --power-only > $(IDLE_POWER)/cut.log 2>&1
	grep "idle_power_ratio: FAIL the idle activity covers" $(IDLE_POWER)/cut.log

check-idle-power:
	@$(call check_step,idle-power,$(MAKE) --no-print-directory idle-power)
	@$(call check_step,idle-power-bad-case,$(MAKE) --no-print-directory idle-power-bad)

# hand-off views
# Every view comes from the routed database and nothing here reruns the layout. Each timing session loads one
# corner alone, because a session with several gives every view the slow corner's clock-to-output.
.PHONY: views check-views views-bad
VIEWS := $(BUILD)/views
VIEW_LIBS = $(subst _SS_,_$(1)_,$(SYNTH_LIBS))
view_session = env ODB=$(BUILD)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIB=$(CURDIR)/flow/lib VIEWS=$(VIEWS) \
  WORK=$(VIEWS)/work $(2) $(run_layout_script) flow/views/$(1).tcl > $(VIEWS)/work/$(3).log 2>&1 || \
  { tail -20 $(VIEWS)/work/$(3).log; exit 1; }

# four threads a session
$(VIEWS)/%: THREADS = 4

views: $(VIEWS)/coe.gds $(VIEWS)/layout.done $(VIEWS)/coe_func.sdc $(VIEWS)/coe_shift.sdc \
  $(VIEWS)/coe_SS.lib $(VIEWS)/coe_TT.lib $(VIEWS)/coe_FF.lib
	@cd $(VIEWS) && ls -l coe*

# the flow's GDS already holds the fill and decap cells, and the kit's flow has no metal fill
$(VIEWS)/coe.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# abstract, netlists and parasitics
$(VIEWS)/layout.done: $(BUILD)/final.odb flow/views/layout.tcl flow/lib/setup.tcl
	rm -rf $(VIEWS)/work && mkdir -p $(VIEWS)/work
	@$(call view_session,layout,LIBS="$(SYNTH_LIBS)",layout)
	touch $@
$(VIEWS)/coe.lef $(VIEWS)/coe.v $(VIEWS)/coe_pg.v $(VIEWS)/coe_SS.spef $(VIEWS)/coe_TT.spef $(VIEWS)/coe_FF.spef: $(VIEWS)/layout.done ;

# constraints of each mode, written out with every budget resolved on the routed layout at SS
$(VIEWS)/coe_func.sdc $(VIEWS)/coe_shift.sdc: $(VIEWS)/coe_%.sdc: $(CONSTRAINT_DIR)/coe_%.sdc $(CONSTRAINTS) $(GRADE) \
  flow/views/constraints.tcl $(VIEWS)/layout.done
	@$(call view_session,constraints,LIBS="$(SYNTH_LIBS)" SPEF=$(VIEWS)/coe_SS.spef SDC=$(CURDIR)/$< OUT=$@,sdc_$*)

# timing models of the functional mode, one corner to a session
$(VIEWS)/coe_SS.lib $(VIEWS)/coe_TT.lib $(VIEWS)/coe_FF.lib: $(VIEWS)/coe_%.lib: $(VIEWS)/coe_func.sdc \
  flow/views/timing_model.tcl $(VIEWS)/layout.done
	@$(call view_session,timing_model,CORNER=$* LIBS="$(call VIEW_LIBS,$*)" SPEF=$(VIEWS)/coe_$*.spef SDC=$< OUT=$@,model_$*)

# the views against the RTL ports, the die, the pin edges and the placed cells, and each mode's constraints read
# on the netlist
view_check = python3 scripts/check_views.py --rtl rtl/coe.v --def $(BUILD)/final.def --views $(1) --libs "$(SYNTH_LIBS)" \
  --work $(1)/check $(if $(SAME_ABSTRACT),--same-abstract $(SAME_ABSTRACT))

check-views:
	@$(call view_check,$(VIEWS))

# the views built from the routed layout, their check, and the check on the damaged copy
.PHONY: check-handoff
check-handoff:
	@$(call check_step,views,$(MAKE) --no-print-directory views)
	@$(call check_step,view-check,$(MAKE) --no-print-directory check-views)
	@$(call check_step,view-check-bad-case,$(MAKE) --no-print-directory views-bad)
	@$(call check_step,timing-model,$(MAKE) --no-print-directory check-timing-model)
	@$(call check_step,timing-model-bad-case,$(MAKE) --no-print-directory timing-model-bad)

# the timing models against flat timing of the routed netlist with its parasitics, at SS and FF, each a session
# of its own; the limits are derived in the integration notes
.PHONY: check-timing-model timing-model-bad
TIMING_MODEL := build/timing-model
timing_model_check = env VIEWS=$(1) WORK=$(2) LIBS_SS="$(SYNTH_LIBS)" LIBS_FF="$(FAST_LIBS)" \
  ANALYZE='$(run_layout_script)' tclsh scripts/check_timing_model.tcl

check-timing-model: THREADS = 4

check-timing-model:
	@$(call timing_model_check,$(VIEWS),$(TIMING_MODEL)/views)

# the check on a copy of the views whose fast model has the receive ports' hold constraints 10 ps later, and
# on one with the slow model in place of the fast one; it must fail on each
TIMING_MODEL_BAD := $(TIMING_MODEL)/bad
timing-model-bad: THREADS = 4
timing-model-bad:
	@rm -rf $(TIMING_MODEL_BAD) && mkdir -p $(TIMING_MODEL_BAD)/hold $(TIMING_MODEL_BAD)/slow
	@for view in coe.v coe_func.sdc coe_SS.spef coe_FF.spef coe_SS.lib; do \
	  ln -s $(abspath $(VIEWS)/$$view) $(TIMING_MODEL_BAD)/hold/ && ln -s $(abspath $(VIEWS)/$$view) $(TIMING_MODEL_BAD)/slow/; done
	@ln -s $(abspath $(VIEWS)/coe_SS.lib) $(TIMING_MODEL_BAD)/slow/coe_FF.lib
	@awk '/^ *(pin|bus|timing) *\(/ { hold = 0 } /^ *(pin|bus) *\(/ { receive = /\("rx_/ } \
	  /timing_type *: *hold_rising *;/ { hold = receive } \
	  hold && /^ *(values\()?"/ { split($$0, part, "\""); count = split(part[2], value, ","); text = ""; \
	    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") (value[i] + 20); $$0 = part[1] "\"" text "\"" part[3] } \
	  { print }' $(VIEWS)/coe_FF.lib > $(TIMING_MODEL_BAD)/hold/coe_FF.lib
	@! cmp -s $(VIEWS)/coe_FF.lib $(TIMING_MODEL_BAD)/hold/coe_FF.lib
	@! $(call timing_model_check,$(TIMING_MODEL_BAD)/hold,$(TIMING_MODEL_BAD)/hold-work) > $(TIMING_MODEL_BAD)/hold.log 2>&1
	@grep "^FF  *rx_  *hold .*over" $(TIMING_MODEL_BAD)/hold.log
	@grep "^check_timing_model: FAIL" $(TIMING_MODEL_BAD)/hold.log
	@! $(call timing_model_check,$(TIMING_MODEL_BAD)/slow,$(TIMING_MODEL_BAD)/slow-work) > $(TIMING_MODEL_BAD)/slow.log 2>&1
	@grep "^check_timing_model: FF .* late output" $(TIMING_MODEL_BAD)/slow.log | head -1
	@grep "^check_timing_model: FAIL" $(TIMING_MODEL_BAD)/slow.log
	@echo "timing model check: failed on every bad case"

# the check on a copy of the views with a pin taken out of the abstract, another moved to the north edge,
# the slow model in place of the fast one, a sourced file in the functional constraints and a port that
# matches nothing in the shift constraints, and it must fail on each
VIEWS_BAD := $(BUILD)/views-bad
views-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for view in $(VIEWS)/coe*; do ln -s $(abspath $$view) $(VIEWS_BAD)/; done
	@rm $(VIEWS_BAD)/coe.lef $(VIEWS_BAD)/coe_FF.lib $(VIEWS_BAD)/coe_func.sdc $(VIEWS_BAD)/coe_shift.sdc
	@ln -s $(abspath $(VIEWS)/coe_SS.lib) $(VIEWS_BAD)/coe_FF.lib
	@awk '/^  PIN hresp$$/ { skip = 1 } !skip { print } /^  END hresp$$/ { skip = 0 }' $(VIEWS)/coe.lef | \
	  awk '$$1 == "SIZE" { top = $$4 } /^  PIN rx_tvalid$$/ { moved = 1 } \
	    moved && $$1 == "RECT" { $$0 = sprintf("        RECT  100 %.3f 100.032 %.3f ;", top - 0.07, top); moved = 0 } { print }' \
	  > $(VIEWS_BAD)/coe.lef
	@! cmp -s $(VIEWS)/coe.lef $(VIEWS_BAD)/coe.lef
	@{ echo "source $(abspath $(GRADE))"; cat $(VIEWS)/coe_func.sdc; } > $(VIEWS_BAD)/coe_func.sdc
	@{ cat $(VIEWS)/coe_shift.sdc; echo "set_load 10 [get_ports {no_such_port}]"; } > $(VIEWS_BAD)/coe_shift.sdc
	@! $(call view_check,$(VIEWS_BAD)) > $(VIEWS_BAD)/check.log 2>&1
	@grep "port hresp" $(VIEWS_BAD)/check.log
	@grep "pin rx_tvalid" $(VIEWS_BAD)/check.log
	@grep "insertion delays .* do not fall" $(VIEWS_BAD)/check.log
	@grep "coe_func.sdc.*source" $(VIEWS_BAD)/check.log
	@grep "coe_shift.sdc.*no_such_port" $(VIEWS_BAD)/check.log
	@grep "^check_views: FAIL" $(VIEWS_BAD)/check.log
	@echo "view check: failed on every bad case"

# static drop estimate on the global-routed layout, to judge a power grid before detailed routing; the standard
# cells share the workload power that sign-off read for them on layout 8 (35.4 mW of 196.5 mW)
.PHONY: ir-estimate
IR_ESTIMATE := $(BUILD)/ir-estimate
ir-estimate:
	@test -f $(RESULTS)/5_1_grt.odb || { echo "ir estimate: no global-routed layout $(RESULTS)/5_1_grt.odb"; exit 1; }
	@rm -rf $(IR_ESTIMATE) && mkdir -p $(IR_ESTIMATE)
	@env ODB=$(RESULTS)/5_1_grt.odb OUT=$(IR_ESTIMATE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIB=$(CURDIR)/flow/lib \
	  LIBS="$(SYNTH_LIBS)" CELL_POWER_MW=35.4 MACRO_POWER_MW="$(shell sed -n 's/^export MACRO_POWER_MW *= *//p' flow/config.mk)" \
	  $(run_layout_script) flow/lib/ir_estimate.tcl > $(IR_ESTIMATE)/estimate.log 2>&1 || { tail -5 $(IR_ESTIMATE)/estimate.log; exit 1; }
	@grep "^ir estimate:" $(IR_ESTIMATE)/estimate.log

# insertion delay and skew of each clock, both modes at SS, TT and FF, on the parasitics that the sign-off run extracts
.PHONY: clock-report
CLOCK_REPORT = build/clock-report
clock-report: THREADS := 4
clock-report:
	ANALYZE='$(run_layout_script)' NETLIST=$(BUILD)/final.v WORK=$(CLOCK_REPORT) CONSTRAINT_DIR=$(CONSTRAINT_DIR) \
	  $(if $(CLOCK_SLEW_PARASITICS),PARASITICS=$(CLOCK_SLEW_PARASITICS)) tclsh scripts/clock_report.tcl

# the driving cell's delay into an input port's net at SS and FF, on the views' RC and lumped at the wire's
# capacitance (LUMPED_FF), the largest term of the timing-model check's input limit
PORT_NET ?= rx_tuser[21]
LUMPED_FF ?= 12.2
.PHONY: port-net-delay
port-net-delay:
	@for corner in SS FF; do for net in rc lumped; do libs="$(SYNTH_LIBS)"; test $$corner = FF && libs="$(FAST_LIBS)"; \
	  printf '%s %s: ' $$corner $$net; LIBS="$$libs" NETLIST=$(BUILD)/final.v SDC=$(CONSTRAINT_DIR)/coe_func.sdc PORT='$(PORT_NET)' \
	  NET=$$net SPEF=$(VIEWS)/coe_$$corner.spef LUMPED_FF=$(LUMPED_FF) sta -no_splash -exit scripts/port_net_delay.tcl 2>&1 \
	  | grep ' (in)$$' | awk '{printf "%s ps (%s fF) ", $$3, $$1} END {print ""}' ; done; done

# routed wire of each clock layer on the trunk and below the root gates
.PHONY: clock-layers
clock-layers:
	@python3 scripts/clock_layers.py $(BUILD)/final.def

# hold buffers on the setup paths within 100 ps at SS, by where each path starts, and whether the ends that
# start at a register need them for their own hold at FF, on the sign-off parasitics
.PHONY: hold-on-setup
HOLD_ON_SETUP = $(BUILD)/hold-on-setup
hold-on-setup: THREADS := 4
hold-on-setup:
	@mkdir -p $(HOLD_ON_SETUP)
	@for corner in SS FF; do NETLIST=$(BUILD)/final.v PARASITICS=$(SIGNOFF_OUT)/parasitics CONSTRAINT_DIR=$(CONSTRAINT_DIR) \
	  MARGIN_PS=100 MARGIN_PS_HOLD=5 CORNER=$$corner LIST=$(HOLD_ON_SETUP)/ends.tsv $(run_layout_script) scripts/hold_on_setup.tcl \
	  > $(HOLD_ON_SETUP)/$$corner.log 2>&1 || { tail -5 $(HOLD_ON_SETUP)/$$corner.log; exit 1; }; done
	@grep -h "^hold_on_setup:" $(HOLD_ON_SETUP)/SS.log $(HOLD_ON_SETUP)/FF.log

# idle clock gates
# The idle run with a probe in every root clock gate, which reaches inside the block and so is left out of the
# sign-off bench. It must fail on a copy whose first partial-sum gate has its enable tied high.
.PHONY: idle-gates idle-gates-bad check-idle-gates
IDLE_GATES_BAD := $(OWNSIM)/idle_gates_bad
bench_passed = { test "$$(tail -1 $(1))" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(1); }

idle-gates:
	mkdir -p $(OWNSIM)
	$(call run_idle_gates,$(RTL)) > $(OWNSIM)/idle_gates.log 2>&1 || { tail -20 $(OWNSIM)/idle_gates.log; exit 1; }
	grep "root clock gates\|gated clocks" $(OWNSIM)/idle_gates.log
	$(call bench_passed,$(OWNSIM)/idle_gates.log)

idle-gates-bad:
	rm -rf $(IDLE_GATES_BAD)
	mkdir -p $(IDLE_GATES_BAD)
	cp $(RTL) $(IDLE_GATES_BAD)/
	sed -i 's/(rd_en | wr_en | rst)/((g == 0) | rd_en | wr_en | rst)/' $(IDLE_GATES_BAD)/coe_psum_buffer.v
	! cmp -s rtl/coe_psum_buffer.v $(IDLE_GATES_BAD)/coe_psum_buffer.v
	-$(call run_idle_gates,$(IDLE_GATES_BAD)/*.v) > $(IDLE_GATES_BAD).log 2>&1
	! $(call bench_passed,$(IDLE_GATES_BAD).log)
	grep "idle: 9 root clock gates still open .*u_psum.group\[0\]\.u_gate\." $(IDLE_GATES_BAD).log

check-idle-gates:
	@$(call check_step,idle-gates,$(MAKE) --no-print-directory idle-gates)
	@$(call check_step,idle-gates-bad-case,$(MAKE) --no-print-directory idle-gates-bad)

# ECO 1
# The change stands in eco/ as patches to the 1.0 RTL, reference model and testbench. They are applied to a copy,
# and the 1.0 sources stay as they are.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) model/coe_model.sv $(wildcard tb/*.sv tb/*.svh)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The ECO's layout: the patched RTL synthesized for the equivalence proofs, and the change made on the routed 1.0
# database by flow/lib/eco.tcl. Everything below runs in a second make with BUILD set to the ECO's folder.
ECO_START := build/coe
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_CHANGE := flow/lib/eco_errcnt_clear.tcl
ECO_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco eco-layout
eco:
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory BUILD=$(ECO) RTL="$(ECO_RTL)" synth eco-layout

eco_files := flow/lib/eco.tcl $(ECO_CHANGE) flow/lib/setup.tcl flow/lib/route.tcl flow/lib/via_keepout.tcl \
  flow/lib/via_keepout_clear.tcl flow/lib/picture.tcl tools/tools.mk tools/trunk_layers.tcl
eco_key = $(call key,eco,$(eco_files) $(CONSTRAINTS) $(ECO_START)/final.odb,$(THREADS) $(ECO_FILL_CELLS))

$(BUILD)/eco.done: $(eco_key) $(KEYS)/synth.sum
	@test "$(BUILD)" = "$(ECO)" || { echo "the ECO runs with BUILD=$(ECO)"; exit 1; }
	rm -rf $(RESULTS) $(REPORTS) $(BUILD)/logs $(BUILD)/objects
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(ECO_START)/results/asap7/coe/base/5_route.sdc $(ECO_START)/results/asap7/coe/base/6_1_fill.sdc $(RESULTS)/
	@start=$$(date +%s); \
	env START_ODB=$(ECO_START)/final.odb LIBS="$(SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIB=$(CURDIR)/flow/lib \
	  SDC=$(CURDIR)/$(SDC) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  CLOCK_TRUNK_RULE_TCL=$(CURDIR)/tools/trunk_layers.tcl ECO_CHANGE_TCL=$(CURDIR)/$(ECO_CHANGE) \
	  REPORTS=$(REPORTS) OUT_ODB=$(RESULTS)/6_1_fill.odb FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(run_layout_script) flow/lib/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -30 $(BUILD)/eco.log; exit 1; }; \
	$(call stage_time,eco,$$start)
	@grep -h "^eco:\|DPL-9537\|Number of violations" $(BUILD)/eco.log | tail -4
	@start=$$(date +%s); \
	$(run_layout) do-6_final.sdc do-6_report do-gds > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }; \
	$(call stage_time,final,$$start)
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	@$(call result_sum,$(BUILD)/final.def,eco)
	touch $@

eco-layout: $(BUILD)/eco.done
	@LAYOUT=$(BUILD)/final.def openroad -no_init -exit grade/check_trunk_layers.tcl > $(BUILD)/trunk_layers.log 2>&1; \
	  status=$$?; grep "^trunk\|check_trunk_layers" $(BUILD)/trunk_layers.log; exit $$status

# sign-off of the ECO: its layout on the rebuilt 1.0 layout, the sign-off command with the ECO's configuration, and
# the own checks on its routed layout, its patched RTL and its patched bench
ECO_CHECKS := build/checks-eco
ECO_SETTINGS = BUILD=$(ECO) RTL="$(ECO_RTL)" CHECKS=$(ECO_CHECKS) EQUIV=build/equiv-eco OWNSIM=build/ownsim-eco \
  IDLE_POWER=build/idle-power-eco ROUTED_BAD=build/routed-bad-eco BENCH_SOURCES=$(ECO_SRC) \
  SIGNOFF_OUT=build/signoff/coe_eco CLOCK_SLEW_PARASITICS=build/signoff/coe_eco/parasitics

.PHONY: eco-signoff eco-checks
eco-signoff:
	$(MAKE) --no-print-directory eco
	signoff run signoff/coe_eco.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_eco.log
	rm -rf $(ECO_CHECKS)
	$(MAKE) --no-print-directory $(ECO_SETTINGS) eco-checks
	@cat $(ECO_CHECKS)/summary
	@! grep -q ' failed$$' $(ECO_CHECKS)/summary
	@tail -1 build/signoff_eco.log | grep -q "^SIGNOFF PASS"

eco-checks:
	@test "$(BUILD)" = "$(ECO)" || { echo "the ECO's checks run with BUILD=$(ECO)"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_SETTINGS) check-routed check-slvt check-clock-slew check-idle-power check-equiv \
	  check-scan-shift check-four-state check-idle-gates

# the decode nets that the change script reads, found again by simulating the routed 1.0 netlist; it must fail on a
# copy whose ERRCNT offset gate is an AND
.PHONY: eco-decode-nets eco-decode-nets-bad
decode_nets = python3 scripts/eco_decode_nets.py $(1) $(filter-out %fake%,$(SYNTH_LIBS))

eco-decode-nets:
	@$(call decode_nets,$(ECO_START)/final.v)

eco-decode-nets-bad:
	@mkdir -p $(ECO)/decode-bad
	@sed 's/^ OR2x2_ASAP7_75t_SL \\u_regs\/remap25434 / AND2x2_ASAP7_75t_SL \\u_regs\/remap25434 /' $(ECO_START)/final.v \
	  > $(ECO)/decode-bad/final.v
	@! cmp -s $(ECO_START)/final.v $(ECO)/decode-bad/final.v
	@! $(call decode_nets,$(ECO)/decode-bad/final.v) > $(ECO)/decode-bad/check.log 2>&1
	@grep "FAIL errcnt_offset" $(ECO)/decode-bad/check.log

# ECO 1 in CI: its bench on the patched RTL through the sign-off command, its layout on the routed 1.0 database, the
# routed check of that layout in both modes, and the proof of its routed netlist against the patched RTL
.PHONY: check-eco
check-eco:
	@$(call check_step,eco-bench,$(MAKE) --no-print-directory eco-src && \
	  signoff run signoff/coe_eco.toml -j 8 --only lock$(comma)design$(comma)bench --out build/signoff-ci-eco)
	@$(call check_step,eco-layout,$(MAKE) --no-print-directory eco)
	@$(call check_step,eco-routed-func,$(MAKE) --no-print-directory $(ECO_SETTINGS) routed-func)
	@$(call check_step,eco-routed-shift,$(MAKE) --no-print-directory $(ECO_SETTINGS) routed-shift)
	@$(call check_step,eco-decode-nets,$(MAKE) --no-print-directory eco-decode-nets)
	@$(call check_step,eco-decode-nets-bad-case,$(MAKE) --no-print-directory eco-decode-nets-bad)
	@$(call check_step,eco-equivalence,$(MAKE) --no-print-directory $(ECO_SETTINGS) equiv)

# The 1.2 GHz speed bin
# The function of release 1.1 (the 1.0 RTL with ECO 1's patch) laid out again for an 833 ps core clock. Its
# settings stand in bin1200/ and constraints/1200/, which sets the period once; a timing patch of its own, if any,
# stands in bin1200/ and is applied after ECO 1's. It builds into build/1200 with the stages of release 1.0; its
# detailed routing ends with the hold trim (bin1200/hold_trim.tcl).
BIN := build/1200
BIN_SRC := $(BIN)/src
BIN_PATCHES := $(sort $(wildcard bin1200/*.patch))
BIN_RTL := $(patsubst rtl/%,$(BIN_SRC)/rtl/%,$(RTL))
# the bench runs at the bin's period for its power figures
BIN_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/1200/period.sdc)
BIN_SETTINGS = BENCH_PLUSARGS=+period_ns=$(BIN_PERIOD_NS) BUILD=$(BIN) RTL="$(BIN_RTL)" SDC=constraints/1200/coe_flow.sdc CONSTRAINT_DIR=constraints/1200 \
  LAYOUT_CONFIG=bin1200/config.mk PICTURES=coe_1200 CHECKS=build/checks-1200 EQUIV=build/equiv-1200 \
  OWNSIM=build/ownsim-1200 IDLE_POWER=build/idle-power-1200 ROUTED_BAD=build/routed-bad-1200 BENCH_SOURCES=$(ECO_SRC) \
  SIGNOFF_OUT=build/signoff/coe_1200 CLOCK_SLEW_PARASITICS=build/signoff/coe_1200/parasitics \
  SAME_ABSTRACT=build/eco/views/coe.lef TIMING_MODEL=build/timing-model-1200 CLOCK_REPORT=build/clock-report-1200

.PHONY: bin bin-src bin-signoff bin-checks
bin-src: $(BIN_SRC)/applied
$(BIN_SRC)/applied: $(ECO_SRC)/applied $(BIN_PATCHES)
	rm -rf $(BIN_SRC) && mkdir -p $(BIN_SRC)
	cp -r $(ECO_SRC)/rtl $(BIN_SRC)/
	for patch in $(BIN_PATCHES); do patch -d $(BIN_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

bin:
	$(MAKE) --no-print-directory bin-src
	$(MAKE) --no-print-directory $(BIN_SETTINGS) route

# sign-off of the bin: the sign-off command with the bin's configuration, and the own checks on its routed layout,
# its RTL and the bench of release 1.1
bin-signoff:
	$(MAKE) --no-print-directory bin
	signoff run signoff/coe_1200.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_1200.log
	rm -rf build/checks-1200
	$(MAKE) --no-print-directory $(BIN_SETTINGS) bin-checks
	@cat build/checks-1200/summary
	@! grep -q ' failed$$' build/checks-1200/summary
	@tail -1 build/signoff_1200.log | grep -q "^SIGNOFF PASS"

bin-checks:
	@test "$(BUILD)" = "$(BIN)" || { echo "the bin's checks run with BUILD=$(BIN)"; exit 1; }
	$(MAKE) --no-print-directory $(BIN_SETTINGS) check-routed check-slvt check-clock-slew check-idle-power check-equiv \
	  check-scan-shift check-four-state check-idle-gates check-floorplan check-builder-compare

# the bin's work-request builder against that of release 1.1 on random traffic, 40 seeds under the tracker's credit
# rule and 10 without it, comparing every output, control register and live queue entry in every cycle; the
# proof of the routed netlist ties the bin only to its own RTL. The bad cases are a copy whose entry gate follows
# the read pointer and one whose head count of sends ahead misses a retired send, and each must fail.
BUILDER_COMPARE := build/builder-compare
builder_copies = mkdir -p $(1) && sed 's/^module coe_wr_builder (/module wrb_rel11 (/' $(ECO_SRC)/rtl/coe_wr_builder.v \
  > $(1)/wrb_rel11.v && sed -e 's/^module coe_wr_builder (/module wrb_bin1200 (/' $(2) $(BIN_SRC)/rtl/coe_wr_builder.v \
  > $(1)/wrb_bin1200.v && test $$(grep -c '^module wrb_' $(1)/wrb_rel11.v $(1)/wrb_bin1200.v | grep -c ':1$$') -eq 2
builder_run = $(call run_builder_compare,$(1)/wrb_rel11.v $(1)/wrb_bin1200.v,$(2),$(3),$(4)) > $(1)/seed$(2).log 2>&1

.PHONY: builder-compare builder-compare-bad check-builder-compare
builder-compare: bin-src
	@rm -rf $(BUILDER_COMPARE)/good
	@$(call builder_copies,$(BUILDER_COMPARE)/good)
	@for seed in $$(seq 1 50); do credit=$$(test $$seed -le 40 && echo 1 || echo 0); \
	  $(call builder_run,$(BUILDER_COMPARE)/good,$$seed,1000000,$$credit) || \
	    { tail -5 $(BUILDER_COMPARE)/good/seed$$seed.log; exit 1; }; \
	  grep -h "cycles compared" $(BUILDER_COMPARE)/good/seed$$seed.log; done

builder-compare-bad: bin-src
	@rm -rf $(BUILDER_COMPARE)/plain $(BUILDER_COMPARE)/gate $(BUILDER_COMPARE)/count
	@$(call builder_copies,$(BUILDER_COMPARE)/plain)
	@$(call builder_copies,$(BUILDER_COMPARE)/gate,-e 's/(wb_send & send_write_sel\[i\])/(wb_send \& send_read_sel[i])/')
	@$(call builder_copies,$(BUILDER_COMPARE)/count,-e 's/send_count_retired : oldest_ahead_down;/send_count_retired : oldest_ahead;/')
	@for case in gate count; do \
	  cmp -s $(BUILDER_COMPARE)/$$case/wrb_bin1200.v $(BUILDER_COMPARE)/plain/wrb_bin1200.v && \
	    { echo "builder compare: the $$case case changed nothing"; exit 1; }; \
	  if $(call builder_run,$(BUILDER_COMPARE)/$$case,1,200000,1); then \
	    echo "builder compare: the $$case case passed"; exit 1; fi; \
	  grep -q "COMPARE FAIL" $(BUILDER_COMPARE)/$$case/seed1.log || { tail -5 $(BUILDER_COMPARE)/$$case/seed1.log; exit 1; }; \
	  echo "builder compare: the $$case case failed, $$(grep -h 'cycles compared' $(BUILDER_COMPARE)/$$case/seed1.log)"; done

check-builder-compare:
	@$(call check_step,builder-compare,$(MAKE) --no-print-directory builder-compare)
	@$(call check_step,builder-compare-bad-case,$(MAKE) --no-print-directory builder-compare-bad)

# insertion delay and skew of the bin's clocks, on the parasitics of its sign-off run, and its hold buffers on
# setup paths
.PHONY: bin-clock-report bin-hold-on-setup
bin-clock-report:
	$(MAKE) --no-print-directory $(BIN_SETTINGS) clock-report

bin-hold-on-setup:
	$(MAKE) --no-print-directory $(BIN_SETTINGS) hold-on-setup

# views of the bin, whose abstract must equal that of release 1.1, and the timing models at 833 ps
.PHONY: bin-views bin-check-views bin-abstract-bad bin-handoff
bin-views:
	$(MAKE) --no-print-directory BUILD=$(ECO) views
	$(MAKE) --no-print-directory $(BIN_SETTINGS) views

bin-check-views: bin-views
	$(MAKE) --no-print-directory $(BIN_SETTINGS) check-views check-timing-model

# the view check on a copy of the bin's views whose abstract has the hresp pin one track further along its edge,
# which it must fail as no longer equal to release 1.1's
BIN_ABSTRACT_BAD := $(BIN)/views-abstract-bad
bin-abstract-bad: bin-views
	@rm -rf $(BIN_ABSTRACT_BAD) && mkdir -p $(BIN_ABSTRACT_BAD)
	@for view in $(BIN)/views/coe*; do ln -s $(abspath $$view) $(BIN_ABSTRACT_BAD)/; done
	@rm $(BIN_ABSTRACT_BAD)/coe.lef
	@awk '/^  PIN hresp$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; moved = 0 } { print }' \
	  $(BIN)/views/coe.lef > $(BIN_ABSTRACT_BAD)/coe.lef
	@! cmp -s $(BIN)/views/coe.lef $(BIN_ABSTRACT_BAD)/coe.lef
	@! $(MAKE) --no-print-directory $(BIN_SETTINGS) VIEWS=$(BIN_ABSTRACT_BAD) check-views > $(BIN_ABSTRACT_BAD).log 2>&1
	@grep "check lef-same: FAIL pin hresp: shapes differ" $(BIN_ABSTRACT_BAD).log
	@echo "abstract check: failed on the moved pin"

bin-handoff:
	@$(call check_step,bin-views,$(MAKE) --no-print-directory bin-views)
	@$(call check_step,bin-view-check,$(MAKE) --no-print-directory $(BIN_SETTINGS) check-views)
	@$(call check_step,bin-abstract-bad-case,$(MAKE) --no-print-directory bin-abstract-bad)
	@$(call check_step,bin-timing-model,$(MAKE) --no-print-directory $(BIN_SETTINGS) check-timing-model)

# the bin in CI: its bench on its RTL through the sign-off command and its builder against release 1.1's; the base
# for metal-only changes, which has the bin's RTL, takes the place of the bin's layout (check-spare-base)
.PHONY: check-bin
check-bin:
	@$(call check_step,bin-bench,$(MAKE) --no-print-directory bin-src eco-src && \
	  signoff run signoff/coe_1200.toml -j 8 --only lock$(comma)design$(comma)bench --out build/signoff-ci-1200)
	@$(MAKE) --no-print-directory check-builder-compare

# The base for metal-only changes
# The 1.2 GHz bin laid out again with spare cells fixed ahead of the logic (spare/spares.tcl). It takes the bin's
# RTL, constraints and settings, and builds into build/spare.
SPARE := build/spare
SPARE_SETTINGS = BENCH_PLUSARGS=+period_ns=$(BIN_PERIOD_NS) BUILD=$(SPARE) RTL="$(BIN_RTL)" SDC=constraints/1200/coe_flow.sdc \
  CONSTRAINT_DIR=constraints/1200 LAYOUT_CONFIG=spare/config.mk \
  LAYOUT_CONFIG_BASE="bin1200/config.mk $(wildcard bin1200/*.tcl) tools/routed_setup_repair.tcl" \
  PICTURES=coe_spare CHECKS=build/checks-spare EQUIV=build/equiv-spare OWNSIM=build/ownsim-spare IDLE_POWER=build/idle-power-spare \
  ROUTED_BAD=build/routed-bad-spare BENCH_SOURCES=$(ECO_SRC) SIGNOFF_OUT=build/signoff/coe_spare \
  CLOCK_SLEW_PARASITICS=build/signoff/coe_spare/parasitics SAME_ABSTRACT=build/eco/views/coe.lef \
  TIMING_MODEL=build/timing-model-spare CLOCK_REPORT=build/clock-report-spare SPARE_CELL_PREFIX=spare

.PHONY: spare spare-grt spare-signoff spare-checks
spare:
	$(MAKE) --no-print-directory bin-src
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) route

spare-grt:
	$(MAKE) --no-print-directory bin-src
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) grt

# sign-off of the base: the sign-off command with its configuration, and the bin's own checks with the spare check
spare-signoff:
	$(MAKE) --no-print-directory spare
	signoff run signoff/coe_spare.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_spare.log
	rm -rf build/checks-spare
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) spare-checks
	@cat build/checks-spare/summary
	@! grep -q ' failed$$' build/checks-spare/summary
	@tail -1 build/signoff_spare.log | grep -q "^SIGNOFF PASS"

spare-checks:
	@test "$(BUILD)" = "$(SPARE)" || { echo "the base's checks run with BUILD=$(SPARE)"; exit 1; }
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) check-routed check-slvt check-clock-slew check-idle-power check-equiv \
	  check-scan-shift check-four-state check-idle-gates check-floorplan check-builder-compare check-spares

# the spares against the plan: the count of each kind and of whole clusters, inputs on tie cells, open outputs, fixed
# places on the rows, and the reach from each register to the nearest cluster; then the same check on a copy with one
# spare input off its tie net and on one without a cluster, each of which it must fail
.PHONY: check-spares spares-bad
SPARES_BAD := build/spares-bad
spare_setting = $(strip $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' spare/config.mk | sed -n 's/^export $(1) *= *//p'))
spare_check = env ODB=$(1) SPARE_PREFIX='$(call spare_setting,SPARE_PREFIX)' SPARE_CELLS='$(call spare_setting,SPARE_CELLS)' \
  SPARE_CLUSTERS='$(call spare_setting,SPARE_CLUSTERS)' SPARE_REACH_MAX_UM='$(call spare_setting,SPARE_REACH_MAX_UM)' \
  SPARE_REACH_P95_UM='$(call spare_setting,SPARE_REACH_P95_UM)' $(run_layout_script) scripts/check_spares.tcl

check-spares:
	@$(call check_step,spares,$(call spare_check,$(SPARE)/final.odb))
	@$(call check_step,spares-bad-cases,$(MAKE) --no-print-directory spares-bad)

spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@env ODB=$(SPARE)/final.odb SPARE_PREFIX='$(call spare_setting,SPARE_PREFIX)' OUT_FLOATING=$(SPARES_BAD)/floating.odb \
	  OUT_MISSING=$(SPARES_BAD)/missing.odb $(run_layout_script) tests/cases/spare_damage.tcl > $(SPARES_BAD)/damage.log 2>&1
	@! $(call spare_check,$(SPARES_BAD)/floating.odb) > $(SPARES_BAD)/floating.log 2>&1
	@grep "check_spares: FAIL .* spare inputs not held by a tie cell: input .* is floating" $(SPARES_BAD)/floating.log
	@! $(call spare_check,$(SPARES_BAD)/missing.odb) > $(SPARES_BAD)/missing.log 2>&1
	@grep "check_spares: FAIL .* clusters complete: $(call spare_setting,SPARE_PREFIX)_00 absent" $(SPARES_BAD)/missing.log
	@echo "spare check: failed on both bad cases"

# the congestion picture of a layout's last global route
.PHONY: congestion-picture spare-congestion-picture
congestion-picture:
	@ODB=$(RESULTS)/5_1_grt.odb REPORT=$(REPORTS)/congestion_post_recover_power.rpt PICTURE=$(BUILD)/congestion_full.png \
	  TITLE="$(PICTURES), global route" $(run_layout_script) scripts/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1; \
	  status=$$?; grep "^tile \|^congestion" $(BUILD)/congestion_picture.log | head -12; exit $$status
	convert $(BUILD)/congestion_full.png -resize 640x -colors 96 -strip PNG8:runs/$(PICTURES)_congestion.png

spare-congestion-picture:
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) congestion-picture

# the base's hold buffers on its setup paths within 100 ps, on the parasitics of its sign-off run
.PHONY: spare-hold-on-setup
spare-hold-on-setup:
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) hold-on-setup

# the base in CI: its flow through detailed routing, the routed check in both modes with the bin's constraints, the
# early sign-off on its placement, the proof of its routed netlist against the bin's RTL, and the spare check with
# its bad cases
.PHONY: check-spare-base
check-spare-base:
	@$(call check_step,spare-flow-to-route,$(MAKE) --no-print-directory spare)
	@$(call check_step,spare-routed-func,$(MAKE) --no-print-directory $(SPARE_SETTINGS) routed-func)
	@$(call check_step,spare-routed-shift,$(MAKE) --no-print-directory $(SPARE_SETTINGS) routed-shift)
	@$(call check_step,spare-signoff-early,signoff run signoff/coe_spare.toml --early $(SPARE)/placed.def --out build/signoff-early-spare)
	@$(call check_step,spare-equivalence,$(MAKE) --no-print-directory $(SPARE_SETTINGS) equiv)
	@$(MAKE) --no-print-directory check-spares

# views of the base, whose abstract must equal that of release 1.1, and the timing models at 833 ps
.PHONY: spare-views spare-check-views spare-handoff
spare-views:
	$(MAKE) --no-print-directory BUILD=$(ECO) views
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) views

spare-check-views: spare-views
	$(MAKE) --no-print-directory $(SPARE_SETTINGS) check-views check-timing-model

spare-handoff:
	@$(call check_step,spare-views,$(MAKE) --no-print-directory spare-views)
	@$(call check_step,spare-view-check,$(MAKE) --no-print-directory $(SPARE_SETTINGS) check-views)
	@$(call check_step,spare-timing-model,$(MAKE) --no-print-directory $(SPARE_SETTINGS) check-timing-model)
