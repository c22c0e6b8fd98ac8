# Channel partition synthesis

export DESIGN_NAME = lamprey_channel
export PLATFORM = asap7
export WORK_HOME = $(CURDIR)/build/lamprey_channel/orfs

export VERILOG_FILES = $(CURDIR)/rtl/common/lamprey_pkg.sv \
  $(CURDIR)/rtl/common/clock_gate.sv \
  $(CURDIR)/rtl/common/sync_2ff.sv \
  $(sort $(wildcard $(CURDIR)/rtl/channel/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CURDIR)/constraints/lamprey_channel.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Map for speed with LVT flops and clock buffers, SLVT where the logic needs it.
# The stock adder map and Yosys's own ABC pass give slow logic at 833 ps.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
