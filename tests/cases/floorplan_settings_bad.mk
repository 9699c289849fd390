# Flow settings with signal routing up to M9, which the floorplan check refuses
export CORE_UTILIZATION  = 66
export CORE_ASPECT_RATIO = 0.6667
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
