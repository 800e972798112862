# Times in ps, capacitance in fF. Paths count from the project's root.

source /opt/signoff/sdc.tcl

# PERIODS
if {$mode eq "shift"} {
    set period [dict create det_clk 10000 fab_clk 10000 pclk 10000]
} else {
    set period [dict create det_clk 1176 fab_clk 1876 pclk 10000]
}

# CLOCKS
create_clock -name det_clk -period [dict get $period det_clk] [get_ports det_clk]
set_clock_uncertainty -setup 35 [get_clocks det_clk]
set_clock_uncertainty -hold 8 [get_clocks det_clk]

create_clock -name fab_clk -period [dict get $period fab_clk] [get_ports fab_clk]
set_clock_uncertainty -setup 55 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

create_clock -name pclk -period [dict get $period pclk] [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
if {$mode eq "func"} {
    # Functional mode: scan_en is held low, so scan muxes and clock gate test pins stay off
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_en is held high, so every flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY
set_load 4 [all_outputs]
set_load 10 [get_ports {fbus_out_valid fbus_out_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DET_CLK: SAMPLES
set det_outside [at_mean_arrival det_clk]
set sample_inputs [get_ports {smp_valid smp_data0[*] smp_data1[*] smp_sos smp_eos smp_zone[*]}]
set_input_delay {*}$det_outside -max 530 $sample_inputs
set_input_delay {*}$det_outside -min 0 $sample_inputs
set_output_delay {*}$det_outside -max 530 [get_ports smp_ready]
set_output_delay {*}$det_outside -min 0 [get_ports smp_ready]

# DET_CLK: LLRS
set llr_outputs [get_ports {llr_valid llr_main[*] llr_adj[*] llr_sos llr_eos}]
set_output_delay {*}$det_outside -max 590 $llr_outputs
set_output_delay {*}$det_outside -min 0 $llr_outputs
set_input_delay {*}$det_outside -max 590 [get_ports llr_ready]
set_input_delay {*}$det_outside -min 0 [get_ports llr_ready]

# FAB_CLK: FABRIC BUS
set fab_outside [at_mean_arrival fab_clk]
set bus_inputs [get_ports {fbus_in_valid fbus_in_data[*]}]
set bus_outputs [get_ports {fbus_out_valid fbus_out_data[*]}]
set_input_delay {*}$fab_outside -max 1030 $bus_inputs
set_input_delay {*}$fab_outside -min 0 $bus_inputs
set_output_delay {*}$fab_outside -max 1030 $bus_outputs
set_output_delay {*}$fab_outside -min 0 $bus_outputs

# PCLK: APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# A raw reset is asynchronous to its domain and reaches only the first stage of its synchronizers. The input
# delay only anchors the path to its clock, the bound of one domain period replaces the setup check, and the
# synchronizer makes a hold check meaningless.
set_input_delay {*}$det_outside 0 [get_ports det_rst_n]
# det_rst_n: to the first stages on det_clk and pclk
set_max_delay -ignore_clock_latency -from [get_ports det_rst_n] [dict get $period det_clk]
# det_rst_n: asynchronous, no hold check
set_false_path -hold -from [get_ports det_rst_n]

set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# fab_rst_n: to the first synchronizer stage
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] [dict get $period fab_clk]
# fab_rst_n: asynchronous, no hold check
set_false_path -hold -from [get_ports fab_rst_n]

set_input_delay {*}$apb_outside 0 [get_ports presetn]
# presetn: to the first synchronizer stage
set_max_delay -ignore_clock_latency -from [get_ports presetn] [dict get $period pclk]
# presetn: asynchronous, no hold check
set_false_path -hold -from [get_ports presetn]

# CROSSINGS, PCLK AND DET_CLK
# Table and CSR accesses cross by a request/acknowledge handshake, and the address and data stay stable until the
# acknowledge returns through its synchronizer. Only the skew of the held bus matters, so one detector period
# bounds every crossing path and no hold check applies.
# APB side to detector: request, held address and data
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks det_clk] [dict get $period det_clk]
# APB side to detector: no hold check across the handshake
set_false_path -hold -from [get_clocks pclk] -to [get_clocks det_clk]
# Detector to APB side: acknowledge and held read data
set_max_delay -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks pclk] [dict get $period det_clk]
# Detector to APB side: no hold check across the handshake
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks pclk]

# SCAN
# Each chain stays in one clock domain, and its ports get 40% of that clock's period.
source constraints/scan_chains.tcl
set chain_count [llength [get_ports scan_in[*]]]
set chain 0
dict for {clock count} $scan_chains {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [dict get $period $clock]}]
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
        set_input_delay {*}$outside -max $budget [get_ports scan_in\[$chain\]]
        set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$outside -max $budget [get_ports scan_out\[$chain\]]
        set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
    }
}
if {$chain != $chain_count} {
    error "scan_chains.tcl lists $chain chains, and the design has $chain_count"
}

# scan_en gets the budget of the largest domain. It switches only while every clock is stopped, between
# shift and capture, so the flow, which leaves it free, times it into det_clk alone.
set_input_delay {*}$det_outside -max [expr {0.4 * [dict get $period det_clk]}] [get_ports scan_en]
set_input_delay {*}$det_outside -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en into the fab_clk and pclk domains: quasi-static, switched with the clocks stopped
    set_false_path -from [get_ports scan_en] -to [get_clocks {fab_clk pclk}]
}
