# Bhola-ACQ hand-off views

# Database that the views are built from, the name of the DEF, netlist, SPEF and GDS written with it,
# and the target that makes them
HANDOFF_DATABASE := 14_eco
HANDOFF_FILES := eco
HANDOFF_BUILT_BY := gds

HANDOFF_ODB = $(FLOW_RESULTS)/$(HANDOFF_DATABASE).odb
HANDOFF_DEF = $(FLOW_RESULTS)/$(HANDOFF_FILES).def
HANDOFF_NETLIST = $(FLOW_RESULTS)/$(HANDOFF_FILES).v
HANDOFF_SPEF = $(FLOW_RESULTS)/$(HANDOFF_FILES).spef
HANDOFF_GDS = $(FLOW_RESULTS)/$(HANDOFF_FILES).gds

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
HANDOFF_STAMPS = $(STAMPS)
HANDOFF_LOGS = $(LOGS)
VIEW_SDC_DIR = $(HANDOFF_WORK)/constraints
HANDOFF_VIEWS = handoff-func-ss handoff-func-ff handoff-shift-ss handoff-shift-ff

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-abstract $(HANDOFF_VIEWS) handoff-check \
	handoff-check-fails handoff-compare handoff-pins

# Run the layout sessions one after another, as each takes four threads
.NOTPARALLEL: handoff

handoff: handoff-gds handoff-netlist handoff-spef handoff-abstract $(HANDOFF_VIEWS) handoff-check handoff-check-fails \
	handoff-compare

# Layout, netlist and parasitics, as the layout stages left them
handoff-gds: $(HANDOFF_BUILT_BY)
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN).gds
	@echo "handoff-gds: $(HANDOFF)/$(DESIGN).gds from $(HANDOFF_GDS)"

handoff-netlist: $(HANDOFF_BUILT_BY)
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_NETLIST) $(HANDOFF)/$(DESIGN).v
	@echo "handoff-netlist: $(HANDOFF)/$(DESIGN).v from $(HANDOFF_NETLIST)"

# Copy the one extraction for both corners, because the kit has a single set of extraction rules
handoff-spef: $(HANDOFF_BUILT_BY)
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN)_ss.spef
	@cp $(HANDOFF_SPEF) $(HANDOFF)/$(DESIGN)_ff.spef
	@echo "handoff-spef: $(HANDOFF)/$(DESIGN)_ss.spef and _ff.spef from $(HANDOFF_SPEF)"

# Abstract with the supply straps open on M8 and M9, and the constraints of both modes
handoff-abstract: $(HANDOFF_BUILT_BY)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(STAGE) --name handoff-abstract --stamp $(HANDOFF_STAMPS)/handoff-abstract --log $(HANDOFF_LOGS)/handoff-abstract.log \
	  --inputs flow/handoff.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(HANDOFF_ODB) $(HANDOFF_SPEF) $(SDC) \
	  --env HANDOFF_DIR HANDOFF_WORK HANDOFF_ODB HANDOFF_SPEF \
	  --outputs $(HANDOFF_WORK)/$(DESIGN)_blocked.lef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
	  -- $(REPORT_RUN) flow/handoff.tcl
	@python3 scripts/open_supply_pins.py --design $(DESIGN) --settings flow/settings.tcl \
	  --lef $(HANDOFF_WORK)/$(DESIGN)_blocked.lef --out $(HANDOFF)/$(DESIGN).lef --layers M8 M9

# Constraints of the views without the port drivers, because the timing model would count the clock port's driver
# into every arc
$(VIEW_SDC_DIR)/$(DESIGN)_common.sdc: constraints/$(DESIGN)_common.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell /d' $< > $@

$(VIEW_SDC_DIR)/$(DESIGN)_func.sdc: constraints/$(DESIGN)_func.sdc $(VIEW_SDC_DIR)/$(DESIGN)_common.sdc
	@cp $< $@
	@echo "handoff: functional constraints of the views in $@"

# Shift constraints with scan_en timed rather than held
$(VIEW_SDC_DIR)/$(DESIGN)_shift.sdc: constraints/$(DESIGN)_shift.sdc flow/handoff_scan_enable.sdc \
	$(VIEW_SDC_DIR)/$(DESIGN)_common.sdc
	@sed -e '/^# Hold the scan enable at 1/d' -e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' $< > $@
	@if grep -q 'scan_en\]' $@; then echo "handoff: scan_en is still held in $@"; rm $@; exit 1; fi
	@cat flow/handoff_scan_enable.sdc >> $@
	@echo "handoff: shift constraints of the views, scan_en timed, in $@"

