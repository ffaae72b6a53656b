source flow/platform.tcl

set source $::env(IMAGE_SOURCE)
read_db $level_dir/$source.odb

# The placed picture shows cell outlines only, since the supply straps would cover it. The routed one
# shows the signal layers and leaves out the supply nets.
if {$source eq "3_place"} {
  save_image -width 1200 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
} else {
  save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
}
file mkdir $level_dir/reports
file copy -force $::env(IMAGE) $level_dir/reports/$::env(IMAGE_REPORT).png
