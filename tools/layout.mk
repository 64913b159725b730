# Layout through global placement (laypnr), pictures (openroad)

LAYOUT_THREADS ?= 6
LAYPNR := laypnr -threads $(LAYOUT_THREADS) -exit
NETLIST ?= $(BUILD)/synth/reims_tts.v
FUNC_SDC ?= constraints/func.sdc
LAYOUT_ENV := NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) LAYOUT_BUILD=$(BUILD)
FLOORPLAN_DEF := $(BUILD)/floorplan/reims_tts.def
PLACED_DEF := $(BUILD)/place/reims_tts.def
PLACEMENT_IMAGE ?= runs/placement.png

.PHONY: floorplan place def timing image check-floorplan check-floorplan-faults

floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) check-floorplan
def: $(PLACED_DEF)

$(FLOORPLAN_DEF): $(NETLIST) doc/pads.csv flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                  flow/pads.tcl flow/macros.tcl flow/pdn.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYPNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/floorplan.log; tail -5 $(@D)/floorplan.log; rm -f $@; exit 1; }
	@grep -E "^(floorplan|scan|macros):" $(@D)/floorplan.log

$(PLACED_DEF): $(FLOORPLAN_DEF) $(FUNC_SDC) flow/settings.tcl flow/constraints.tcl flow/routing_layers.tcl \
               flow/place.tcl flow/scan_stitch.tcl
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

# The GUI draws cells only at 800 pixels and more, so the picture is made
# large and then reduced for the repository.
image: $(PLACED_DEF) flow/image.tcl
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(BUILD)/place/placement_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1 \
	  || { tail -5 $(BUILD)/place/image.log; exit 1; }
	@test -s $(BUILD)/place/placement_full.png || { echo "image: no picture was written"; exit 1; }
	magick $(BUILD)/place/placement_full.png -resize 480x480 -colors 32 $(PLACEMENT_IMAGE)
