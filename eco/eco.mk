# Bhola-ACQ release 1.1: the over-threshold count, made as an ECO on the 1.0 layout

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/over_count.patch
ECO_CONFIG := signoff/$(DESIGN)-1.1.toml
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_DELTA := $(ECO_BUILD)/delta
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_EDIT_SIGNOFF := build/signoff/eco_edit_parasitics
ECO_EDIT_PARASITICS := $(ECO_EDIT_SIGNOFF)/parasitics
ECO_LAYOUT_ENV = ECO_START_DB=$(FLOW_RESULTS)/14_eco.odb ECO_CELLS_SCRIPT=$(ECO_DELTA)/cells.tcl \
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_EDIT_PARASITICS=$(ECO_EDIT_PARASITICS)

.PHONY: eco-source eco-synth eco-delta eco-edit eco-edit-parasitics eco-repair eco-gds eco-picture eco-equiv \
	eco-start-check signoff-1.0

# The 1.1 RTL, bench, model and cases: a copy of the 1.0 ones with the change applied
eco-source:
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb sim model $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests && cp -r tests/cases $(ECO_SOURCE)/tests
	@cd $(ECO_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@echo "eco-source: 1.1 sources in $(ECO_SOURCE), from $(ECO_PATCH)"

# Fresh synthesis of the whole 1.1 RTL, the reference of the equivalence checks
eco-synth: eco-source
	@mkdir -p $(ECO_SYNTH) $(ECO_STAMPS)
	@SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(ECO_SYNTH) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(STAGE) --name eco-synth --stamp $(ECO_STAMPS)/synth --log $(ECO_LOGS)/synth.log \
	  --inputs $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk \
	  --outputs $(ECO_SYNTH)/$(DESIGN).v -- $(SYNTH_RUN)

# The added logic alone, synthesized, and written as cells for the edit
eco-delta: eco-synth
	@mkdir -p $(ECO_DELTA) $(ECO_STAMPS)
	@SYNTH_TOP=over_count_delta SYNTH_RTL=eco/over_count_delta.sv SYNTH_SDC=eco/over_count_delta.sdc \
	  SYNTH_OUT=$(ECO_DELTA) SYNTH_THREADS=$(SYNTH_THREADS) $(STAGE) --name eco-delta --stamp $(ECO_STAMPS)/delta \
	  --log $(ECO_LOGS)/delta.log --inputs eco/over_count_delta.sv eco/over_count_delta.sdc tools/synth.tcl tools/tools.mk \
	  --outputs $(ECO_DELTA)/over_count_delta.v -- $(SYNTH_RUN)
	@python3 eco/gen_edit.py --netlist $(ECO_DELTA)/over_count_delta.v --reference $(ECO_SYNTH)/$(DESIGN).v \
	  --out $(ECO_DELTA)/cells.tcl

# The released 1.0 layout, rebuilt, must be the one that was handed off
ECO_START_SHA256 := 4eb4189645836c72caa074fe1865a44419f7e2de46f2adcc90e41488736d4ed3

eco-start-check: stage-eco
	@echo "$(ECO_START_SHA256)  $(FLOW_RESULTS)/eco.def" | sha256sum --check --quiet \
	  || { echo "eco-start-check: $(FLOW_RESULTS)/eco.def is not the released 1.0 layout"; exit 1; }
	@echo "eco-start-check: $(FLOW_RESULTS)/eco.def is the released 1.0 layout"

# Edit of the 1.0 layout: add, place, stitch and clock the new cells, and route the touched nets
eco-edit: eco-start-check eco-delta
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@$(ECO_LAYOUT_ENV) $(STAGE) --name eco-edit --stamp $(ECO_STAMPS)/edit --log $(ECO_LOGS)/edit.log \
	  --inputs eco/edit.tcl $(FLOW_INPUTS) flow/corners.tcl $(FLOW_RESULTS)/14_eco.odb $(ECO_DELTA)/cells.tcl \
	  --outputs $(ECO_RESULTS)/15_edit.odb $(ECO_RESULTS)/edit.def -- $(PNR_RUN) eco/edit.tcl
	@grep '^edit:' $(ECO_LOGS)/edit.log

# Sign-off's own parasitics of the edited layout, for the repair
eco-edit-parasitics: eco-edit eco-synth
	@$(STAGE) --name eco-edit-parasitics --stamp $(ECO_STAMPS)/edit-parasitics --log $(ECO_LOGS)/edit-parasitics.log \
	  --inputs $(ECO_RESULTS)/edit.def $(ECO_CONFIG) signoff/$(DESIGN).limits.toml \
	  --outputs $(ECO_EDIT_PARASITICS)/SS.spef $(ECO_EDIT_PARASITICS)/FF.spef -- \
	  signoff run $(ECO_CONFIG) --only parasitics -D layout=edit --out $(ECO_EDIT_SIGNOFF) -j 8

# Timing repair of the edited layout, with every 1.0 cell kept as it is
eco-repair: eco-edit-parasitics
	@$(ECO_LAYOUT_ENV) $(STAGE) --name eco-repair --stamp $(ECO_STAMPS)/repair --log $(ECO_LOGS)/repair.log \
	  --inputs eco/repair.tcl $(FLOW_INPUTS) flow/corners.tcl $(ECO_RESULTS)/15_edit.odb $(ECO_REPORTS)/edit_cells.txt \
	  $(ECO_EDIT_PARASITICS)/SS.spef $(ECO_EDIT_PARASITICS)/FF.spef \
	  --outputs $(ECO_RESULTS)/16_repair.odb $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v -- $(PNR_RUN) eco/repair.tcl
	@grep '^repair:' $(ECO_LOGS)/repair.log

# Stream of the 1.1 layout
eco-gds: eco-repair
	@$(STAGE) --name eco-gds --stamp $(ECO_STAMPS)/gds --log $(ECO_LOGS)/gds.log \
	  --inputs scripts/merge_gds.py $(ECO_RESULTS)/final.def --outputs $(ECO_RESULTS)/final.gds -- \
	  klayout -zz -r scripts/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_RESULTS)/final.def \
	  -rd out_file=$(ECO_RESULTS)/final.gds -rd lefs="$(GDS_LEFS)" -rd srams="$(GDS_SRAMS)"

