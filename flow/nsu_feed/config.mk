# Feed partition
export DESIGN_NAME = nsu_feed
LEVEL_KIND = partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# signals and supply pins on M1 to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.60

# scan chains by clock port
export NSU_SCAN_CHAINS = core_clk:0,1 fab_clk:2

# Vt swaps on the routed database (make feed-eco): the third routed pass missed by
# 0.8 ps on one output and had 14 pins at FF up to 326.5 ps of slew.
export NSU_ECO = 1
