# ==============================================================================
# config.mk : top settings that break the routing layer limit
# ==============================================================================

export DESIGN_NAME       = vxu
export MAX_ROUTING_LAYER = M8
