set vireo_mode flow
source constraints/clocks.tcl
source constraints/io.tcl

# TEST PINS
# test_mode is set once for a test, and scan_en changes only between shift
# and capture, at least one shift period (33.333 ns) ahead of the next clock
# pulse. Both are bounded by that period and have no hold check, so that
# their nets are buffered and the scan paths behind them get repaired. Every
# mode at sign-off holds both by case analysis.
# The flow's only port budget against the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set test_pins [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival clk] 0.0 $test_pins
set_max_delay 33.333 -from $test_pins
set_false_path -hold -from $test_pins

# TEST CLOCK MUXES
# The flow times the vector and SPI domains on their own clocks only, so that
# clk paths are not paired with their port budgets through the muxes. Their
# test clocking is timed by the shift and capture modes at sign-off.
set_case_analysis 0 [get_pins {u_core/u_clk_rst/u_vec_clk_mux/u_mux/S u_core/u_clk_rst/u_spi_clk_mux/u_mux/S}]

# SCAN-OUT PADS
# Only the chains' last flops reach head_data[3:0] and laser_delay[3:0] from
# clk registers, and only with test_mode high, where the shift mode times
# them against the group clocks and the capture mode against clk. The
# functional data come from clk_half.
set_false_path -from [get_clocks clk] -to [get_ports {head_data[*] laser_delay[0] laser_delay[1] laser_delay[2] laser_delay[3]}]

# FORWARDED-CLOCK OUTPUT HOLD
# With both corners loaded the forwarded clocks' latency mixes the corners,
# and the flow's hold repair put 1.8 ns of delay cells ahead of head_frame
# that the single-corner analysis does not call for (run 07). Those cells
# cost the test modes their output timing. Hold at these pins is judged one
# corner at a time after routing.
set_false_path -hold -to [get_ports {head_frame head_data[*] laser_fire laser_delay[*]}]

source constraints/crossings.tcl
