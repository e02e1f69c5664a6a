`timescale 1ns/1ps

module scan_protocol_tb;

// PINS
reg        clk = 1'b0;
reg        rst_n;               // falls at 5 ns, since an initial low value raises no reset event
reg        test_mode = 1'b1;
reg        scan_en = 1'b1;
reg        vec_clk = 1'b0;
reg        vec_valid = 1'b0;
reg [15:0] vec_data = 16'h0000;
reg        spi_sclk = 1'b0;
reg        spi_cs_n = 1'b0;     // high would hold the SPI transfer flops in reset
reg        spi_mosi = 1'b0;

wire       vec_ready;
wire       spi_miso;
wire       head_clk;
wire       head_frame;
wire [3:0] head_data;
wire       laser_clk;
wire       laser_fire;
wire [6:0] laser_delay;

vireo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .vec_clk     (vec_clk),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .vec_ready   (vec_ready),
    .spi_miso    (spi_miso),
    .head_clk    (head_clk),
    .head_frame  (head_frame),
    .head_data   (head_data),
    .laser_clk   (laser_clk),
    .laser_fire  (laser_fire),
    .laser_delay (laser_delay)
);

wire [7:0] scan_out = {laser_delay[3:0], head_data};

// TESTER
localparam real    PERIOD         = 8.333;
localparam real    HIGH           = 4.166;
localparam real    SCAN_IN_DELAY  = 10.0;   // after the group's pulse
localparam real    SCAN_OUT_DELAY = 22.5;   // after the group's pulse
localparam real    INPUT_DELAY    = 2.5;    // after the end of a stopped period
localparam real    STROBE_DELAY   = 2.7;    // after the end of the last stopped period
localparam integer CAPTURE_STOPS  = 5;      // ahead of the first capture pulse
localparam integer REFILL_STOPS   = 3;      // after the last capture pulse, ahead of the next inputs
localparam integer SHIFT_STOPS    = 7;      // after the last capture pulse, ahead of the next shift

reg [3:0] shift_strobe = 4'b0000;
reg       capture_strobe = 1'b0;
wire [31:0] protocol_failures;

capture_protocol monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .shift_strobe   (shift_strobe),
    .capture_strobe (capture_strobe),
    .failures       (protocol_failures)
);

// CHAINS
// Both includes are written by tb/scan_protocol.py, for the netlist or for
// the RTL. The second holds the positions kept at reset, the SRAM fill and
// read_chains, and for the RTL load_chains and chain_last.
`include "scan_protocol_chains.vh"

integer           fill_state;
reg [LONGEST-1:0] stream [0:7];
reg [LONGEST-1:0] captured [0:7];
reg [18:0]        capture_inputs;
reg [16:0]        strobed;
reg [16:0]        expected;

`include "scan_protocol_tasks.vh"

`ifdef PROTOCOL_RTL
wire [16:0] outputs = {vec_ready, spi_miso, head_clk, head_frame, chain_last[3:0], laser_clk, laser_fire,
                       laser_delay[6:4], chain_last[7:4]};
`else
wire [16:0] outputs = {vec_ready, spi_miso, head_clk, head_frame, head_data, laser_clk, laser_fire, laser_delay};
`endif

function string output_name(input integer index);
    begin
        case (index)
            16: output_name = "vec_ready";
            15: output_name = "spi_miso";
            14: output_name = "head_clk";
            13: output_name = "head_frame";
            8:  output_name = "laser_clk";
            7:  output_name = "laser_fire";
            default:
                if (index >= 9)
                    output_name = $sformatf("head_data[%0d]", index - 9);
                else
                    output_name = $sformatf("laser_delay[%0d]", index);
        endcase
    end
endfunction

