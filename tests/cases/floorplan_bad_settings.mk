# ============================================================================
# floorplan_bad_settings.mk: settings that the floorplan check must refuse
# ============================================================================

# A square outline, eight chains and signals allowed onto M9.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 1.0
export SCAN_CHAINS       = 8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
