# TREE
# Port budgets count from the registers' mean clock arrival once the tree
# exists. The flow sets clock_tree_built itself; a sign-off session reads a
# database that already holds the tree builder's buffers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
}

# CORE CLOCK
create_clock -name clk -period 8.333 [get_ports clk]

if {$vireo_mode in {func mbist flow}} {

    # FORWARDED CLOCKS
    # Toggle flops on clk drive both pads. The board samples head and laser
    # data against these clocks at the pins.
    create_generated_clock -name head_clk -source [get_ports clk] -divide_by 2 [get_ports head_clk]
    create_generated_clock -name laser_clk -source [get_ports clk] -divide_by 2 [get_ports laser_clk]

    # HALF-RATE CLOCK
    # The half-rate gate passes every other clk pulse, so clk_half rises with
    # head_clk and is high for half a core period.
    create_generated_clock -name clk_half -source [get_ports clk] -edges {1 2 5} \
        [get_pins u_core/u_clk_rst/u_gate_half/u_icg/GCLK]

    # VECTOR PORT CLOCK
    create_clock -name vec_clk -period 20.0 [get_ports vec_clk]

    # SPI CLOCK
    # Runs only during transfers, at 25 MHz at most.
    create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
}

if {$vireo_mode eq "shift"} {

    # SHIFT CLOCKS
    # In shift mode group root gate k opens at every fourth clk edge, one
    # core period after gate k-1, so each group shifts at 30 MHz.
    foreach group {0 1 2 3} {
        set rise [expr {2 * $group + 1}]
        create_generated_clock -name shift_clk$group -source [get_ports clk] \
            -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] \
            [get_pins u_core/u_clk_rst/u_gate_g$group/u_icg/GCLK]
    }
}

# PROPAGATED CLOCKS
# Once the tree exists every clock is propagated. The port budgets that count
# from the mean arrival set this too, but the functional modes no longer use
# them, and a session that read only func.sdc timed ideal clocks.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
