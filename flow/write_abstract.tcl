# Abstract of a partition for the level above: its LEF, or its timing view at one corner
# A session holds one corner only, because with several loaded every view takes the slow
# corner's clock-to-output. The view is written from the constraints without their driving
# cell, which it would otherwise count into every arc, and behind a built tree with the tree's
# delays in it. A routed partition is timed on its extracted parasitics.

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

if {$::env(ABSTRACT_LEF) != ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

set ::dbm_for_views 1
set ::clock_tree_built $::env(ABSTRACT_CLOCK_TREE)
read_sdc $::env(ABSTRACT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# A model holds each input's wire as a lumped capacitance at its pin, so the driver outside is
# timed into all of it at once and the edge reaches the pin later than in the layout, by up to the
# wire's own delay. The input ports' own nets are therefore left out of every early path, which
# moves the clock of an input's setup check and the data of its hold check earlier by that delay.
# The bank's views take this too: with the wires in, its write-bus and read-command arcs were 0.7
# and 0.8 ps more optimistic than flat timing at SS (run r48). ABSTRACT_CAUTIOUS_INPUTS=0 leaves
# the wires in.
if {![info exists ::env(ABSTRACT_CAUTIOUS_INPUTS)] || $::env(ABSTRACT_CAUTIOUS_INPUTS)} {
  set_timing_derate -early -net_delay 0.0 [get_nets -of_objects [all_inputs]]
}

if {$::env(ABSTRACT_SPEF) != ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(ABSTRACT_NAME) -cell_name $::env(ABSTRACT_CELL) \
  $::env(ABSTRACT_LIB)
