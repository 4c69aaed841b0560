# ---------------------------------------------------------------------------
# handoff_model.tcl  Liberty timing model of the block at one corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(HANDOFF_CORNER)
set corners [list $corner [string toupper $corner]]
source $flow_dir/libraries.tcl

set handoff_dir $::env(HANDOFF_DIR)
set sdc_file    $handoff_dir/${design_top}_func_$corner.sdc
set model_file  $handoff_dir/${design_top}_$corner.lib

# ---------------------------------------------------------------------------
# Routed and extracted design
# ---------------------------------------------------------------------------
read_db $build_dir/6_final.odb
read_spef $handoff_dir/$design_top.spef

# The input driver would count into every arc of the model, clock pins
# included, so the constraints are read without their driving cells.
set channel [open $sdc_file]
set lines [lsearch -all -inline -not [split [read $channel] "\n"] "set_driving_cell *"]
close $channel
set channel [open $model_file.sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $model_file.sdc
read_spef $handoff_dir/$design_top.spef
file delete $model_file.sdc

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model_file
report_clock_latency
puts "handoff: $model_file from $sdc_file"
