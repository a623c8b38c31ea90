# Picture of a stage

source $::env(FLOW_SETTINGS)
foreach lef $lefs { read_lef $lef }
set stage $::env(FLOW_PICTURE_STAGE)
read_def $results/$stage.def
file mkdir $reports
save_image -resolution 1.0 $reports/$stage.png
puts "Wrote $reports/$stage.png"
