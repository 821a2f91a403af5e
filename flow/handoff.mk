# Bhola-ACQ hand-off views

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_INPUTS = flow/settings.tcl flow/common.tcl $(FLOW_RESULTS)/13_detail_route.odb
VIEW_SDC = $(FLOW_BUILD)/view_constraints/$(DESIGN)_func.sdc

.PHONY: handoff handoff-gds handoff-netlist handoff-abstract handoff-ss handoff-ff handoff-check

# Run the layout sessions one after another, as each takes four threads
.NOTPARALLEL: handoff

handoff: handoff-gds handoff-netlist handoff-abstract handoff-ss handoff-ff handoff-check

# Layout and netlist, as the routing stage left them
handoff-gds: gds
	@mkdir -p $(HANDOFF)
	@cp $(FLOW_RESULTS)/final.gds $(HANDOFF)/$(DESIGN).gds
	@echo "handoff-gds: $(HANDOFF)/$(DESIGN).gds"

handoff-netlist: stage-detail_route
	@mkdir -p $(HANDOFF)
	@cp $(FLOW_RESULTS)/final.v $(HANDOFF)/$(DESIGN).v
	@echo "handoff-netlist: $(HANDOFF)/$(DESIGN).v"

# Abstract and the constraints of both modes
handoff-abstract: stage-detail_route
	@mkdir -p $(HANDOFF)
	@HANDOFF_DIR=$(HANDOFF) $(STAGE) --name handoff-abstract --stamp $(STAMPS)/handoff-abstract \
	  --log $(LOGS)/handoff-abstract.log --inputs flow/handoff.tcl flow/corners.tcl $(HANDOFF_INPUTS) $(SDC) $(FLOW_RESULTS)/final.spef \
	  --env HANDOFF_DIR --outputs $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
	  -- $(REPORT_RUN) flow/handoff.tcl

# Functional constraints without the port drivers, because the timing model would count the clock port's driver into every arc
$(VIEW_SDC): constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc
	@mkdir -p $(@D)
	@cp constraints/$(DESIGN)_func.sdc $@
	@sed '/^set_driving_cell /d' constraints/$(DESIGN)_common.sdc > $(@D)/$(DESIGN)_common.sdc
	@echo "handoff: functional constraints without port drivers in $(@D)"

# Timing view and parasitics of one corner, each in a session with only that corner's libraries
handoff-ss: HANDOFF_CORNER = slow
handoff-ff: HANDOFF_CORNER = fast

handoff-ss handoff-ff: stage-detail_route $(VIEW_SDC)
	@mkdir -p $(HANDOFF)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_SDC=$(VIEW_SDC) $(STAGE) --name $@ \
	  --stamp $(STAMPS)/$@ --log $(LOGS)/$@.log \
	  --inputs flow/handoff_corner.tcl $(HANDOFF_INPUTS) $(VIEW_SDC) $(dir $(VIEW_SDC))$(DESIGN)_common.sdc \
	  --env HANDOFF_DIR HANDOFF_CORNER HANDOFF_SDC \
	  --outputs $(HANDOFF)/$(DESIGN)_$(@:handoff-%=%).lib $(HANDOFF)/$(DESIGN)_$(@:handoff-%=%).spef \
	  -- $(REPORT_RUN) flow/handoff_corner.tcl

# Ports and supplies of the abstract, and both timing views read back
handoff-check:
	python3 scripts/check_handoff.py --design $(DESIGN) --dir $(HANDOFF) --settings flow/settings.tcl
