# One mode's constraints as sign-off reads them, written out on the routed database, where the
# port delays take their reference pins from the built tree.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# The flow's variable leaves scan_en and test_mode free, which no mode of sign-off does.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
