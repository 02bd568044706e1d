# ssu_top synthesis in ORFS, with the lanes as black boxes

SSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ssu_top
export DESIGN_NICKNAME = ssu_top
export PLATFORM = asap7
export PLATFORM_DIR ?= $(SSU_ROOT)/build/kit/asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(SSU_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(SSU_ROOT)/rtl/lane/*.sv)) \
                        $(sort $(wildcard $(SSU_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(SSU_ROOT)/constraints/ssu_top.func.sdc

# hardened lane and staging macros
# The lane's sources are read for its ports only, but slang still resolves the macros
# inside them, so their Liberty comes along as black boxes.
export SYNTH_BLACKBOXES = ssu_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# library
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# mapping
# The stock adder map chains half adders (HAxp5), which put the context row counters 350 ps
# over the cycle at placement. Without it ABC builds the carries from plain gates.
export ADDER_MAP_FILE :=