# Equivalence of the 1.1 layout's netlist with the 1.1 RTL, by the project's own run of the checker
eco-equiv: eco-repair eco-synth
	@$(STAGE) --name eco-equiv --stamp $(ECO_STAMPS)/equiv --log $(ECO_LOGS)/equiv.log \
	  --inputs tools/equivalence.py $(ECO_RTL) $(ECO_RESULTS)/final.v -- \
	  $(EQUIV_RUN) --top $(DESIGN) --rtl $(ECO_RTL) --netlist $(ECO_RESULTS)/final.v \
	  --stages $(ECO_SYNTH)/stages --lib $(LIBERTY) --clock clk pclk --work $(ECO_BUILD)/equiv
	@tail -2 $(ECO_LOGS)/equiv.log

# The project's own checks on the 1.1 sources and layout
ECO_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')
ECO_SCAN_VARS = SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_CHAINS=$(ECO_REPORTS)/scan_chains.txt SCAN_BUILD=$(ECO_BUILD)/scan
ECO_STALL_VARS = STALL_SOURCE=$(ECO_SOURCE) BENCH="$(ECO_BENCH)" STALL_BUILD=$(ECO_BUILD)/stall \
	STALL_PLUSARGS=+cases=$(ECO_SOURCE)/tests/cases
ECO_HANDOFF_VARS = HANDOFF_ODB=$(ECO_RESULTS)/16_repair.odb HANDOFF_DEF=$(ECO_RESULTS)/final.def \
	HANDOFF_NETLIST=$(ECO_RESULTS)/final.v HANDOFF_SPEF=$(ECO_RESULTS)/final.spef HANDOFF_GDS=$(ECO_RESULTS)/final.gds \
	HANDOFF=$(ECO_BUILD)/handoff HANDOFF_WORK=$(ECO_BUILD)/handoff_work HANDOFF_BUILT_BY=eco-gds HANDOFF_STAMPS=$(ECO_STAMPS) HANDOFF_LOGS=$(ECO_LOGS)

