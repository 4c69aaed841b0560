# ---------------------------------------------------------------------------
# eco_one_chain.tcl  One core_clk chain for the small patched layout
# ---------------------------------------------------------------------------
set scan_chains       {core_clk {0 0}}
