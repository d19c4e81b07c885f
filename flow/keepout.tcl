set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set keepout_x [expr {[$die xMax] - ([$die dx] / 5) / $grid * $grid}]
set keepout_y [expr {[$die yMin] + ([$die dy] / 4) / $grid * $grid}]

# keep-out: no cells, no block wiring on the signal layers
odb::dbBlockage_create $block $keepout_x [$die yMin] [$die xMax] $keepout_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x [$die yMin] [$die xMax] $keepout_y
}
puts "keepout: x from [ord::dbu_to_microns $keepout_x] um, y up to [ord::dbu_to_microns $keepout_y] um"

# rows
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo

# cut_rows leaves placement blockages alone, so the rows under the keep-out are shortened here. A
# row's rails lie on its edges and reach half their width below it, so a row that starts on or just
# above the keep-out's top edge is shortened too
set rail_reach [ord::microns_to_dbu [expr {$::env(RAIL_WIDTH) / 2}]]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= $keepout_x || [$box yMin] - $rail_reach >= $keepout_y } {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts "keepout: $trimmed rows shortened or removed"

# a row piece with a macro halo at both ends lies in a channel between macros, such as the central
# gap, which is kept for routing: its rails would bring via stacks under every TopMetal1 strap
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set halo_dbu [ord::microns_to_dbu $halo]
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tolerance [expr {[$row getSpacing] + 1}]
  set west 0
  set east 0
  foreach macro $macro_boxes {
    if { [$macro yMin] - $halo_dbu >= [$box yMax] || [$macro yMax] + $halo_dbu <= [$box yMin] } {
      continue
    }
    if { abs([$macro xMax] + $halo_dbu - [$box xMin]) <= $tolerance } {
      set west 1
    }
    if { abs([$macro xMin] - $halo_dbu - [$box xMax]) <= $tolerance } {
      set east 1
    }
  }
  if { $west && $east } {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
puts "keepout: $channel_rows row pieces between macros removed"

# a row piece must span a TopMetal1 strap of each net to get both supplies
set least [ord::microns_to_dbu [expr {$::env(TOPMETAL1_STRAP_PITCH) + 2}]]
set dropped 0
foreach row [$block getRows] {
  if { [[$row getBBox] getDX] < $least } {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "keepout: $dropped row pieces narrower than [ord::dbu_to_microns $least] um dropped"

# row ends
# the placer lets a cell's padding reach past the end of its row, so the end site of every row is
# blocked and padding always lies on free sites inside the row
set ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSpacing]
  dict lappend ends [list [$box xMin] [expr {[$box xMin] + $site}]] [list [$box yMin] [$box yMax]]
  dict lappend ends [list [expr {[$box xMax] - $site}] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set blocked 0
dict for {span pieces} $ends {
  lassign $span x1 x2
  set pieces [lsort -integer -index 0 $pieces]
  lassign [lindex $pieces 0] low high
  foreach piece [lrange $pieces 1 end] {
    if { [lindex $piece 0] <= $high } {
      set high [expr {max($high, [lindex $piece 1])}]
      continue
    }
    odb::dbBlockage_create $block $x1 $low $x2 $high
    incr blocked
    lassign $piece low high
  }
  odb::dbBlockage_create $block $x1 $low $x2 $high
  incr blocked
}
puts "keepout: $blocked placement blockages over the end sites of the rows"
