# Scan chain stitching

# TRG_SCAN_CHAINS lists each clock domain with its scan port bits, as clk:0-7 or hclk:35.
# A flop belongs to the clock port that its CLK pin reaches back through buffers and clock gates.
set block [ord::get_db_block]

proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin { CLK A } {
      set input [$inst findITerm $pin]
      if { $input ne "NULL" } {
        set next $input
        break
      }
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  dict lappend domains $source $inst
}
foreach source [dict keys $domains] {
  utl::info FLW 910 "scan_stitch: [llength [dict get $domains $source]] scan flops on clock '$source'"
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 911 "scan_stitch: no port $name"
  }
  return $bterm
}

foreach entry $::env(TRG_SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  if { ![dict exists $domains $clock] } {
    utl::error FLW 912 "scan_stitch: no scan flop is clocked from $clock"
  }
  lassign [split $bits -] first last
  if { $last eq "" } {
    set last $first
  }
  set chain_count [expr { $last - $first + 1 }]

  # Order the flops in vertical stripes, snaking along y within each stripe
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set from [expr { $chain * $total / $chain_count }]
    set to [expr { ($chain + 1) * $total / $chain_count - 1 }]
    set stripe [lsort -real -index 1 [lrange $flops $from $to]]
    if { $chain % 2 } {
      set stripe [lreverse $stripe]
    }
    set members [lmap item $stripe { lindex $item 2 }]

    # Keep a synchronizer's first stage off the end of a chain
    if { [llength $members] > 1 && [string match *stage1* [[lindex $members end] getName]] } {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # Connect scan_in, the flops, and scan_out
    set bit [expr { $first + $chain }]
    set in_port [port_net $block "scan_in\[$bit\]"]
    set previous [$in_port getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [port_net $block "scan_out\[$bit\]"]
    set old [$out_port getNet]
    if { $old ne "NULL" } {
      $out_port disconnect
      # Remove the tie cell that held the unstitched output
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if { [string match TIE* [[$driver getMaster] getName]] } {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $out_port connect $previous
    utl::info FLW 913 "scan_stitch: chain $bit on $clock has [llength $members] flops"
  }
}
