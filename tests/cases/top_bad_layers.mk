# Top settings with the routing layer one too low
export MAX_ROUTING_LAYER = M6
