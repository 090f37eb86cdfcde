# Dump of a level's database for the ECO check

read_db $::env(CHECK_ECO_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_ECO_OUT) w]
puts $out "level\t[$block getName]\t[$block getDbUnitsPerMicron]"

# Every instance with its master, place and kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind block
  } elseif { [regexp {^(FILLER|DECAP)} $name] } {
    set kind fill
  } elseif { [regexp {^TAPCELL} $name] } {
    set kind tap
  } elseif { [$master isSequential] } {
    set kind register
  } else {
    set kind logic
  }
  lassign [$inst getLocation] x y
  puts $out "inst\t[$inst getName]\t$name\t$kind\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
}

# Walk the clock network from each clock port through buffers, inverters and clock gates to its sinks
set seen {}
foreach port [split $::env(CHECK_ECO_CLOCKS) " "] {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    puts $out "missing_clock\t$port"
    continue
  }
  set queue [list [$bterm getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    puts $out "clock_net\t[$net getName]\t$port"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$master isBlock] && [regexp {^(BUF|INV|ICG|CKINV)} [$master getName]] } {
        puts $out "clock_cell\t[$inst getName]\t[$net getName]"
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        puts $out "sink\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
      }
    }
  }
}

# The clock pin of every register, wherever its net leads
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in { CLK clk } } {
      set net [$iterm getNet]
      puts $out "register_clock\t[$inst getName]\t[expr { $net eq "NULL" ? "-" : [$net getName] }]"
    }
  }
}
puts $out "end"
close $out
