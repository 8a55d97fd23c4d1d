# ---------------------------------------------------------------------------
# top_b_settings.tcl : release 2.1 top settings over release 2.0's
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_settings.tcl]
