# ---------------------------------------------------------------------------
# lintel_agg_grade_1100.tcl  1.1 GHz grade: core_clk and crossing bound, ps
# ---------------------------------------------------------------------------
set core_period    909
set crossing_bound 909
