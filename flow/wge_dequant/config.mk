export DESIGN_NAME = wge_dequant
include flow/common.mk

# design
export VERILOG_FILES = rtl/wge_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/dequant/*.sv))
export SDC_FILE = constraints/wge_dequant.func.sdc

# gradient banks
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# routing
# Partition nets stop at M5. M6 holds only the partition's supply straps
# and pins, and the top routes east-west over the partition on M6 between
# them, and north-south on M7.
export MAX_ROUTING_LAYER = M5

# finishing
export PRE_FINAL_REPORT_TCL = flow/wge_dequant/finish_slew.tcl
