# Bhola-ACQ build

include tools/tools.mk

DESIGN := bhola_acq
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow/$(DESIGN)
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
SIGNOFF_CONFIG := signoff/$(DESIGN)-1.6.toml

# Core clock period of the functional mode, which the project's own runs of the bench are given
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_RESULTS := $(FLOW_BUILD)/results
export FLOW_REPORTS := $(FLOW_BUILD)/reports
export FLOW_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
export FLOW_SDC := constraints/$(DESIGN)_func.sdc

STAGE = python3 scripts/run_stage.py
FLOW_INPUTS = flow/settings.tcl flow/common.tcl tools/pnr_hooks.tcl $(SDC)

.PHONY: all synth units floorplan place checks clock-tree route eco-parasitics eco gds report picture picture-routed equiv early floorplan-check ci-flow clean-flow \
	function model-test xcheck xcheck-fails xcheck-netlist runs-picture signoff
all: place

# Synthesis, from a copy of the RTL that the equivalence check reads too
RTL_COPY := $(addprefix $(FLOW_BUILD)/synth/source/,$(RTL))

synth:
	@mkdir -p $(FLOW_BUILD)/synth/source $(STAMPS)
	@cp --parents $(RTL) $(FLOW_BUILD)/synth/source
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_COPY)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(FLOW_BUILD)/synth \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(STAGE) --name synth --stamp $(STAMPS)/synth --log $(LOGS)/synth.log \
	  --inputs $(RTL_COPY) $(SDC) tools/synth.tcl tools/tools.mk design.json \
	  --env SYNTH_LANES --outputs $(FLOW_NETLIST) -- $(SYNTH_RUN)

# Cells by unit, from a synthesis that keeps the units apart
units:
	@mkdir -p $(FLOW_BUILD)/units $(STAMPS)
	@SYNTH_BY_UNIT=1 SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(FLOW_BUILD)/units \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(STAGE) --name units --stamp $(STAMPS)/units --log $(LOGS)/units.log \
	  --inputs $(RTL) $(SDC) tools/synth.tcl tools/tools.mk design.json \
	  --env SYNTH_LANES --outputs $(FLOW_BUILD)/units/$(DESIGN).units.v -- $(SYNTH_RUN)
	@python3 scripts/cells_by_unit.py $(FLOW_BUILD)/units/$(DESIGN).units.v

# Layout stages, each from the database of the one before
define layout_stage
.PHONY: stage-$(1)
stage-$(1): $(if $(3),stage-$(3),synth)
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(STAMPS)
	@$(STAGE) --name $(1) --stamp $(STAMPS)/$(1) --log $(LOGS)/$(1).log \
	  --inputs flow/$(1).tcl $(FLOW_INPUTS) $(5) $(if $(4),$(FLOW_RESULTS)/$(4).odb,$(FLOW_NETLIST)) \
	  --outputs $(FLOW_RESULTS)/$(2).odb -- $(PNR_RUN) flow/$(1).tcl
endef

$(eval $(call layout_stage,floorplan,1_floorplan,,))
$(eval $(call layout_stage,macros,2_macros,floorplan,1_floorplan))
$(eval $(call layout_stage,pins,3_pins,macros,2_macros,flow/pins_1_1.tcl))
$(eval $(call layout_stage,power_grid,4_power_grid,pins,3_pins))
$(eval $(call layout_stage,taps,5_taps,power_grid,4_power_grid))
$(eval $(call layout_stage,scan_swap,6_scan_swap,taps,5_taps))
$(eval $(call layout_stage,global_place,7_global_place,scan_swap,6_scan_swap))
$(eval $(call layout_stage,scan_stitch,8_scan_stitch,global_place,7_global_place))
$(eval $(call layout_stage,repair,9_repair,scan_stitch,8_scan_stitch))
$(eval $(call layout_stage,detail_place,10_detail_place,repair,9_repair))

floorplan: stage-scan_swap

# Clock tree and routing, timed at the slow and the fast corner
$(eval $(call layout_stage,clock_tree,11_clock_tree,detail_place,10_detail_place,flow/corners.tcl))
$(eval $(call layout_stage,global_route,12_global_route,clock_tree,11_clock_tree,flow/corners.tcl))
$(eval $(call layout_stage,detail_route,13_detail_route,global_route,12_global_route,flow/corners.tcl))

clock-tree: stage-clock_tree
route: stage-detail_route

# Sign-off's own parasitics of the routed layout, for the ECO
ECO_SIGNOFF := build/signoff/eco_parasitics
export ECO_PARASITICS := $(ECO_SIGNOFF)/parasitics

eco-parasitics: stage-detail_route
	@$(STAGE) --name eco-parasitics --stamp $(STAMPS)/eco-parasitics --log $(LOGS)/eco-parasitics.log \
	  --inputs $(FLOW_RESULTS)/final.def $(SIGNOFF_CONFIG) signoff/$(DESIGN).limits.toml \
	  --outputs $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef -- \
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=final --out $(ECO_SIGNOFF) -j 8

# Timing ECO on the routed layout, against those parasitics
$(eval $(call layout_stage,eco,14_eco,detail_route,13_detail_route,flow/corners.tcl $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef))
stage-eco: eco-parasitics

eco: stage-eco

# Stream of the layout after the ECO, with the kit's cells and the SRAMs as outlines
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_SRAMS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

gds: stage-eco
	@$(STAGE) --name gds --stamp $(STAMPS)/gds --log $(LOGS)/gds.log \
	  --inputs scripts/merge_gds.py $(FLOW_RESULTS)/eco.def --outputs $(FLOW_RESULTS)/eco.gds -- \
	  klayout -zz -r scripts/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW_RESULTS)/eco.def \
	  -rd out_file=$(FLOW_RESULTS)/eco.gds -rd lefs="$(GDS_LEFS)" -rd srams="$(GDS_SRAMS)"

# Whole sign-off on the layout after the timing ECO, from the 1.5 layout that it keeps the abstract of, then the
# project's own checks
SIGNOFF_ARGS ?=

signoff: release-1.5 gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)
	$(MAKE) xcheck xcheck-fails xcheck-netlist scan-shift scan-shift-fails vt-check clock-check floorplan-check \
	  spare-check-routed check-cases fault-patches fft-twiddle-check fft-twiddle-mutants handoff release-compare power-split
	$(MAKE) vt-check VT_DEF=$(FLOW_RESULTS)/eco.def
	$(MAKE) stall-check stall-check-netlist stall-check-fails STALL_NETLIST=$(FLOW_RESULTS)/eco.v
	$(MAKE) -j3 macro-idle-check
	$(MAKE) -j3 mutant-survivors
	$(MAKE) mutant-combiner-proof
	$(MAKE) macro-idle-fails
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_RESULTS)/eco.v

