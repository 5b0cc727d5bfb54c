# Hand-off views of the routed bde in one session of one corner and mode
# (openroad -exit scripts/views.tcl, with VIEWS_ODB, VIEWS_CORNER, VIEWS_MODE, VIEWS_LIBS, VIEWS_RULES, VIEWS_OUT and
# VIEWS_WRITE, a list of spef, lib, sdc and lef)

foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set write $::env(VIEWS_WRITE)

# parasitics
if {"spef" in $write} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $out/bde_$corner.spef
}
read_spef $out/bde_$corner.spef

# A timing model counts the driving cell of the clock port into every arc, so the Liberty is written from the SDC
# without its driving cells. The SDC view keeps them.
if {"lib" in $write} {
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_sdc flow/constraints/bde_$mode.sdc

if {"lib" in $write} {
  write_timing_model -library_name bde_$corner -cell_name bde $out/bde_$corner.lib
}
if {"sdc" in $write} {
  write_sdc -no_timestamp $out/bde_$mode.sdc
}
if {"lef" in $write} {
  write_abstract_lef -bloat_occupied_layers $out/bde.lef
}
