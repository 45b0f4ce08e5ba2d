# gme_slice settings with the top layer raised to M7, which the floorplan check must reject

export DESIGN_NAME        = gme_slice
export MAX_ROUTING_LAYER  = M7
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export TARGET_UTILIZATION = 54
export ROUTE_GROWTH       = 1.12
export MACRO_HALO_UM      = 1.08
export RAM_CHANNEL_UM     = 8.64
export SCAN_ENABLE_NET    = scan_en
export SCAN_CHAINS        = 0
