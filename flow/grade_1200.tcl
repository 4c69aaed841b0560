# ---------------------------------------------------------------------------
# grade_1200.tcl  Layout settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------
# The same outline, pins, macro sites and supply grid as the 1.1 GHz grade.
