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
# Partition nets stop at M6, so that the top can cross the partitions on M7.
export MAX_ROUTING_LAYER = M6
