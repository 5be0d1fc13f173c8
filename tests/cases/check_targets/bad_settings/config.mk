export DESIGN_NAME = wge_tile
include flow/common.mk

# a tile left free to route on M7, which the top owns
export MAX_ROUTING_LAYER = M7
