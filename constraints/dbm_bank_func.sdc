# Deming-BM bank partition, functional mode (ps, fF)
# One set of budgets for all four placements (Design Specification, Bank port budgets).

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
# least 25 ps, so that is the earliest an input can change. The latest ends are the top's figures
# at the worst of the four placements with 15 ps or more for the spread of the banks' clock pins.
set earliest 25

# write buses and link writes
# The top's steering registers, or for banks 2 and 3 its write stage, reach the bank over up to
# about 300 um of the north strip.
set write_in [get_ports {wr0_data* wr1_data* wr0_index* wr1_index* wr0_tag* wr1_tag*}]
set_input_delay {*}$core -max 645 $write_in
set_input_delay {*}$core -min $earliest $write_in
set link_in [get_ports {lk0_index* lk1_index* lk0_link* lk1_link* lk0_tag* lk1_tag*}]
set_input_delay {*}$core -max 630 $link_in
set_input_delay {*}$core -min $earliest $link_in

# write and link-write enables
# The enables open the write buffer's clock gates, which sit ahead of the bank's tree, so they
# need an earlier window than the data.
set write_enable [get_ports {wr0_en wr1_en}]
set_input_delay {*}$core -max 420 $write_enable
set_input_delay {*}$core -min $earliest $write_enable
set link_enable [get_ports {lk0_en lk1_en}]
set_input_delay {*}$core -max 450 $link_enable
set_input_delay {*}$core -min $earliest $link_enable

# read commands
# The issue registers sit in the north strip above the bank's command pins, and the
# command goes unregistered to the SRAM and link store address pins.
# The issue register's clock came up to 8 ps early against the bank's mean at FF (bank 2, run
# r49), so these may change from the mean on: the bank pads its own paths to the SRAMs, which
# have over 370 ps to spare at SS.
set read_in [get_ports {rd_en rd_link_en rd_index* rd_free rd_rewrite}]
set_input_delay {*}$core -max 350 $read_in
set_input_delay {*}$core -min 0 $read_in

# reset and static configuration
set control_in [get_ports {rst_n cfg_trim_dscp*}]
set_input_delay {*}$core -max 300 $control_in
set_input_delay {*}$core -min $earliest $control_in

# link return
# The returned link feeds the top's issue choice in the same cycle.
set_output_delay {*}$core -max 650 [get_ports {rd_link[*]}]
set_output_delay {*}$core -min 0 [get_ports {rd_link[*]}]

# read data
# The pre-mux of the bank's half and the egress register over its pin, up to the other half.
set_output_delay {*}$core -max 655 [get_ports rd_data*]
set_output_delay {*}$core -min 0 [get_ports rd_data*]

# status to the top
# Steering at the west end uses it in the same cycle. The top's side of an allocation index's hold
# check came 1.4 ps short of the bank's mean clock at bank 2 (release r47), so the window allows
# 10 ps.
set status_out [get_ports {wr_done* wb_free* rd_block lk_done* alloc_*}]
set_output_delay {*}$core -max 630 $status_out
set_output_delay {*}$core -min -10 $status_out

# scan ports, idle in this mode
# The top links the banks' chains over 100 to 200 um.
set_input_delay {*}$core -max 600 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
