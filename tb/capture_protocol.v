`timescale 1ns/1ps

module capture_protocol (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             scan_en,
    input             vec_valid,
    input      [15:0] vec_data,
    input             spi_cs_n,
    input             spi_mosi,
    input      [3:0]  shift_strobe,     // tester compares the scan-outs of group k
    input             capture_strobe,   // tester compares every output
    output reg [31:0] failures
);

localparam real PERIOD       = 8.333;
localparam real SHIFT_PERIOD = 33.333;
localparam real SLACK        = 0.001;

// Times of the tester table, in ns after the reference clk edge
localparam real SCAN_IN_EARLY  = 5.0;
localparam real SCAN_IN_LATE   = 15.0;
localparam real SCAN_OUT_EARLY = 20.0;
localparam real SCAN_OUT_LATE  = 25.0;
localparam real INPUT_EARLY    = 1.5;
localparam real INPUT_LATE     = 3.5;
localparam real STROBE_EARLY   = 2.2;
localparam real STROBE_LATE    = 3.2;
localparam integer STROBE_STOPS = 4;

task fail(input string reason);
    begin
        failures = failures + 1;
        $display("FAIL capture protocol at %0.3f ns: %0s", $realtime, reason);
    end
endtask

// PULSES
// Pulse 0 is the first rising clk edge after rst_n rises. With scan_en high
// pulse n belongs to group n modulo 4, with scan_en low to every group.
integer pulses;
reg     last_shift;                 // scan_en at the latest pulse
reg     strobed;                    // capture strobe since the latest pulse
reg     scan_en_moved;              // scan_en changed since the latest pulse
reg     input_moved;                // an input changed in a stop since the latest pulse
real    last_pulse;
real    group_pulse [0:3];
real    strobe_time;
real    scan_en_time;
real    input_time;
integer group;

initial begin
    failures = 0;
    pulses = 0;
    last_shift = 1'b0;
    strobed = 1'b0;
    scan_en_moved = 1'b0;
    input_moved = 1'b0;
end

always @(negedge rst_n) begin
    pulses = 0;
    strobed = 1'b0;
    scan_en_moved = 1'b0;
    input_moved = 1'b0;
end

always @(posedge clk) begin
    if (rst_n === 1'b1) begin
        if (scan_en_moved && $realtime - scan_en_time < SHIFT_PERIOD - SLACK)
            fail($sformatf("clk pulse %0.3f ns after scan_en changed, the table asks for one shift period (33.333 ns)",
                           $realtime - scan_en_time));
        if (input_moved && $realtime - input_time < PERIOD - SLACK)
            fail($sformatf("clk pulse %0.3f ns after an input changed in the stop, at least one period is needed",
                           $realtime - input_time));
        if (scan_en === 1'b0 && pulses > 0 && last_shift) begin
            if (!strobed)
                fail("first capture pulse without an output strobe in the stop before it");
            else if ($realtime - strobe_time < PERIOD - SLACK)
                fail($sformatf("first capture pulse %0.3f ns after the strobe, at least one period is needed",
                               $realtime - strobe_time));
        end
        if (scan_en === 1'b1)
            group_pulse[pulses % 4] = $realtime;
        else
            for (group = 0; group < 4; group = group + 1)
                group_pulse[group] = $realtime;
        last_pulse = $realtime;
        last_shift = scan_en === 1'b1;
        strobed = 1'b0;
        scan_en_moved = 1'b0;
        input_moved = 1'b0;
        pulses = pulses + 1;
    end
end

// STROBES
// The capture strobe lies in the stop that follows the last shift pulse,
// 2.2 to 3.2 ns after the end of its fourth stopped period.
always @(posedge capture_strobe) begin
    if (pulses == 0 || !last_shift) begin
        fail("capture strobe without a shift pulse before it and clk stopped since");
    end else if ($realtime - last_pulse < STROBE_STOPS * PERIOD + STROBE_EARLY - SLACK ||
                 $realtime - last_pulse > STROBE_STOPS * PERIOD + STROBE_LATE + SLACK) begin
        fail($sformatf("capture strobe %0.3f ns after the last shift pulse, after %0d stopped periods; the table asks for 2.2 to 3.2 ns after the end of the fourth",
                       $realtime - last_pulse, $rtoi(($realtime - last_pulse) / PERIOD)));
    end
    strobed = 1'b1;
    strobe_time = $realtime;
end

genvar strobe_group;
generate
    for (strobe_group = 0; strobe_group < 4; strobe_group = strobe_group + 1) begin : g_strobe
        always @(posedge shift_strobe[strobe_group]) begin
            if (pulses == 0)
                fail($sformatf("scan-out strobe of group %0d before any clk pulse", strobe_group));
            else if ($realtime - group_pulse[strobe_group] < SCAN_OUT_EARLY - SLACK ||
                     $realtime - group_pulse[strobe_group] > SCAN_OUT_LATE + SLACK)
                fail($sformatf("scan-out strobe of group %0d %0.3f ns after its pulse, the table asks for 20 to 25 ns",
                               strobe_group, $realtime - group_pulse[strobe_group]));
        end
    end
endgenerate

// INPUTS
// While clk runs only the scan-ins change, each 5 to 15 ns after a pulse of
// its chain's group. Any other change must come in a stop: in the stop after
// the last shift pulse, 1.5 to 3.5 ns after the end of its first stopped
// period, and in a stop after capture pulses, a period or more after the
// last of them.
wire [18:0] held = {vec_valid, vec_data, spi_cs_n, spi_mosi};
reg  [18:0] held_before;
integer     bit_index;

function string pin_name(input integer index);
    begin
        if (index == 18)
            pin_name = "vec_valid";
        else if (index == 1)
            pin_name = "spi_cs_n";
        else if (index == 0)
            pin_name = "spi_mosi";
        else
            pin_name = $sformatf("vec_data[%0d]", index - 2);
    end
endfunction

always @(posedge rst_n)
    held_before = held;

always @(held) begin
    if (rst_n === 1'b1 && pulses > 0) begin
        for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
            if (held[bit_index] !== held_before[bit_index]) begin
                if ($realtime - last_pulse <= PERIOD + SLACK) begin
                    if (!(last_shift && bit_index >= 2 && bit_index < 10))
                        fail($sformatf("%0s changed %0.3f ns after a clk pulse, while clk was running",
                                       pin_name(bit_index), $realtime - last_pulse));
                    else if ($realtime - group_pulse[(bit_index - 2) / 2] < SCAN_IN_EARLY - SLACK ||
                             $realtime - group_pulse[(bit_index - 2) / 2] > SCAN_IN_LATE + SLACK)
                        fail($sformatf("%0s changed %0.3f ns after a pulse of its group, the table asks for 5 to 15 ns",
                                       pin_name(bit_index), $realtime - group_pulse[(bit_index - 2) / 2]));
                end else begin
                    if (last_shift && ($realtime - last_pulse < PERIOD + INPUT_EARLY - SLACK ||
                                       $realtime - last_pulse > PERIOD + INPUT_LATE + SLACK))
                        fail($sformatf("%0s changed %0.3f ns after the end of the first stopped period, the table asks for 1.5 to 3.5 ns",
                                       pin_name(bit_index), $realtime - last_pulse - PERIOD));
                    input_moved = 1'b1;
                    input_time = $realtime;
                end
            end
        end
    end else if (rst_n === 1'b1) begin
        input_moved = 1'b1;
        input_time = $realtime;
    end
    held_before = held;
end

// SCAN ENABLE AND TEST MODE
always @(scan_en) begin
    if (rst_n === 1'b1) begin
        if (clk !== 1'b0)
            fail("scan_en changed while clk was high");
        else if (pulses > 0 && $realtime - last_pulse < PERIOD - SLACK)
            fail($sformatf("scan_en changed %0.3f ns after a clk pulse, before the end of a stopped period",
                           $realtime - last_pulse));
        scan_en_moved = 1'b1;
        scan_en_time = $realtime;
    end
end

always @(test_mode)
    if (rst_n === 1'b1)
        fail("test_mode changed during the test");

endmodule
