# gme_slice settings whose cells would grow by 20% up to routing, which puts the routed
# slice over its utilization and which the floorplan check must reject

export DESIGN_NAME        = gme_slice
export MAX_ROUTING_LAYER  = M6
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export TARGET_UTILIZATION = 54
export ROUTE_GROWTH       = 1.20
export MACRO_HALO_UM      = 1.08
export RAM_CHANNEL_UM     = 8.64
export SCAN_ENABLE_NET    = scan_en
export SCAN_CHAINS        = 8