# Checks and reports on the placed design
checks: stage-detail_place
	@FLOW_CHECK_STAGE=10_detail_place $(STAGE) --name checks --stamp $(STAMPS)/checks --log $(LOGS)/checks.log \
	  --inputs flow/checks.tcl $(FLOW_INPUTS) $(FLOW_RESULTS)/10_detail_place.odb -- $(PNR_RUN) flow/checks.tcl

report: stage-detail_place
	@$(STAGE) --name report --stamp $(STAMPS)/report --log $(LOGS)/report.log \
	  --inputs flow/report.tcl $(FLOW_INPUTS) $(FLOW_RESULTS)/10_detail_place.odb \
	  --outputs $(FLOW_REPORTS)/placed_summary.txt -- $(PNR_RUN) flow/report.tcl
	@cat $(FLOW_REPORTS)/placed_summary.txt

picture: stage-detail_place
	@QT_QPA_PLATFORM=offscreen $(STAGE) --name picture --stamp $(STAMPS)/picture --log $(LOGS)/picture.log \
	  --inputs flow/picture.tcl flow/settings.tcl $(FLOW_RESULTS)/placed.def \
	  --outputs $(FLOW_REPORTS)/placed.png $(FLOW_REPORTS)/placed.scale -- openroad -no_splash -exit flow/picture.tcl
	python3 scripts/mark_islands.py --def $(FLOW_RESULTS)/placed.def --picture $(FLOW_REPORTS)/placed.png \
	  --scale $(FLOW_REPORTS)/placed.scale --out $(FLOW_REPORTS)/placed_islands.png

place: report picture

picture-routed: gds
	@QT_QPA_PLATFORM=offscreen PICTURE_STAGE=eco $(STAGE) --name picture-routed --stamp $(STAMPS)/picture-routed \
	  --log $(LOGS)/picture-routed.log --inputs flow/picture.tcl flow/settings.tcl $(FLOW_RESULTS)/eco.def \
	  --env PICTURE_STAGE --outputs $(FLOW_REPORTS)/eco.png $(FLOW_REPORTS)/eco.scale -- openroad -no_splash -exit flow/picture.tcl
	python3 scripts/mark_islands.py --def $(FLOW_RESULTS)/eco.def --picture $(FLOW_REPORTS)/eco.png \
	  --scale $(FLOW_REPORTS)/eco.scale --out $(FLOW_REPORTS)/eco_islands.png

# Small copies of the layout pictures for the run records
runs-picture: picture picture-routed
	convert $(FLOW_REPORTS)/placed_islands.png -resize 600x -colors 64 runs/placed.png
	convert $(FLOW_REPORTS)/eco_islands.png -resize 600x -colors 64 runs/routed.png

# Equivalence of the placed netlist with the RTL
LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

equiv: stage-detail_place
	@$(STAGE) --name equiv --stamp $(STAMPS)/equiv --log $(LOGS)/equiv.log \
	  --inputs tools/equivalence.py $(RTL_COPY) $(FLOW_RESULTS)/placed.v -- \
	  $(EQUIV_RUN) --top $(DESIGN) --rtl $(RTL_COPY) --netlist $(FLOW_RESULTS)/placed.v \
	  --stages $(FLOW_BUILD)/synth/stages --lib $(LIBERTY) --clock clk pclk --work $(FLOW_BUILD)/equiv \
	  $(if $(SYNTH_LANES),--param LANES=$(SYNTH_LANES))

# Early sign-off on the placed layout
early: stage-detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def

# Floorplan and scan targets on the placed layout
floorplan-check: stage-detail_place
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --pending signoff/pending \
	  --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(FLOW_RESULTS)/placed.def

# Spare islands on the placed and the routed layout, each held to the mix, its ties and its places, with the
# reach of each kind of spare, and the listing of every island that runs/ keeps
SPARE_CHECK = python3 scripts/check_spares.py --settings flow/settings.tcl \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(GDS_SRAMS)
SPARE_BUILD ?= build/spares

.PHONY: spare-check spare-check-routed spare-list spare-check-fails

spare-check: stage-detail_place
	$(SPARE_CHECK) --def $(FLOW_RESULTS)/placed.def

spare-check-routed: stage-eco
	$(SPARE_CHECK) --def $(FLOW_RESULTS)/eco.def

spare-list: stage-detail_place
	$(SPARE_CHECK) --def $(FLOW_RESULTS)/placed.def --listing runs/spare_islands.txt

# The placed layout without the middle island of the centre channel, which leaves the cells around it out of reach
SPARE_DROPPED := spare_55

spare-check-fails: stage-detail_place
	@mkdir -p $(SPARE_BUILD)
	python3 tests/cases/drop_spare_island.py --def $(FLOW_RESULTS)/placed.def --island $(SPARE_DROPPED) \
	  --out $(SPARE_BUILD)/placed_without_$(SPARE_DROPPED).def
	@{ $(SPARE_CHECK) --def $(SPARE_BUILD)/placed_without_$(SPARE_DROPPED).def; echo $$? > $(SPARE_BUILD)/dropped.status; } 2>&1 \
	  | tee $(SPARE_BUILD)/dropped.log
	@if [ "$$(cat $(SPARE_BUILD)/dropped.status)" = 0 ] || ! grep -q 'FAIL islands of the fixed mix: island $(SPARE_DROPPED) is missing' \
	  $(SPARE_BUILD)/dropped.log || ! grep -q 'FAIL every standard cell within' $(SPARE_BUILD)/dropped.log; then \
	  echo "spare-check-fails: the layout without $(SPARE_DROPPED) was not refused"; exit 1; fi
	@echo "spare-check-fails: the layout without $(SPARE_DROPPED) was refused, as it must be"

ci-flow: place checks equiv floorplan-check spare-check spare-check-fails

# Lock, design, bench, coverage and mutants, as the sign-off command judges them
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Model self-test
model-test:
	python3 model/test_model.py

# Four-state reset check, and its run before the first edge that must fail
# The run with +passes goes on to whole passes around an abort outside and
# under a stall and a core reset under a stall, each checked bit-exact.
SIM_MODELS := sim/fakeram_256x128.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_L.v
XCHECK_BENCH := tests/xcheck/bhola_acq_reset_xcheck.sv
XCHECK_BUILD ?= build/xcheck

XCHECK_RTL ?= $(RTL)
XCHECK_PLUSARGS ?= +period_ns=$(CLK_PERIOD_NS)
XCHECK_SOURCE = $(patsubst %rtl/,%,$(dir $(firstword $(XCHECK_RTL))))

# Unit checkers bound into the RTL: after an abort or a reset the carrier NCO
# and the front end send no valid group or dump and the front end's running
# flag stays clear until the next start
ABORT_CHECK := tests/xcheck/acq_abort_check.sv tests/xcheck/acq_abort_bind.sv

xcheck:
	$(XCHECK_RUN) $(XCHECK_RTL) $(SIM_MODELS) $(XCHECK_BENCH) $(ABORT_CHECK) $(XCHECK_PLUSARGS)
	$(XCHECK_RUN) $(XCHECK_RTL) $(SIM_MODELS) $(XCHECK_BENCH) $(ABORT_CHECK) +passes $(XCHECK_PLUSARGS)

