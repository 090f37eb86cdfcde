# Dispatch partition, 1200 MHz grade, layout flow

# Read the functional constraints
source [file join [file dirname [file normalize [info script]]] trg_dispatch_1200.func.sdc]

# Free scan_en, so that the chains' shift paths are timed against the core clock and get hold repair.
# Sign-off holds it at 0 or 1 in its own modes.
unset_case_analysis [get_ports scan_en]

# scan_en is a constant in both sign-off modes, so its own paths to the scan enables are never timed
# there. Leave them out here too, or repair spends itself on a functional-speed enable tree.
set_false_path -from [get_ports scan_en]
