# Port buffer of rst_n
# The port buffering passes over rst_n, whose only loads are the two reset pins of its
# synchronizer, and the placement's timing buffer that stood there in earlier builds was removed
# by the repair (run r57). Every port must meet a buffer first, so rst_n gets one beside its pin
# after the repair, kept from later repairs.
set top_block [ord::get_db_block]
set reset_net [$top_block findNet rst_n]
set buffered 0
foreach iterm [$reset_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffered 1
  }
}
if {!$buffered} {
  set pin [lindex [[lindex [$reset_net getBTerms] 0] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set dbu [$top_block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set reset_buffer [insert_buffer -net rst_n -buffer_cell BUFx2_ASAP7_75t_R -location $location \
    -buffer_name rst_n_port -net_name rst_n_port]
  $reset_buffer setDoNotTouch 1
  detailed_placement
  utl::info FLW 943 "Port buffer of rst_n inserted at $location um."
}
