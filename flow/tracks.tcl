set block [ord::get_db_block]
set core [$block getCoreArea]
set site_x [ord::dbu_to_microns [expr {[$core xMin] % [ord::microns_to_dbu 0.48]}]]
set site_y [ord::dbu_to_microns [expr {[$core yMin] % [ord::microns_to_dbu 0.42]}]]

# cell grid tracks
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  make_tracks $layer -x_offset $site_x -x_pitch 0.48 -y_offset $site_y -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Metal5 at the chip's pitch and offset; the chip owns every fourth track
make_tracks Metal5 -x_offset $site_x -x_pitch 0.48 \
  -y_offset $::env(METAL5_TRACK_OFFSET) -y_pitch $::env(METAL5_TRACK_PITCH)
puts "tracks: Metal5 horizontal, offset $::env(METAL5_TRACK_OFFSET) um, pitch $::env(METAL5_TRACK_PITCH) um"
