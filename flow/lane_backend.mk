# Lane partition from placement to GDS

# Fast-corner Liberty, same files as the slow list at FF
LANE_FAST_LIBS = $(subst _SS_,_FF_,$(LANE_LIBS))

LANE_GDS_FILES = $(foreach vt,$(LANE_VT),$(KIT)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

.PHONY: cts-lane route-lane eco-lane final-lane
cts-lane: $(LANE)/6_cts.odb
route-lane: $(LANE)/7_route.odb
eco-lane: $(LANE)/7_eco.odb
final-lane: $(LANE)/8_final.gds

$(LANE)/6_cts.hash: $(LANE)/5_place.odb $(LANE_SDC) flow/scripts/lane_cts.tcl flow/scripts/lane_cts_legalize.tcl FORCE
	$(call update-hash,$(LANE_DONT_USE) $(LANE_MIN_LAYER) $(LANE_MAX_LAYER) $(LANE_FAST_LIBS))

$(LANE)/6_cts.odb: LANE_ENV += LANE_FAST_LIBS="$(strip $(LANE_FAST_LIBS))"
# Tree and repair, then legalization in a session of its own
$(LANE)/6_cts.odb: $(LANE)/6_cts.hash
	$(call run-stage,lane_cts.tcl)
	@$(LANE_ENV) $(OPENROAD) flow/scripts/lane_cts_legalize.tcl > $(LANE)/6_cts_legalize.log 2>&1 || { tail -30 $(LANE)/6_cts_legalize.log; exit 1; }
	@grep '^lane_' $(LANE)/6_cts_legalize.log || true

$(LANE)/7_route.hash: $(LANE)/6_cts.odb flow/scripts/lane_route.tcl FORCE
	$(call update-hash,$(LANE_MIN_LAYER) $(LANE_MAX_LAYER) $(ROUTE_THREADS))

# The sessions that route run on ROUTE_THREADS (Makefile). The setting is private, since a
# target-specific variable reaches the prerequisites that the target builds, and placement and
# the tree stage stay on THREADS.
$(LANE)/7_route.odb: LANE_ENV += LANE_FAST_LIBS="$(strip $(LANE_FAST_LIBS))"
$(LANE)/7_route.odb: private OPENROAD = $(ROUTE_OPENROAD)
$(LANE)/7_route.odb: $(LANE)/7_route.hash
	$(call run-stage,lane_route.tcl)

# Hold and slew ECO on the routed database: extraction, then repair and routing
# With the extraction in the repair's own session its detailed route did not
# converge (record r11), so the two run in sessions of their own (record r18).
$(LANE)/7_eco.hash: $(LANE)/7_route.odb $(LANE_SDC) flow/scripts/lane_eco.tcl flow/scripts/lane_eco_apply.tcl FORCE
	$(call update-hash,$(LANE_DONT_USE) $(LANE_MIN_LAYER) $(LANE_MAX_LAYER) $(ROUTE_THREADS))

$(LANE)/7_eco.odb: LANE_ENV += LANE_FAST_LIBS="$(strip $(LANE_FAST_LIBS))"
$(LANE)/7_eco.odb: private OPENROAD = $(ROUTE_OPENROAD)
$(LANE)/7_eco.odb: $(LANE)/7_eco.hash
	@$(LANE_ENV) $(OPENROAD) flow/scripts/lane_eco.tcl > $(LANE)/7_eco_extract.log 2>&1 || { tail -30 $(LANE)/7_eco_extract.log; exit 1; }
	$(call run-stage,lane_eco_apply.tcl)

$(LANE)/8_final.hash: $(LANE)/7_eco.odb flow/scripts/lane_final.tcl FORCE
	$(call update-hash,$(LANE_GDS_FILES))

$(LANE)/8_final.odb: LANE_ENV += LANE_FAST_LIBS="$(strip $(LANE_FAST_LIBS))"
$(LANE)/8_final.odb: $(LANE)/8_final.hash
	$(call run-stage,lane_final.tcl)

# GDS
# KLayout finds the technology's LEFs relative to the DEF, so the .lyt is
# written for the DEF's own folder, or the GDS loses its vias with only a
# warning. The fakeram macros have no layout in the kit and stay empty cells.
LANE_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LANE_VT),$(KIT)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_64x256.lef

$(LANE)/8_klayout.lyt: $(KIT)/KLayout/asap7.lyt $(LANE)/8_final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(LANE_LEFS)) --reference-dir $(abspath $(LANE))

$(LANE)/8_final.gds: $(LANE)/8_final.odb $(LANE)/8_klayout.lyt
	@echo "KLayout stream-out -> $@"
	@GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=ssu_lane \
	  -rd in_def=$(abspath $(LANE)/8_final.def) \
	  -rd in_files="$(abspath $(LANE_GDS_FILES))" \
	  -rd seal_file= \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(LANE)/8_klayout.lyt) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/8_gds.log 2>&1 || { tail -30 $(LANE)/8_gds.log; exit 1; }
	@grep -E 'ERROR|WARN' $(LANE)/8_gds.log | head -10 || true
	@ls -l $@ | awk '{print "lane_gds: " $$5 " bytes"}'