.PHONY: eco-xcheck eco-xcheck-netlist eco-scan-shift eco-stall-check eco-stall-check-netlist eco-stall-check-fails \
	eco-vt-check eco-clock-check eco-floorplan-check eco-handoff release-compare eco-checks signoff

eco-xcheck: eco-source
	$(MAKE) xcheck xcheck-fails XCHECK_RTL="$(ECO_RTL)"

eco-xcheck-netlist: eco-gds
	$(MAKE) scan-bench $(ECO_SCAN_VARS)
	$(XCHECK_NETLIST_RUN) $(ECO_BUILD)/scan/cells.v $(SIM_MODELS) $(ECO_RESULTS)/final.v $(XCHECK_BENCH)
	! $(XCHECK_NETLIST_RUN) $(ECO_BUILD)/scan/cells.v $(SIM_MODELS) $(ECO_RESULTS)/final.v $(XCHECK_BENCH) +before_first_edge

eco-scan-shift: eco-gds
	$(MAKE) scan-shift scan-shift-fails $(ECO_SCAN_VARS)

eco-stall-check: eco-source
	$(MAKE) stall-check $(ECO_STALL_VARS)

eco-stall-check-netlist: eco-source eco-gds
	$(MAKE) stall-check-netlist $(ECO_STALL_VARS) STALL_NETLIST=$(ECO_RESULTS)/final.v STALL_CHAINS=$(ECO_REPORTS)/scan_chains.txt

eco-stall-check-fails: eco-source
	$(MAKE) stall-check-fails $(ECO_STALL_VARS)

eco-vt-check: eco-gds
	python3 scripts/check_vt_mix.py --settings flow/settings.tcl --def $(ECO_RESULTS)/final.def

eco-clock-check: eco-gds
	$(MAKE) clock-check FLOW_RESULTS=$(ECO_RESULTS) CLOCK_STAGE=16_repair CLOCK_REPORT=$(ECO_REPORTS)/clock_arrival.txt

eco-floorplan-check: eco-gds
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_RESULTS)/1_floorplan.def --placed $(ECO_RESULTS)/final.def

eco-handoff: eco-gds
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

# The 1.1 views against the 1.0 ones: abstract pins and obstructions, and arcs by port group
release-compare: eco-handoff
	$(MAKE) handoff
	python3 scripts/compare_releases.py --design $(DESIGN) --before $(FLOW_BUILD)/handoff --after $(ECO_BUILD)/handoff \
	  --out $(ECO_REPORTS)/release_compare.txt

eco-checks: eco-xcheck eco-xcheck-netlist eco-scan-shift eco-stall-check eco-stall-check-netlist eco-stall-check-fails \
	eco-vt-check eco-clock-check eco-floorplan-check check-cases eco-equiv release-compare

# Whole sign-off of release 1.1, the 1.0 layout rebuilt and edited, then the project's own checks
signoff: eco-gds
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS)
	$(MAKE) eco-checks

# Pictures of the 1.1 layout and of the cells that the change added
.PHONY: eco-picture eco-runs-picture

eco-picture: eco-gds
	python3 eco/picture.py --start $(FLOW_RESULTS)/eco.def --final $(ECO_RESULTS)/final.def \
	  --added $(ECO_REPORTS)/edit_cells.txt --out $(ECO_REPORTS)/eco_area.png
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) PICTURE_STAGE=final \
	  openroad -no_splash -exit flow/picture.tcl

eco-runs-picture: eco-picture
	convert $(ECO_REPORTS)/eco_area.png -resize 600x -colors 64 runs/eco_area.png
	convert $(ECO_REPORTS)/final.png -resize 600x -colors 64 runs/routed.png
