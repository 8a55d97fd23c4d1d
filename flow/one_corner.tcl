# ---------------------------------------------------------------------------
# one_corner.tcl : level settings cut to one timing corner
# ---------------------------------------------------------------------------

source $::env(FLOW_LEVEL_SETTINGS)
set timing_corners [list $::env(FLOW_ONE_CORNER)]
