source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set stage [setting_from_env PICTURE_STAGE 6_place]
read_def $results_dir/$stage.def

save_image -resolution 2.0 $results_dir/$stage.png
