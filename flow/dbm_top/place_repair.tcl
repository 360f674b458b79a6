# Placement repair of the top, with the platform's barred cells kept out
# The detailed placement stage sets no dont-use list, so its repair took the weak HB1xp67 for
# about 1,700 repeaters, and their routed nets later broke the slew limit.
source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] .. place_repair.tcl]
