# Early abstract of a placed partition for the level above: LEF and a slow-corner timing view
# The view is written from the constraints without their driving cell, which it would otherwise
# count into every arc.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
set ::dbm_for_views 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
write_timing_model -library_name $::env(ABSTRACT_NAME)_slow $::env(ABSTRACT_LIB)
