# Layout picture of a placed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw in an offscreen window: the display controls work only there
set ::layout_view [file join [file dirname [file normalize [info script]]] layout_view.tcl]
gui::show "source $::layout_view" false
