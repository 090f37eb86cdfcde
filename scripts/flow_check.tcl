# Flow checks of a placed or routed level

# Read the level with the slow and fast corners and the level's own constraints
set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_2*.lib*]] {
    if { ![string match *SRAM* $lib] && ![string match *SIMPLE_RVT_FF_nldm_250407* $lib] } {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [glob $platform/lib/NLDM/fakeram*.lib] {
    read_liberty -corner $corner $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map { .lib _fast.lib } $lib]
}
read_db $::env(ODB)
puts "flow_check: $level at $stage, reading $::env(SDC)"
if { $stage ne "place" } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
puts "flow_check: constraints read"
source $platform/setRC.tcl
if { $stage eq "final" } {
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

set failures 0

# A row of signoff/pending under this key lets a miss stand. Rows name the level's configuration
# (trg_cluster, or trg_cluster_1200 for the grade), so that a grade's row leaves the base's check as it is.
set config $level[expr { [info exists ::env(CONFIG_SUFFIX)] ? $::env(CONFIG_SUFFIX) : "" }]
proc pending_row { key } {
  if { ![file exists signoff/pending] } {
    return 0
  }
  set handle [open signoff/pending]
  set rows [split [read $handle] \n]
  close $handle
  foreach line $rows {
    if { [lindex $line 0] eq $key } {
      return 1
    }
  }
  return 0
}
set figures [open $::env(FIGURES) w]
proc verdict { ok text } {
  global failures
  puts "[expr { $ok ? {pass } : {FAIL } }] $text"
  if { !$ok } {
    incr failures
  }
}

# Check every endpoint is constrained; an endpoint that only a path delay bounds (a raw reset into its
# synchronizer) counts as constrained, though check_setup lists it
check_setup -verbose -unconstrained_endpoints > $::env(REPORT_DIR)/unconstrained.rpt
set handle [open $::env(REPORT_DIR)/unconstrained.rpt]
set listed [regexp -all -inline {(?n)^\s+(\S+)$} [read $handle]]
close $handle
set unconstrained {}
foreach { line pin } $listed {
  set found [get_pins -quiet $pin]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $pin]
  }
  if { [llength $found] == 0 || [llength [find_timing_paths -to $found -path_delay max]] == 0 } {
    lappend unconstrained $pin
  }
}
verdict [expr { [llength $unconstrained] == 0 }] "no unconstrained endpoint ([llength $unconstrained]: [lrange $unconstrained 0 3])"

# Check macros: upright and legal
set block [ord::get_db_block]
set bad_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] ni { R0 R180 MX MY } } {
    lappend bad_macros "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr { [llength $bad_macros] == 0 }] "macros upright ([lrange $bad_macros 0 3])"

# Check supplies: every cell's supply pins on a supply net, and each grid joined
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
verdict [expr { $unconnected == 0 }] "every supply pin is connected ($unconnected not)"
foreach net { VDD VSS } {
  verdict [expr { ![catch { check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt }] }] "grid of $net is joined"
}

# Check nets: every load has a driver
set floating 0
foreach net [$block getNets] {
  if { [$net getSigType] ni { SIGNAL CLOCK } } {
    continue
  }
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $loads > 0 && $drivers == 0 } {
    incr floating
  }
}
verdict [expr { $floating == 0 }] "every net with loads has a driver ($floating without)"
# Check routing: every signal net with two pins or more has wires, and the router left no violation
if { $stage in { route final } } {
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni { SIGNAL CLOCK } || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  verdict [expr { [llength $unrouted] == 0 }] "every net is routed ([llength $unrouted] not: [lrange $unrouted 0 3])"
  set violations 0
  if { [file exists $::env(DRC_REPORT)] } {
    set handle [open $::env(DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  } else {
    puts "note  no router report at $::env(DRC_REPORT)"
    set violations -1
  }
  set listed [pending_row "flow-$config-drc"]
  verdict [expr { $violations == 0 || ($violations > 0 && $listed) }] \
    "router violations $violations[expr { $listed ? ", listed in signoff/pending" : "" }]"
} else {
  puts "note  routing is not built before detailed routing, so unrouted nets are judged from then on"
}

# Check the threshold voltage mix: SLVT at most 35% of the standard cells
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] } {
    continue
  }
  incr cells
  set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu) }]
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
set share [expr { $cells ? 100.0 * $slvt / $cells : 0 }]
verdict [expr { $share <= 35.0 }] "SLVT share [format %.1f $share]% of $cells cells (at most 35%)"

# Check setup at the slow corner and hold at both; a miss must stand in signoff/pending
set wns [expr { [sta::worst_slack_cmd max] * 1e9 }]
set tns [expr { [sta::total_negative_slack_cmd max] * 1e9 }]
set whs [expr { [sta::worst_slack_cmd min] * 1e9 }]
set ths [expr { [sta::total_negative_slack_cmd min] * 1e9 }]
set listed [pending_row "flow-$config-setup"]
verdict [expr { $wns >= 0 || $listed }] "$stage setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns[expr { $listed ? ", listed in signoff/pending" : "" }]"
if { $stage ne "place" } {
  set listed [pending_row "flow-$config-hold"]
  verdict [expr { $whs >= 0 || $listed }] "$stage hold WHS [format %.3f $whs] ns, THS [format %.3f $ths] ns[expr { $listed ? ", listed in signoff/pending" : "" }]"
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields { fanout cap slew } > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields { fanout cap slew } > $::env(REPORT_DIR)/hold_paths.rpt
if { $stage ne "place" } {
  report_clock_latency -digits 3 > $::env(REPORT_DIR)/clock_latency.rpt
  report_clock_skew -digits 3 >> $::env(REPORT_DIR)/clock_latency.rpt
}

puts $figures "level $level"
puts $figures "cells $cells"
puts $figures "slvt_pct [format %.1f $share]"
puts $figures "wns_ns [format %.3f $wns]"
puts $figures "tns_ns [format %.3f $tns]"
puts $figures "hold_ns [format %.3f $whs]"
puts $figures "cell_area_um2 [format %.0f $area]"
close $figures

puts "flow_check: $failures checks failed"
if { $failures } {
  exit 1
}
