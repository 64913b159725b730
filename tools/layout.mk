# Layout through global placement (laypnr), pictures (openroad)

LAYOUT_THREADS ?= 6
LAYPNR := laypnr -threads $(LAYOUT_THREADS) -exit
NETLIST ?= $(BUILD)/synth/reims_tts.v
FUNC_SDC ?= constraints/func.sdc
LAYOUT_ENV := NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_BUILD=$(BUILD)
FLOORPLAN_DEF := $(BUILD)/floorplan/reims_tts.def
PLACED_DEF := $(BUILD)/place/reims_tts.def
PLACEMENT_IMAGE ?= runs/placement.png

.PHONY: floorplan place def timing image check-floorplan check-floorplan-faults flow-faults

floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) check-floorplan
def: $(PLACED_DEF)

$(FLOORPLAN_DEF): $(NETLIST) doc/pads.csv flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                  flow/scan_ends.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/floorplan.log; tail -5 $(@D)/floorplan.log; rm -f $@; exit 1; }
	@grep -E "^(floorplan|scan|macros):" $(@D)/floorplan.log

$(PLACED_DEF): $(FLOORPLAN_DEF) $(FUNC_SDC) flow/settings.tcl flow/constraints.tcl flow/routing_layers.tcl \
               flow/place.tcl flow/scan_ends.tcl flow/scan_stitch.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYPNR) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/place.log; tail -5 $(@D)/place.log; rm -f $@; exit 1; }
	@grep -E "^(place|scan):|GPL-1019|DPL-0009" $(@D)/place.log

timing: $(PLACED_DEF) flow/timing.tcl flow/routing_layers.tcl
	$(LAYOUT_ENV) $(LAYPNR) flow/timing.tcl > $(BUILD)/place/timing.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(BUILD)/place/timing.log; exit 1; }
	@grep -A8 "GRT-0096" $(BUILD)/place/timing.log
	@cat $(BUILD)/place/timing_summary.txt

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --pads doc/pads.csv --settings flow/settings.tcl \
	  --chains $(BUILD)/place/scan_chains.txt

# The same check on a copy of the placed design with one fault for each rule.
# It exits 1 only when it reports every fault, and 0 when it cannot run, so
# CI runs it inverted. It has no prerequisite, so that a missing placement
# makes that inverted test fail instead of passing it.
check-floorplan-faults:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --pads doc/pads.csv --settings flow/settings.tcl \
	  --chains $(BUILD)/place/scan_chains.txt --inject tests/cases/floorplan_faults.txt

# The flow must stop on an illegal macro, an open supply pin, a constraint
# that matches nothing and an unconstrained endpoint (tests/cases/flow_faults).
flow-faults: $(FLOORPLAN_DEF)
	tools/flow_faults.sh $(BUILD) $(NETLIST) $(LAYOUT_THREADS)

# The GUI draws cells only at 800 pixels and more, so the picture is made
# large and then reduced for the repository.
image: $(PLACED_DEF) flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(BUILD)/place/placement_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 \
	  || { tail -5 $(BUILD)/place/image.log; exit 1; }
	@test -s $(BUILD)/place/placement_full.png || { echo "image: no picture was written"; exit 1; }
	magick $(BUILD)/place/placement_full.png -resize 480x480 -colors 32 $(PLACEMENT_IMAGE)

# Clock trees, routing and GDS (laypnr for the layout, KLayout for the stream)
CTS_DEF := $(BUILD)/cts/reims_tts.def
ROUTED_DEF := $(BUILD)/route/reims_tts.def
GDS_FILE := $(BUILD)/gds/reims_tts.gds
LAYOUT_IMAGE ?= runs/layout.png
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: cts route routed-timing gds layout-image

# laypnr's own names for the tree's skew and slew limits and for wire
# estimates from the extraction rules. OpenROAD has none of the three.
ROUTE_ENV := $(LAYOUT_ENV) TREE_SKEW_OPTION=-max_skew TREE_SLEW_OPTION=-max_slew \
  ESTIMATE_RULES_COMMAND=set_extraction_rules_file

# Extraction of the routed wires, as sign-off extracts them (OpenROAD)
EXTRACT := LAYOUT_BUILD=$(BUILD) openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/extract.tcl

cts: $(CTS_DEF)
route: $(ROUTED_DEF)
gds: $(GDS_FILE)

$(CTS_DEF): $(PLACED_DEF) $(FUNC_SDC) constraints/shift.sdc constraints/capture.sdc flow/settings.tcl \
            flow/constraints.tcl flow/routing_layers.tcl flow/keep_cells.tcl flow/supplies.tcl flow/cts.tcl \
            flow/test_repair.tcl flow/estimates.tcl
	@mkdir -p $(@D)
	$(ROUTE_ENV) $(LAYPNR) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/cts.log; tail -5 $(@D)/cts.log; rm -f $@; exit 1; }
	@grep -E "^cts:" $(@D)/cts.log
	for mode in capture shift; do \
	  TEST_MODE=$$mode $(ROUTE_ENV) $(LAYPNR) flow/test_repair.tcl > $(@D)/test_$$mode.log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/test_$$mode.log; tail -5 $(@D)/test_$$mode.log; rm -f $@; exit 1; }; \
	  grep -E "^cts:" $(@D)/test_$$mode.log; \
	done
	@sed -n '1,/^register gates/p' $(@D)/clock_summary.txt