// CHECKS
// Unknown RTL bits come from part-selects out of range in states that the
// chip never reaches (intake_root with its step count above 9), where the
// netlist has some value. They are left out of the compare. More than 1% of
// the read bits unknown, or no flop changed by capture, means a broken
// reference.
integer compare_failures = 0;
integer load_errors = 0;
integer unknown = 0;
integer read_bits = 0;
integer changed = 0;
integer strobe_bits = 0;
integer unload_bits = 0;
integer pattern;
integer unloaded;

function known(input value);
    known = value === 1'b0 || value === 1'b1;
endfunction

task compare_fail(input string reason);
    begin
        compare_failures = compare_failures + 1;
        if (compare_failures <= 20)
            $display("FAIL compare at %0.3f ns: %0s", $realtime, reason);
    end
endtask

`ifdef PROTOCOL_RTL
task flop_bit(input integer chain, input integer position, input value);
    begin
        captured[chain][position] = value;
        read_bits = read_bits + 1;
        unknown = unknown + !known(value);
        changed = changed + (known(value) && value !== stream[chain][LONGEST - 1 - position]);
    end
endtask
`else
task flop_bit(input integer chain, input integer position, input value);
    begin
        if (value !== stream[chain][LONGEST - 1 - position]) begin
            load_errors = load_errors + 1;
            if (load_errors <= 10)
                $display("FAIL load at %0.3f ns: pattern %0d chain %0d position %0d holds %b, the pattern gives %b",
                         $realtime, pattern, chain, position, value, stream[chain][LONGEST - 1 - position]);
        end
    end
endtask
`endif

// Shift j of the chain's group brings flop len - 1 - j to the scan-out.
task unload_bit(input integer chain, input integer shift, input value);
    integer position;
    begin
        position = file_length[chain] - 1 - shift;
`ifndef PROTOCOL_RTL
        if (position >= 0 && !known(captured[chain][position])) begin
            unknown = unknown + 1;
        end else if (position >= 0) begin
            unload_bits = unload_bits + 1;
            if (value !== captured[chain][position])
                compare_fail($sformatf("pattern %0d chain %0d flop %0d (unload shift %0d) reads %b, the RTL gives %b",
                                       unloaded, chain, position, shift, value, captured[chain][position]));
        end
`endif
    end
endtask

// PATTERNS
integer seed;
integer state;
integer patterns;
integer stop_periods;
integer early_input;
integer file;
integer chain;
integer shift;

task make_pattern(input last);
    begin
        for (chain = 0; chain < 8; chain = chain + 1)
            for (shift = 0; shift < LONGEST; shift = shift + 1)
                stream[chain][shift] = last ? 1'b0 : $random(state);
        if (!last)
            fix_pattern;
        capture_inputs = $random(state);
    end
endtask

// CLOCK
// Pulses sit on a grid of 8.333 ns from the first one. A stopped period is
// a grid step without a pulse.
integer pulses = 0;

task step(input pulse);
    begin
        if (pulse) begin
            clk = 1'b1;
            pulses = pulses + 1;
            #(HIGH) clk = 1'b0;
            #(PERIOD - HIGH);
        end else begin
            #(PERIOD);
        end
    end
endtask

// SHIFT
reg     unloading = 1'b0;
integer shifts [0:3];

task automatic after_shift(input integer group, input integer count);
    integer index;
    begin
        #(SCAN_IN_DELAY);
        if (count < LONGEST)
            for (index = 2 * group; index < 2 * group + 2; index = index + 1)
                vec_data[index] = stream[index][count];
        #(SCAN_OUT_DELAY - SCAN_IN_DELAY);
        if (unloading && count < LONGEST) begin
            shift_strobe[group] = 1'b1;
            for (index = 2 * group; index < 2 * group + 2; index = index + 1)
                unload_bit(index, count, scan_out[index]);
            #0.5 shift_strobe[group] = 1'b0;
        end
    end
endtask

// Pulse n goes to group n modulo 4, counted from the first pulse after reset.
task shift_chains;
    integer count;
    integer group;
    begin
        for (group = 0; group < 4; group = group + 1)
            shifts[group] = 0;
        for (count = 0; count < 4 * LONGEST; count = count + 1) begin
            group = pulses % 4;
            shifts[group] = shifts[group] + 1;
            fork
                after_shift(group, shifts[group]);
            join_none
            step(1);
        end
    end
endtask

// CAPTURE
// Entered at the end of the first stopped period after the last shift pulse.
integer captures;
real    stop_start;
real    capture_end;

task wait_until(input real time_ns);
    begin
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    end
endtask

task capture_chains;
    integer index;
    reg     last;
    begin
        stop_start = $realtime;
        captures = 1 + pattern % 2;

        // The shift writes the SRAMs with whatever the chains hold, so both
        // runs refill them with the same words before capture.
`ifdef PROTOCOL_RTL
        load_chains;
