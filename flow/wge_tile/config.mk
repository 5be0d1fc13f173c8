export DESIGN_NAME = wge_tile
include flow/common.mk

# design
export VERILOG_FILES = rtl/wge_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
export SDC_FILE = constraints/wge_tile.func.sdc

# operand banks
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# routing
# Partition nets stop at M6, so that the top can cross the partitions on M7.
export MAX_ROUTING_LAYER = M6
