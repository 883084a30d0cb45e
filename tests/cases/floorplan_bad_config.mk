# Settings that break the routing-layer and threshold-voltage rules
export MAX_ROUTING_LAYER = M9
export ASAP7_USE_VT = SLVT LVT RVT