# Apply fault $(1) to a copy of the RTL, run the passes, and require the failure $(2)
define xcheck_fault
	@rm -rf $(XCHECK_BUILD)/faults/$(1) && mkdir -p $(XCHECK_BUILD)/faults/$(1)
	@cp --parents $(XCHECK_RTL) $(XCHECK_BUILD)/faults/$(1)
	cd $(XCHECK_BUILD)/faults/$(1)/$(XCHECK_SOURCE) && patch -p1 < $(CURDIR)/tests/cases/faults/$(1).patch
	@{ $(XCHECK_RUN) $(addprefix $(XCHECK_BUILD)/faults/$(1)/,$(XCHECK_RTL)) $(SIM_MODELS) $(XCHECK_BENCH) +passes $(XCHECK_PLUSARGS); \
	  echo $$? > $(XCHECK_BUILD)/faults/$(1)/status; } 2>&1 | tee $(XCHECK_BUILD)/faults/$(1)/passes.log
	@if [ "$$(cat $(XCHECK_BUILD)/faults/$(1)/status)" = 0 ] || ! grep -q '$(2)' $(XCHECK_BUILD)/faults/$(1)/passes.log; then \
	  echo "xcheck-fails: $(1) was not caught"; exit 1; fi
	@echo "xcheck-fails: $(1) was caught, as it must be"
endef

# The sample port gate closed while no samples are owed keeps a stale group
xcheck-fails:
	! $(XCHECK_RUN) $(XCHECK_RTL) $(SIM_MODELS) $(XCHECK_BENCH) +before_first_edge $(XCHECK_PLUSARGS)
	$(call xcheck_fault,port_gate_owed,XCHECK FAIL pass after an abort under a stall report 0)

# The same check on the netlist after the ECO, with the kit's cell models that the scan bench prepares
xcheck-netlist: gds
	$(MAKE) scan-bench SCAN_NETLIST=$(FLOW_RESULTS)/eco.v
	$(XCHECK_NETLIST_RUN) $(SCAN_BUILD)/cells.v $(SIM_MODELS) $(FLOW_RESULTS)/eco.v $(XCHECK_BENCH) $(XCHECK_PLUSARGS)
	$(XCHECK_NETLIST_RUN) $(SCAN_BUILD)/cells.v $(SIM_MODELS) $(FLOW_RESULTS)/eco.v $(XCHECK_BENCH) +passes $(XCHECK_PLUSARGS)
	! $(XCHECK_NETLIST_RUN) $(SCAN_BUILD)/cells.v $(SIM_MODELS) $(FLOW_RESULTS)/eco.v $(XCHECK_BENCH) +before_first_edge \
	  $(XCHECK_PLUSARGS)

clean-flow:
	rm -rf $(FLOW_BUILD)

# Scan shift through every chain of the placed netlist, and a run with one chain cut that must fail
SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/placed.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_SOURCES = $(SCAN_BUILD)/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/bhola_acq_scan_tb.sv

.PHONY: scan-bench scan-shift scan-shift-fails vt-check clock-check check-cases

scan-bench: stage-detail_place
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/gen_scan_bench.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --own ICGx1_ASAP7_75t_L --out $(SCAN_BUILD)

scan-shift: scan-bench
	$(SCAN_RUN) +incdir+$(SCAN_BUILD) $(SCAN_SOURCES)

scan-shift-fails: scan-bench
	@{ $(SCAN_RUN) +incdir+$(SCAN_BUILD) $(SCAN_SOURCES) +break_chain; echo $$? > $(SCAN_BUILD)/break.status; } 2>&1 \
	  | tee $(SCAN_BUILD)/break.log
	@if [ "$$(cat $(SCAN_BUILD)/break.status)" = 0 ] || ! grep -q 'FAIL, 1 of 8 chains wrong' $(SCAN_BUILD)/break.log; then \
	  echo "scan-shift-fails: the cut chain was not caught"; exit 1; fi
	@echo "scan-shift-fails: the cut chain was caught, as it must be"

# Cell area of the flat synthesized netlist by unit and kind of cell, as the floorplan counts it
AREA_NETLIST ?= $(FLOW_NETLIST)
AREA_REPORT ?= $(FLOW_REPORTS)/area_by_unit.txt
CORE_AREA := $(shell awk '/^set core_width /{w=$$3} /^set core_height /{h=$$3} END{print w*h}' flow/settings.tcl)

.PHONY: area-by-unit

area-by-unit:
	@mkdir -p $(dir $(AREA_REPORT))
	python3 scripts/area_by_unit.py --netlist $(AREA_NETLIST) --core-area $(CORE_AREA) --out $(AREA_REPORT) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(GDS_SRAMS)

# Setup endpoints by unit at a stage of the flow, with the worst path of each named group
# (name, start pattern, end pattern), ideal clocks at the slow corner
UNIT_SLACK_STAGE ?= 10_detail_place
UNIT_SLACK_MAX ?= 50
export UNIT_SLACK_GROUPS := \
	fft_twiddle - u_fft.u_stage_*.g_twiddle.*/D \
	fft_butterfly u_fft.u_stage_*.out_*/CLK u_fft.u_stage_*.line_*/D \
	lane_from_word - u_combiner.g_lane*.u_lane.accumulator*/D \
	lane_loop u_combiner.g_lane*.u_lane.accumulator*/CLK u_combiner.g_lane*.u_lane.accumulator*/D \
	carrier_nco - *u_carrier_nco.*/D \
	code_generator - *u_code_gen.*/D \
	detector - u_detector.*/D \
	sample_input smp_valid - \
	sample_output - smp_ready \
	reset_to_smp_ready rst_n smp_ready \
	reset_to_res_valid rst_n res_valid \
	result_input res_ready - \
	result_output - res_*

.PHONY: unit-slack

unit-slack:
	UNIT_SLACK_STAGE=$(UNIT_SLACK_STAGE) UNIT_SLACK_MAX=$(UNIT_SLACK_MAX) $(REPORT_RUN) flow/unit_slack.tcl
	python3 scripts/unit_histogram.py $(FLOW_REPORTS)/unit_slack_$(UNIT_SLACK_STAGE).txt --title $(UNIT_SLACK_STAGE)

# Power at a stage of the flow with the activity of a sign-off power run, to compare clock trees
CLOCK_POWER_STAGE ?= 11_clock_tree
CLOCK_POWER_ACTIVITY ?= build/signoff/bhola_acq-1.6/activity/activity.tcl

.PHONY: clock-power

clock-power:
	CLOCK_POWER_STAGE=$(CLOCK_POWER_STAGE) CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) $(REPORT_RUN) flow/clock_power.tcl

# SLVT share of the placed cells, or of the layout that VT_DEF names
VT_DEF ?= $(FLOW_RESULTS)/placed.def

