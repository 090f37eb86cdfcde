# Bad input of the ECO check: one clock buffer moved, one register on another clock net

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the first leaf buffer of the tree by 10.8 um east
set buffer [$block findInst clkbuf_leaf_0_clk]
if { $buffer eq "NULL" } {
  error "clock_moves: no clkbuf_leaf_0_clk"
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr { $x + round(10.8 * $dbu) }] $y
puts "clock_moves: moved [$buffer getName] by 10.8 um"

# Hang the first register of one leaf net on the next leaf net that clocks registers
proc first_register { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![$master isBlock] && [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if { [string match clknet_leaf_*_clk [$net getName]] && [first_register $net] ne "" } {
    lappend leaves $net
  }
}
if { [llength $leaves] < 2 } {
  error "clock_moves: fewer than two leaf nets clock registers"
}
lassign $leaves from to
set iterm [first_register $from]
$iterm disconnect
$iterm connect $to
puts "clock_moves: [[$iterm getInst] getName] moved from [$from getName] to [$to getName]"
write_db $::env(OUT_ODB)