`else
        read_chains;
`endif
        fill_srams;

        wait_until(stop_start + (early_input ? INPUT_DELAY - 2.0 : INPUT_DELAY));
        {vec_valid, vec_data, spi_cs_n, spi_mosi} = capture_inputs;
        wait_until(stop_start + INPUT_DELAY);
        scan_en = 1'b0;

        wait_until(stop_start + (stop_periods - 1) * PERIOD + STROBE_DELAY);
        capture_strobe = 1'b1;
        strobed = outputs;
`ifndef PROTOCOL_RTL
        for (index = 0; index < 17; index = index + 1) begin
            if (!known(expected[index]))
                unknown = unknown + 1;
            else
                strobe_bits = strobe_bits + 1;
            if (known(expected[index]) && strobed[index] !== expected[index])
                compare_fail($sformatf("pattern %0d strobe before capture: %0s reads %b, the RTL gives %b",
                                       pattern, output_name(index), strobed[index], expected[index]));
        end
`endif
        #0.5 capture_strobe = 1'b0;

        wait_until(stop_start + CAPTURE_STOPS * PERIOD);
        capture_end = stop_start + (CAPTURE_STOPS + captures - 1) * PERIOD;
        repeat (captures)
            step(1);

        // First unload strobe: every group took the capture pulse.
        unloaded = pattern;
        wait_until(capture_end + SCAN_OUT_DELAY);
        shift_strobe = 4'b1111;
`ifdef PROTOCOL_RTL
        for (index = 0; index < 17; index = index + 1) begin
            read_bits = read_bits + 1;
            unknown = unknown + !known(strobed[index]);
        end
        read_chains;
        $fwrite(file, "pattern %0d captures %0d strobe %b\n", pattern, captures, strobed);
        for (index = 0; index < 8; index = index + 1)
            $fwrite(file, "chain %0d %b\n", index, captured[index]);
`else
        for (index = 0; index < 8; index = index + 1)
            unload_bit(index, 0, scan_out[index]);
`endif
        #0.5 shift_strobe = 4'b0000;

        // The next load's first bits go in while clk is stopped again.
        last = pattern == patterns - 1;
        make_pattern(last);
        wait_until(capture_end + REFILL_STOPS * PERIOD + INPUT_DELAY);
        {vec_valid, vec_data[15:8], spi_cs_n, spi_mosi} = 11'd0;
        for (index = 0; index < 8; index = index + 1)
            vec_data[index] = stream[index][0];
        scan_en = 1'b1;
        wait_until(capture_end + (SHIFT_STOPS + 1) * PERIOD);
    end
endtask

// REFERENCE DATA
// The RTL run writes the strobes and the captured chains of every pattern,
// and the netlist run reads them back before its own capture.
reg [8*256-1:0] expect_file;
integer         read_pattern;
integer         read_captures;
integer         read_chain;
integer         read_seed;
integer         read_patterns;

task read_reference;
    integer index;
    begin
        if ($fscanf(file, " pattern %d captures %d strobe %b", read_pattern, read_captures, expected) != 3 ||
            read_pattern != pattern || read_captures != 1 + pattern % 2) begin
            compare_fail($sformatf("the reference has no record of pattern %0d", pattern));
        end
        for (index = 0; index < 8; index = index + 1)
            if ($fscanf(file, " chain %d %b", read_chain, captured[index]) != 2 || read_chain != index)
                compare_fail($sformatf("the reference lacks chain %0d of pattern %0d", index, pattern));
    end
endtask

// SEQUENCE
// +stop_periods (strobe after fewer or more stopped periods) and
// +early_input (inputs 0.5 ns after the end of the first stopped period)
// break the protocol on purpose, for the monitor's own test.
real start_time;

initial begin
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("patterns=%d", patterns))
        patterns = 3;
    if (!$value$plusargs("stop_periods=%d", stop_periods))
        stop_periods = 4;
    early_input = $test$plusargs("early_input");
    if (!$value$plusargs("expect=%s", expect_file)) begin
        $display("SCAN PROTOCOL FAIL: no +expect= file given");
        $finish;
    end
`ifdef PROTOCOL_RTL
    file = $fopen(expect_file, "w");
