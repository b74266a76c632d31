FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RTL_DIR ?= $(abspath $(FLOW_DIR)/../rtl)

export DESIGN_NAME = boundary_handler
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/func.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# slow corner for mapping, since the platform default is the fast one
export CORNER = WC

# LVT first gives the flops and clock buffers, SLVT only where ABC needs the speed
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The stock FAx1/HAxp5 adder map and ABC's own pass inside synth are slow at 1.0 GHz on SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
