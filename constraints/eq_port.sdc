# Port partition eq_port, in ps and fF
set_units -time ps -capacitance fF

# Mode and corner
# Sign-off names the mode and the corner's role. The flow sets SDC_MODE to flow, which times func
# with scan_en left free, so that shift paths get hold repair, and names a corner
# role (SDC_ROLE) only in a session with one corner.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "eq_port.sdc: unknown mode $sdc_mode"
}
set sdc_role all
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sdc_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SDC_ROLE)]} {
  set sdc_role $::env(SDC_ROLE)
}

# Boundary hold budget by corner
# A spine register may be clocked up to 50 ps from this partition's mean at SS and lose 20 ps more
# to derating of the clock branches outside the partition. A launching register gives at least
# 50 ps of clock-to-output and the top's wiring to the spine at least 10 ps, so at SS inputs may
# change 10 ps ahead of the mean and outputs must hold 60 ps past it. At FF the tree runs about
# 0.6 times as long, but flat timing of release run R1 clocked the sequencer's command register
# 52.2 ps ahead of a north copy's mean, where the earlier budget of 30 ps and 12 ps of derate
# allowed 42 (Sheki-EQ design review, finding C18). The FF budget takes 45 ps and 12 ps of derate,
# against 26 ps of clock-to-output and 6 ps of wire, so inputs may change 45 + 12 - 26 - 6 = 25 ps
# ahead of the mean and outputs must hold 45 + 12 - 6 = 51 ps past it (at SS 50 + 20 - 50 - 10 =
# 10 ps and 50 + 20 - 10 = 60 ps).
# Pin latency contract: the top's tree reaches the partition clock pin 187 ps after the die's clock
# port at SS and 127 ps at FF, each copy within 10 ps of it. The figures are the middle of what the
# routed top of release run R1 delivered to its four copies (183.0 to 190.8 ps at SS, 122.5 to
# 130.9 ps at FF, in flat timing on extracted parasitics). The earlier 172 and 118 ps were the
# middle of run T5's routed top; the tree has changed since, and the top's balance step judges the
# pins on placement estimates, which read them 19 to 27 ps early (findings C16 and C17). The
# budgets count from the partition's own registers, so the figure moves every arrival alike and
# no slack inside the partition.
set boundary {
  slow {latency 187 input_min -10 output_min -60}
  fast {latency 127 input_min -25 output_min -51}
}
dict set boundary typical [dict get $boundary slow]
if {$sdc_role eq "all"} {
  # The flow's sessions with both corners take the SS figures, which its hold margin covers. The
  # FF figures are judged where one corner is loaded: in the partition's routed ECO and in
  # sign-off. Partition-alone STA at FF of release run R1's netlist with these
  # figures read +5.1 ps on sp_cmd_* and +14.1 ps on rst_n (+20.1 and +29.1 ps with the earlier
  # 10 ps).
  dict set boundary all [dict get $boundary slow]
}
if {![dict exists $boundary $sdc_role]} {
  error "eq_port.sdc: unknown corner role $sdc_role"
}
set corner_budget [dict get $boundary $sdc_role]

# Clock
set period [dict get {func 1000 shift 10000 flow 1000} $sdc_mode]
create_clock -name clk -period $period [get_ports clk]
if {$sdc_mode eq "shift"} {
  set_clock_uncertainty -setup 80 [get_clocks clk]
} else {
  set_clock_uncertainty -setup 30 [get_clocks clk]
}
set_clock_uncertainty -hold 10 [get_clocks clk]

# The pin latency contract, as source latency
set_clock_latency -source [dict get $corner_budget latency] [get_clocks clk]

# Test pins
if {$sdc_mode eq "func"} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have only a typical view, so they take 10% both ways, and their setup and hold
# checks grow by 10%, since a shrunk hold check would be optimistic.
set memories [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# Drivers and loads
# Timing views are written without a driver on the clock pin, or every arc of the view would
# carry the driver's delay.
set driven [all_inputs]
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# Fanout limit for the flow's repair only. Run P5's repair left one placement buffer with 107 loads
# whose routed net broke the slew limit; with at most 32 loads a net, repair_design splits such
# nets before routing. Sign-off's modes judge slew and capacitance, not fanout.
if {$sdc_mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_in [get_ports {rx_bin_tvalid rx_bin_tdata* rx_bin_tlast rx_est_tvalid rx_est_tdata* rx_est_tlast}]
set stream_out [get_ports {rx_bin_tready rx_est_tready}]
set spine_in [get_ports {rst_n sp_cmd_*}]
set spine_out [get_ports {sp_side_* sp_set_* sp_term_valid sp_m_* sp_g_* sp_count_*}]
set test_in [get_ports {scan_in*}]
set test_out [get_ports {scan_out*}]
if {$sdc_mode eq "flow"} {
  set test_in [get_ports {scan_in* scan_en}]
}

if {$sdc_mode eq "shift"} {
  set shift_budget [expr {$period * 40 / 100}]
  set stream_in_max $shift_budget
  set stream_out_max $shift_budget
  set spine_in_max $shift_budget
  set spine_out_max $shift_budget
  set test_in_max $shift_budget
  set test_out_max $shift_budget
} else {
  set stream_in_max 500
  set stream_out_max 600
  set spine_in_max 450
  set spine_out_max 450
  set test_in_max 450
  set test_out_max 450
}

# Streams
set_input_delay {*}$outside -max $stream_in_max $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $stream_out_max $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Spine interface
set_input_delay {*}$outside -max $spine_in_max $spine_in
set_input_delay {*}$outside -min [dict get $corner_budget input_min] $spine_in
set_output_delay {*}$outside -max $spine_out_max $spine_out
set_output_delay {*}$outside -min [dict get $corner_budget output_min] $spine_out

# Scan
set_input_delay {*}$outside -max $test_in_max $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_out_max $test_out
set_output_delay {*}$outside -min 0 $test_out

# Raw reset pin
# rst_pin_n is the chip's asynchronous reset pin. It pulls both tready outputs low through one gate
# from the moment it falls, so the path is bounded to the outputs' budget plus 200 ps for the gate
# and the wire across the partition, and has no hold check, since the pin has no clock.
set_max_delay -ignore_clock_latency [expr {$stream_out_max + 200}] -from [get_ports rst_pin_n] -to $stream_out
# The raw pin has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_pin_n]