`else
    file = $fopen(expect_file, "r");
`endif
    if (file == 0) begin
        $display("SCAN PROTOCOL FAIL: cannot open %0s", expect_file);
        $finish;
    end
`ifdef PROTOCOL_RTL
    $fwrite(file, "seed %0d patterns %0d\n", seed, patterns);
`else
    if ($fscanf(file, "seed %d patterns %d", read_seed, read_patterns) != 2 ||
        read_seed != seed || read_patterns != patterns) begin
        $display("SCAN PROTOCOL FAIL: %0s was written for another seed or pattern count", expect_file);
        $finish;
    end
`endif
    state = seed;
    fill_state = seed + 1000;

    // Reset with clk stopped, then the first pattern's first bits.
    pattern = 0;
    make_pattern(1'b0);
    #5 rst_n = 1'b0;
    #5;
    for (chain = 0; chain < 8; chain = chain + 1)
        vec_data[chain] = stream[chain][0];
    #10 rst_n = 1'b1;
    #30;
    start_time = $realtime;

    for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin
        unloading = pattern > 0;
        shift_chains;
        if (pattern < patterns) begin
`ifndef PROTOCOL_RTL
            read_reference;
`endif
            capture_chains;
        end
    end
    #(SCAN_OUT_DELAY);
    report;
    $finish;
end

// SUMMARY
task report;
    integer failures;
    reg [8*96-1:0] lengths;
    begin
        $sformat(lengths, "%0d %0d %0d %0d %0d %0d %0d %0d", file_length[0], file_length[1], file_length[2],
                 file_length[3], file_length[4], file_length[5], file_length[6], file_length[7]);
`ifdef PROTOCOL_RTL
        $fclose(file);
        $display("SCAN PROTOCOL REFERENCE %0s: RTL, %0d patterns (seed %0d) into 8 chains of %0s flops, %0d bits strobed or read after capture, %0d flops changed by capture, %0d unknown, %0d protocol failures, written to %0s",
                 unknown * 100 > read_bits || changed == 0 || protocol_failures ? "FAIL" : "PASS", patterns, seed,
                 lengths, read_bits, changed, unknown, protocol_failures, expect_file);
`else
        failures = compare_failures + load_errors + protocol_failures;
        $display("SCAN PROTOCOL %0s: %0d patterns (seed %0d) into 8 chains of %0s flops, %0d strobed outputs and %0d unloaded bits compared with the RTL (%0d unknown there, left out), %0d compare failures, %0d load errors, %0d protocol failures, %0d clk pulses in %0.1f us",
                 failures ? "FAIL" : "PASS", patterns, seed, lengths, strobe_bits, unload_bits, unknown,
                 compare_failures, load_errors, protocol_failures, pulses, ($realtime - start_time) / 1000.0);
`endif
    end
endtask

endmodule
