source /opt/signoff/sdc.tcl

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

if {$vireo_mode in {shift capture}} {

    # TESTER PORTS
    # The tester drives and strobes every data pin against the clk edge at
    # its pin, at fixed times that hold at every corner. It drives inputs
    # from 1.5 to 3.5 ns after the edge: the insertion delay of the clk tree
    # (about 1.6 ns fast, 3.2 ns slow) then covers hold, and the vector
    # inputs' own hold cells (set by their vec_clk budget) still fit the next
    # core period at the slow corner. It strobes outputs from 2.2 to 3.2 ns
    # after the edge that follows the launch: an output pad at 10 pF and the
    # tree take about 10 ns at the slow corner and about 4 ns at the fast one.
    set test_inputs [get_ports {vec_valid vec_data[*] spi_cs_n spi_mosi}]
    set_input_delay -clock clk -max 3.5 $test_inputs
    set_input_delay -clock clk -min 1.5 $test_inputs
    # The forwarded clocks are plain outputs of their toggle flops here.
    set test_outputs [get_ports {vec_ready spi_miso head_clk laser_clk head_frame head_data[*] laser_fire laser_delay[*]}]
    set_output_delay -clock clk -max -2.2 $test_outputs
    set_output_delay -clock clk -min -3.2 $test_outputs
}
