# Hand-off views of both levels, from their final databases

VIEWS := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

# Views run on a fixed count of their own, below the stages' 6, so that they can be written
# beside a running build.
VIEWS_OPENROAD := openroad -exit -no_init -threads 4

# Liberty of a level's timing model at a corner
view_libs_ssu_lane = $(call kit_cell_libs,$(call corner_tag,$(1)),$(LANE_VT)) $(LANE_MACRO_LIBS)
view_libs_ssu_top = $(call kit_cell_libs,$(call corner_tag,$(1)),$(TOP_VT)) $(LIB_DIR)/fakeregfile_128x64.lib \
  $(LANE_VIEWS)/ssu_lane_$(1).lib

# Session scripts
# A timing model is written with one corner loaded, because with several the fast model takes
# the slow clock-to-output times. write_timing_model counts a port's driving cell into every arc
# (about 25 ps for the clock's), so the model's SDC has no drivers.
define VIEW_MODEL_TCL
source $$::env(KIT_DIR)/liberty_suppressions.tcl
foreach lib $$::env(VIEW_LIBS) {
  read_liberty $$lib
}
read_db $$::env(VIEW_DB)
set ::writing_timing_model 1
set ::clock_tree_built 1
read_sdc $$::env(VIEW_SDC)
read_spef $$::env(VIEW_SPEF)
write_timing_model -library_name $$::env(VIEW_LIBRARY) -cell_name $$::env(VIEW_CELL) $$::env(VIEW_FILE)
endef

define VIEW_LEF_TCL
read_db $$::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $$::env(VIEW_FILE)
endef

define VIEW_NETLIST_TCL
read_db $$::env(VIEW_DB)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $$::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $$::env(VIEW_PHYSICAL_NETLIST)
endef
export VIEW_MODEL_TCL VIEW_LEF_TCL VIEW_NETLIST_TCL

$(VIEWS)/scripts/model.tcl: flow/views.mk
	@mkdir -p $(@D)
	@echo "$$VIEW_MODEL_TCL" > $@

$(VIEWS)/scripts/lef.tcl: flow/views.mk
	@mkdir -p $(@D)
	@echo "$$VIEW_LEF_TCL" > $@

$(VIEWS)/scripts/netlist.tcl: flow/views.mk
	@mkdir -p $(@D)
	@echo "$$VIEW_NETLIST_TCL" > $@

# Timing model of a level ($(1), build folder $(2)) at a corner ($(3))
define corner_view
$(VIEWS)/$(1)/work/$(1)_$(3).hash: $(2)/8_final.odb $(2)/8_final.spef $(VIEWS)/$(1)/work/$(1).model.sdc \
  $(call view_libs_$(1),$(3)) $(VIEWS)/scripts/model.tcl FORCE
	$$(call update-hash)

$(VIEWS)/$(1)/$(1)_$(3).lib: $(VIEWS)/$(1)/work/$(1)_$(3).hash
	@echo "timing model -> $$@"
	@KIT_DIR=$(KIT) VIEW_DB=$(2)/8_final.odb VIEW_SPEF=$(2)/8_final.spef VIEW_SDC=$(VIEWS)/$(1)/work/$(1).model.sdc \
	  VIEW_LIBS="$(strip $(call view_libs_$(1),$(3)))" VIEW_LIBRARY=$(1)_$(3) VIEW_CELL=$(1) VIEW_FILE=$$@ \
	  $(VIEWS_OPENROAD) $(VIEWS)/scripts/model.tcl > $(VIEWS)/$(1)/work/$(1)_$(3).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/work/$(1)_$(3).log; exit 1; }
	@$$(call limit_input_slew,$$@)
endef

# Every view of a level ($(1), build folder $(2), target views-$(3))
define level_views
.PHONY: views-$(3)
views-$(3): $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
  $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v $(VIEWS)/$(1)/$(1).spef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc)

# The final stage writes its extraction beside its database.
$(2)/8_final.spef: $(2)/8_final.odb ;

# Layout, parasitics and constraints
$(VIEWS)/$(1)/$(1).gds: $(2)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).spef: $(2)/8_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract
$(VIEWS)/$(1)/work/$(1).lef.hash: $(2)/8_final.odb $(VIEWS)/scripts/lef.tcl FORCE
	$$(call update-hash)

$(VIEWS)/$(1)/$(1).lef: $(VIEWS)/$(1)/work/$(1).lef.hash
	@echo "abstract -> $$@"
	@VIEW_DB=$(2)/8_final.odb VIEW_FILE=$$@ $(VIEWS_OPENROAD) $(VIEWS)/scripts/lef.tcl > $(VIEWS)/$(1)/work/$(1).lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/work/$(1).lef.log; exit 1; }

# Netlists, without and with physical cells
$(VIEWS)/$(1)/work/$(1).netlist.hash: $(2)/8_final.odb $(VIEWS)/scripts/netlist.tcl FORCE
	$$(call update-hash)

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v &: $(VIEWS)/$(1)/work/$(1).netlist.hash
	@echo "netlists -> $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v"
	@VIEW_DB=$(2)/8_final.odb VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v VIEW_PHYSICAL_NETLIST=$(VIEWS)/$(1)/$(1).pg.v \
	  $(VIEWS_OPENROAD) $(VIEWS)/scripts/netlist.tcl > $(VIEWS)/$(1)/work/$(1).netlist.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/work/$(1).netlist.log; exit 1; }

# Functional constraints without port drivers, for the timing models
$(VIEWS)/$(1)/work/$(1).model.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(1),$(2),$(corner))))
endef

$(eval $(call level_views,ssu_lane,$(LANE),lane))
$(eval $(call level_views,ssu_top,$(TOP),top))

.PHONY: views
views: views-lane views-top

# Sign-off step
step_views = $(SUBMAKE) views

# Port timing of the top's slow model against the port budgets, for the integration notes
PORT_TIMING := $(VIEWS)/ssu_top/port_timing.txt

$(VIEWS)/ssu_top/work/clock_means.txt: $(VIEWS)/ssu_top/ssu_top_slow.lib scripts/port_clock_means.tcl
	@echo "mean clock arrival -> $@"
	@KIT_DIR=$(KIT) VIEW_DB=$(TOP)/8_final.odb VIEW_SPEF=$(TOP)/8_final.spef VIEW_SDC=$(VIEWS)/ssu_top/work/ssu_top.model.sdc \
	  VIEW_LIBS="$(strip $(call view_libs_ssu_top,slow))" MEANS_FILE=$@ \
	  $(VIEWS_OPENROAD) scripts/port_clock_means.tcl > $(VIEWS)/ssu_top/work/clock_means.log 2>&1 \
	  || { tail -20 $(VIEWS)/ssu_top/work/clock_means.log; exit 1; }

$(PORT_TIMING): $(VIEWS)/ssu_top/ssu_top_slow.lib $(VIEWS)/ssu_top/work/clock_means.txt scripts/port_timing.py
	python3 scripts/port_timing.py $(VIEWS)/ssu_top/ssu_top_slow.lib $(VIEWS)/ssu_top/work/clock_means.txt > $@.new
	mv $@.new $@
	cat $@

.PHONY: port-timing
port-timing: $(PORT_TIMING)

# Pins, arcs, clock-to-output ranges and instance counts of every view, for the integration notes
VIEW_SUMMARY := $(VIEWS)/summary.txt

$(VIEW_SUMMARY): views scripts/view_summary.py
	python3 scripts/view_summary.py $(VIEWS) > $@.new
	mv $@.new $@
	cat $@

.PHONY: view-summary
view-summary: $(VIEW_SUMMARY)
