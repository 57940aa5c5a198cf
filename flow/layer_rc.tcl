# wire RC of the kit update, written by flow/kit_update.py
if {[info exists ::env(TEABERRY_KIT)]} {
  source $::env(TEABERRY_KIT)/setRC.tcl
} else {
  source [file join [file dirname [info script]] .. build kit setRC.tcl]
}

# M8 and M9 carry only the power grid. The platform leaves them without
# resistance, which stops every IR analysis (PSM-0021), so they take the
# RESOVER values of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Clock nets are routed on M5 to M7, so their estimate takes M5 rather
# than the platform's average clock wire.
set_wire_rc -clock -layer M5
