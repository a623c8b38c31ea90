# Picture of a stage

source $::env(FLOW_SETTINGS)
foreach lef $lefs { read_lef $lef }
set stage $::env(FLOW_PICTURE_STAGE)
read_def $results/$stage.def
file mkdir $reports
set resolution 1.0
set image $reports/$stage.png
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
  set resolution $::env(FLOW_PICTURE_RESOLUTION)
  set image $reports/$stage.small.png
}
save_image -resolution $resolution $image
puts "Wrote $image"
