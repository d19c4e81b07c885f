proc place_memory { master pattern index x y orientation } {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master
         && [regexp $pattern [$inst getName] -> number] && $number == $index } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    error "floorplan: [llength $matches] instances of $master with index $index"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source $::env(FLOW_BUILD_DIR)/floorplan/floorplan.tcl

