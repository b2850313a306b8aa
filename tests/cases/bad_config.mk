# Layout settings that break the targets: signals routed up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
