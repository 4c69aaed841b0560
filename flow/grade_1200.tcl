# ---------------------------------------------------------------------------
# grade_1200.tcl  Layout settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------
# The same outline, pins, macro sites and supply grid as the 1.1 GHz grade.

# Every signal pin where the 1.1 GHz grade has it, so that the two grades'
# abstracts are equal.
set pin_positions     $flow_dir/pin_positions.tcl
