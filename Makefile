# Owerri-SSU build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place-lane

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Repair and the detailed router give other results at another thread count (record r16), so
# every OpenROAD stage runs on a fixed count and repeats exactly.
THREADS := 6
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Detailed routes take most of a build (the lane's first route 42 minutes on 6 threads, each of the
# top's about 55 on 12, record r23), so the sessions that route run on 14 of the machine's 15
# cores, also a fixed count, and their stages' hashes hold it.
ROUTE_THREADS := 14
ROUTE_OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)

# A stage reruns when the content of its inputs changes, not their dates.
# Its hash file is rewritten only when the hash differs, and the stage's
# database depends on that file.
define update-hash
@mkdir -p $(dir $@)
@{ echo '$(1)'; sha256sum $(filter-out FORCE kit,$^) $(2); } | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# An OpenROAD stage of our own: log in full, print its figures
define run-stage
@echo "$(1) -> $@"
@$(LANE_ENV) $(OPENROAD) flow/scripts/$(1) > $(@:.odb=.log) 2>&1 || { tail -30 $(@:.odb=.log); exit 1; }
@grep '^lane_' $(@:.odb=.log) || true
endef

.PHONY: FORCE
FORCE:

# Release kit
KIT := build/kit/asap7

.PHONY: kit
kit:
	@scripts/release_kit.sh $(FLOW_HOME)/platforms/asap7 $(KIT)

# Lane partition
LANE ?= build/ssu_lane
LANE_CONFIG := flow/lane/config.mk
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv)) rtl/common/ssu_clock_gate.sv
LANE_SDC ?= constraints/ssu_lane.func.sdc
LANE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(LANE_CONFIG))
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LANE_ORFS := $(LANE)/orfs
LANE_RESULTS := $(LANE_ORFS)/results/asap7/ssu_lane/base

# Floorplan and routing settings
LANE_UTILIZATION := 0.53
LANE_MIN_LAYER := M2
LANE_MAX_LAYER := M6

