# hand-off views of a routed database: make views [BUILD=build/vlsu_eco LEVEL=vlsu_eco] [VIEWS_DIR=FOLDER]

LEVEL ?= $(DESIGN)
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := SS TT FF
COMMITTED_VIEWS := views/$(LEVEL)

# the kit-update level is timed on the updated Liberty and the raised wire capacitance
ifeq ($(LEVEL),$(DESIGN)_eco)
VIEWS_LIBS ?= $(KIT_UPDATE_DIR)/libs.tcl
VIEWS_RC ?= $(KIT_UPDATE_DIR)/setRC.tcl
VIEWS_RULES ?= $(KIT_UPDATE_DIR)/rcx_patterns.rules
endif

# the models are timed on the layout tool's extraction, or on the SPEF files
# CORNER.spef of a folder such as build/signoff/vlsu/parasitics
VIEWS_SPEF_DIR ?=

MODEL_SDC := $(VIEWS_DIR)/func_model.sdc
BUILT_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .lef _pins.txt $(VIEW_CORNERS:%=_%.lib) _func.sdc _shift.sdc)
COMMITTED_FILES := $(addprefix $(DESIGN),.lef $(VIEW_CORNERS:%=_%.lib) _func.sdc _shift.sdc)

# one layout session: $(call views_session,LOG,NAME=VALUE ..)
views_session = mkdir -p $(VIEWS_DIR)/logs && \
    VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_LIBS=$(abspath $(VIEWS_LIBS)) VIEWS_RC=$(abspath $(VIEWS_RC)) VIEWS_RULES=$(abspath $(VIEWS_RULES)) \
    VIEWS_SPEF_DIR=$(abspath $(VIEWS_SPEF_DIR)) $(2) \
    $(LAYOUT) -log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl > /dev/null

.PHONY: views views-update check-views

# Each session loads the whole routed design, so they run one at a time.
.NOTPARALLEL: views

views: $(BUILT_VIEWS)

# The routed database is read where it stands and is never remade from here,
# so that views can be written from another build's layout.
$(VIEWS_DIR)/stamps/views: FORCE
	@scripts/stamp.sh $@ LEVEL=$(LEVEL) -- $(BUILD)/6_final.odb $(FUNC_SDC) $(SETTINGS) \
	    flow/views.tcl $(wildcard tools/hooks/views.tcl) $(VIEWS_LIBS) $(VIEWS_RC) $(VIEWS_RULES) \
	    $(foreach corner,$(if $(VIEWS_SPEF_DIR),$(VIEW_CORNERS)),$(VIEWS_SPEF_DIR)/$(corner).spef)

$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v: FORCE
	mkdir -p $(@D)
	cmp -s $(BUILD)/6_final$(suffix $@) $@ || cp $(BUILD)/6_final$(suffix $@) $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_pins.txt &: $(VIEWS_DIR)/stamps/views
	$(call views_session,abstract,VIEW=abstract)

# The timing model is written without the input drivers: the writer counts
# the clock port's driver into every arc, and the chip has drivers of its own.
$(MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	{ echo "# $< without set_driving_cell, written by scripts/views.mk for the timing models"; \
	  grep -v '^set_driving_cell' $<; } > $@
	! grep -q '^[^#]*set_driving_cell' $@

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef &: $(VIEWS_DIR)/stamps/views $(MODEL_SDC)
	$(call views_session,timing_$*,VIEW=timing CORNER=$* MODEL_SDC=$(abspath $(MODEL_SDC)))
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(VIEWS_DIR)/logs/timing_$*.log

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	mkdir -p $(@D)
	{ echo "# constraints of the $* mode, copied by scripts/views.mk from $<"; cat $<; } > $@

# the views that the repository keeps, copied from the ones just built
views-update: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_FILES)) $(COMMITTED_VIEWS)/

check-views:
	signoff run signoff/$(LEVEL).toml -D layout=$(BUILD) --only rebuilt --out build/signoff/$(LEVEL)-rebuilt
