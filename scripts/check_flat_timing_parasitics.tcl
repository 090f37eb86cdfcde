# Parasitics against the netlists

# Count the drivers that the parasitics miss. Outputs that drive nothing, such as unused SRAM read bits and
# cells left dangling by repair, are counted apart, because extraction writes no net for them.
proc count_unannotated {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts [dict create missing 0 dangling 0 partial 0]
  set section ""
  foreach line [split $annotation \n] {
    if { [regexp {Found (\d+) partially unannotated} $line -> count] } {
      set section partial
      dict set counts partial $count
      continue
    }
    if { [regexp {Found \d+ unannotated} $line] } {
      set section missing
      continue
    }
    set name [string trim $line]
    if { $section ne "missing" || $name eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { [llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] <= 1
                                 && [llength [get_ports -quiet -of_objects $net]] == 0) } {
      dict incr counts dangling
    } else {
      dict incr counts missing
    }
  }
  return $counts
}