vt-check: stage-detail_place
	python3 scripts/check_vt_mix.py --settings flow/settings.tcl --def $(VT_DEF)

# Clock skew and insertion delay, from the built tree unless CLOCK_STAGE names another stage
CLOCK_STAGE ?= 11_clock_tree
CLOCK_PROPAGATE ?= 1
CLOCK_REPORT = $(FLOW_REPORTS)/clock_arrival_$(CLOCK_STAGE).txt

clock-check:
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_PROPAGATE=$(CLOCK_PROPAGATE) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(REPORT_RUN) scripts/clock_arrival.tcl
	python3 scripts/check_clock_tree.py --report $(CLOCK_REPORT)

# Bad cases that the checks must reject, each with the line that names its fault
define expect_failure
	@echo "check-cases: $(1)"
	@$(2) > $(SCAN_BUILD)/cases/$(1).log 2>&1; status=$$?; cat $(SCAN_BUILD)/cases/$(1).log; \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(SCAN_BUILD)/cases/$(1).log; then \
	    echo "check-cases: $(1) was not caught"; exit 1; fi
endef

check-cases: stage-detail_place
	@mkdir -p $(SCAN_BUILD)/cases
	$(call expect_failure,bad_floorplan,python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/bad_floorplan_start.def --placed tests/cases/bad_floorplan_placed.def,FAIL utilization)
	$(call expect_failure,bad_floorplan_spare,python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/bad_floorplan_start.def --placed tests/cases/bad_floorplan_placed.def,spare_00_flop_1 SE is on scan_en)
	$(call expect_failure,bad_aspect,python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/bad_aspect_start.def --placed tests/cases/bad_floorplan_placed.def,FAIL core aspect)
	$(call expect_failure,bad_vt_mix,python3 scripts/check_vt_mix.py --settings flow/settings.tcl \
	  --def tests/cases/bad_vt_mix.def,SLVT share 40.0% of 10 cells is over)
	$(call expect_failure,bad_clock_arrival,python3 scripts/check_clock_tree.py \
	  --report tests/cases/bad_clock_arrival.txt,FAIL clk skew 65.9 ps)
	$(call expect_failure,bad_outline,python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan tests/cases/bad_outline_start.def --placed $(FLOW_RESULTS)/placed.def,FAIL outline frozen)
	$(PNR_RUN) tests/cases/bad_spare_state.tcl > $(SCAN_BUILD)/cases/bad_spare_state_write.log 2>&1 \
	  || { cat $(SCAN_BUILD)/cases/bad_spare_state_write.log; exit 1; }
	$(call expect_failure,bad_spare_state,env FLOW_CHECK_STAGE=bad_spare_state $(PNR_RUN) flow/checks.tcl,spare spare_00_flop_0 is a flop under dont_touch)
	@grep -q 'spare spare_00_inv_0 is not under dont_touch' $(SCAN_BUILD)/cases/bad_spare_state.log \
	  && grep -q 'spare spare_00_nand2_0 is PLACED' $(SCAN_BUILD)/cases/bad_spare_state.log \
	  || { echo "check-cases: bad_spare_state was not caught in full"; exit 1; }
	@echo "check-cases: every bad case was caught"

# Stall hold by region, in bench runs with a checker bound into the design
# The stalls runs hold every region at random. stall_control, reset_core,
# apb, reset_apb and reset_edge raise a start, an abort or the core reset
# under a stall, and the reset check's passes abort a pass in mid-correlation
# under a stall and reset the core under one.
STALL_BUILD ?= build/stall
STALL_SEEDS := 1 2
STALL_RUNS := $(addprefix stalls/,$(STALL_SEEDS)) stall_control/1 reset_core/1 apb/1 reset_apb/1 reset_edge/1
STALL_SOURCE ?= .
STALL_RTL = $(addprefix $(STALL_SOURCE)/,$(RTL))
STALL_NETLIST ?= $(FLOW_RESULTS)/eco.v
STALL_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
STALL_PLUSARGS ?= +period_ns=$(CLK_PERIOD_NS)
STALL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
STALL_MODELS := $(filter-out $(BENCH),$(SIM_MODELS))
STALL_CHECK := tests/stall/acq_stall_check.sv tests/stall/acq_stall_bind.sv
STALL_FAULTS := $(STALL_BUILD)/faults

.PHONY: stall-map stall-check stall-check-netlist stall-check-fails

# Run each bench run (test/seed) with the map in $(1) on the sources $(3), and require both verdicts
define stall_runs
	@for run in $(STALL_RUNS); do \
	  test=$${run%/*}; seed=$${run#*/}; log=$(1)/$${test}_seed$$seed.log; \
	  echo "stall check: $(1), test $$test, seed $$seed"; \
	  { $(2) $(3) $(1)/stall_map.sv $(STALL_CHECK) $(BENCH) +test=$$test +seed=$$seed $(STALL_PLUSARGS); echo $$? > $(1)/status; } 2>&1 \
	    | tee $$log; \
	  if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^STALL PASS' $$log; then \
	    echo "stall check: $(1), test $$test, seed $$seed failed"; exit 1; fi; \
	done
endef

# Run the reset check's passes with the map in $(1) on the sources $(3), and require both verdicts
define stall_passes
	@echo "stall check: $(1), reset check passes"
	@{ $(2) $(3) $(1)/stall_map.sv $(STALL_CHECK) $(XCHECK_BENCH) +passes $(STALL_PLUSARGS); echo $$? > $(1)/status; } 2>&1 \
	  | tee $(1)/xcheck_passes.log
	@if [ "$$(cat $(1)/status)" != 0 ] || ! grep -q '^XCHECK PASS' $(1)/xcheck_passes.log \
	  || ! grep -q '^STALL PASS' $(1)/xcheck_passes.log; then \
	  echo "stall check: $(1), reset check passes failed"; exit 1; fi
endef

# Regions of the RTL, from its flat elaboration
stall-map:
	@mkdir -p $(STALL_BUILD)/rtl
	$(STALL_ELAB_RUN) $(STALL_BUILD)/rtl/elab.sv $(STALL_RTL)
	python3 tests/stall/gen_stall_map.py --elab $(STALL_BUILD)/rtl/elab.sv --out $(STALL_BUILD)/rtl

stall-check: stall-map
	$(call stall_runs,$(STALL_BUILD)/rtl,$(STALL_RUN),$(STALL_RTL) $(STALL_MODELS))
	$(call stall_passes,$(STALL_BUILD)/rtl,$(XCHECK_RUN),$(STALL_RTL) $(SIM_MODELS))

