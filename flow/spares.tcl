set block [ord::get_db_block]
set db [ord::get_db]
set halo [ord::microns_to_dbu $::env(FLOORPLAN_MACRO_HALO)]
set core [$block getCoreArea]

# regions, as the placement regions of the units and channel M between the snapshot rows
set regions [dict create]
set ring_east [$core xMax]
set snapshots {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![regexp {^u_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] } {
    lappend snapshots $box
    continue
  }
  if { [$inst getOrient] eq "MX" } {
    dict set regions lane$lane [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [$core yMax]]
    set ring_east [expr {min($ring_east, [$box xMin] - $halo)}]
    set ring_south [$box yMin]
  } else {
    dict set regions lane$lane [list [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
}
dict set regions ring_node [list [$core xMin] $ring_south $ring_east [$core yMax]]

set snapshot_east [$core xMin]
set snapshot_south [$core yMax]
set snapshot_north [$core yMin]
foreach box $snapshots {
  set snapshot_east [expr {max($snapshot_east, [$box xMax] + $halo)}]
  set snapshot_south [expr {min($snapshot_south, [$box yMin])}]
  set snapshot_north [expr {max($snapshot_north, [$box yMax])}]
}
dict set regions output [list $snapshot_east $snapshot_south [$core xMax] $snapshot_north]

set middle [expr {($snapshot_south + $snapshot_north) / 2}]
set channel_south $snapshot_south
set channel_north $snapshot_north
foreach box $snapshots {
  if { [$box yMax] < $middle } {
    set channel_south [expr {max($channel_south, [$box yMax] + $halo)}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin] - $halo)}]
  }
}
dict set regions memory [list [$core xMin] $channel_south $snapshot_east $channel_north]

# nets the spare registers join
proc port_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $net eq "NULL" } {
    error "spares: port $name has no net"
  }
  return $net
}

set enables [dict create]
foreach inst [$block getInsts] {
  set term [$inst findITerm SCE]
  if { $term ne "NULL" && [$term getNet] ne "NULL" } {
    dict incr enables [[$term getNet] getName]
  }
}
set scan_enable ""
dict for {name count} $enables {
  if { $scan_enable eq "" || $count > [dict get $enables $scan_enable] } {
    set scan_enable $name
  }
}
if { $scan_enable eq "" } {
  error "spares: no scan flop with a scan enable"
}
set scan_enable [$block findNet $scan_enable]

# a cluster: one cell of each kind, its inputs on one tie cell of each polarity, eight pins each
set kinds {
  reg   sg13g2_sdfrbpq_1 {D low RESET_B high}
  nand2 sg13g2_nand2_1   {A high B high}
  nor2  sg13g2_nor2_1    {A low B low}
  inv   sg13g2_inv_1     {A low}
  a21oi sg13g2_a21oi_1   {A1 low A2 low B1 low}
  xor2  sg13g2_xor2_1    {A high B high}
  mux2  sg13g2_mux2_1    {A0 high A1 high S high}
  buf   sg13g2_buf_4     {A low}
}
set ties {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}

proc spare_inst { master name x y } {
  set master_object [[ord::get_db] findMaster $master]
  if { $master_object eq "NULL" } {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master_object $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set step [ord::microns_to_dbu 3]
set cells [expr {[llength [dict keys $ties]] + [llength $kinds] / 3}]
set margin [ord::microns_to_dbu 60]
set kept {}
set tie_nets {}
set registers 0
foreach {region clocks} $::env(SPARE_CLUSTERS) {
  if { ![dict exists $regions $region] } {
    error "spares: no region $region"
  }
  lassign [dict get $regions $region] x0 y0 x1 y1
  set count [llength $clocks]
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set cluster 0
  foreach clock $clocks {
    set fraction [expr {($cluster + 0.5) / $count}]
    if { $along_x } {
      set x [expr {int($x0 + $fraction * ($x1 - $x0))}]
      set y [expr {($y0 + $y1) / 2}]
    } else {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {int($y0 + $fraction * ($y1 - $y0))}]
    }
    # the cluster's cells stand in a row centred on its point, wholly inside the region, with room
    # for the legalizer to spread them
    set x [expr {max($x0 + $margin, min($x1 - $margin, $x))}]
    set prefix spare_${region}_${cluster}
    set offset [expr {-$cells * $step / 2}]

    set nets [dict create]
    dict for {polarity tie} $ties {
      lassign $tie master pin
      set inst [spare_inst $master ${prefix}_tie[string map {low lo high hi} $polarity] [expr {$x + $offset}] $y]
      incr offset $step
      set net [odb::dbNet_create $block ${prefix}_$polarity]
      [$inst findITerm $pin] connect $net
      dict set nets $polarity $net
      lappend tie_nets [$net getName]
      lappend kept $inst
    }

    foreach {kind master pins} $kinds {
      set inst [spare_inst $master ${prefix}_$kind [expr {$x + $offset}] $y]
      incr offset $step
      foreach {pin polarity} $pins {
        [$inst findITerm $pin] connect [dict get $nets $polarity]
      }
      if { $kind eq "reg" } {
        [$inst findITerm CLK] connect [port_net $clock]
        [$inst findITerm SCE] connect $scan_enable
        incr registers
      } else {
        lappend kept $inst
      }
    }
    incr cluster
  }
  puts "spares: $region, $count clusters at [lmap value [dict get $regions $region] {ord::dbu_to_microns $value}] um"
}

# repair must neither remove a spare nor buffer its ties. The registers stay free, because the tree
# builder stops on a register that is dont_touch.
set_dont_touch [lmap inst $kept {get_cells [$inst getName]}]
set_dont_touch [get_nets $tie_nets]
puts "spares: [llength $kept] combinational spares and ties and $registers registers, enables on [$scan_enable getName]"
