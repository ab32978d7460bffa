source [file join [file dirname [info script]] settings.tcl]

set view_dir [setting_from_env VIEW_DIR $project_root/build/handoff]

# the router's own extraction gave the clock nets 35 to 45% less resistance than
# sign-off's, so the views take OpenROAD's extraction from the routed DEF, as sign-off does
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results_dir/final.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal_spef $view_dir/work/${design}_nominal.spef
file mkdir [file dirname $nominal_spef]
write_spef $nominal_spef

# the kit's extraction rules are nominal only, so the slow and fast corners scale the
# capacitance by 1.12 and 0.88, as sign-off does
dict for {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  puts [exec python3 $project_root/scripts/scale_spef.py --factor $factor $nominal_spef $view_dir/${design}_$corner.spef]
}
file delete $nominal_spef
