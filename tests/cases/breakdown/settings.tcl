# ---------------------------------------------------------------------------
# settings.tcl  Floorplan of the power breakdown self-test
# ---------------------------------------------------------------------------
set core_width        30.0
set core_height       20.0
set core_margin       2.16
set band_depth        6.0