# Slow-corner Liberty for our own stages
LIB_DIR := $(KIT)/lib/NLDM
LANE_LIBS := $(foreach vt,$(LANE_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

LANE_ENV := LANE_DIR=$(LANE) KIT_DIR=$(KIT) LANE_SDC=$(LANE_SDC) \
  LANE_LIBS="$(strip $(LANE_LIBS))" LANE_DONT_USE="$(LANE_DONT_USE)" \
  LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_MIN_LAYER=$(LANE_MIN_LAYER) LANE_MAX_LAYER=$(LANE_MAX_LAYER)

.PHONY: synth-lane floorplan-lane place-lane
synth-lane: $(LANE)/1_synth.odb
floorplan-lane: $(LANE)/4_pdn.odb
place-lane: $(LANE)/5_place.odb

# Synthesis takes its clock period from the configuration, so the SDC is not
# one of its inputs.
$(LANE)/1_synth.hash: $(LANE_CONFIG) $(LANE_RTL) FORCE kit
	$(call update-hash,$(LANE_DONT_USE),$(KIT)/.release_hash)

$(LANE)/1_synth.odb: $(LANE)/1_synth.hash
	@echo "ORFS synthesis -> $@"
	@rm -rf $(LANE_ORFS)
	@$(MAKE) -C $(FLOW_HOME) --no-print-directory synth \
	  DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) WORK_HOME=$(abspath $(LANE_ORFS)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(LANE_DONT_USE)' \
	  VERILOG_FILES='$(abspath $(LANE_RTL))' SDC_FILE=$(abspath $(LANE_SDC)) \
	  > $(LANE)/1_synth.log 2>&1 || { tail -40 $(LANE)/1_synth.log; exit 1; }
	@cp $(LANE_RESULTS)/1_2_yosys.v $(LANE)/1_synth.v
	@cp $(LANE_ORFS)/reports/asap7/ssu_lane/base/synth_stat.txt $(LANE)/1_synth.stat
	@grep -E 'Chip area|cells$$' $(LANE)/1_synth.stat | head -2
	@cp $(LANE_RESULTS)/1_synth.odb $@

$(LANE)/2_floorplan.hash: $(LANE)/1_synth.odb $(LANE_SDC) flow/scripts/lane_floorplan.tcl FORCE
	$(call update-hash,$(LANE_UTILIZATION))

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.hash
	$(call run-stage,lane_floorplan.tcl)

$(LANE)/3_pins.hash: $(LANE)/2_floorplan.odb flow/scripts/lane_pins.tcl FORCE
	$(call update-hash)

$(LANE)/3_pins.odb: $(LANE)/3_pins.hash
	$(call run-stage,lane_pins.tcl)

$(LANE)/4_pdn.hash: $(LANE)/3_pins.odb flow/scripts/lane_pdn.tcl FORCE
	$(call update-hash)

$(LANE)/4_pdn.odb: $(LANE)/4_pdn.hash
	$(call run-stage,lane_pdn.tcl)

$(LANE)/4_scan.hash: $(LANE)/4_pdn.odb flow/scripts/lane_scan.tcl FORCE
	$(call update-hash)

$(LANE)/4_scan.odb: $(LANE)/4_scan.hash
	$(call run-stage,lane_scan.tcl)

$(LANE)/5_place.hash: $(LANE)/4_scan.odb $(LANE_SDC) flow/scripts/lane_place.tcl FORCE
	$(call update-hash,$(LANE_DONT_USE) $(LANE_MIN_LAYER) $(LANE_MAX_LAYER))

$(LANE)/5_place.odb: $(LANE)/5_place.hash
	$(call run-stage,lane_place.tcl)

# Withdrawn macro
.PHONY: check-256x128 check-256x128-bad
BUILT := $(sort $(wildcard build/ssu_*) $(wildcard $(LANE)))

check-256x128:
	@scripts/check_no_256x128.sh $(if $(BUILT),$$(find $(BUILT) -type f \
	  \( -name '*.v' -o -name '*.def' -o -name '*.odb' \) | sort))

check-256x128-bad:
	@if scripts/check_no_256x128.sh tests/cases/netlist_256x128.v; then \
	  echo "check-256x128-bad: the check passed a netlist with fakeram_256x128"; exit 1; \
	else \
	  echo "check-256x128-bad: the check failed on tests/cases/netlist_256x128.v, as it must"; \
	fi

-include flow/top.mk
-include flow/checks.mk
-include flow/lane_backend.mk
-include flow/top_backend.mk
-include flow/signoff.mk
-include flow/views.mk

# Landing checks
.PHONY: ci bench check-floorplan-lane-bad
ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/ssu_top.toml --only lock,design,bench -j 4 --out build/signoff/bench_top

# Streams within the throughput condition that give the fewest beats and rows, by hand and outside CI
.PHONY: throughput-search
throughput-search: bench
	python3 scripts/throughput_search.py --bench build/signoff/bench_top/bench/obj/bench --out build/search

# The loss of each lane in the workload run's worst windows, from queue traces of seeds 1 to 16
.PHONY: throughput-losses
throughput-losses: bench
	python3 scripts/throughput_losses.py --bench-dir build/signoff/bench_top/bench --out build/losses

check-floorplan-lane-bad: $(LANE)/5_place.odb
	@if $(CHECK_FLOORPLAN) --level lane --odb $< --utilization 0.53 --max-layer M7; then \
	  echo "check-floorplan-lane-bad: the check passed the lane with signals allowed on M7"; exit 1; \
	else \
	  echo "check-floorplan-lane-bad: the check failed the lane with signals allowed on M7, as it must"; \
	fi

# Placement pictures for runs/, drawn large enough for the cells to show and then reduced
.PHONY: pictures
pictures: runs/ssu_lane_place.png runs/ssu_top_place.png

runs/ssu_%_place.png: build/ssu_%/5_place.odb scripts/layout_image.tcl scripts/layout_image_view.tcl
	ODB=$< PNG=build/ssu_$*/place_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl > build/ssu_$*/picture.log 2>&1
	convert build/ssu_$*/place_full.png -resize '600x600>' -colors 16 $@

# Routed pictures, from each level's final database
.PHONY: pictures-routed
pictures-routed: runs/ssu_lane_routed.png runs/ssu_top_routed.png

runs/ssu_%_routed.png: build/ssu_%/8_final.odb scripts/layout_image.tcl scripts/layout_image_view.tcl
	ODB=$< PNG=build/ssu_$*/routed_full.png ROUTING=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl > build/ssu_$*/picture_routed.log 2>&1
	convert build/ssu_$*/routed_full.png -resize '600x600>' -colors 16 $@
