# The routed database as sign-off times one mode and corner: its Liberty
# files, its effective constraints and propagated clocks. Sign-off writes the
# effective constraints in these units, and figures read after this are in
# them too.
proc load_routed_view {odb libs sdc} {
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
