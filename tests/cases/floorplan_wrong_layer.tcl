# ============================================================================
# floorplan_wrong_layer.tcl  Settings that route signals on TopMetal1
# ============================================================================

# Read after the partition's own settings, the floorplan check must fail
set max_routing_layer TopMetal1
