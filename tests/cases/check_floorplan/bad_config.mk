# ------------------------------------------------------------------------------
# bad_config.mk      Flow settings routing above the cut stack
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
