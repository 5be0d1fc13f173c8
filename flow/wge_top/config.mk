export DESIGN_NAME = wge_top
include flow/common.mk

# The top's clock tree, routing and finishing run alone, after the
# partitions, and take 12 threads, fixed like the partitions' 6.
ifneq ($(filter $(backend_goals),$(MAKECMDGOALS)),)
export NUM_CORES = 12
endif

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
# The top's own views are written a corner a session, with CORNER = BC for
# the fast one, which then reads the partitions' and the PLL's fast views,
# and CORNER = TC for the typical one.
view_corner = $(if $(filter BC,$(CORNER)),ff,$(if $(filter TC,$(CORNER)),tt,ss))
export ADDITIONAL_LIBS = $(wildcard $(PLL_VIEWS)/npu_pll_$(view_corner).lib) $(subst _ss.lib,_$(view_corner).lib,$(TILE_LIB) $(DEQUANT_LIB)) \
                         $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeregfile_128x64.lib)

# fast views, for repair from the clock tree on
export FAST_ADDITIONAL_LIBS = $(wildcard $(PLL_VIEWS)/npu_pll_ff.lib $(TILE_VIEWS)/wge_tile_ff.lib $(DEQUANT_VIEWS)/wge_dequant_ff.lib) \
                              $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeregfile_128x64.lib)

# floorplan
export PRE_FLOORPLAN_TCL = flow/wge_top/outline.tcl
export POST_MACRO_PLACE_TCL = flow/wge_top/clock.tcl
export PDN_TCL = flow/wge_top/pdn.tcl
export POST_PDN_TCL = flow/wge_top/pdn_finish.tcl
export PRE_RESIZE_TCL = flow/wge_top/place_ports.tcl

# placement
# Repair buffers long wires where the wire runs, which is over a partition
# for nets that cross one. Legalization must reach the nearest channel, up
# to half a tile away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 120}

# routing
# Top nets use M2 to M7. M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO on the routed database (Makefile, eco-wge_top): its hold repair sees
# both corners, as the clock tree and routing stages do.
ifeq ($(ECO),1)
export NUM_CORES = 12
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_ADDITIONAL_LIBS)
endif

# finishing
# The partitions' layouts are merged into the top's GDS. The PLL is a black
# box with no layout here, like the SRAM abstracts.
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/6_final.gds $(DEQUANT_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*|npu_pll
export PRE_FINAL_REPORT_TCL = flow/wge_top/finish_layer_rc.tcl

# clock tree
# The top's shift-mode hold repair ran out of buffers (RSZ-0060 at 6,600)
# on scan paths that it could not close, so the top repairs hold in its
# functional mode only and shift-mode hold is judged at sign-off.
export LEVEL_SHIFT_SDC =
export PRE_CTS_TCL = flow/wge_top/cts_prepare.tcl
export POST_CTS_TCL = flow/wge_top/cts_finish.tcl
# The tree builder's balancing of macros against registers stops on a clock
# defined on an instance pin (the PLL output), so it is left out, and the
# partitions are balanced against the top's registers after the tree.
# Clusters of up to 30 sinks take a level off the top's tree. Within 100 um
# (run c1), one leaf's 30 registers spread over 116 by 35 um, and its
# driver's far pins read 143 ps of slew at TT against 60 ps; 168 pins were
# over. Clusters are held within 60 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
