source [file join [file dirname [info script]] ../lib/clock.tcl]

# The platform's clock wire estimate is 51 mohm/um, while the tree runs on
# M5 at 19, which the tree builder would otherwise buffer for.
set_wire_rc -clock -layer M5

::clock_tree::detach_macro_clocks
::clock_tree::note_gates
