source [file join [file dirname [info script]] settings.tcl]

set abstract_file [setting_from_env ABSTRACT_FILE $project_root/build/handoff/work/abstract.lef]

read_db $results_dir/final.odb

# the outline and the notch are set on this abstract by scripts/lef_outline.py
file mkdir [file dirname $abstract_file]
write_abstract_lef $abstract_file
