# Wire estimate of one placed level

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
puts "estimate: $level from $::env(DEF)"

# Read the kit, the SRAMs and the partitions' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro { fakeram_256x128 fakeram_256x64 fakeram7_64x28 } {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  if { ![string match *SRAM* $lib] && ![string match *FAKE* $lib] } {
    read_liberty $lib
  }
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}

# Estimate the wires from the placement and write them as SPEF
read_def $::env(DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# Correct the capacitance unit: the writer gives pF in the header but writes fF values, which a reader would
# take a thousand times too large
set handle [open $::env(SPEF)]
set text [read $handle]
close $handle
if { ![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1 FF} text] } {
  puts "estimate: no capacitance unit line in $::env(SPEF)"
  exit 1
}
set handle [open $::env(SPEF) w]
puts -nonewline $handle $text
close $handle
puts "estimate: wrote $::env(SPEF)"
