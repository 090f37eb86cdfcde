# Clock tree preparation of the 1200 MHz grade

# Swap the clock gates from RVT to their LVT twins, with the same footprint, so that every cell of the tree
# has one Vt. An RVT gate slows more from FF to SS than the LVT buffers around it, and the gated branches
# then arrive after the free ones at SS and before them at FF, which squeezes port paths at both corners.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(ICG.*_ASAP7_75t)_R$} $name -> stem] } {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_L]
    incr swapped
  }
}
utl::info FLW 920 "grade_cts_prepare: $swapped clock gates swapped to LVT"

source $::env(FLOW_ROOT)/scripts/cts_prepare.tcl
