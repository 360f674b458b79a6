# A top module around the top's Liberty model, with each port wired to a port of its own, read and
# linked in place of the layout: write_model_context FILE NAMES DECLARATIONS
proc write_model_context {file names declarations} {
  set out [open $file w]
  puts $out "module dbm_top_context ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  dbm_top u_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $file
  link_design dbm_top_context
}
