# Picture of a top-level stage

source $::env(FLOW_SETTINGS)
foreach lef $lefs { read_lef $lef }
set stage $::env(FLOW_PICTURE_STAGE)
read_def $results/$stage.def
file mkdir $reports

# Show the cells and blocks, leave out the supply grid that would hide them
set options {}
foreach {control visible} {
  "Misc/Instances/*" true
  "Instances/Physical/*" false
  "Nets/Power" false
  "Nets/Ground" false
  "Heat Maps/Placement Density" true
} { lappend options -display_option [list $control $visible] }

# Draw the whole strip at 5 um a pixel, small enough for the guide
save_image -resolution 5.0 {*}$options $reports/$stage.png
puts "Wrote $reports/$stage.png"
