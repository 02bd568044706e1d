# ORFS synthesis of the lane partition
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ssu_lane
export DESIGN_NICKNAME = ssu_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                        $(PROJECT_DIR)/rtl/common/ssu_clock_gate.sv
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ssu_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros from the release kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SYNTH_BLACKBOXES = fakeram_256x64 fakeram7_64x256

# Corner and cells
# The platform overwrites DONT_USE_CELLS, so the build passes it on make's
# command line with DFFHQx4 added, because that flop has no scan twin.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# An empty adder map and no generic ABC pass give faster arithmetic at the
# slow corner than the stock FAx1 and HAxp5 map.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
