# Port register regions

# Keep the fire port at the north end of the east strip and the event port in the west strip, next to
# their pins, so that the late change of the fire link moves pins and a few registers only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_region { block name patterns box } {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr { round($llx * $dbu) }] [expr { round($lly * $dbu) }] \
    [expr { round($urx * $dbu) }] [expr { round($ury * $dbu) }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] } {
        $group addInst $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      utl::error FLW 950 "top_regions: no instance matches $pattern"
    }
    incr count $matched
  }
  utl::info FLW 951 "top_regions: $count instances of $patterns in $name"
}

set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set event_middle [expr { $::env(AHB_HEIGHT) + $::env(DISPATCH_HEIGHT) / 2.0 }]
port_region $block fire_port u_fire_port.* [list [expr { $width - $::env(EAST_STRIP) }] [expr { $height - 60 }] $width $height]
port_region $block event_port u_event_port.* [list 0 [expr { $event_middle - 40 }] $::env(WEST_STRIP) [expr { $event_middle + 40 }]]

# Keep the core reset's synchronizer and the top's stage of it beside rst_n, which the pin placer puts at
# x 131.5 um on the south edge once the cells are placed.
# The timer leaves out their clear and set arcs, so the flow would not shorten a long wire between them.
set reset_pin_x 131.5
port_region $block core_reset [list u_core_reset.stage* {reset$*}] \
  [list [expr { $reset_pin_x - 25 }] 0 [expr { $reset_pin_x + 25 }] $::env(AHB_HEIGHT)]
