export DESIGN_NAME = wge_top
include flow/common.mk

# design
# A partition is read as its slow Liberty view once it has one. Until then
# its RTL is read for its ports only, blackboxed, with the SRAM views it
# instantiates.
PLL_VIEWS ?= ip/npu_pll
TILE_VIEWS ?= build/wge_tile/results/asap7/wge_tile/base
DEQUANT_VIEWS ?= build/wge_dequant/results/asap7/wge_dequant/base
TILE_LIB = $(wildcard $(TILE_VIEWS)/wge_tile_ss.lib)
DEQUANT_LIB = $(wildcard $(DEQUANT_VIEWS)/wge_dequant_ss.lib)

export VERILOG_FILES = rtl/wge_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
                       $(if $(TILE_LIB),,$(sort $(wildcard rtl/tile/*.sv))) \
                       $(if $(DEQUANT_LIB),,$(sort $(wildcard rtl/dequant/*.sv))) \
                       $(sort $(wildcard rtl/top/*.sv)) ip/npu_pll/npu_pll_stub.v
export SYNTH_BLACKBOXES = $(if $(TILE_LIB),,wge_tile) $(if $(DEQUANT_LIB),,wge_dequant) npu_pll
export SYNTH_CANONICALIZE_TCL = flow/wge_top/blackboxes.tcl
export SDC_FILE = constraints/wge_top.func.sdc

# partition abstracts and the PLL
export ADDITIONAL_LEFS = $(wildcard $(PLL_VIEWS)/npu_pll.lef $(TILE_VIEWS)/wge_tile.lef $(DEQUANT_VIEWS)/wge_dequant.lef)
export ADDITIONAL_LIBS = $(wildcard $(PLL_VIEWS)/npu_pll_ss.lib) $(TILE_LIB) $(DEQUANT_LIB) \
                         $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeregfile_128x64.lib)

# floorplan
export PRE_FLOORPLAN_TCL = flow/wge_top/outline.tcl
export POST_MACRO_PLACE_TCL = flow/wge_top/clock.tcl
export PDN_TCL = flow/wge_top/pdn.tcl

# placement
export PRE_RESIZE_TCL = flow/wge_top/port_buffers.tcl

# routing
# Top nets use M2 to M7. M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
