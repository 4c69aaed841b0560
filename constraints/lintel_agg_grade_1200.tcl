# ---------------------------------------------------------------------------
# lintel_agg_grade_1200.tcl  1.2 GHz grade: core_clk and crossing bound, ps
# ---------------------------------------------------------------------------
set core_period    833
set crossing_bound 833
