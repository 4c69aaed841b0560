# ---------------------------------------------------------------------------
# grade_1100.tcl  Layout settings of the 1.1 GHz grade (release 1.0)
# ---------------------------------------------------------------------------
# The 1.1 GHz grade takes the common settings unchanged.
