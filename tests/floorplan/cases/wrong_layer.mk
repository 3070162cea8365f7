# Flow settings with signals allowed on M8

export PLATFORM = asap7
export DESIGN_NAME = obs_analyzer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
