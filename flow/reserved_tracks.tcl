set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set pitch [ord::microns_to_dbu $::env(METAL5_TRACK_PITCH)]
set step $::env(RESERVED_TRACK_STEP)
set half_width [expr {[ord::microns_to_dbu $::env(RESERVED_TRACK_WIDTH)] / 2}]

set reserved 0
set y [ord::microns_to_dbu $::env(METAL5_TRACK_OFFSET)]
while { $y <= [$die yMax] } {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved
  incr y [expr {$step * $pitch}]
}
puts "reserved tracks: $reserved Metal5 obstructions, every ${step}th track from $::env(METAL5_TRACK_OFFSET) um"
