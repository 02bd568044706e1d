# Checks of our own that the sign-off command does not make
# Each runs on what is already built and fails when its input is missing. Each -bad target
# runs the check on a wrong input and passes only when the check fails.

CHECKS := build/checks
CHECK_ODB_PYTHON := openroad -python -exit -no_init
RESET_X_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

.PHONY: checks check-reset-x check-reset-x-bad check-scan-lane check-scan-lane-bad check-scan-top check-scan-top-bad
.PHONY: check-slvt check-slvt-bad check-cells check-cells-bad

checks: check-reset-x check-scan-lane check-scan-top check-slvt check-cells

# Four-state reset simulation
check-reset-x:
	@scripts/check_reset_x.sh --out $(CHECKS)/reset_x $(RESET_X_RTL)

# The copy of ssu_fiber_in loses the reset of head_valid, which leaves fib_ready unknown
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x_bad
	@sed '/^ *head_valid <= 1.b0;$$/d' rtl/top/ssu_fiber_in.sv > $(CHECKS)/reset_x_bad/ssu_fiber_in.sv
	@if cmp -s rtl/top/ssu_fiber_in.sv $(CHECKS)/reset_x_bad/ssu_fiber_in.sv; then \
	  echo "check-reset-x-bad: the reset of head_valid was not found in rtl/top/ssu_fiber_in.sv"; exit 1; \
	fi
	@if scripts/check_reset_x.sh --out $(CHECKS)/reset_x_bad \
	    $(filter-out rtl/top/ssu_fiber_in.sv,$(RESET_X_RTL)) $(CHECKS)/reset_x_bad/ssu_fiber_in.sv; then \
	  echo "check-reset-x-bad: the check passed ssu_fiber_in without the reset of head_valid"; exit 1; \
	else \
	  echo "check-reset-x-bad: the check failed ssu_fiber_in without the reset of head_valid, as it must"; \
	fi

# Scan shift through the placed lane
check-scan-lane:
	@scripts/check_scan_shift.sh $(LANE)/5_place.odb $(CHECKS)/scan_lane

check-scan-lane-bad:
	@if scripts/check_scan_shift.sh --swap 2 $(LANE)/5_place.odb $(CHECKS)/scan_lane_bad; then \
	  echo "check-scan-lane-bad: the check passed a lane netlist with two scan inputs swapped in chain 2"; exit 1; \
	else \
	  echo "check-scan-lane-bad: the check failed a lane netlist with two scan inputs swapped in chain 2, as it must"; \
	fi

# Scan shift through the placed top
# The lanes are black boxes in the top's netlist, so only chains 16 to 19 shift here.
check-scan-top:
	@scripts/check_scan_shift.sh $(TOP)/5_place.odb $(CHECKS)/scan_top

check-scan-top-bad:
	@if scripts/check_scan_shift.sh --swap 19 $(TOP)/5_place.odb $(CHECKS)/scan_top_bad; then \
	  echo "check-scan-top-bad: the check passed a top netlist with two scan inputs swapped in chain 19"; exit 1; \
	else \
	  echo "check-scan-top-bad: the check failed a top netlist with two scan inputs swapped in chain 19, as it must"; \
	fi

# SLVT share, per level and for the unit
check-slvt:
	@$(CHECK_ODB_PYTHON) scripts/check_slvt_share.py $(LANE)/5_place.odb:4 $(TOP)/5_place.odb | grep '^check_slvt_share'

check-slvt-bad:
	@if $(CHECK_ODB_PYTHON) scripts/check_slvt_share.py tests/cases/netlist_slvt_heavy.v | grep '^check_slvt_share'; then \
	  echo "check-slvt-bad: the check passed tests/cases/netlist_slvt_heavy.v"; exit 1; \
	else \
	  echo "check-slvt-bad: the check failed tests/cases/netlist_slvt_heavy.v, as it must"; \
	fi

# Cells as placed
check-cells:
	@$(CHECK_ODB_PYTHON) scripts/check_cell_count.py --lane $(LANE)/5_place.odb --top $(TOP)/5_place.odb | grep '^check_cell_count'

check-cells-bad:
	@if $(CHECK_ODB_PYTHON) scripts/check_cell_count.py --lane $(LANE)/5_place.odb --top $(LANE)/5_place.odb | grep '^check_cell_count'; then \
	  echo "check-cells-bad: the check passed the lane's database given as the top"; exit 1; \
	else \
	  echo "check-cells-bad: the check failed the lane's database given as the top, as it must"; \
	fi
