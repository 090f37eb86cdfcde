# Dispatch macro placement

# The dependency SRAMs stand upright in four columns, one for each cluster's four banks, with the
# cluster's head SRAM in the middle of the column, level with the event pins. Columns 0 and 2 face their
# pins west, columns 1 and 3 east, so the west strip, the middle channel and the east strip each take the
# pins of the columns beside them.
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

set some_bank [dict get $banks [lindex $clusters 0] 0]
set sram_width [expr { [[$some_bank getMaster] getWidth] / double($dbu) }]
set sram_height [expr { [[$some_bank getMaster] getHeight] / double($dbu) }]
set head_master [[dict get $heads [lindex $head_banks 0]] getMaster]
set head_height [expr { [$head_master getHeight] / double($dbu) }]
set gap 1.08
set column_height [expr { 4 * $sram_height + $head_height + 4 * $gap }]
if { $column_height > $core_ury - $core_lly } {
  utl::error FLW 932 "dispatch_macros: a column needs [format %.2f $column_height] um, the core is [format %.2f [expr { $core_ury - $core_lly }]] um high"
}

# Space the columns: a channel west of column 0, one between columns 1 and 2, one east of column 3
set channel [expr { ($core_urx - $core_llx - 4 * $sram_width) / 3.0 }]
set column_x {}
foreach offset [list [expr { $channel }] [expr { $channel + $sram_width }] \
                     [expr { 2 * $channel + 2 * $sram_width }] [expr { 2 * $channel + 3 * $sram_width }]] {
  lappend column_x [expr { ceil(($core_llx + $offset) / 0.054) * 0.054 }]
}
utl::info FLW 933 "dispatch_macros: columns of [format %.2f $column_height] um, channels [format %.2f $channel] um wide"

set column_y [expr { floor(($core_lly + ($core_ury - $core_lly - $column_height) / 2.0) / 0.048) * 0.048 }]
foreach cluster $clusters x $column_x head_bank $head_banks column { 0 1 2 3 } {
  set orientation [expr { $column % 2 ? "MY" : "R0" }]
  set y $column_y
  foreach slot { 0 1 head 2 3 } {
    if { $slot eq "head" } {
      place_macro -macro_name [[dict get $heads $head_bank] getName] -location [list $x $y] -orientation $orientation -exact
      set y [expr { ceil(($y + $head_height + $gap) / 0.048) * 0.048 }]
    } else {
      place_macro -macro_name [[dict get $banks $cluster $slot] getName] -location [list $x $y] -orientation $orientation -exact
      set y [expr { ceil(($y + $sram_height + $gap) / 0.048) * 0.048 }]
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
