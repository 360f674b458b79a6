# Deming-BM top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] dbm_common.sdc]
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains
# Chains 0 to 7 shift on clk through the four banks, chain 8 on hclk.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 2000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# functional ports
# They keep the functional mode's budgets scaled to the shift clock, so nothing is left
# unconstrained while the chains shift.
set core_in [get_ports {ig0_valid ig0_data* ig0_meta* ig1_valid ig1_data* ig1_meta* sch0_deq_valid sch0_deq_qid* sch1_deq_valid sch1_deq_qid* pfc_pause0* pfc_pause1*}]
set core_out [get_ports {ig0_credit ig1_credit eg0_* eg1_* sch0_deq_ready sch0_deq_empty sch1_deq_ready sch1_deq_empty sch_qstat_nonempty* pfc_xoff0* pfc_xoff1*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 2000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 2000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# resets
# Both resets are asynchronous pins that only reset synchronizers take, so they keep a
# one-period bound and no hold check.
set reset_in [get_ports {rst_n hresetn}]
set_max_delay 833 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# clock crossing
# The AHB request and acknowledge cross through two-flop synchronizers and their data is held
# stable while they cross, so each direction keeps a one-period bound and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
