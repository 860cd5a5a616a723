# netlists and parasitics of a routed level for its hand-off views
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(VIEW_ODB)
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)

set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd -remove_cells $physical $stem.pg.v

# The extraction drops the router's patches from the database, so it comes after the netlists and
# the database is not written again. ASAP7 has one set of extraction rules, which every corner takes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typ fast} {
  write_spef ${stem}_$corner.spef
}
