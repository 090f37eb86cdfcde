# Abstract of the routed top

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_ODB)
puts "views: abstract of [[ord::get_db_block] getName] from $::env(VIEW_ODB)"

# Write the pins and the blocked layers
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"
