source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/8_route.odb

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
