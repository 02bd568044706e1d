# Top level from placement to GDS

# Fast-corner Liberty, the slow list at FF with the lane's fast view
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(subst ssu_lane_slow.lib,ssu_lane_fast.lib,$(TOP_LIBS)))

# Typical-corner Liberty, for the clock slew that sign-off reads there
TOP_TYPICAL_LIBS = $(subst _SS_,_TT_,$(subst ssu_lane_slow.lib,ssu_lane_typical.lib,$(TOP_LIBS)))

# The lane's mean clock insertion per corner, written by its clock tree stage
LANE_INSERTION_FILE ?= $(LANE)/clock_insertion.txt

TOP_BACKEND_ENV = $(TOP_ENV) TOP_FAST_LIBS="$(strip $(TOP_FAST_LIBS))" TOP_TYPICAL_LIBS="$(strip $(TOP_TYPICAL_LIBS))" LANE_INSERTION_FILE=$(LANE_INSERTION_FILE) \
  LANE_VIEW_INSERTION=$(LANE_VIEW_INSERTION)

# The top's routing sessions run on ROUTE_THREADS (Makefile)
TOP_ROUTE_OPENROAD := $(ROUTE_OPENROAD)

.PHONY: cts-top route-top eco-top final-top
cts-top: $(TOP)/6_cts.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/7_eco.odb
final-top: $(TOP)/8_final.gds

# Clock trees and timing repair
$(TOP)/6_cts.hash: $(TOP)/5_place.odb $(TOP_SDC) $(TOP_LIBS) $(TOP_FAST_LIBS) $(LANE_INSERTION_FILE) $(wildcard flow/scripts/top_cts*.tcl) flow/scripts/top_clock.tcl FORCE
	$(call update-hash,$(TOP_DONT_USE) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER))

$(TOP)/6_cts.odb: $(TOP)/6_cts.hash
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_cts.tcl 2>&1 | tee $(TOP)/6_cts.log | { grep '^top_\|ERROR\|Error' || true; }

# Routing
$(TOP)/7_route.hash: $(TOP)/6_cts.odb $(TOP_SDC) flow/scripts/top_route.tcl FORCE
	$(call update-hash,$(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(ROUTE_THREADS))

$(TOP)/7_route.odb: $(TOP)/7_route.hash
	$(TOP_BACKEND_ENV) $(TOP_ROUTE_OPENROAD) flow/scripts/top_route.tcl 2>&1 | tee $(TOP)/7_route.log | { grep '^top_\|ERROR\|Error' || true; }

# Slew, setup and hold ECO on the routed database
# Extraction, clock driver sizing at the typical corner, repair and the detailed route, each in a
# session of its own. The route writes 7_eco_routed.odb and the threshold swaps 7_eco.odb, so that
# a failed swap session leaves the routed database (one was lost with 7_eco.odb, record r24).
$(TOP)/7_eco.hash: $(TOP)/7_route.odb $(TOP_SDC) $(LANE_VIEW_INSERTION) $(TOP_TYPICAL_LIBS) flow/scripts/port_reference.tcl flow/scripts/top_eco.tcl flow/scripts/top_eco_clock_slew.tcl flow/scripts/top_eco_apply.tcl flow/scripts/top_eco_clock.tcl flow/scripts/top_clock.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_vt.tcl FORCE
	$(call update-hash,$(TOP_DONT_USE) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(ROUTE_THREADS))

$(TOP)/7_eco.odb: $(TOP)/7_eco.hash
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_eco.tcl > $(TOP)/7_eco_extract.log 2>&1 || { tail -20 $(TOP)/7_eco_extract.log; exit 1; }
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_eco_clock_slew.tcl > $(TOP)/7_eco_clock_slew.log 2>&1 || { tail -20 $(TOP)/7_eco_clock_slew.log; exit 1; }
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_eco_apply.tcl > $(TOP)/7_eco.log 2>&1 || { tail -20 $(TOP)/7_eco.log; exit 1; }
	$(TOP_BACKEND_ENV) $(TOP_ROUTE_OPENROAD) flow/scripts/top_eco_route.tcl > $(TOP)/7_eco_route.log 2>&1 || { tail -20 $(TOP)/7_eco_route.log; exit 1; }
	$(TOP_BACKEND_ENV) ECO_STEP=vt $(OPENROAD) flow/scripts/top_eco.tcl > $(TOP)/7_eco_vt_extract.log 2>&1 || { tail -20 $(TOP)/7_eco_vt_extract.log; exit 1; }
	$(TOP_BACKEND_ENV) ECO_STEP=vt $(OPENROAD) flow/scripts/top_eco_clock_slew.tcl > $(TOP)/7_eco_vt_clock_slew.log 2>&1 || { tail -20 $(TOP)/7_eco_vt_clock_slew.log; exit 1; }
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_eco_vt.tcl > $(TOP)/7_eco_vt.log 2>&1 || { tail -20 $(TOP)/7_eco_vt.log; exit 1; }
	grep -h '^top_eco' $(TOP)/7_eco_clock_slew.log $(TOP)/7_eco.log $(TOP)/7_eco_route.log $(TOP)/7_eco_vt_clock_slew.log $(TOP)/7_eco_vt.log

# Fill and final views
TOP_GDS_FILES = $(foreach vt,$(TOP_VT),$(KIT)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

$(TOP)/8_final.hash: $(TOP)/7_eco.odb $(TOP_SDC) flow/scripts/port_reference.tcl flow/scripts/top_final.tcl FORCE
	$(call update-hash)

$(TOP)/8_final.odb: $(TOP)/8_final.hash
	$(TOP_BACKEND_ENV) $(OPENROAD) flow/scripts/top_final.tcl 2>&1 | tee $(TOP)/8_final.log | { grep '^top_\|ERROR\|Error' || true; }

# GDS
# The lane comes in as its own GDS and the register files have no layout, so they stay
# empty cells. As for the lane, the .lyt is written for the DEF's own folder.
$(TOP)/8_klayout.lyt: $(KIT)/KLayout/asap7.lyt $(TOP)/8_final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP))

$(TOP)/8_final.gds: $(TOP)/8_final.odb $(TOP)/8_klayout.lyt $(LANE)/8_final.gds $(TOP_GDS_FILES)
	@echo "KLayout stream-out -> $@"
	@GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=ssu_top \
	  -rd in_def=$(abspath $(TOP)/8_final.def) \
	  -rd in_files="$(abspath $(TOP_GDS_FILES) $(LANE)/8_final.gds)" \
	  -rd seal_file= \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(TOP)/8_klayout.lyt) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/8_gds.log 2>&1 || { tail -30 $(TOP)/8_gds.log; exit 1; }
	@grep -E 'ERROR|WARN' $(TOP)/8_gds.log | head -10 || true
	@ls -l $@ | awk '{print "top_gds: " $$5 " bytes"}'
