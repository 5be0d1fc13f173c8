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
# Partition nets stop at M5. M6 holds only the partition's supply straps
# and pins, and the top routes east-west over the partition on M6 between
# them, and north-south on M7.
export MAX_ROUTING_LAYER = M5
