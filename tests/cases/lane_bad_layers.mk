# Lane settings with the routing layer one too high
export MAX_ROUTING_LAYER = M7
