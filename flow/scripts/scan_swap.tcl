# Scan flop swap

# Swap every DFFHQNx<n> for the SDFHx<n> of the same threshold voltage.
# Both have only QN, so the data polarity stays; SI is tied to the flop's own QN until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "scan_swap: the level has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "scan_swap: no scan twin for $master_name"
  }

  # Note the nets of the plain flop, then replace it under the same name
  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin { D CLK QN } {
    set net [dict get $nets $pin]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set own_output [dict get $nets QN]
  if { $own_output eq "NULL" } {
    set own_output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $own_output
  }
  [$scan_inst findITerm SI] connect $own_output
  incr swapped
}

# Report what is left unscanned
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { [$master isSequential] && ![string match SDFH* [$master getName]] } {
    incr plain
    utl::warn FLW 903 "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
utl::info FLW 904 "scan_swap: $swapped flops swapped to scan flops, $plain sequential cells left plain"