# Timing view of one mode and corner, each in a session with only that corner's libraries
handoff-func-ss handoff-func-ff: VIEW_MODE = func
handoff-shift-ss handoff-shift-ff: VIEW_MODE = shift
handoff-func-ss handoff-shift-ss: VIEW_CORNER = slow
handoff-func-ff handoff-shift-ff: VIEW_CORNER = fast

$(HANDOFF_VIEWS): handoff-%: $(HANDOFF_BUILT_BY) $(VIEW_SDC_DIR)/$(DESIGN)_func.sdc $(VIEW_SDC_DIR)/$(DESIGN)_shift.sdc
	@mkdir -p $(HANDOFF)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(VIEW_MODE) HANDOFF_CORNER=$(VIEW_CORNER) \
	  HANDOFF_SDC=$(VIEW_SDC_DIR)/$(DESIGN)_$(VIEW_MODE).sdc HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(STAGE) --name $@ --stamp $(HANDOFF_STAMPS)/$@ --log $(HANDOFF_LOGS)/$@.log \
	  --inputs flow/handoff_corner.tcl flow/handoff_common.tcl flow/settings.tcl $(HANDOFF_ODB) $(HANDOFF_SPEF) \
	  $(VIEW_SDC_DIR)/$(DESIGN)_$(VIEW_MODE).sdc $(VIEW_SDC_DIR)/$(DESIGN)_common.sdc \
	  --env HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_ODB HANDOFF_SPEF \
	  --outputs $(HANDOFF)/$(DESIGN)_$(subst -,_,$*).lib -- $(REPORT_RUN) flow/handoff_corner.tcl

# Every view read back: ports, supplies and the arcs of both modes
handoff-check:
	python3 scripts/check_handoff.py --design $(DESIGN) --dir $(HANDOFF) --settings flow/settings.tcl

# Bad views that the check must reject, each with the line that names its fault
HANDOFF_BAD = $(HANDOFF_WORK)/bad

# Link the good views, and put one view in the place of another
define bad_views
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)
	@ln -s $(abspath $(wildcard $(HANDOFF)/*)) $(HANDOFF_BAD)/$(1)
	@rm $(HANDOFF_BAD)/$(1)/$(DESIGN)_$(3).lib
	@cp $(HANDOFF)/$(DESIGN)_$(2).lib $(HANDOFF_BAD)/$(1)/$(DESIGN)_$(3).lib
	$(call expect_failure,$(1),python3 scripts/check_handoff.py --design $(DESIGN) --dir $(HANDOFF_BAD)/$(1) \
	  --settings flow/settings.tcl,$(4))
endef

handoff-check-fails:
	@mkdir -p $(SCAN_BUILD)/cases
	$(call expect_failure,bad_abstract_covered,python3 scripts/check_handoff.py --design $(DESIGN) \
	  --settings flow/settings.tcl --abstract tests/cases/bad_abstract_covered.lef,supply straps on M8 are covered)
	$(call expect_failure,bad_abstract_open,python3 scripts/check_handoff.py --design $(DESIGN) \
	  --settings flow/settings.tcl --abstract tests/cases/bad_abstract_open.lef,M9 is left open)
	$(call bad_views,bad_shift_view,func_ss,shift_ss,shift ss view: scan_en has no setup and hold arcs to clk)
	$(call bad_views,bad_fast_view,shift_ss,shift_ff,shift fast clock-to-output at .* of the slow one)
	@echo "handoff-check-fails: every bad view was caught"

# Port slacks of each view against the routed block's own
handoff-compare:
	python3 scripts/compare_views.py --design $(DESIGN) --dir $(HANDOFF) --constraints $(VIEW_SDC_DIR) \
	  --odb $(HANDOFF_ODB) --work $(HANDOFF_WORK) --run "$(REPORT_RUN)" --out $(HANDOFF_WORK)/compare.rst

# Pin table of the integration notes, from the DEF
handoff-pins:
	python3 scripts/pin_table.py --def $(HANDOFF_DEF) --design $(DESIGN)