# The same regions found by name in a netlist, which runs with the kit's cell models
stall-check-netlist: stall-map $(STALL_NETLIST)
	@mkdir -p $(STALL_BUILD)/netlist
	python3 tests/scan/gen_scan_bench.py --netlist $(STALL_NETLIST) --chains $(STALL_CHAINS) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --own ICGx1_ASAP7_75t_L --out $(STALL_BUILD)/netlist
	python3 tests/stall/gen_stall_map.py --elab $(STALL_BUILD)/rtl/elab.sv --netlist $(STALL_NETLIST) \
	  --out $(STALL_BUILD)/netlist
	$(call stall_runs,$(STALL_BUILD)/netlist,$(STALL_NETLIST_RUN),$(STALL_BUILD)/netlist/cells.v $(STALL_MODELS) $(STALL_NETLIST))
	$(call stall_passes,$(STALL_BUILD)/netlist,$(XCHECK_NETLIST_RUN),$(STALL_BUILD)/netlist/cells.v $(SIM_MODELS) $(STALL_NETLIST))

# Apply fault $(1) to a copy of the RTL, run test $(2) with the checker, and require the failure $(3)
define stall_fault
	@rm -rf $(STALL_FAULTS)/$(1) && mkdir -p $(STALL_FAULTS)/$(1)
	@cp --parents $(STALL_RTL) $(STALL_FAULTS)/$(1)
	cd $(STALL_FAULTS)/$(1)/$(STALL_SOURCE) && patch -p1 < $(CURDIR)/tests/cases/faults/$(1).patch
	$(STALL_ELAB_RUN) $(STALL_FAULTS)/$(1)/elab.sv $(addprefix $(STALL_FAULTS)/$(1)/,$(STALL_RTL))
	python3 tests/stall/gen_stall_map.py --elab $(STALL_FAULTS)/$(1)/elab.sv --out $(STALL_FAULTS)/$(1)
	@{ $(STALL_RUN) $(addprefix $(STALL_FAULTS)/$(1)/,$(STALL_RTL)) $(STALL_MODELS) $(STALL_FAULTS)/$(1)/stall_map.sv \
	  $(STALL_CHECK) $(BENCH) +test=$(2) +seed=1 $(STALL_PLUSARGS); echo $$? > $(STALL_FAULTS)/$(1)/status; } 2>&1 \
	  | tee $(STALL_FAULTS)/$(1)/$(2).log
	@if [ "$$(cat $(STALL_FAULTS)/$(1)/status)" = 0 ] || ! grep -q '$(3)' $(STALL_FAULTS)/$(1)/$(2).log; then \
	  echo "stall-check-fails: $(1) was not caught"; exit 1; fi
	@echo "stall-check-fails: $(1) was caught, as it must be"
endef

# Broken copies of the RTL that the checker must fail: the FFT scaling stage
# takes the stall an edge late, the carrier table gate opens on a start under
# a stall, the code memory gate opens under a stall for a secondary-code read,
# and it stays closed for a code write under a stall
stall-check-fails:
	$(call stall_fault,stall_late,stalls,STALL FAIL region 3 gate u_fft.u_scale.u_step_gate open at edge 3 of a stall)
	$(call stall_fault,stall_open_on_start,stall_control,STALL FAIL region 0 gate u_carrier_nco.u_table_gate open at edge [0-9]* with pass_start raised)
	$(call stall_fault,code_bypass_on_read,stall_control,STALL FAIL region 1 gate u_front_end.u_code_gen.u_code_mem.u_macro_gate open at .* with no code write)
	$(call stall_fault,code_write_held,stall_control,STALL FAIL region 1 bypass gate u_front_end.u_code_gen.u_code_mem.u_macro_gate closed at .* where a code write)

