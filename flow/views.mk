# Nancy-DAM hand-off views

VIEWS := build/views
VIEW_DESIGN := nancy_dam
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

.PHONY: views views-reva views-revb check-views check-views-reva check-views-revb test-check-views

views: views-reva views-revb

# Views of one revision: $(call revision_views,REVISION,FOLDER)
# The views are made from the routed database, which the flow builds first
# where it is missing or out of date.
define revision_views
views-$(1): $(addprefix $(2)/$(VIEW_DESIGN),.gds .lef .v _physical.v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
	@echo "views: $(2)"

# Merged GDS
$(2)/run/gds.sum: build/$(1)/final.gds FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN).gds: $(2)/run/gds.sum
	cp build/$(1)/final.gds $$@
	@echo "gds: $$@"

# Abstract and netlists
$(2)/run/abstract.sum: build/$(1)/final.def flow/views_abstract.tcl flow/settings.tcl FORCE
	$$(stamp)

$(addprefix $(2)/$(VIEW_DESIGN),.lef .v _physical.v) &: $(2)/run/abstract.sum
	$$(call layout,flow/views_abstract.tcl,$(2),build/$(1)/final.v,$(2)/run/abstract.log,REVISION_DIR=build/$(1))

# Parasitics and timing model of each corner
$(2)/run/timing.sum: build/$(1)/final.def flow/views_timing.tcl flow/settings.tcl $$(FUNC_SDC) FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN)_%.lib $(2)/$(VIEW_DESIGN)_%.spef: $(2)/run/timing.sum
	$$(call layout,flow/views_timing.tcl,$(2),build/$(1)/final.v,$(2)/run/timing_$$*.log,REVISION_DIR=build/$(1) CORNER=$$*)

# Constraints of each mode
$(2)/run/sdc.sum: build/$(1)/final.def flow/views_sdc.tcl flow/settings.tcl $$(FUNC_SDC) $$(SHIFT_SDC) FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN)_%.sdc: $(2)/run/sdc.sum $(2)/$(VIEW_DESIGN)_ss.spef
	$$(call layout,flow/views_sdc.tcl,$(2),build/$(1)/final.v,$(2)/run/sdc_$$*.log,REVISION_DIR=build/$(1) MODE_SDC=constraints/$$*.sdc)

# Views against each other and the routed DEF
check-views-$(1): views-$(1)
	python3 scripts/check_views.py --def build/$(1)/final.def --lef $(2)/$(VIEW_DESIGN).lef \
	  --liberty $(VIEW_CORNERS:%=$(2)/$(VIEW_DESIGN)_%.lib) --netlist $(2)/$(VIEW_DESIGN).v $(2)/$(VIEW_DESIGN)_physical.v
endef

$(eval $(call revision_views,reva,$(VIEWS)/reva))
$(eval $(call revision_views,revb,$(VIEWS)/revb))

check-views: check-views-reva check-views-revb

# The view check must reject a moved LEF pin and a dropped Liberty pin
test-check-views: views-reva
	bash tests/cases/views_pin_moved/run.sh $(VIEWS)/reva build/reva/final.def
