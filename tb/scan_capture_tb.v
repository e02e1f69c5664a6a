`timescale 1ns/1ps

module scan_capture_tb;

// PINS
reg        clk = 1'b0;
reg        rst_n = 1'b0;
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

// 120 MHz
always begin
    #4.166 clk = 1'b1;
    #4.167 clk = 1'b0;
end

// CHAINS OF THE NETLIST
`include "scan_chains.vh"

localparam integer SHIFTS = LONGEST;

// SRAM CONTENTS
// The kit's SRAM model starts with unknown words and read data, which the
// capture flops beside each macro would take in and spread through the
// logic. Every word and read register is given a random value instead, as
// in a powered macro.
integer fill;
integer word;

initial begin
    fill = 7;
    for (word = 0; word < 512; word = word + 1) begin
        dut.\u_core/u_seg_queue/u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = {$random(fill), $random(fill)};
        dut.\u_core/u_field_corr/u_xy_0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_xy_1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_xy_2/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_xy_3/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_z_0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_z_1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_z_2/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
        dut.\u_core/u_field_corr/u_z_3/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = $random(fill);
    end
    dut.\u_core/u_seg_queue/u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = {$random(fill), $random(fill)};
    dut.\u_core/u_field_corr/u_xy_0/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_xy_1/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_xy_2/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_xy_3/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_z_0/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_z_1/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_z_2/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
    dut.\u_core/u_field_corr/u_z_3/u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = $random(fill);
end

// GROUP CLOCK PULSES
integer pulses [0:3];

initial begin
    pulses[0] = 0;
    pulses[1] = 0;
    pulses[2] = 0;
    pulses[3] = 0;
end

always @(posedge group_clock[0]) pulses[0] = pulses[0] + 1;
always @(posedge group_clock[1]) pulses[1] = pulses[1] + 1;
always @(posedge group_clock[2]) pulses[2] = pulses[2] + 1;
always @(posedge group_clock[3]) pulses[3] = pulses[3] + 1;

// FLOP STATES
// The chain list's include reads every flop through order_bit. After the
// load each flop must hold its pattern bit. After capture the flops that
// took a new value are counted, and none may be unknown.
reg [SHIFTS-1:0] stream [0:7];
reg     captured = 1'b0;
integer errors = 0;
integer load_errors = 0;
integer changed = 0;
integer unknown = 0;
integer flops = 0;

task order_bit(input integer chain, input integer position, input value);
    reg loaded;
    begin
        loaded = stream[chain][SHIFTS - 1 - position];
        flops = flops + 1;
        if (!captured) begin
            if (value !== loaded) begin
                load_errors = load_errors + 1;
                if (load_errors <= 10)
                    $display("ERROR chain %0d position %0d holds %b after the load, expected %b", chain, position, value, loaded);
            end
        end else if (value !== 1'b0 && value !== 1'b1) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("ERROR chain %0d position %0d is %b after capture", chain, position, value);
        end else if (value !== loaded) begin
            changed = changed + 1;
        end
    end
endtask

// LOAD AND CAPTURE
reg [8*256-1:0] vcd_file;
integer captures;
integer seed;
integer state;
integer clock_edge;
integer group;
integer chain;
integer shifts [0:3];
integer pulses_before [0:3];
integer shift;
real    window_start;
real    window_end;

initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
        $display("SCAN CAPTURE FAIL: no +vcd= file given");
        $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("captures=%d", captures))
        captures = 2;
    state = seed;
    for (chain = 0; chain < 8; chain = chain + 1)
        for (shift = 0; shift < SHIFTS; shift = shift + 1)
            stream[chain][shift] = $random(state);
    for (group = 0; group < 4; group = group + 1)
        shifts[group] = 0;

    // Reset clears the shift phase counter, so group k takes clk edge k + 1,
    // k + 5, ... after release, as in the scan shift run.
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1;
    for (chain = 0; chain < 8; chain = chain + 1)
        vec_data[chain] = stream[chain][0];
    rst_n = 1'b1;

    for (clock_edge = 1; clock_edge <= 4 * SHIFTS; clock_edge = clock_edge + 1) begin
        @(posedge clk);
        @(negedge clk);
        group = (clock_edge - 1) % 4;
        shifts[group] = shifts[group] + 1;
        shift = shifts[group];
        for (chain = 2 * group; chain < 2 * group + 2; chain = chain + 1)
            vec_data[chain] = shift < SHIFTS ? stream[chain][shift] : 1'b0;
    end
    for (group = 0; group < 4; group = group + 1)
        check_order(group);

    // scan_en falls while clk is low, so the next edge passes every group
    // gate. The dump opens after that, when no net moves.
    #1;
    scan_en = 1'b0;
    #1;
    window_start = $realtime;
    for (group = 0; group < 4; group = group + 1)
        pulses_before[group] = pulses[group];
    $dumpfile(vcd_file);
    $dumpvars(1, dut);

    repeat (captures) begin
        @(posedge clk);
        @(negedge clk);
    end

    // The run ends with the window, because $dumpoff would write every net as X.
    #2;
    window_end = $realtime;
    captured = 1'b1;
    flops = 0;
    for (group = 0; group < 4; group = group + 1)
        check_order(group);
    report;
    $finish;
end

// SUMMARY
task report;
    begin
        errors = load_errors + unknown;
        for (group = 0; group < 4; group = group + 1) begin
            if (pulses[group] - pulses_before[group] != captures) begin
                errors = errors + 1;
                $display("ERROR group %0d gate gave %0d pulses in the window, expected %0d",
                         group, pulses[group] - pulses_before[group], captures);
            end
        end
        if (changed == 0) begin
            errors = errors + 1;
            $display("ERROR no flop took a new value at capture");
        end
        $display("VCD %0s: %0.1f to %0.1f ns, %0d capture pulses with test_mode high and scan_en low",
                 vcd_file, window_start, window_end, captures);
        $display("SCAN CAPTURE %0s: %0d flops loaded through 8 chains (%0d shifts a group, seed %0d), %0d load errors, %0d capture pulses, %0d flops changed, %0d unknown, %0d errors",
                 errors ? "FAIL" : "PASS", flops, SHIFTS, seed, load_errors, captures, changed, unknown, errors);
    end
endtask

endmodule