# Every fault and mutant patch applies to the current sources exactly, with no offset or fuzz
FAULT_PATCHES ?= $(wildcard tests/cases/faults/*.patch tests/cases/mutants/*.patch)

.PHONY: fault-patches

fault-patches:
	@for patch in $(FAULT_PATCHES); do \
	  output=$$(patch -p1 --dry-run --fuzz=0 < $$patch 2>&1); status=$$?; \
	  if [ $$status != 0 ] || echo "$$output" | grep -qi 'offset\|fuzz\|failed'; then \
	    echo "fault-patches: $$patch does not apply exactly"; echo "$$output"; exit 1; fi; \
	done
	@echo "fault-patches: $(words $(FAULT_PATCHES)) patches apply exactly"

# Bench on the RTL with each macro output made unknown at the first
# free edge after an access that its clock gate does not pass, as the macro
# model did on the free clock. A run is named TEST or TEST-SEED.
MACRO_IDLE_BUILD ?= build/macro_idle
MACRO_IDLE_SOURCE ?= .
MACRO_IDLE_RTL = $(addprefix $(MACRO_IDLE_SOURCE)/,$(RTL))
MACRO_IDLE_MODEL := sim/acq_macro_idle.sv
MACRO_IDLE_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(a.replace("+test=", "").replace(" +seed=", "-") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MACRO_IDLE_PLUSARGS ?= +period_ns=$(CLK_PERIOD_NS)

.PHONY: macro-idle-check macro-idle-fails

macro-idle-check: $(addprefix macro-idle-,$(MACRO_IDLE_RUNS))
	@echo "macro-idle-check: $(words $(MACRO_IDLE_RUNS)) bench runs passed with the macro outputs unknown after their access cycles"

# Run the bench run $(1) (TEST or TEST-SEED) on the sources $(2), log to $(3)
define macro_idle_run
	@mkdir -p $(dir $(3))
	@echo "macro idle: $(1), log $(3)"
	@{ $(STALL_RUN) $(2) $(STALL_MODELS) $(MACRO_IDLE_MODEL) $(BENCH) +test=$(firstword $(subst -, ,$(1))) \
	  $(if $(word 2,$(subst -, ,$(1))),+seed=$(word 2,$(subst -, ,$(1)))) $(MACRO_IDLE_PLUSARGS); \
	  echo $$? > $(3).status; } > $(3) 2>&1
	@grep '^macro idle:\|^BENCH' $(3)
endef

macro-idle-%:
	$(call macro_idle_run,$*,$(MACRO_IDLE_RTL),$(MACRO_IDLE_BUILD)/$*.log)
	@if [ "$$(cat $(MACRO_IDLE_BUILD)/$*.log.status)" != 0 ] || ! grep -q '^BENCH PASS' $(MACRO_IDLE_BUILD)/$*.log \
	  || [ "$$(grep -c '^macro idle: ' $(MACRO_IDLE_BUILD)/$*.log)" != 10 ]; then \
	  echo "macro idle: $* failed, or the model was not bound to all ten macros"; exit 1; fi

# A wrapper that takes its copy of the macro output an edge late passes the
# bench on the gated clock alone, and must fail it with the model
macro-idle-fails:
	@rm -rf $(MACRO_IDLE_BUILD)/faults/sram_copy_late && mkdir -p $(MACRO_IDLE_BUILD)/faults/sram_copy_late
	@cp --parents $(RTL) $(MACRO_IDLE_BUILD)/faults/sram_copy_late
	cd $(MACRO_IDLE_BUILD)/faults/sram_copy_late && patch -p1 < $(CURDIR)/tests/cases/faults/sram_copy_late.patch
	$(call macro_idle_run,stalls-1,$(addprefix $(MACRO_IDLE_BUILD)/faults/sram_copy_late/,$(RTL)),$(MACRO_IDLE_BUILD)/faults/sram_copy_late/stalls-1.log)
	@if [ "$$(cat $(MACRO_IDLE_BUILD)/faults/sram_copy_late/stalls-1.log.status)" = 0 ] \
	  || ! grep -q '^BENCH FAIL' $(MACRO_IDLE_BUILD)/faults/sram_copy_late/stalls-1.log; then \
	  echo "macro-idle-fails: sram_copy_late was not caught"; exit 1; fi
	@echo "macro-idle-fails: sram_copy_late was caught, as it must be"

# FFT twiddle stage against exact products, sums and rounding, on the RTL and
# on each mutant of sign-off survivor 27, which it must fail
FFT_TWIDDLE_BUILD ?= build/fft_twiddle
FFT_TWIDDLE_RTL := rtl/acq_fft_constant.sv rtl/acq_fft_twiddle.sv
FFT_TWIDDLE_BENCH := tests/fft/acq_fft_twiddle_check.sv
FFT_TWIDDLE_MUTANTS := $(basename $(notdir $(wildcard tests/cases/mutants/fft_twiddle_*.patch)))

.PHONY: fft-twiddle-check fft-twiddle-mutants

fft-twiddle-check:
	$(FFT_TWIDDLE_RUN) $(FFT_TWIDDLE_RTL) $(FFT_TWIDDLE_BENCH)

fft-twiddle-mutants:
	@missed=0; for mutant in $(FFT_TWIDDLE_MUTANTS); do \
	  copy=$(FFT_TWIDDLE_BUILD)/$$mutant; rm -rf $$copy && mkdir -p $$copy && cp --parents $(FFT_TWIDDLE_RTL) $$copy; \
	  (cd $$copy && patch -p1 --fuzz=0 --quiet < $(CURDIR)/tests/cases/mutants/$$mutant.patch) || exit 1; \
	  $(FFT_TWIDDLE_RUN) $(addprefix $$copy/,$(FFT_TWIDDLE_RTL)) $(FFT_TWIDDLE_BENCH) > $$copy/check.log 2>&1; status=$$?; \
	  grep -m 1 '^FFT TWIDDLE FAIL' $$copy/check.log; grep 'mismatches, sum_re' $$copy/check.log; \
	  if [ $$status = 0 ] || ! grep -q '^FFT TWIDDLE FAIL' $$copy/check.log; then \
	    echo "fft-twiddle-mutants: $$mutant was not caught"; missed=$$((missed + 1)); \
	  else echo "fft-twiddle-mutants: $$mutant was caught, as it must be"; fi; \
	done; \
	if [ $$missed != 0 ]; then echo "fft-twiddle-mutants: $$missed of $(words $(FFT_TWIDDLE_MUTANTS)) not caught"; exit 1; fi
	@echo "fft-twiddle-mutants: all $(words $(FFT_TWIDDLE_MUTANTS)) mutants were caught"

# Survivors of the sign-off mutant draw, each applied to a copy of the RTL and
# caught by the unit checkers in the reset check's passes or proved
# unobservable at the ports of its unit
MUTANT_BUILD ?= build/mutants

.PHONY: mutant-survivors mutant-survivors-released mutant-front_end_abort_unheld mutant-nco_valid_on_abort \
	mutant-combiner-proof

# Run the passes with the unit checkers on the sources $(2), logging to $(1).log
define mutant_passes
	@echo "mutant survivors: $(1), reset check passes with the unit checkers"
	@{ $(XCHECK_RUN) $(2) $(SIM_MODELS) $(XCHECK_BENCH) $(ABORT_CHECK) +passes $(XCHECK_PLUSARGS); \
	  echo $$? > $(1).status; } > $(1).log 2>&1
	@grep '^ABORT FAIL\|^abort check:\|^XCHECK' $(1).log | head -n 12
endef

# Apply mutant $(1) to a copy of the RTL
define mutant_copy
	@rm -rf $(MUTANT_BUILD)/$(1) && mkdir -p $(MUTANT_BUILD)/$(1)
	@cp --parents $(RTL) $(MUTANT_BUILD)/$(1)
	cd $(MUTANT_BUILD)/$(1) && patch -p1 --fuzz=0 < $(CURDIR)/tests/cases/mutants/$(1).patch
endef

# Require mutant $(1) caught by the failure $(2)
define mutant_caught
	$(call mutant_copy,$(1))
	$(call mutant_passes,$(MUTANT_BUILD)/$(1)/passes,$(addprefix $(MUTANT_BUILD)/$(1)/,$(RTL)))
	@if [ "$$(cat $(MUTANT_BUILD)/$(1)/passes.status)" = 0 ] || ! grep -q '$(2)' $(MUTANT_BUILD)/$(1)/passes.log; then \
	  echo "mutant survivors: $(1) was not caught"; exit 1; fi
	@echo "mutant survivors: $(1) was caught, as it must be"
endef

# The released RTL passes the unit checkers
mutant-survivors-released:
	@mkdir -p $(MUTANT_BUILD)/released
	$(call mutant_passes,$(MUTANT_BUILD)/released/passes,$(RTL))
	@if [ "$$(cat $(MUTANT_BUILD)/released/passes.status)" != 0 ] || ! grep -q '^XCHECK PASS' $(MUTANT_BUILD)/released/passes.log \
	  || grep -q '^ABORT FAIL' $(MUTANT_BUILD)/released/passes.log; then \
	  echo "mutant survivors: the released RTL fails the unit checkers"; exit 1; fi
	@echo "mutant survivors: the released RTL passes the unit checkers"

mutant-front_end_abort_unheld:
	$(call mutant_caught,front_end_abort_unheld,ABORT FAIL front end: running flag is 1 while idle)

mutant-nco_valid_on_abort:
	$(call mutant_caught,nco_valid_on_abort,ABORT FAIL carrier NCO: output valid is 1 while idle)

# Survivors 8 and 10, each caught by the unit checkers
mutant-survivors: mutant-survivors-released mutant-front_end_abort_unheld mutant-nco_valid_on_abort
	@echo "mutant survivors: the two abort mutants that the draw left (9 and 12 at 1.3, 8 and 10 at 1.2) are caught"

# Survivor 90 proved unobservable at the combiner's ports by k-induction on a
# miter with the released combiner (runs/mutants.rst), after the lane rule that
# the miter rests on has been proved on the lane. The miter must pass on the
# released combiner itself and must fail on the control mutant, whose extra
# cell step the outputs show.
COMBINER_PROOF_FILES := tests/formal/acq_combiner_miter.sby tests/formal/acq_combiner_miter.sv \
  tests/formal/acq_lane_free.sv tests/formal/acq_lane_miter.sv tests/formal/acq_clock_toggle.smtc \
  rtl/acq_lane.sv rtl/acq_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v
COMBINER_PROOF_TOOLS := sby yosys yosys-smtbmc yices-smt2

# Set up the miter of the released combiner against the combiner source $(2) in the folder $(1)
define combiner_miter
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(COMBINER_PROOF_FILES) $(1)
	@sed 's/^module acq_combiner /module released_combiner /' rtl/acq_combiner.sv > $(1)/released_combiner.sv
	@sed 's/^module acq_combiner /module mutant_combiner /' $(2) > $(1)/mutant_combiner.sv
endef

# Run task $(2) of the miter in the folder $(1), logging to $(1)/$(2).log
define combiner_miter_run
	@echo "combiner proof: $(1), task $(2)"
	@{ cd $(1) && sby -f acq_combiner_miter.sby $(2); echo $$? > $(abspath $(1))/$(2).status; } > $(1)/$(2).log 2>&1
	@grep 'summary: \(Elapsed clock\|engine_0\|successful\|  failed\|  reached\)\|DONE' $(1)/$(2).log \
	  || tail -n 5 $(1)/$(2).log
endef

# Require task $(2) in the folder $(1) to pass
define combiner_miter_passes
	$(call combiner_miter_run,$(1),$(2))
	@if [ "$$(cat $(1)/$(2).status)" != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $(1)/$(2).log; then \
	  echo "combiner proof: task $(2) in $(1) did not pass"; exit 1; fi
endef

# Require task $(2) in the folder $(1) to end with a counterexample on the assertion $(3)
define combiner_miter_fails
	$(call combiner_miter_run,$(1),$(2))
	@if [ "$$(cat $(1)/$(2).status)" != 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(1)/$(2).log \
	  || ! grep -q 'failed assertion acq_combiner_miter\.$(3)' $(1)/$(2).log; then \
	  echo "combiner proof: task $(2) in $(1) gave no counterexample on $(3)"; exit 1; fi
endef

mutant-combiner-proof:
	@for tool in $(COMBINER_PROOF_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "combiner proof: $$tool is not installed"; exit 1; }; done
	$(call combiner_miter,$(MUTANT_BUILD)/released/miter,rtl/acq_combiner.sv)
	$(call combiner_miter_passes,$(MUTANT_BUILD)/released/miter,lane)
	@echo "combiner proof: a lane's first-epoch flag is proved unobservable while its accumulator gate is shut"
	$(call combiner_miter_passes,$(MUTANT_BUILD)/released/miter,prove)
	@echo "combiner proof: the released combiner is proved equal to itself"
	$(call mutant_copy,combiner_last_on_stop)
	$(call combiner_miter,$(MUTANT_BUILD)/combiner_last_on_stop/miter,$(MUTANT_BUILD)/combiner_last_on_stop/rtl/acq_combiner.sv)
	$(call combiner_miter_fails,$(MUTANT_BUILD)/combiner_last_on_stop/miter,prove,inv_p2_last)
	$(call combiner_miter_fails,$(MUTANT_BUILD)/combiner_last_on_stop/miter,outputs,out_)
	@echo "combiner proof: combiner_last_on_stop was refused, as it must be"
	$(call mutant_copy,combiner_first_on_stop)
	$(call combiner_miter,$(MUTANT_BUILD)/combiner_first_on_stop/miter,$(MUTANT_BUILD)/combiner_first_on_stop/rtl/acq_combiner.sv)
	$(call combiner_miter_passes,$(MUTANT_BUILD)/combiner_first_on_stop/miter,reach)
	$(call combiner_miter_passes,$(MUTANT_BUILD)/combiner_first_on_stop/miter,prove)
	@echo "combiner proof: combiner_first_on_stop (survivor 90) was proved unobservable at the ports of the combiner"

# Metal-only change of the released layout (make metal-change PATCH=FILE NAME=NAME), in a folder of its own
# The steps read the released layout's files and never run its stages, so that the change applies to the
# layout that was signed off and leaves it as it was.
METAL_BUILD := $(FLOW_BUILD)/metal
METAL_DIR = $(METAL_BUILD)/$(NAME)
METAL_RELEASED := $(FLOW_RESULTS)/eco.def $(FLOW_RESULTS)/14_eco.odb $(FLOW_RESULTS)/eco.spef $(FLOW_REPORTS)/scan_chains.txt
METAL_INPUTS := flow/settings.tcl flow/common.tcl flow/corners.tcl flow/metal_common.tcl tools/pnr_hooks.tcl \
	tools/metal_hooks.tcl $(SDC)
METAL_STAGE = METAL_DIR=$(METAL_DIR) METAL_PATCH=$(PATCH) $(STAGE)

.PHONY: metal-change metal-equiv metal-drill metal-drill-gds metal-drill-equiv metal-drill-scan metal-drill-splice-fails

metal-change:
	@test -n "$(PATCH)" && test -n "$(NAME)" || { echo "metal-change: give PATCH=FILE and NAME=NAME"; exit 1; }
	@for file in $(METAL_RELEASED); do \
	  test -f $$file || { echo "metal-change: no $$file, so the released layout is not built"; exit 1; }; done
	@mkdir -p $(METAL_DIR)/stamps
	@$(METAL_STAGE) --name metal-patch --stamp $(METAL_DIR)/stamps/patch --log $(METAL_DIR)/patch.log \
	  --inputs flow/metal_change.tcl $(METAL_INPUTS) $(PATCH) $(METAL_RELEASED) --env METAL_DIR METAL_PATCH \
	  --outputs $(METAL_DIR)/patched.def $(METAL_DIR)/touched.txt $(METAL_DIR)/scan_chains.txt -- \
	  $(PNR_RUN) flow/metal_change.tcl
	@$(METAL_STAGE) --name metal-before --stamp $(METAL_DIR)/stamps/before --log $(METAL_DIR)/before.log \
	  --inputs flow/metal_before.tcl $(METAL_INPUTS) $(METAL_RELEASED) $(METAL_DIR)/touched.txt --env METAL_DIR \
	  --outputs $(METAL_DIR)/timing_before.txt -- $(PNR_RUN) flow/metal_before.tcl
	@$(METAL_STAGE) --name metal-route --stamp $(METAL_DIR)/stamps/route --log $(METAL_DIR)/route.log \
	  --inputs flow/metal_route.tcl $(METAL_INPUTS) $(METAL_DIR)/patched.def $(METAL_DIR)/touched.txt --env METAL_DIR \
	  --outputs $(METAL_DIR)/routed.def -- $(PNR_RUN) flow/metal_route.tcl
	@$(METAL_STAGE) --name metal-splice --stamp $(METAL_DIR)/stamps/splice --log $(METAL_DIR)/splice.log \
	  --inputs scripts/metal_splice.py $(FLOW_RESULTS)/eco.def $(METAL_DIR)/patched.def $(METAL_DIR)/routed.def \
	  $(METAL_DIR)/touched.txt --outputs $(METAL_DIR)/metal.def $(METAL_DIR)/wiring.json -- \
	  python3 scripts/metal_splice.py --released $(FLOW_RESULTS)/eco.def --patched $(METAL_DIR)/patched.def \
	  --routed $(METAL_DIR)/routed.def --touched $(METAL_DIR)/touched.txt --out $(METAL_DIR)/metal.def \
	  --report $(METAL_DIR)/wiring.json
	@$(METAL_STAGE) --name metal-check --stamp $(METAL_DIR)/stamps/check --log $(METAL_DIR)/check.log \
	  --inputs flow/metal_check.tcl $(METAL_INPUTS) $(METAL_DIR)/metal.def $(METAL_DIR)/touched.txt --env METAL_DIR \
	  --outputs $(METAL_DIR)/metal.v $(METAL_DIR)/metal.spef $(METAL_DIR)/timing_after.txt -- $(PNR_RUN) flow/metal_check.tcl
	@python3 scripts/metal_summary.py --folder $(METAL_DIR) --patch $(PATCH) --released $(FLOW_RESULTS)/eco.def

# Equivalence of the change's netlist with the RTL
metal-equiv:
	@test -n "$(NAME)" || { echo "metal-equiv: give NAME=NAME of a metal-only change"; exit 1; }
	@$(STAGE) --name metal-equiv --stamp $(METAL_DIR)/stamps/equiv --log $(METAL_DIR)/equiv.log \
	  --inputs tools/equivalence.py $(RTL_COPY) $(METAL_DIR)/metal.v -- \
	  $(EQUIV_RUN) --top $(DESIGN) --rtl $(RTL_COPY) --netlist $(METAL_DIR)/metal.v \
	  --stages $(FLOW_BUILD)/synth/stages --lib $(LIBERTY) --clock clk pclk --work $(METAL_DIR)/equiv \
	  $(if $(SYNTH_LANES),--param LANES=$(SYNTH_LANES))

# The drill: a cone of the detector's control rebuilt from spares of every kind (tests/cases/metal/drill.rst)
DRILL_DIR := $(METAL_BUILD)/drill

metal-drill:
	$(MAKE) metal-change PATCH=tests/cases/metal/drill.patch NAME=drill

metal-drill-gds: metal-drill
	@$(STAGE) --name metal-drill-gds --stamp $(DRILL_DIR)/stamps/gds --log $(DRILL_DIR)/gds.log \
	  --inputs scripts/merge_gds.py $(DRILL_DIR)/metal.def --outputs $(DRILL_DIR)/metal.gds -- \
	  klayout -zz -r scripts/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(DRILL_DIR)/metal.def \
	  -rd out_file=$(DRILL_DIR)/metal.gds -rd lefs="$(GDS_LEFS)" -rd srams="$(GDS_SRAMS)"

metal-drill-equiv: metal-drill
	$(MAKE) metal-equiv NAME=drill

# The drill's splice with one touched net left off the list, which must be refused as an untouched net that changed
metal-drill-splice-fails: metal-drill
	@mkdir -p $(DRILL_DIR)/splice_fails
	tail -n +2 $(DRILL_DIR)/touched.txt > $(DRILL_DIR)/splice_fails/touched.txt
	@python3 scripts/metal_splice.py --released $(FLOW_RESULTS)/eco.def --patched $(DRILL_DIR)/patched.def \
	  --routed $(DRILL_DIR)/routed.def --touched $(DRILL_DIR)/splice_fails/touched.txt \
	  --out $(DRILL_DIR)/splice_fails/metal.def --report $(DRILL_DIR)/splice_fails/wiring.json \
	  > $(DRILL_DIR)/splice_fails/splice.log 2>&1; status=$$?; cat $(DRILL_DIR)/splice_fails/splice.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL .*untouched nets' $(DRILL_DIR)/splice_fails/splice.log; then \
	    echo "metal-drill-splice-fails: the net left off the list was not caught"; exit 1; fi
	@echo "metal-drill-splice-fails: the net left off the list was caught, as it must be"

# Scan shift through the drill's netlist and rewritten chains, and the cut of its changed chain that must fail
metal-drill-scan: metal-drill
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(DRILL_DIR)/metal.v SCAN_CHAINS=$(DRILL_DIR)/scan_chains.txt \
	  SCAN_BUILD=build/scan_drill

# Hand-off views
include flow/handoff.mk

# Power by cell class, by unit and by clock gate, from a sign-off run's power check and activity
POWER_SIGNOFF ?= build/signoff/bhola_acq-1.6
POWER_NETLIST ?= $(FLOW_RESULTS)/eco.v
POWER_REPORT ?= $(FLOW_REPORTS)/power_split.txt

.PHONY: power-split power-split-1.5

power-split:
	python3 scripts/power_split.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_REPORT)

# The same for release 1.5, from its own power check on its rebuilt layout
power-split-1.5: release-1.5
	cd $(RELEASE_BUILD)/1.5 && signoff run signoff/$(DESIGN)-1.5.toml --only power --out build/signoff/power -j 8
	$(MAKE) power-split POWER_SIGNOFF=$(RELEASE_BUILD)/1.5/build/signoff/power \
	  POWER_NETLIST=$(RELEASE_BUILD)/1.5/build/flow/bhola_acq/results/eco.v POWER_REPORT=$(FLOW_REPORTS)/power_split_1.5.txt

# The views of this layout against those of release 1.5: abstract pins and obstructions, and arcs by port group
.PHONY: release-compare

release-compare: release-1.5 handoff
	python3 scripts/compare_releases.py --design $(DESIGN) --before $(RELEASE_BUILD)/1.5/build/flow/bhola_acq/handoff \
	  --after $(FLOW_BUILD)/handoff --out $(FLOW_REPORTS)/release_compare.txt

# The paths behind the arcs that moved, timed in both layouts with this release's view constraints, once with
# ideal edges at the reset inputs and once with the slew of the views' last table row
.PHONY: release-trace
TRACE_ARGS = --design $(DESIGN) --before $(RELEASE_BUILD)/1.5/$(FLOW_BUILD) --after $(FLOW_BUILD) --labels 1.5 1.6 \
	--constraints $(VIEW_SDC_DIR) --work $(HANDOFF_WORK)/trace --run "$(REPORT_RUN)"

release-trace: release-1.5 handoff
	python3 scripts/trace_arcs.py $(TRACE_ARGS) --out $(FLOW_REPORTS)/release_trace.txt
	python3 scripts/trace_arcs.py $(TRACE_ARGS) --input-slew 320 --out $(FLOW_REPORTS)/release_trace_slew.txt

# The pin table of release 1.1, which the pin stage places every pin by (generated, committed)
.PHONY: frozen-pins

frozen-pins: release-1.1
	python3 scripts/frozen_pins.py --def $(RELEASE_BUILD)/1.1/$(RELEASE_1.1_DEF) --release 1.1 --out flow/pins_1_1.tcl

# Earlier releases, each checked out from its own commit into a folder of its own and built there by that
# commit's make, so that its RTL and scripts are exactly those released
include releases.mk
