# Deming-BM bank partition, functional mode (ps, fF)
# One set of budgets for all four placements, taken at the far bank (bank 3).

# clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held low while the bank runs its function.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dbm_common.sdc]
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

# Every input comes from a register of the top, whose clock-to-output at the fast corner is at
# least 25 ps, so that is the earliest an input can change.
set earliest 25

# write buses and link writes
# The top's steering registers, or for banks 2 and 3 its write stage, reach the bank over at most
# about 300 um of the north strip, which takes 350 ps of the period before the bank's capture.
set write_in [get_ports {wr0_* wr1_* lk0_* lk1_*}]
set_input_delay {*}$core -max 350 $write_in
set_input_delay {*}$core -min $earliest $write_in

# read commands
# The issue registers sit in the north strip above the bank's command pins, and the
# command goes unregistered to the SRAM and link store address pins.
set read_in [get_ports {rd_en rd_link_en rd_index* rd_free rd_rewrite}]
set_input_delay {*}$core -max 300 $read_in
set_input_delay {*}$core -min $earliest $read_in

# reset and static configuration
set control_in [get_ports {rst_n cfg_trim_dscp*}]
set_input_delay {*}$core -max 300 $control_in
set_input_delay {*}$core -min $earliest $control_in

# link return
# The returned link feeds the top's issue choice in the same cycle, which needs 550 ps.
set_output_delay {*}$core -max 550 [get_ports {rd_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {rd_link[*]}]

# read data
# The egress mux and register in the south strip need 450 ps.
set_output_delay {*}$core -max 450 [get_ports rd_data*]
set_output_delay {*}$core -min 0 [get_ports rd_data*]

# status to the top
set status_out [get_ports {wr_done* wb_free* rd_block lk_done* alloc_*}]
set_output_delay {*}$core -max 500 $status_out
set_output_delay {*}$core -min 0 $status_out

# scan ports, idle in this mode
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
