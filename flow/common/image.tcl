# Picture of a layout from its DEF, in OpenROAD: IMAGE_LEF (a list), IMAGE_DEF and IMAGE_PNG

foreach lef $::env(IMAGE_LEF) { read_lef $lef }
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 1 $::env(IMAGE_PNG)
