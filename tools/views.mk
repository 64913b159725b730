# Hand-off views of the routed chip (OpenROAD for the abstract and the timing models)

# VIEWS_FROM names the build folder that holds the routed layout, so the
# views of another build can be made without running the flow here.
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
# the constraints that go with the views (an ECO's patched copy for its release)
VIEW_SDC_DIR ?= constraints
VIEW_CORNERS := slow typ fast
VIEW_MODES := func capture shift

VIEW_DB := $(VIEWS_FROM)/route/reims_tts.odb
VIEW_DEF := $(VIEWS_FROM)/route/reims_tts.def
VIEW_GDS := $(VIEWS_FROM)/gds/reims_tts.gds
VIEW_SESSION = openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

VIEW_FILES := $(VIEWS_DIR)/reims_tts.gds $(VIEWS_DIR)/reims_tts.lef $(VIEWS_DIR)/reims_tts.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/reims_tts_$(corner).lib $(VIEWS_DIR)/reims_tts_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/reims_tts_$(mode).sdc)

.PHONY: views
views: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES)) | awk '{printf "views: %-24s %12d bytes\n", $$9, $$5}'

$(VIEWS_DIR)/reims_tts.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/reims_tts.v: $(VIEW_DEF)
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/route/reims_tts.v $@

$(VIEWS_DIR)/reims_tts_%.spef: $(VIEW_DEF)
	@mkdir -p $(@D)
	cp $(VIEWS_FROM)/route/reims_tts_$*.spef $@

$(VIEWS_DIR)/reims_tts_%.sdc: $(VIEW_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/reims_tts.lef: $(VIEW_DB) flow/abstract_view.tcl flow/settings.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$@ LAYOUT_BUILD=$(BUILD) $(VIEW_SESSION) flow/abstract_view.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }

# The timing models read the functional SDC of the views' constraints (an
# ECO's patched copy for its release) without its driving cell, which
# write_timing_model would add to every arc
$(VIEWS_WORK)/func.sdc: $(VIEW_SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/reims_tts_%.lib: $(VIEW_DB) $(VIEW_DEF) $(VIEWS_WORK)/func.sdc flow/timing_view.tcl flow/settings.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS_FROM)/route/reims_tts_$*.spef VIEW_SDC=$(VIEWS_WORK)/func.sdc \
	  VIEW_LIB=$@ LAYOUT_BUILD=$(BUILD) $(VIEW_SESSION) flow/timing_view.tcl \
	  > $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -5 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit 1; }
