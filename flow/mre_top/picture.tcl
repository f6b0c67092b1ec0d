# Top layout picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw the cells and the signal layers up to M7; the supply straps on M8
# and M9 would cover the spine
set hidden {}
foreach layer {M8 V8 M9} { lappend hidden -display_option [list Layers/$layer false] }
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE)
puts "picture: $::env(PICTURE)"
