# Top synthesis, with the channel partitions as black boxes

export DESIGN_NAME = lamprey_ecc
export PLATFORM = asap7
export WORK_HOME = $(CURDIR)/build/lamprey_ecc/orfs

# The partition's RTL is read only for its ports
export VERILOG_FILES = $(CURDIR)/rtl/common/lamprey_pkg.sv \
  $(CURDIR)/rtl/common/clock_gate.sv \
  $(CURDIR)/rtl/common/sync_2ff.sv \
  $(sort $(wildcard $(CURDIR)/rtl/channel/*.sv)) \
  $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lamprey_channel
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/lamprey_ecc/synth_canonicalize.tcl
export SDC_FILE = $(CURDIR)/constraints/lamprey_ecc.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# SRAM views, so that synthesis keeps the macros as cells
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map as the partition does, for the same 833 ps
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
