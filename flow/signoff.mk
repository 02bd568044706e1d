# Sign-off of both levels from a clean checkout, then our own checks on its results

SIGNOFF_JOBS ?= 8
SIGNOFF_LANE_RUN ?= build/signoff/ssu_lane
SIGNOFF_TOP_RUN ?= build/signoff/ssu_top

# Flat timing across the levels
FLAT_TIMING := build/checks/flat_timing
FLAT_TIMING_BAD := build/checks/flat_timing_bad
flat_timing = scripts/check_flat_timing.sh $(SIGNOFF_LANE_RUN) $(SIGNOFF_TOP_RUN) $(1) $(2) $(FLAT_TIMING)

# Macro paths at SS with the macros at the kit's own slow-to-typical range
MACRO_SS := build/checks/macro_ss
MACRO_SS_BAD := build/checks/macro_ss_bad
macro_ss = scripts/check_macro_ss.sh $(SIGNOFF_LANE_RUN) $(SIGNOFF_TOP_RUN) $(1) $(MACRO_SS)

.PHONY: check-flat-timing check-flat-timing-bad check-ir-sum check-ir-sum-bad check-macro-ss check-macro-ss-bad

check-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call flat_timing,$$mode,$$corner) || failed=1; \
	  done; \
	done; \
	exit $$failed

check-macro-ss:
	@failed=0; \
	for mode in func shift; do \
	  $(call macro_ss,$$mode) || failed=1; \
	done; \
	exit $$failed

# Macros three times slower than their typical view must miss setup
check-macro-ss-bad:
	@mkdir -p $(MACRO_SS_BAD)
	@if scripts/check_macro_ss.sh --derate 2.7 3.0 $(SIGNOFF_LANE_RUN) $(SIGNOFF_TOP_RUN) func $(MACRO_SS_BAD) \
	    | tee $(MACRO_SS_BAD)/verdict.txt; then \
	  echo "check-macro-ss-bad: the check passed macros three times slower"; exit 1; \
	elif ! grep -q '^check_macro_ss: FAIL func/slow (derate early 2.7 late 3.0; setup out -' $(MACRO_SS_BAD)/verdict.txt; then \
	  echo "check-macro-ss-bad: the check failed, but not on setup slack out of a macro"; exit 1; \
	else \
	  echo "check-macro-ss-bad: the check failed macros three times slower, as it must"; \
	fi

# The copy of the functional SDC runs clk at half its period, which must cost setup slack
check-flat-timing-bad:
	@mkdir -p $(FLAT_TIMING_BAD)
	@awk '/^create_clock -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) /= 2 } { print }' \
	  constraints/ssu_top.func.sdc > $(FLAT_TIMING_BAD)/ssu_top.func.sdc
	@if cmp -s constraints/ssu_top.func.sdc $(FLAT_TIMING_BAD)/ssu_top.func.sdc; then \
	  echo "check-flat-timing-bad: no clk period found in constraints/ssu_top.func.sdc"; exit 1; \
	fi
	@grep '^create_clock -name clk ' $(FLAT_TIMING_BAD)/ssu_top.func.sdc
	@if scripts/check_flat_timing.sh --sdc $(FLAT_TIMING_BAD)/ssu_top.func.sdc \
	    $(SIGNOFF_LANE_RUN) $(SIGNOFF_TOP_RUN) func slow $(FLAT_TIMING_BAD) | tee $(FLAT_TIMING_BAD)/verdict.txt; then \
	  echo "check-flat-timing-bad: the check passed the top with clk at half its period"; exit 1; \
	elif ! grep -q '^check_flat_timing: FAIL func/slow (setup WNS -' $(FLAT_TIMING_BAD)/verdict.txt; then \
	  echo "check-flat-timing-bad: the check failed, but not on setup slack"; exit 1; \
	else \
	  echo "check-flat-timing-bad: the check failed the top with clk at half its period, as it must"; \
	fi

# Static IR drop of both levels per rail
IR_SUM_BAD := build/checks/ir_sum_bad

check-ir-sum:
	@python3 scripts/check_ir_sum.py $(SIGNOFF_LANE_RUN)/report.json $(SIGNOFF_TOP_RUN)/report.json

check-ir-sum-bad:
	@mkdir -p $(IR_SUM_BAD)
	@if python3 scripts/check_ir_sum.py tests/cases/ir_sum/lane_report.json tests/cases/ir_sum/top_report.json \
	    | tee $(IR_SUM_BAD)/verdict.txt; then \
	  echo "check-ir-sum-bad: the check passed a VDD drop of 2.05% over both levels"; exit 1; \
	elif ! grep -q '^check_ir_sum: FAIL  VDD ' $(IR_SUM_BAD)/verdict.txt; then \
	  echo "check-ir-sum-bad: the check failed, but not on the VDD sum"; exit 1; \
	else \
	  echo "check-ir-sum-bad: the check failed a VDD drop of 2.05% over both levels, as it must"; \
	fi

# Whole sign-off
# Hours long and outside CI. Every step runs whatever the earlier ones gave, and the summary
# lists each one. A signoff run that ends SIGNOFF OPEN counts as open, which does not fail the target.
# The steps run in groups, one group after another. Within a group its chains run side by side, and
# each chain's steps one after another: the top's synthesis beside the lane's build, the lane's
# sign-off beside the top's build, and the views and our own checks of the final databases beside
# the top's sign-off, so that a clean run fits in a working day (about 6 hours one step at a time,
# record r23).
SIGNOFF_STEPS := build/checks/signoff_steps
SIGNOFF_ORDER := final-lane synth-top lane-views signoff-lane final-top signoff-top views \
  flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast ir-sum macro-ss-func macro-ss-shift \
  floorplan-lane floorplan-top slvt cells scan-lane scan-top reset-x no-256x128
