# Layout picture of a stage from its DEF

source flow/settings.tcl
set def_file [setting_from_env PICTURE_DEF $results_dir/4_place_detail.def]
set image_file [setting_from_env PICTURE_FILE [file rootname $def_file].png]
set resolution [setting_from_env PICTURE_RESOLUTION 0.1]

read_kit_lefs
read_def $def_file

# Supply nets and the reserved-track obstructions on M6 and M7 would cover the cells
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Misc/Instances/Names false} \
  $image_file
puts "picture: $image_file"
