set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pocket.tcl
source $flow_dir/spare_cells.tcl
