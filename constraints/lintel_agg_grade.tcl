# ---------------------------------------------------------------------------
# lintel_agg_grade.tcl  Speed grade of the constraints
# ---------------------------------------------------------------------------
# GRADE names the speed grade, from the environment (the build and the
# sign-off mode's variables); without it the slice is the 1.1 GHz grade. The
# grade's file sets the core_clk period and the bound on clock crossings and
# asynchronous resets, in ps. Everything else is common to the grades.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 1100
}
set grade_file [file join [file dirname [info script]] lintel_agg_grade_$grade.tcl]
if {![file exists $grade_file]} {
  error "constraints: no settings of speed grade $grade ($grade_file)"
}
source $grade_file
