# Parasitics of a routed database at each corner, written as CORNER.spef

read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(ECO_EXTRACT_CORNERS) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_EXTRACT_OUT)/$corner.spef
}
