# Deming-BM bank partition, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dbm_common.sdc]
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

# every input and output but the clock
# Chains and functional ports alike get a fifth of the shift period on the outside. Every input
# comes from a register of the top, whose clock-to-output at the fast corner is at least 25 ps.
set inputs [get_ports -filter "direction == input && name != clk" *]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 25 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
