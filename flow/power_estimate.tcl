# typical-corner power of a stage database, with the activity of a workload run
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# activity of each pin and port as the workload run counted it, in transitions per second; pins
# that the run did not see (new cells of this database) keep the propagated activity
set annotated 0
set missing 0
set activity [open $::env(POWER_ACTIVITY)]
while { [gets $activity line] >= 0 } {
  if { ![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
    continue
  }
  set name [string map {\\ {}} $name]
  set density [expr {$density * 1e-9}]
  if { [regexp {^(.*)\.([^.]+)$} $name -> instance pin] } {
    # clock buffers differ between tree builds, so theirs follows from the gate or port above them
    if { [string match $::env(POWER_PROPAGATED) $instance] } {
      continue
    }
    set object [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/$pin"]
    if { $object eq "" } {
      incr missing
      continue
    }
    set_power_activity -pins $object -density $density -duty $duty
  } else {
    set object [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if { $object eq "" } {
      incr missing
      continue
    }
    set_power_activity -input_ports $object -density $density -duty $duty
  }
  incr annotated
}
close $activity
puts "activity: $annotated pins and ports annotated, $missing names not in this database"

report_power
report_power -instances [get_cells -quiet clk*buf*] -digits 6 > $::env(POWER_REPORT_DIR)/clock_buffers.rpt
