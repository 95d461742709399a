# Nancy-DAM hand-off views

VIEWS := build/views
VIEW_DESIGN := nancy_dam
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Routed layout behind each revision's views
# The flow rebuilds build/reva and build/revb where they are out of date. Any
# other folder must already hold final.odb, final.def, final.v, final.spef and
# final.gds, because no rule makes them.
VIEWS_SOURCE_REVA ?= $(REVA)
VIEWS_SOURCE_REVB ?= $(REVB)

.PHONY: views views-reva views-revb views-revb_1100mhz views-revb_base2 views-revb_base2_1100mhz check-views \
  check-views-reva check-views-revb check-views-revb_1100mhz check-views-revb_base2 check-views-revb_base2_1100mhz \
  test-check-views test-check-views-cap views-tag4k check-views-tag4k views-tag4k_low_power check-views-tag4k_low_power

views: views-reva views-revb views-revb_1100mhz views-revb_base2 views-revb_base2_1100mhz views-tag4k \
  views-tag4k_low_power

# Views of one revision: $(call revision_views,REVISION,FOLDER,SOURCE[,ENVIRONMENT])
# The views are made from the routed database in SOURCE. ENVIRONMENT gives a
# speed grade's core period to the constraints.
define revision_views
views-$(1): $(addprefix $(2)/$(VIEW_DESIGN),.gds .lef .v _physical.v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
	@echo "views: $(2)"

# Merged GDS
$(2)/run/gds.sum: $(3)/final.gds FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN).gds: $(2)/run/gds.sum
	cp $(3)/final.gds $$@
	@echo "gds: $$@"

# Abstract and netlists
$(2)/run/abstract.sum: $(3)/final.def flow/views_abstract.tcl flow/settings.tcl FORCE
	$$(stamp)

$(addprefix $(2)/$(VIEW_DESIGN),.lef .v _physical.v) &: $(2)/run/abstract.sum
	$$(call layout,flow/views_abstract.tcl,$(2),$(3)/final.v,$(2)/run/abstract.log,$(4) REVISION_DIR=$(3))

# Parasitics and timing model of each corner
$(2)/run/timing.sum: $(3)/final.def flow/views_timing.tcl flow/settings.tcl $$(FUNC_SDC) FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN)_%.lib $(2)/$(VIEW_DESIGN)_%.spef: $(2)/run/timing.sum
	$$(call layout,flow/views_timing.tcl,$(2),$(3)/final.v,$(2)/run/timing_$$*.log,$(4) REVISION_DIR=$(3) CORNER=$$*)

# Constraints of each mode
$(2)/run/sdc.sum: $(3)/final.def flow/views_sdc.tcl flow/settings.tcl $$(FUNC_SDC) $$(SHIFT_SDC) FORCE
	$$(stamp)

$(2)/$(VIEW_DESIGN)_%.sdc: $(2)/run/sdc.sum $(2)/$(VIEW_DESIGN)_ss.spef
	$$(call layout,flow/views_sdc.tcl,$(2),$(3)/final.v,$(2)/run/sdc_$$*.log,$(4) REVISION_DIR=$(3) MODE_SDC=constraints/$$*.sdc)

# Views against each other and the routed DEF
check-views-$(1): views-$(1)
	python3 scripts/check_views.py --def $(3)/final.def --lef $(2)/$(VIEW_DESIGN).lef \
	  --liberty $(VIEW_CORNERS:%=$(2)/$(VIEW_DESIGN)_%.lib) --netlist $(2)/$(VIEW_DESIGN).v $(2)/$(VIEW_DESIGN)_physical.v
endef

$(eval $(call revision_views,reva,$(VIEWS)/reva,$(VIEWS_SOURCE_REVA)))
$(eval $(call revision_views,revb,$(VIEWS)/revb,$(VIEWS_SOURCE_REVB)))
$(eval $(call revision_views,revb_1100mhz,$(VIEWS)/revb_1100mhz,$(GRADE),$(GRADE_ENVIRONMENT)))

# The next stepping's base has one set of views for each period
$(eval $(call revision_views,revb_base2,$(VIEWS)/revb_base2,$(BASE),CORE_PERIOD_PS=1000 GRADE_SETTINGS=$(BASE_SETTINGS)))
$(eval $(call revision_views,revb_base2_1100mhz,$(VIEWS)/revb_base2_1100mhz,$(BASE),$(BASE_ENVIRONMENT)))

# The derivative with a deeper tag table
$(eval $(call revision_views,tag4k,$(VIEWS)/tag4k,$(TAG4K),$(TAG4K_ENVIRONMENT)))

# The low-power derivative
$(eval $(call revision_views,tag4k_low_power,$(VIEWS)/tag4k_low_power,$(LOW_POWER),$(LOW_POWER_ENVIRONMENT)))

check-views: check-views-reva check-views-revb check-views-revb_1100mhz check-views-revb_base2 \
  check-views-revb_base2_1100mhz check-views-tag4k check-views-tag4k_low_power

# The view check must reject a moved LEF pin, a dropped Liberty pin and an
# input pin without a capacitance
test-check-views: views-reva test-check-views-cap
	bash tests/cases/views_pin_moved/run.sh $(VIEWS)/reva $(VIEWS_SOURCE_REVA)/final.def

test-check-views-cap: views-reva
	bash tests/cases/views_pin_no_cap/run.sh $(VIEWS)/reva $(VIEWS_SOURCE_REVA)/final.def