# Repair rounds on the extracted wires: each mode with the slow and fast
# views together, then hold alone at the typical and fast corners, each
# corner in a session of its own as sign-off times it
ROUTE_ECO_ROUNDS ?= func capture shift func:typ func:fast capture:typ capture:fast shift:typ shift:fast

$(ROUTED_DEF): $(CTS_DEF) flow/settings.tcl flow/constraints.tcl flow/routing_layers.tcl \
               flow/keep_cells.tcl flow/supplies.tcl flow/estimates.tcl flow/extract.tcl flow/spef_corner.py flow/route.tcl flow/route_eco.tcl \
               constraints/capture.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(ROUTE_ENV) $(LAYPNR) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/route.log; tail -5 $(@D)/route.log; rm -f $@; exit 1; }
	@grep -E "^route:|GRT-9010" $(@D)/route.log
	$(EXTRACT) > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; rm -f $@; exit 1; }
	for round in $(ROUTE_ECO_ROUNDS); do \
	  mode=$${round%:*}; corner=$$(echo $$round | sed -n 's/.*://p'); log=$(@D)/route_eco_$$(echo $$round | tr : _).log; \
	  ECO_MODE=$$mode ECO_CORNER=$$corner $(ROUTE_ENV) $(LAYPNR) flow/route_eco.tcl > $$log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)|error arose" $$log; tail -5 $$log; rm -f $@; exit 1; }; \
	  grep -E "^route:" $$log; \
	  if grep -q "to be extracted again" $$log; then \
	    $(EXTRACT) >> $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; rm -f $@; exit 1; }; \
	  fi; \
	done

# Routed timing, one session for each mode and corner, in OpenROAD's timer,
# which sign-off uses: on the same layout and SPEF the router's own timer
# read the slow-corner setup slack about 0.1 ns higher.
STA_SESSION := openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
ROUTED_TIMING ?= func:slow func:fast func:typ capture:slow capture:fast capture:typ shift:slow shift:fast shift:typ
routed-timing: $(ROUTED_DEF) flow/routed_timing.tcl
	@for run in $(ROUTED_TIMING); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(BUILD)/route/timing_$${mode}_$${corner}.log; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(LAYOUT_ENV) $(STA_SESSION) flow/routed_timing.tcl > $$log 2>&1 \
	    || { grep -E "^(Error|\[ERROR)|error arose" $$log; tail -5 $$log; exit 1; }; \
	  grep -E "^(timing|latency):" $$log; \
	done

# The seal ring spans the whole die. Fill of Activ, GatPoly and Metal1 to
# Metal5 is our own, in tiles (flow/fill.py): the kit's fill script did not
# end its Activ step on this die.
$(GDS_FILE): $(ROUTED_DEF) flow/gds.py flow/fill.py
	@mkdir -p $(@D)
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(ROUTED_DEF)); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd output=$(@D)/sealring.gds > $(@D)/sealring.log 2>&1 \
	  || { tail -5 $(@D)/sealring.log; exit 1; }
	klayout -zz -r flow/gds.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$(@D)/reims_tts_unfilled.gds \
	  -rd seal_file=$(@D)/sealring.gds > $(@D)/stream.log 2>&1 \
	  || { tail -5 $(@D)/stream.log; exit 1; }
	@grep "^gds:" $(@D)/stream.log
	python3 flow/fill.py --threads $(LAYOUT_THREADS) $(@D)/reims_tts_unfilled.gds $@ > $(@D)/fill.log 2>&1 \
	  || { tail -5 $(@D)/fill.log; rm -f $@; exit 1; }
	@grep -E "^fill: (Activ|GatPoly|Metal|TopMetal)" $(@D)/fill.log
	@test -s $@ || { echo "gds: no filled GDS was written"; exit 1; }

# The picture shows the streamed GDS before metal fill, which would hide
# the routing
layout-image: $(GDS_FILE) flow/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd gds_file=$(BUILD)/gds/reims_tts_unfilled.gds \
	  -rd image_file=$(BUILD)/gds/layout_full.png > $(BUILD)/gds/image.log 2>&1 \
	  || { tail -5 $(BUILD)/gds/image.log; exit 1; }
	@test -s $(BUILD)/gds/layout_full.png || { echo "image: no picture was written"; exit 1; }
	magick $(BUILD)/gds/layout_full.png -resize 480x480 -colors 64 $(LAYOUT_IMAGE)

# Sign-off reads the routed design as an OpenROAD database written from the
# routed DEF with every LEF of the flow, pads and bond pads included.
ROUTED_DB := $(BUILD)/route/reims_tts.odb
.PHONY: export-db
export-db: $(ROUTED_DB)
$(ROUTED_DB): $(ROUTED_DEF) flow/export_db.tcl flow/settings.tcl
	EXPORT_DEF=$(ROUTED_DEF) EXPORT_DB=$@ LAYOUT_BUILD=$(BUILD) \
	  openroad -no_init -no_splash -exit flow/export_db.tcl > $(BUILD)/route/export_db.log 2>&1 \
	  || { tail -5 $(BUILD)/route/export_db.log; rm -f $@; exit 1; }
