source flow/platform.tcl

read_db $level_dir/3_place.odb

# Cell outlines only: the supply straps would cover the placement.
save_image -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
file mkdir $level_dir/reports
file copy -force $::env(IMAGE) $level_dir/reports/place.png
