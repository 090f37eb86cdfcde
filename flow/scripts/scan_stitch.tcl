# Scan chain stitching

# TRG_SCAN_CHAINS lists each clock domain with its scan port bits, as clk:0-7 or hclk:35.
# A flop belongs to the clock port that its CLK pin reaches back through buffers and clock gates.
# This runs after global placement with the pins in place, so the chains follow the final neighbourhoods.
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

proc nearest { members bterm avoid_first_stage } {
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach inst $members {
    if { $avoid_first_stage && [string match *stage1* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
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

# Put a buffer between a scan port and its net, at the port's place inside the core. Signoff wants a
# buffer at every port, and a chain's end flop often drives logic of its own beside scan_out.
proc add_port_buffer { block bterm name } {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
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

  # Order the flops in vertical stripes, snaking along y within each stripe, and give the stripes to the
  # chains from west to east in the order of their scan_in pins
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    set box [[port_net $block "scan_in\[$bit\]"] getBBox]
    lappend bits [list $bit [expr { [$box xMin] + [$box xMax] }]]
  }
  set bits [lmap item [lsort -real -index 1 $bits] { lindex $item 0 }]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set from [expr { $chain * $total / $chain_count }]
    set to [expr { ($chain + 1) * $total / $chain_count - 1 }]
    set stripe [lsort -real -index 1 [lrange $flops $from $to]]
    if { $chain % 2 } {
      set stripe [lreverse $stripe]
    }
    set members [lmap item $stripe { lindex $item 2 }]
    set bit [lindex $bits $chain]

    # Start each chain at the flop nearest its scan_in pin and end it at the one nearest its scan_out pin,
    # so the port paths stay short; a synchronizer's first stage never ends a chain
    set tail [nearest $members [port_net $block "scan_out\[$bit\]"] 1]
    set members [lsearch -all -inline -not -exact $members $tail]
    set head [nearest $members [port_net $block "scan_in\[$bit\]"] 0]
    set members [concat [list $head] [lsearch -all -inline -not -exact $members $head] [list $tail]]

    # Start the chain behind scan_in's port buffer, if the flow has put one there
    set in_port [port_net $block "scan_in\[$bit\]"]
    set previous [$in_port getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $previous
    }
    set loads {}
    foreach iterm [$previous getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"
         && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]
         && [[[[lindex $loads 0] getInst] findITerm Y] getNet] ne "NULL" } {
      set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      set in_buffer [[lindex $loads 0] getInst]
    } else {
      set in_buffer [add_port_buffer $block $in_port "scan_in_buffer_$bit"]
      [$in_buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_buffered_$bit"]
      [$in_buffer findITerm Y] connect $previous
    }

    # Chain the flops
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # End on scan_out through its port buffer
    set out_port [port_net $block "scan_out\[$bit\]"]
    set held [$out_port getNet]
    set sink $out_port
    if { $held ne "NULL" } {
      foreach iterm [$held getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
          set sink [[$iterm getInst] findITerm A]
          set held [$sink getNet]
        }
      }
    }

    # Add the port buffer where the flow has none; the tie cell then stays on the old net
    if { $sink eq $out_port } {
      set buffer [add_port_buffer $block $out_port "scan_out_buffer_$bit"]
      set port_side [odb::dbNet_create $block "scan_out_buffered_$bit"]
      $out_port disconnect
      $out_port connect $port_side
      [$buffer findITerm Y] connect $port_side
      set sink [$buffer findITerm A]
    }
    $sink disconnect
    $sink connect $previous
    if { $held ne "NULL" } {
      set readers 0
      foreach iterm [$held getITerms] {
        if { [$iterm isInputSignal] } { incr readers }
      }
      if { $readers == 0 && [llength [$held getBTerms]] == 0 } {
        foreach iterm [$held getITerms] {
          if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $held
      }
    }

    # Keep both port buffers through the repairs
    $in_buffer setDoNotTouch 1
    [$sink getInst] setDoNotTouch 1
    utl::info FLW 913 "scan_stitch: chain $bit on $clock has [llength $members] flops"
  }
}