SIGNOFF_GROUPS := 1 2 3 4 5
signoff_group_1 := final-lane synth-top
signoff_group_2 := lane-views
signoff_group_3 := signoff-lane final-top
signoff_group_4 := signoff-top views,floorplan-lane,floorplan-top,slvt,cells,scan-lane,scan-top,reset-x,no-256x128
signoff_group_5 := flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast ir-sum macro-ss-func macro-ss-shift
comma := ,
signoff_chains = $(foreach group,$(SIGNOFF_GROUPS),$(signoff_group_$(group)))
ifneq ($(sort $(subst $(comma), ,$(signoff_chains))),$(sort $(SIGNOFF_ORDER)))
$(error flow/signoff.mk: the groups hold other steps than SIGNOFF_ORDER)
endif

SUBMAKE = $(MAKE) --no-print-directory
step_final-lane = $(SUBMAKE) final-lane
step_synth-top = $(SUBMAKE) synth-top
step_lane-views = $(SUBMAKE) -j4 lane-views
step_signoff-lane = signoff run signoff/ssu_lane.toml -j $(SIGNOFF_JOBS)
step_final-top = $(SUBMAKE) final-top
step_signoff-top = signoff run signoff/ssu_top.toml -j $(SIGNOFF_JOBS)
step_flat-func-slow = $(call flat_timing,func,slow)
step_flat-func-fast = $(call flat_timing,func,fast)
step_flat-shift-slow = $(call flat_timing,shift,slow)
step_flat-shift-fast = $(call flat_timing,shift,fast)
step_macro-ss-func = $(call macro_ss,func)
step_macro-ss-shift = $(call macro_ss,shift)
step_ir-sum = python3 scripts/check_ir_sum.py $(SIGNOFF_LANE_RUN)/report.json $(SIGNOFF_TOP_RUN)/report.json
step_floorplan-lane = $(SUBMAKE) check-floorplan-lane
step_floorplan-top = $(SUBMAKE) check-floorplan-top
step_slvt = $(CHECK_ODB_PYTHON) scripts/check_slvt_share.py $(LANE)/8_final.odb:4 $(TOP)/8_final.odb
step_cells = $(SUBMAKE) check-cells
step_scan-lane = scripts/check_scan_shift.sh $(LANE)/8_final.odb $(CHECKS)/scan_lane_final
step_scan-top = scripts/check_scan_shift.sh $(TOP)/8_final.odb $(CHECKS)/scan_top_final
step_reset-x = $(SUBMAKE) check-reset-x
step_no-256x128 = $(SUBMAKE) check-256x128

SIGNOFF_TARGETS := $(addprefix signoff-step-,$(SIGNOFF_ORDER))
SIGNOFF_GROUP_TARGETS := $(addprefix signoff-group-,$(SIGNOFF_GROUPS))
.PHONY: signoff $(SIGNOFF_TARGETS) $(SIGNOFF_GROUP_TARGETS)
.NOTPARALLEL: signoff

# A step records its result and always ends well, so that a chain goes on after a failed step.
$(SIGNOFF_TARGETS): signoff-step-%:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_STEPS)/$*.result
	@echo "signoff: step $* ($$(date +%H:%M))"
	@start=$$SECONDS; \
	if $(step_$*) > $(SIGNOFF_STEPS)/$*.log 2>&1; then \
	  verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(SIGNOFF_STEPS)/$*.log | tail -1); \
	  case $$verdict in \
	    "" | PASS) result=pass ;; \
	    OPEN) result=open ;; \
	    *) result="fail (SIGNOFF $$verdict)" ;; \
	  esac; \
	else \
	  result=fail; \
	fi; \
	echo "$$result" > $(SIGNOFF_STEPS)/$*.result; \
	echo "signoff: step $* $$result ($$(( (SECONDS - start) / 60 )) min)"; \
	tail -3 $(SIGNOFF_STEPS)/$*.log | sed 's/^/  $*: /'

# A chain: steps joined by commas, one after another
signoff-chain-%:
	@for step in $(subst $(comma), ,$*); do $(SUBMAKE) signoff-step-$$step; done

$(SIGNOFF_GROUP_TARGETS): signoff-group-%:
	@echo "signoff: group $* ($$(date +%H:%M)): $(signoff_group_$*)"
	@$(SUBMAKE) -j$(words $(signoff_group_$*)) --output-sync=line $(addprefix signoff-chain-,$(signoff_group_$*))

# The release kit is made first, since the lane's build and the top's synthesis each check it.
signoff: kit $(SIGNOFF_GROUP_TARGETS)
	@for step in $(SIGNOFF_ORDER); do \
	  printf '%-16s %s\n' $$step "$$(cat $(SIGNOFF_STEPS)/$$step.result 2>/dev/null || echo 'no result')"; \
	done > $(SIGNOFF_STEPS)/summary.txt
	@echo "signoff: summary (logs in $(SIGNOFF_STEPS))"
	@sed 's/^/  /' $(SIGNOFF_STEPS)/summary.txt
	@failed=$$(grep -cvE ' (pass|open)$$' $(SIGNOFF_STEPS)/summary.txt || true); \
	if [[ $$failed -gt 0 ]]; then \
	  echo "signoff: FAIL ($$failed of $(words $(SIGNOFF_ORDER)) steps failed)"; exit 1; \
	fi
	@echo "signoff: every step passed or is open"
