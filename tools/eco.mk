# Revision stage on the routed layout: synthesis of the patched copy
# (gatesyn) and the layout change (laypnr)

ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth eco-route

eco-synth: $(ECO_SYNTH_DIR)/reims_tts.v

# The patched RTL is synthesized as the release was. Its netlist is the
# reference of the equivalence check of the ECO layout.
$(ECO_SYNTH_DIR)/reims_tts.v: $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc
	@mkdir -p $(@D)
	ls $(ECO_DIR)/rtl/*.sv | sort > $(@D)/sources.f
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) rtl $(SYNTH_THREADS) $(@D)/sources.f \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	$(COUNT_CELLS) -- $@ > $(@D)/cells.txt

eco-route: $(ECO_DEF)

# New cells on fill sites of the routed layout, the touched nets routed
# again, then extraction as for the release
$(ECO_DEF): $(BUILD)/route/reims_tts.def flow/eco_$(ECO_NAME).tcl flow/settings.tcl flow/constraints.tcl flow/routing_layers.tcl \
            flow/estimates.tcl flow/supplies.tcl flow/extract.tcl flow/spef_corner.py $(ECO_REVISION_FILE)
	@mkdir -p $(@D)
	ECO_BUILD=$(ECO_DIR) REVISION=$(REVISION) $(ROUTE_ENV) $(LAYPNR) flow/eco_$(ECO_NAME).tcl > $(@D)/eco.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose" $(@D)/eco.log; tail -5 $(@D)/eco.log; rm -f $@; exit 1; }
	@grep -E "^eco:" $(@D)/eco.log
	EXTRACT_DEF=$@ EXTRACT_SPEF=$(@D)/reims_tts.spef $(EXTRACT) > $(@D)/extract.log 2>&1 \
	  || { tail -5 $(@D)/extract.log; rm -f $@; exit 1; }

# Trial of the next revision change as a metal-only change on the stamped
# layout: each changed bit's net moves to the other tie cell of its pair and
# is routed again (laypnr), and the DEFs are compared outside the router.
# Not a release; it proves the procedure that the integration notes give.
METAL_TRIAL_DIR := $(BUILD)/eco/$(ECO_NAME)_metal
METAL_TRIAL_VALUE ?= $(shell printf '0x%02x' $$(( ($(REVISION) + 1) & 0xff )))
METAL_TRIAL_DEF := $(METAL_TRIAL_DIR)/route/reims_tts.def

.PHONY: eco-metal-trial eco-metal-trial-faults

eco-metal-trial: $(METAL_TRIAL_DEF)
	python3 scripts/check_metal_only.py $(ECO_DEF) $< $(METAL_TRIAL_DIR)/route/reims_tts.v $(METAL_TRIAL_VALUE)

$(METAL_TRIAL_DEF): $(ECO_DEF) flow/eco_$(ECO_NAME)_metal.tcl flow/settings.tcl flow/constraints.tcl flow/routing_layers.tcl \
                    $(ECO_REVISION_FILE)
	@mkdir -p $(@D)
	TRIAL_START_DEF=$(ECO_DEF) TRIAL_DIR=$(METAL_TRIAL_DIR) TRIAL_FROM=$(REVISION) TRIAL_VALUE=$(METAL_TRIAL_VALUE) \
	  $(ROUTE_ENV) $(LAYPNR) flow/eco_$(ECO_NAME)_metal.tcl > $(@D)/trial.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)|error arose|^trial:" $(@D)/trial.log; tail -5 $(@D)/trial.log; rm -f $@; exit 1; }
	@grep -E "^trial:" $(@D)/trial.log

# The comparison must reject a change that is not metal-only (the release
# against the stamp, which added cells) and a wrong revision value
eco-metal-trial-faults: $(METAL_TRIAL_DEF)
	@status=0; \
	if python3 scripts/check_metal_only.py $(BUILD)/route/reims_tts.def $(ECO_DEF) $(ECO_DIR)/route/reims_tts.v $(REVISION); then \
	  echo "metal-only fault cells_added: NOT rejected"; status=1; else echo "metal-only fault cells_added: rejected"; fi; \
	if python3 scripts/check_metal_only.py $(ECO_DEF) $< $(METAL_TRIAL_DIR)/route/reims_tts.v $(REVISION); then \
	  echo "metal-only fault wrong_value: NOT rejected"; status=1; else echo "metal-only fault wrong_value: rejected"; fi; \
	exit $$status
