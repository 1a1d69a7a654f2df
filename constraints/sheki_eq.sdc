# Sheki-EQ top level, in ps and fF
set_units -time ps -capacitance fF

# Mode
# Sign-off names the mode. The flow sets SDC_MODE to flow, which times func with scan_en and
# test_mode left free, so that shift paths get hold repair.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "sheki_eq.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
  set_clock_uncertainty -setup 80 [get_clocks {clk hclk}]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -setup 80 [get_clocks hclk]
}
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Test pins
if {$sdc_mode eq "func"} {
  # Functional mode holds the scan enable and test mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds the scan enable and test mode high.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The filter table has only a typical view, so it takes 10% both ways, and its setup and hold
# checks grow by 10%, since a shrunk hold check would be optimistic.
set table [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $table
set_timing_derate -late 1.10 -cell_delay $table
set_timing_derate -early 1.10 -cell_check $table
set_timing_derate -late 1.10 -cell_check $table

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

set stream_in [get_ports {rx*_tvalid rx*_tdata* rx*_tlast}]
set stream_out [get_ports {rx*_tready}]
set idft_out [get_ports {idft_*}]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hrdata* hresp}]

# The top's own chain 19 holds the hclk flops, and every other chain core flops.
set core_bits {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_bits $bit
}
set core_test_in [get_ports [lmap bit $core_bits {format {scan_in[%d]} $bit}]]
set core_test_out [get_ports [lmap bit $core_bits {format {scan_out[%d]} $bit}]]
set fabric_test_in [get_ports {scan_in[19]}]
set fabric_test_out [get_ports {scan_out[19]}]
if {$sdc_mode eq "flow"} {
  set core_test_in [get_ports [concat [lmap bit $core_bits {format {scan_in[%d]} $bit}] scan_en test_mode]]
}

if {$sdc_mode eq "shift"} {
  set core_in_max 4000
  set core_out_max 4000
  set ahb_in_max 4000
  set ahb_out_max 4000
  set stream_in_max $core_in_max
  set stream_out_max $core_out_max
  set idft_out_max $core_out_max
} else {
  set core_in_max 450
  set core_out_max 550
  set ahb_in_max 1000
  set ahb_out_max 1000
  set stream_in_max 450
  set stream_out_max 550
  set idft_out_max 550
}

# Receive streams
set_input_delay {*}$core_outside -max $stream_in_max $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max $stream_out_max $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# IDFT output
set_output_delay {*}$core_outside -max $idft_out_max $idft_out
set_output_delay {*}$core_outside -min 0 $idft_out

# AHB-Lite, with hresetn released synchronously to hclk
set_input_delay {*}$fabric_outside -max $ahb_in_max $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max $ahb_out_max $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# Scan
set_input_delay {*}$core_outside -max $core_in_max $core_test_in
set_input_delay {*}$core_outside -min 0 $core_test_in
set_output_delay {*}$core_outside -max $core_out_max $core_test_out
set_output_delay {*}$core_outside -min 0 $core_test_out
set_input_delay {*}$fabric_outside -max $ahb_in_max $fabric_test_in
set_input_delay {*}$fabric_outside -min 0 $fabric_test_in
set_output_delay {*}$fabric_outside -max $ahb_out_max $fabric_test_out
set_output_delay {*}$fabric_outside -min 0 $fabric_test_out

# Test controls in the flow
# scan_en and test_mode hold one value in each sign-off mode (case analysis above). The flow
# leaves them free only so that the scan-in paths are timed and get hold repair, so their own
# fan-out has no path in the flow's mode.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Core reset pin
# rst_n is asynchronous. It reaches the core reset synchronizer, and its bypass in test mode,
# within one core period, and it has no hold check, since it has no clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The raw pin has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# rst_n also pulls every tready and idft_tvalid low through a gate from the moment it falls, so
# that path is bounded to the outputs' budget plus 400 ps for the gates and the wires across the
# die.
set_max_delay -ignore_clock_latency [expr {$stream_out_max + 400}] -from [get_ports rst_n] \
  -to [get_ports {rx*_tready idft_tvalid}]

# Clock crossings
# clk and hclk are asynchronous. Their crossings are a four-phase request and acknowledge
# handshake and two-flop status synchronizers, so each path is bounded to one core period,
# which keeps held data settled before its synchronized request is seen, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side to the core side.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# The crossings have no hold check, core to fabric.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The crossings have no hold check, fabric to core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
