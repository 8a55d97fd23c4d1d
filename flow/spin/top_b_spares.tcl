# ---------------------------------------------------------------------------
# top_b_spares.tcl : spare gates and spare registers along the context channel
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_spares.tcl]
