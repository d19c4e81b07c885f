# a site each side of scan flops and of every cell with five or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] ne "CORE" } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals >= 5 || ([$master isSequential] && [$master findMTerm SCD] ne "NULL") } {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
puts "padding: $::env(CELL_PAD_SITES) site each side of [llength $padded] masters"
