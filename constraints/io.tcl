# PORT LOADS AND DRIVERS
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

if {$vireo_mode in {func mbist flow}} {

    # VECTOR PORT
    # The host's budgets hold at the pins, so they count from the clock pin
    # and the insertion delay of the vec_clk tree falls in the window.
    set vector_inputs [get_ports {vec_valid vec_data[*]}]
    set_input_delay -clock vec_clk -max 9.0 $vector_inputs
    set_input_delay -clock vec_clk -min 0.0 $vector_inputs
    set_output_delay -clock vec_clk -max 9.0 [get_ports vec_ready]
    set_output_delay -clock vec_clk -min 0.0 [get_ports vec_ready]

    # SCAN-IN PADS
    # vec_data reaches clk, clk_half and spi_sclk registers only at the scan
    # data pins of the chain heads, which scan_en low leaves unselected here.
    # The shift and capture modes time those pins against clk; here they are
    # bounded by one vec_clk period and have no hold check.
    set scan_heads [get_clocks {clk clk_half spi_sclk}]
    set_max_delay -ignore_clock_latency 20.0 -from [get_ports {vec_data[*]}] -to $scan_heads
    set_false_path -hold -from [get_ports {vec_data[*]}] -to $scan_heads

    # SPI
    set spi_inputs [get_ports {spi_cs_n spi_mosi}]
    set_input_delay -clock spi_sclk -max 18.0 $spi_inputs
    set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
    set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # HEAD LINK
    # Budgets count from the forwarded clock at its pin, not from the tree.
    set head_outputs [get_ports {head_frame head_data[*]}]
    set_output_delay -clock head_clk -max 7.5 $head_outputs
    set_output_delay -clock head_clk -min 0.0 $head_outputs

    # LASER
    set laser_outputs [get_ports {laser_fire laser_delay[*]}]
    set_output_delay -clock laser_clk -max 7.5 $laser_outputs
    set_output_delay -clock laser_clk -min 0.0 $laser_outputs
}

if {$vireo_mode eq "shift"} {

    # SCAN PORTS
    # The tester drives each scan-in and strobes each scan-out once per shift
    # period, timed from the clk edge at its pin on which the chain's group
    # shifts. Scan-in changes from 5 to 15 ns after that edge, and scan-out is
    # strobed from 20 to 25 ns after it: outputs leave about 12.7 ns after the
    # edge at the slow corner and 3.1 ns after it at the fast one.
    foreach chain {0 1 2 3 4 5 6 7} {
        set group [expr {$chain / 2}]
        set scan_out [expr {$chain < 4 ? "head_data\[$chain\]" : "laser_delay\[[expr {$chain - 4}]\]"}]
        set_input_delay -clock shift_clk$group -max 15.0 [get_ports vec_data\[$chain\]]
        set_input_delay -clock shift_clk$group -min 5.0 [get_ports vec_data\[$chain\]]
        set_output_delay -clock shift_clk$group -max 13.333 [get_ports $scan_out]
        set_output_delay -clock shift_clk$group -min 8.333 [get_ports $scan_out]
        # A scan-in reaches flops of the other groups only at their functional
        # data pins, which scan_en leaves unselected through the whole shift.
        set other_groups [lsearch -all -inline -not -exact {0 1 2 3} $group]
        set_false_path -from [get_ports vec_data\[$chain\]] -to [get_clocks [lmap other $other_groups {string cat shift_clk $other}]]
    }

    # OTHER PINS
    # The other data inputs keep the clk window of capture, and the tester
    # holds them for the whole shift. The other outputs carry chain contents
    # through functional logic, which the tester does not compare in shift.
    set held_inputs [get_ports {vec_valid vec_data[8] vec_data[9] vec_data[10] vec_data[11] vec_data[12] vec_data[13] vec_data[14] vec_data[15] spi_cs_n spi_mosi}]
    set_input_delay -clock clk -max 3.5 $held_inputs
    set_input_delay -clock clk -min 1.5 $held_inputs
    set unstrobed [get_ports {vec_ready spi_miso head_clk laser_clk head_frame laser_fire laser_delay[4] laser_delay[5] laser_delay[6]}]
    set_output_delay -clock clk -max -2.2 $unstrobed
    set_output_delay -clock clk -min -3.2 $unstrobed
    set_false_path -to $unstrobed
}

if {$vireo_mode eq "capture"} {

    # TESTER PORTS
    # The tester stops clk after the last shift pulse. It changes the inputs
    # only while clk is stopped, from 1.5 to 3.5 ns after the end of the
    # first stopped period, and holds them through the capture pulses. It
    # strobes the outputs in the same stop, from 2.2 to 3.2 ns after the end
    # of the fourth stopped period, and gives the first capture pulse at least
    # one period after the strobe. Paths from the inputs and to the outputs
    # therefore have four periods for setup, and their hold is checked
    # against the pulse one period ahead of the stopped edge they count from.
    set test_inputs [get_ports {vec_valid vec_data[*] spi_cs_n spi_mosi}]
    set_input_delay -clock clk -max 3.5 $test_inputs
    set_input_delay -clock clk -min 1.5 $test_inputs
    set_multicycle_path -setup 4 -from $test_inputs
    set_multicycle_path -hold 4 -from $test_inputs
    set test_outputs [get_ports {vec_ready spi_miso head_clk laser_clk head_frame head_data[*] laser_fire laser_delay[*]}]
    set_output_delay -clock clk -max -2.2 $test_outputs
    set_output_delay -clock clk -min -3.2 $test_outputs
    set_multicycle_path -setup 4 -to $test_outputs
    set_multicycle_path -hold 4 -to $test_outputs
}
