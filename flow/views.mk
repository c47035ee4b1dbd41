# Hand-off views

BUILD_DIR ?= build/pmm
B := $(BUILD_DIR)
DESIGN_NAME ?= pmm
OPENROAD ?= openroad -no_init -no_splash -exit
SETUP ?= flow/settings.tcl flow/setup.tcl

# Leave the including makefile's default goal alone
views_default_goal := $(.DEFAULT_GOAL)

VIEWS ?= $(B)/views
VIEW_DB ?= $(B)/6_final.odb
VIEW_PARASITICS ?= extracted
VIEW_LOGS ?= $(B)/logs
VIEW_CORNERS := ss ff tt
VIEW_MODES := func shift
VIEW_LOG = $(VIEW_LOGS)/$(notdir $(VIEWS))_$(1).log
VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_FILE=$@.tmp

# Parasitics of one corner, or placement for estimates on a placed database
VIEW_SPEF = $(if $(filter placement,$(VIEW_PARASITICS)),placement,$(VIEWS)/$(DESIGN_NAME)_$(1).spef)

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)
VIEW_MODELS := $(VIEWS)/$(DESIGN_NAME).lef $(VIEW_LIBS) $(VIEW_SDCS)

.PHONY: views view-models views-placed views-spef-bad
views: $(VIEW_MODELS) $(VIEW_SPEFS) $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).gds
view-models: $(VIEW_MODELS)

# Try the abstract, models and constraints on the placed database, with placement parasitics
views-placed: $(B)/3_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) view-models VIEW_DB=$< VIEWS=$(B)/views-placed VIEW_PARASITICS=placement

# Layout as the final stage wrote it and sign-off reads it, fill included
$(VIEWS)/$(DESIGN_NAME).gds: $(B)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Netlist with scan, without fill and tap cells
$(VIEWS)/$(DESIGN_NAME).v: $(VIEW_DB) $(SETUP) flow/views_netlist.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) $(OPENROAD) flow/views_netlist.tcl 2>&1 | tee $(call VIEW_LOG,netlist)
	mv $@.tmp $@

# Abstract
$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_DB) $(SETUP) flow/views_lef.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(call VIEW_LOG,lef)
	mv $@.tmp $@

# Parasitics from the routed layout. The kit has one set of extraction rules,
# so every corner gets the same file, as at sign-off.
$(VIEWS)/$(DESIGN_NAME)_ss.spef: $(VIEW_DB) $(SETUP) flow/views_spef.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(VIEW_ENV) $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(call VIEW_LOG,spef)
	mv $@.tmp $@
$(VIEWS)/$(DESIGN_NAME)_ff.spef $(VIEWS)/$(DESIGN_NAME)_tt.spef: $(VIEWS)/$(DESIGN_NAME)_ss.spef
	cp $< $@

# Timing models, each corner in a session of its own
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEW_DB) $(filter-out placement,$(call VIEW_SPEF,%)) flow/settings.tcl flow/views_setup.tcl \
        flow/views_lib.tcl constraints/views.sdc constraints/func.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW_CORNER=$* VIEW_PARASITICS=$(call VIEW_SPEF,$*) $(VIEW_ENV) $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(call VIEW_LOG,lib_$*)
	! grep -E 'STA-[0-9]+.* not found' $(call VIEW_LOG,lib_$*)
	mv $@.tmp $@

# Constraints for the top, one file a mode, with the models' budget references
$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(VIEW_LIBS) flow/views_sdc.tcl constraints/%.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	VIEW_MODE=$* VIEW_CORNERS="$(VIEW_CORNERS)" DESIGN_NAME=$(DESIGN_NAME) VIEW_FILE=$@.tmp \
	    $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(call VIEW_LOG,sdc_$*)
	mv $@.tmp $@

# Show that the parasitics step stops on a database without routing
views-spef-bad: $(B)/3_place.odb
	@mkdir -p $(B)/cases
	if VIEW_DB=$< VIEW_FILE=$(B)/cases/placed.spef $(OPENROAD) flow/views_spef.tcl > $(B)/cases/placed_spef.log 2>&1; then \
	    echo "the parasitics step passed an unrouted database"; exit 1; \
	fi
	grep 'no routed signal net' $(B)/cases/placed_spef.log
	echo "the parasitics step stopped on the unrouted database, as it must"

.DEFAULT_GOAL := $(views_default_goal)
