# Dispatch macro placement

# The SRAMs stand upright in columns against the north edge: the head SRAMs first, at the top of the
# west column, then the dependency SRAMs by cluster and bank. Columns stand back to back in pairs, so every
# pin edge faces a channel: the west strip, the channels between pairs, or the east strip. The band under
# the columns takes the ingress, the walker and the table writes from the AHB region below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_lly [expr { [$core yMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]

# Find the SRAMs by master; the first index in a name is the cluster or head bank, the second the bank
set banks {}
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni { fakeram_256x128 fakeram_256x64 } } {
    continue
  }
  set name [string map { \\ {} } [$inst getName]]
  set indexes [regexp -all -inline {[0-9]+} [regsub -all {fakeram[0-9a-z_]*} $name {}]]
  if { $master eq "fakeram_256x64" } {
    dict set heads [lindex $indexes 0] $inst
  } else {
    if { [llength $indexes] < 2 } {
      utl::error FLW 930 "dispatch_macros: no cluster and bank index in $name"
    }
    dict set banks [lindex $indexes 0] [lindex $indexes 1] $inst
  }
}
set clusters [lsort -integer [dict keys $banks]]
set head_banks [lsort -integer [dict keys $heads]]
if { [llength $clusters] != 4 || [llength $head_banks] != 4 } {
  utl::error FLW 931 "dispatch_macros: expected four clusters and four head banks, found {$clusters} and {$head_banks}"
}

# Stack the SRAMs top down, starting a new column where the next one would leave the core
set sram_width [expr { [[[dict get $banks [lindex $clusters 0] 0] getMaster] getWidth] / double($dbu) }]
set order {}
foreach bank $head_banks {
  lappend order [dict get $heads $bank]
}
foreach cluster $clusters {
  foreach bank [lsort -integer [dict keys [dict get $banks $cluster]]] {
    lappend order [dict get $banks $cluster $bank]
  }
}
set gap 1.08
set columns {}
set column {}
set filled 0.0
foreach inst $order {
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  if { [llength $column] && $filled + $gap + $height > $core_ury - $core_lly } {
    lappend columns $column
    set column {}
    set filled 0.0
  }
  set filled [expr { $filled + ([llength $column] ? $gap : 0) + $height }]
  lappend column $inst
}
lappend columns $column
set count [llength $columns]

# Share the free width between the channels: one west of every even column, and the east strip.
# Odd columns face east (MY) and even ones west (R0); a last, unpaired column faces east too.
# Columns of a pair stand 0.216 um apart: abutted on the site grid, their M4 supply bars came 20 nm
# apart and broke M4 spacing all along the pair.
set back_gap 0.216
set channels [expr { ($count + 1) / 2 + 1 }]
set channel [expr { ($core_urx - $core_llx - $count * $sram_width - ($count / 2) * $back_gap) / $channels }]
utl::info FLW 933 "dispatch_macros: $count columns, $channels channels [format %.2f $channel] um wide"
set index 0
set x $core_llx
foreach column $columns {
  if { $index % 2 == 0 } {
    set x [expr { $x + $channel }]
  } else {
    set x [expr { $x + $back_gap }]
  }
  set x [expr { ceil($x / 0.054) * 0.054 }]
  set orientation [expr { $index % 2 || $index == $count - 1 ? "MY" : "R0" }]
  set y $core_ury
  foreach inst $column {
    set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
    set y [expr { floor(($y - $height) / 0.048) * 0.048 }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr { $y - $gap }]
  }
  set x [expr { $x + $sram_width }]
  incr index
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
