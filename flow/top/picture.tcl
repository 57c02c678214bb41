# Layout picture
read_db $::env(PICTURE_DB)

# hide the supply nets and pin markers, which would cover the cells
save_image -web -width 1200 -display_option {pins 0} -display_option {net_power 0} -display_option {net_ground 0} \
  $::env(PICTURE)
puts "picture: $::env(PICTURE), [file size $::env(PICTURE)] bytes"
