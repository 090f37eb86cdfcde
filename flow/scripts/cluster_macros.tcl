# Cluster macro placement

# The threshold SRAMs stand upright in one row along the north edge, in pairs whose pin edges face
# a shared channel; each lane's tree SRAM sits under its threshold SRAM, flush with the pinless side,
# so its pins face the same channel and no sliver of row is left beside it.
# The row runs lane 0 to the highest lane from west to east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr { [$core xMin] / double($dbu) }]
set core_urx [expr { [$core xMax] / double($dbu) }]
set core_ury [expr { [$core yMax] / double($dbu) }]

# Find each lane's two SRAMs by master, and the lane by the first index in the instance name
set thresholds {}
set trees {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni { fakeram_256x128 fakeram7_64x28 } } {
    continue
  }
  set name [string map { \\ {} } [$inst getName]]
  if { ![regexp {\[([0-9]+)\]|_([0-9]+)[._/]} $name -> index other] } {
    utl::error FLW 920 "cluster_macros: no lane index in [$inst getName]"
  }
  set lane [expr { $index ne "" ? $index : $other }]
  if { $master eq "fakeram_256x128" } {
    dict set thresholds $lane $inst
  } else {
    dict set trees $lane $inst
  }
}
set lanes [lsort -integer [dict keys $thresholds]]
if { [llength $lanes] == 0 || [lsort -integer [dict keys $trees]] ne $lanes } {
  utl::error FLW 921 "cluster_macros: threshold lanes {$lanes} and tree lanes {[dict keys $trees]} differ"
}

# Size the pairs to share the core width evenly, with x on the 0.054 um site grid. Neighbouring pairs
# keep 0.216 um apart on their pinless sides: abutted, their M4 supply bars came 20 nm apart and broke
# M4 spacing.
set threshold_master [[dict get $thresholds [lindex $lanes 0]] getMaster]
set tree_master [[dict get $trees [lindex $lanes 0]] getMaster]
set sram_width [expr { [$threshold_master getWidth] / double($dbu) }]
set sram_height [expr { [$threshold_master getHeight] / double($dbu) }]
set tree_width [expr { [$tree_master getWidth] / double($dbu) }]
set tree_height [expr { [$tree_master getHeight] / double($dbu) }]
set pairs [expr { ([llength $lanes] + 1) / 2 }]
set pair_pitch [expr { ($core_urx - $core_llx) / $pairs }]
set channel [expr { $pair_pitch - 2 * $sram_width }]
set gap 1.08
set back_gap 0.216
utl::info FLW 922 "cluster_macros: [llength $lanes] lanes in $pairs pairs, pin channels [format %.2f $channel] um wide"

# Keep the row inside the core on the M4 pin grid
set threshold_y [expr { floor(($core_ury - $sram_height) / 0.048) * 0.048 }]
set tree_y [expr { floor(($threshold_y - $gap - $tree_height) / 0.048) * 0.048 }]
foreach lane $lanes {
  set pair [expr { $lane / 2 }]
  set pair_x [expr { $core_llx + $pair * $pair_pitch }]
  if { $lane % 2 == 0 } {
    # West SRAM of a pair: mirrored, pins on its east edge
    set orientation MY
    set x [expr { ceil(($pair_x + $back_gap / 2) / 0.054) * 0.054 }]
    set tree_x $x
  } else {
    # East SRAM of a pair: pins on its west edge
    set orientation R0
    set x [expr { floor(($pair_x + $pair_pitch - $sram_width - $back_gap / 2) / 0.054) * 0.054 }]
    set tree_x [expr { floor(($x + $sram_width - $tree_width) / 0.054) * 0.054 }]
  }
  place_macro -macro_name [[dict get $thresholds $lane] getName] -location [list $x $threshold_y] -orientation $orientation -exact
  place_macro -macro_name [[dict get $trees $lane] getName] -location [list $tree_x $tree_y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
