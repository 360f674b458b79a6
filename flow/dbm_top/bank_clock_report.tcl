# The top's bank clock pins and timing by bank at one corner, on a routed top and its SPEF
#   BANK_CLOCK_LIBS  the corner's Liberty files, the bank's view among them
#   BANK_CLOCK_DB    BANK_CLOCK_SDC  BANK_CLOCK_SPEF  the routed top
source [file join [file dirname [info script]] bank_clock_figures.tcl]

load_routed_top $::env(BANK_CLOCK_LIBS) $::env(BANK_CLOCK_DB) $::env(BANK_CLOCK_SDC)
read_spef $::env(BANK_CLOCK_SPEF)

puts "bank clocks: pins [format_arrivals [bank_clock_pins]] ps"
puts [bank_path_figures max]
puts [bank_path_figures min]
