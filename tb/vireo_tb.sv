`timescale 1ns/1ps

module vireo_tb;

// PINS
reg clk = 1'b0;
reg rst_n = 1'b1;
reg test_mode = 1'b0;
reg scan_en = 1'b0;
reg vec_clk = 1'b0;
reg vec_valid = 1'b0;
reg [15:0] vec_data = 16'h0000;
reg spi_sclk = 1'b0;
reg spi_cs_n = 1'b0;
reg spi_mosi = 1'b0;

wire vec_ready;
wire spi_miso;
wire head_clk;
wire head_frame;
wire [3:0] head_data;
wire laser_clk;
wire laser_fire;
wire [6:0] laser_delay;

vireo dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .vec_clk(vec_clk),
    .vec_valid(vec_valid),
    .vec_data(vec_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .vec_ready(vec_ready),
    .spi_miso(spi_miso),
    .head_clk(head_clk),
    .head_frame(head_frame),
    .head_data(head_data),
    .laser_clk(laser_clk),
    .laser_fire(laser_fire),
    .laser_delay(laser_delay)
);

// REGISTER MAP
localparam bit [6:0] R_ID = 7'h00;
localparam bit [6:0] R_CONTROL = 7'h01;
localparam bit [6:0] R_STATUS = 7'h02;
localparam bit [6:0] R_BIST_MAP = 7'h03;
localparam bit [6:0] R_QUEUE_LEVEL = 7'h04;
localparam bit [6:0] R_ACCEL = 7'h10;
localparam bit [6:0] R_JERK_SHIFT = 7'h11;
localparam bit [6:0] R_JUNCTION = 7'h12;
localparam bit [6:0] R_CREEP = 7'h13;
localparam bit [6:0] R_SPACING_LO = 7'h14;
localparam bit [6:0] R_SPACING_HI = 7'h15;
localparam bit [6:0] R_SPEED0 = 7'h20;
localparam bit [6:0] R_GRID_POINTS = 7'h30;
localparam bit [6:0] R_GRID_SHIFT = 7'h31;
localparam bit [6:0] R_GRID_INDEX = 7'h32;
localparam bit [6:0] R_GRID_DX = 7'h33;
localparam bit [6:0] R_GRID_DY = 7'h34;
localparam bit [6:0] R_GRID_DZ = 7'h35;

localparam bit [15:0] VEC_RESET = 16'h0001;
localparam bit [15:0] CORE_FLUSH = 16'h0002;
localparam bit [15:0] GRID_VALID = 16'h0004;
localparam bit [15:0] HOLD = 16'h0008;
localparam bit [15:0] BIST_START = 16'h0010;

localparam bit [15:0] BUSY = 16'h0001;
localparam bit [15:0] CFG_REFUSED = 16'h0002;
localparam bit [15:0] GRID_REFUSED = 16'h0004;
localparam bit [15:0] BIST_RUNNING = 16'h0008;
localparam bit [15:0] BIST_DONE = 16'h0010;
localparam bit [15:0] BIST_FAIL = 16'h0020;
localparam bit [15:0] QUEUE_EMPTY = 16'h0040;
localparam bit [15:0] QUEUE_FULL = 16'h0080;
localparam bit [15:0] MOVING = 16'h0100;

localparam bit [19:0] CENTRE_XY = 20'h80000;
localparam bit [15:0] CENTRE_Z = 16'h8000;

// CLOCKS
localparam real VEC_HALF = 10.0;
localparam real SPI_HALF = 20.0;

real clk_period = 8.333;
longint cycle = 0;
bit vec_clk_held = 1'b0;          // vec_clk stops low while set

initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #3.1;
    forever #(clk_period / 2.0) clk = ~clk;
end

initial begin
    #7.7;
    forever #(VEC_HALF) if (vec_clk || !vec_clk_held) vec_clk = ~vec_clk;
end

always @(posedge clk) cycle <= cycle + 1;

// Edge times, for writes placed against clk and vec_clk
realtime clk_origin = -1.0;
realtime clk_rise = 0.0;
longint clk_rises = 0;
realtime vec_rise = 0.0;

always @(posedge clk) begin
    if (clk_origin < 0) clk_origin = $realtime;
    clk_rise = $realtime;
    clk_rises++;
end

always @(posedge vec_clk) vec_rise = $realtime;

// Time of the clk edge after which cycle reads n
function automatic realtime edge_time(input longint n);
    return clk_rise + (n - clk_rises) * (clk_rise - clk_origin) / (clk_rises - 1);
endfunction

// Time from t to the next vec_clk edge
function automatic real to_vec_edge(input realtime t);
    real offset;
    offset = t - vec_rise;
    offset -= 2.0 * VEC_HALF * $floor(offset / (2.0 * VEC_HALF));
    return 2.0 * VEC_HALF - offset;
endfunction

// VERDICT
int errors = 0;
int error_limit = 12;             // the run ends at this many errors
longint watchdog_cycles = 400000;
string watched = "";              // the step that the watchdog names when it expires
longint watched_budget = 0;

task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
endtask

task automatic fail(input string reason);
    errors++;
    if (errors <= error_limit) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (errors == error_limit) finish_run();
endtask

always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
        if (watched == "") fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        else fail($sformatf("watchdog expired: %s took more than %0d cycles", watched, watched_budget));
        finish_run();
    end
end

// Give the next step of a run its own budget
task automatic watch(input longint budget, input string what);
    watchdog_cycles = cycle + budget;
    watched = what;
    watched_budget = budget;
endtask

// RESET
bit reset_acted = 1'b0;
bit link_on = 1'b0;
int frame_epoch = 0;
int pulse_epoch = 0;

longint release_edge = 0;

task automatic release_reset();
    rst_n = 1'b1;
    release_edge = cycle;
    frame_epoch = frames.size();
    pulse_epoch = pulse_edges.size();
    link_on = 1'b1;
endtask

task automatic chip_reset(input int cycles);
    link_on = 1'b0;
    rst_n = 1'b0;

    // From a random start a flop behind the reset synchronizer may only reset at its next clock edge
    repeat (4) @(posedge clk);
    reset_acted = 1'b1;
    repeat (cycles) @(posedge clk);
    #(0.37 * clk_period);
    release_reset();
endtask

// SPI HOST
bit spi_abort = 1'b0;
longint spi_last_edge = 0;

task automatic spi_transfer(input int edges, input bit [39:0] send, output bit [39:0] received);
    received = '0;
    if (reset_acted && rst_n && spi_miso !== 1'b0) fail("spi_miso high between transfers");
    spi_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
        spi_mosi = send[39 - i];
        #(SPI_HALF);
        received[39 - i] = spi_miso;
        if (spi_abort) break;
        spi_sclk = 1'b1;
        spi_last_edge = cycle;
        #(SPI_HALF);
        if (i != edges - 1) spi_sclk = 1'b0;
    end

    // Chip select rises together with the falling clock, half a period after the last edge
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF + 1.3);
endtask

task automatic reg_write(input bit [6:0] address, input bit [15:0] value);
    bit [39:0] received;
    spi_transfer(24, {1'b0, address, value, 16'h0000}, received);
    if (received[39:16] != 24'h0) fail($sformatf("spi_miso not low during a write to 0x%02h", address));
endtask

// Start a write so that its 24th SCLK edge comes at the given time
task automatic write_at(input bit [6:0] address, input bit [15:0] value, input realtime last_edge);
    #(last_edge - 47.0 * SPI_HALF - $realtime);
    reg_write(address, value);
endtask

// Write with the 24th SCLK edge after_clk ns past a clk edge that lies ahead ns before a vec_clk edge. The clk
// edges fall at twelve offsets in a vec_clk period, so the match is within a tenth of a clk period. Returns the
// time from the 24th edge to the next vec_clk edge.
task automatic phased_write(input bit [6:0] address, input bit [15:0] value, input real ahead, input real after_clk,
                            output real before_vec);
    longint n;
    real gap;
    @(posedge clk);
    n = cycle + 130;
    forever begin
        gap = to_vec_edge(edge_time(n)) - ahead;
        if (gap >= -clk_period / 10.0 && gap < clk_period / 10.0) break;
        n++;
    end
    before_vec = to_vec_edge(edge_time(n) + after_clk);
    write_at(address, value, edge_time(n) + after_clk);
endtask

task automatic reg_read(input bit [6:0] address, output bit [15:0] value);
    bit [39:0] received;
    spi_transfer(32, {1'b1, address, 32'h0000_0000}, received);
    if (received[39:24] != 16'h0) fail($sformatf("spi_miso not low before the data of a read of 0x%02h", address));
    value = received[23:8];
endtask

task automatic reg_expect(input bit [6:0] address, input bit [15:0] expected, input bit [15:0] mask, input string what);
    bit [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, value, expected, mask));
endtask

task automatic reg_check(input bit [6:0] address, input bit [15:0] expected, input string what);
    reg_expect(address, expected, 16'hFFFF, what);
endtask

task automatic status_wait(input bit [15:0] mask, input bit [15:0] expected, input string what);
    bit [15:0] value;
    longint start;
    start = cycle;
    forever begin
        reg_read(R_STATUS, value);
        if ((value & mask) == expected) break;
        if (cycle - start > 200000) begin
            fail($sformatf("%s: STATUS stayed 0x%04h", what, value));
            finish_run();
        end
        repeat (100) @(posedge clk);
    end
endtask

// VECTOR PORT HOST
bit [15:0] host_words[$];
bit vec_ready_seen = 1'b0;
bit rst_seen = 1'b0;
bit vec_must_be_low = 1'b0;
bit vec_wait_ready = 1'b0;
int host_word_index = 0;
longint words_taken = 0;
longint records_taken = 0;
longint record_edges[$];
longint vec_edge = 0;
// A 64-bit value with its top bit set stops OpenSTA's VCD reader, so the
// sentinels of -1 stay out of the gate-level dumps that the IR checks read.
/* verilator tracing_off */
longint ready_edge = -1;          // edge at which vec_ready was first seen while the host waited for it
longint first_take_edge = -1;
/* verilator tracing_on */
longint ready_count = 0;          // vec_clk edges at which vec_ready was high

// Sample one nanosecond ahead of the edge, so that the DUT's update at the edge cannot race the bench
always @(negedge vec_clk) begin
    #(VEC_HALF - 1.0);
    vec_ready_seen = vec_ready;
    rst_seen = rst_n;
end

always @(posedge vec_clk) begin
    vec_edge++;
    if (vec_ready_seen) ready_count++;
    if (vec_valid && vec_ready_seen) begin
        void'(host_words.pop_front());
        if (first_take_edge < 0) first_take_edge = vec_edge;
        words_taken++;
        host_word_index++;
        if (host_word_index == 4) begin
            host_word_index = 0;
            records_taken++;
            record_edges.push_back(cycle);
        end
    end
    if (vec_must_be_low && vec_ready_seen) fail("vec_ready high while it must be low");
    if (reset_acted && !rst_seen && vec_ready_seen) fail("vec_ready high while rst_n is low");
    if (vec_ready_seen && vec_wait_ready) begin
        vec_wait_ready = 1'b0;
        ready_edge = vec_edge;
    end

    #1.0;
    if (host_words.size() != 0 && !vec_wait_ready) begin
        vec_valid = 1'b1;
        vec_data = host_words[0];
    end else begin
        vec_valid = 1'b0;
        vec_data = 16'($urandom);
    end
end

function automatic bit [63:0] record_of(input bit [19:0] x, input bit [19:0] y, input bit [15:0] z,
                                        input int speed, input bit laser, input bit stop);
    return {2'b00, stop, laser, 4'(speed), z, y, x};
endfunction

task automatic send_words(input bit [63:0] record, input int count);
    for (int k = 0; k < count; k++) host_words.push_back(record[16 * k +: 16]);
endtask

task automatic send_record(input bit [63:0] record);
    send_words(record, 4);
endtask

task automatic vec_withdraw();
    @(posedge vec_clk);
    #2.0;
    host_words.delete();
    host_word_index = 0;
    vec_valid = 1'b0;
endtask

task automatic vec_drain();
    while (host_words.size() != 0) @(posedge vec_clk);
    @(posedge vec_clk);
endtask

// HEAD LINK AND LASER MONITOR
bit clock_started = 1'b0;
bit head_clk_last = 1'b0;
bit fire_last = 1'b0;
int nibble_count = -1;
bit [63:0] frame_bits = '0;
longint frame_start = 0;

bit [63:0] frames[$];
longint frame_edges[$];
longint pulse_edges[$];
bit [6:0] pulse_codes[$];
longint pulse_gap_min = 0;

int jump_limit = 0;
/* verilator tracing_off */
longint quiet_after = -1;
/* verilator tracing_on */
bit hold_check = 1'b0;
bit [55:0] hold_position = '0;

function automatic bit [3:0] checksum_of(input bit [63:0] word);
    bit [3:0] sum;
    sum = 4'h0;
    for (int k = 0; k < 15; k++) sum ^= word[4 * k +: 4];
    return sum;
endfunction

function automatic bit [63:0] frame_of(input bit [55:0] position, input bit laser, input bit moving);
    bit [63:0] word;
    word = {4'h0, 2'b00, moving, laser, position};
    word[63:60] = checksum_of(word);
    return word;
endfunction

function automatic longint distance(input longint a, input longint b);
    return a > b ? a - b : b - a;
endfunction

function automatic string frame_text(input bit [63:0] word);
    return $sformatf("X=%05h Y=%05h Z=%04h laser=%0d moving=%0d sum=%01h",
                     word[19:0], word[39:20], word[55:40], word[56], word[57], word[63:60]);
endfunction

task automatic frame_done();
    bit [63:0] previous;
    if (frame_bits[63:60] != checksum_of(frame_bits)) fail($sformatf("frame checksum wrong: %s", frame_text(frame_bits)));
    if (frame_bits[59:58] != 2'b00) fail($sformatf("frame bits 59:58 set: %s", frame_text(frame_bits)));
    if (frame_bits[56] && !frame_bits[57]) fail($sformatf("frame has LASER without MOVING: %s", frame_text(frame_bits)));
    if (frames.size() > frame_epoch) begin
        previous = frames[$];
        if (frame_start - frame_edges[$] != 32)
            fail($sformatf("frames %0d cycles apart", frame_start - frame_edges[$]));
        // Between two frames at rest only the correction can change, and the hold check covers that
        if (jump_limit > 0 && (frame_bits[57] || previous[57]) &&
                              (distance(frame_bits[19:0], previous[19:0]) > jump_limit ||
                               distance(frame_bits[39:20], previous[39:20]) > jump_limit ||
                               distance(frame_bits[55:40], previous[55:40]) > jump_limit))
            fail($sformatf("head jumped from %s to %s", frame_text(previous), frame_text(frame_bits)));
    end
    if (hold_check && (frame_bits[55:0] != hold_position || frame_bits[57]))
        fail($sformatf("head did not hold X=%05h Y=%05h Z=%04h: %s", hold_position[19:0], hold_position[39:20],
                       hold_position[55:40], frame_text(frame_bits)));
    frames.push_back(frame_bits);
    frame_edges.push_back(frame_start);
endtask

task automatic half_rate_sample();
    if (head_frame) begin
        if (nibble_count > 0 && nibble_count != 16) fail($sformatf("head_frame after %0d nibbles", nibble_count));
        nibble_count = 0;
        frame_start = cycle;
    end else if (nibble_count == 16) begin
        fail("no head_frame after 16 nibbles");
        nibble_count = -1;
    end
    if (nibble_count >= 0 && nibble_count < 16) begin
        frame_bits[4 * nibble_count +: 4] = head_data;
        nibble_count++;
        if (nibble_count == 16) frame_done();
    end

    if (laser_fire && fire_last) fail("laser_fire high for more than one laser_clk period");
    if (laser_fire && !fire_last) begin
        if (quiet_after >= 0 && cycle > quiet_after) fail("laser_fire launched after pulses had to stop");
        if (pulse_edges.size() > pulse_epoch) begin
            if (cycle - pulse_edges[$] < 12) fail($sformatf("pulses %0d cycles apart", cycle - pulse_edges[$]));
            if (pulse_gap_min == 0 || cycle - pulse_edges[$] < pulse_gap_min) pulse_gap_min = cycle - pulse_edges[$];
        end
        pulse_edges.push_back(cycle);
        pulse_codes.push_back(laser_delay);
    end
    fire_last = laser_fire;
endtask

// Outputs change just after a half-rate edge, so the bench samples them in the middle of the cycle
always @(negedge clk) begin
    if (!rst_n) begin
        if (reset_acted && (head_clk || laser_clk || laser_fire))
            fail("head_clk, laser_clk or laser_fire high while rst_n is low");
        clock_started = 1'b0;
        nibble_count = -1;
        fire_last = 1'b0;
    end else if (link_on) begin
        if (laser_clk != head_clk) fail("laser_clk differs from head_clk");
        if (clock_started && head_clk == head_clk_last) fail("head_clk missed a clk edge");
        if (!clock_started && head_clk && cycle - release_edge > 4)
            fail($sformatf("head_clk started %0d clk edges after rst_n rose", cycle - release_edge));
        if (head_clk) clock_started = 1'b1;
        if (clock_started && head_clk) half_rate_sample();
    end
    head_clk_last = head_clk;
end

task automatic wait_frames(input int count);
    int target;
    target = frames.size() + count;
    while (frames.size() < target) @(posedge clk);
endtask

// Wait for a frame sampled after the last SPI write can have acted: four cycles to the core, up to
// eight behind correction reads, and one frame
task automatic wait_settled();
    longint after;
    after = spi_last_edge + 44;
    while (frames.size() == 0 || frame_edges[$] - 33 < after) @(posedge clk);
endtask

// TEST MODE HOST
// In test mode the vector port and the SPI slave run on group 0's clock, so the bench drives them between
// its pulses. Pulses count from the first clk edge after rst_n rises.
longint clk_pulses = 0;
bit shift_pulse = 1'b0;           // the last pulse came with scan_en high
bit [4:0] group3_pins = '0;       // head_frame, laser_fire, laser_delay[6:4]
bit [1:0] group0_pins = '0;       // vec_ready, spi_miso
/* verilator tracing_off */
longint vec_ready_moved = -1;     // pulse after which vec_ready last changed
longint head_frame_rose = -1;     // pulse after which head_frame last rose in shift
/* verilator tracing_on */

always @(posedge clk) begin
    if (test_mode && rst_n) begin
        clk_pulses++;
        shift_pulse = scan_en;
    end
end

// Pin registers of groups 0 and 3 in shift
always @(negedge clk) begin
    if (test_mode && rst_n && clk_pulses > 0) begin
        if (shift_pulse && {head_frame, laser_fire, laser_delay[6:4]} != group3_pins && (clk_pulses - 1) % 4 != 3)
            fail($sformatf("head_frame, laser_fire or laser_delay[6:4] changed after shift pulse %0d, not one of group 3",
                           clk_pulses - 1));
        if (shift_pulse && {vec_ready, spi_miso} != group0_pins && (clk_pulses - 1) % 4 != 0)
            fail($sformatf("vec_ready or spi_miso changed after shift pulse %0d, not one of group 0", clk_pulses - 1));
        if (vec_ready != group0_pins[1]) vec_ready_moved = clk_pulses - 1;
        if (shift_pulse && head_frame && !group3_pins[4]) head_frame_rose = clk_pulses - 1;
    end
    group3_pins = {head_frame, laser_fire, laser_delay[6:4]};
    group0_pins = {vec_ready, spi_miso};
end

// Half a clk period ahead of group 0's next pulse
task automatic before_group0_pulse();
    do @(negedge clk); while (scan_en && clk_pulses % 4 != 0);
endtask

task automatic wait_group0_period(input longint period);
    while (clk_pulses / 4 < period) before_group0_pulse();
endtask

task automatic test_spi_transfer(input int edges, input bit [39:0] send, output bit [39:0] received,
                                 output longint last_edge);
    received = '0;
    last_edge = -1;
    before_group0_pulse();
    spi_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
        spi_mosi = send[39 - i];
        received[39 - i] = spi_miso;
        last_edge = clk_pulses;
        before_group0_pulse();
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    before_group0_pulse();
endtask

task automatic test_reg_write(input bit [6:0] address, input bit [15:0] value, output longint last_edge);
    bit [39:0] received;
    test_spi_transfer(24, {1'b0, address, value, 16'h0000}, received, last_edge);
endtask

task automatic test_reg_read(input bit [6:0] address, output bit [15:0] value);
    bit [39:0] received;
    longint last_edge;
    test_spi_transfer(32, {1'b1, address, 32'h0000_0000}, received, last_edge);
    value = received[23:8];
endtask

task automatic test_send_record(input bit [63:0] record);
    int k;
    k = 0;
    while (k < 4) begin
        before_group0_pulse();
        vec_valid = vec_ready;
        if (vec_ready) begin
            vec_data = record[16 * k +: 16];
            k++;
        end
    end
    before_group0_pulse();
    vec_valid = 1'b0;
endtask

// FIELD CORRECTION OF THE BENCH
int grid_points = 43;
int grid_shift = 15;
int grid_x = 0;
int grid_y = 0;
int grid_dx_register = 0;
int grid_dx [0:42][0:42];
int grid_dy [0:42][0:42];
int grid_dz [0:42][0:42];

function automatic int signed16(input bit [15:0] value);
    return int'($signed(value));
endfunction

function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
endfunction

// Mirror a register write into the bench copy of the grid and its geometry
task automatic note_write(input bit [6:0] address, input bit [15:0] value);
    case (address)
        R_GRID_POINTS: grid_points = clamp(value[5:0], 3, 43);
        R_GRID_SHIFT: grid_shift = clamp(value[4:0], 14, 19);
        R_GRID_INDEX: begin
            grid_x = value[5:0];
            grid_y = value[13:8];
        end
        R_GRID_DX: grid_dx_register = signed16(value);
        R_GRID_DY: begin
            grid_dx[grid_x][grid_y] = grid_dx_register;
            grid_dy[grid_x][grid_y] = signed16(value);
        end
        R_GRID_DZ: begin
            grid_dz[grid_x][grid_y] = signed16(value);
            if (grid_x >= grid_points - 1) begin
                grid_x = 0;
                grid_y++;
            end else begin
                grid_x++;
            end
        end
        default: ;
    endcase
endtask

task automatic grid_write(input bit [6:0] address, input bit [15:0] value);
    reg_write(address, value);
    note_write(address, value);
endtask

function automatic longint weight_of(input longint coordinate, output int index);
    longint offset;
    index = int'(coordinate >> grid_shift);
    if (index > grid_points - 2) index = grid_points - 2;
    offset = coordinate - (longint'(index) << grid_shift);
    if (offset > (longint'(1) << grid_shift)) offset = longint'(1) << grid_shift;
    if (grid_shift <= 16) return offset << (16 - grid_shift);
    return offset >> (grid_shift - 16);
endfunction

function automatic longint blend(input longint c00, input longint c10, input longint c01, input longint c11,
                                 input longint fx, input longint fy);
    longint top;
    longint bottom;
    top = (c00 * (65536 - fx) + c10 * fx) >>> 16;
    bottom = (c01 * (65536 - fx) + c11 * fx) >>> 16;
    return (top * (65536 - fy) + bottom * fy) >>> 16;
endfunction

function automatic bit [55:0] corrected(input bit [55:0] raw);
    int ix;
    int iy;
    longint fx;
    longint fy;
    longint x;
    longint y;
    longint z;
    fx = weight_of(raw[19:0], ix);
    fy = weight_of(raw[39:20], iy);
    x = longint'(raw[19:0]) + blend(grid_dx[ix][iy], grid_dx[ix + 1][iy], grid_dx[ix][iy + 1], grid_dx[ix + 1][iy + 1], fx, fy);
    y = longint'(raw[39:20]) + blend(grid_dy[ix][iy], grid_dy[ix + 1][iy], grid_dy[ix][iy + 1], grid_dy[ix + 1][iy + 1], fx, fy);
    z = longint'(raw[55:40]) + blend(grid_dz[ix][iy], grid_dz[ix + 1][iy], grid_dz[ix][iy + 1], grid_dz[ix + 1][iy + 1], fx, fy);
    x = x < 0 ? 0 : x > 20'hFFFFF ? 20'hFFFFF : x;
    y = y < 0 ? 0 : y > 20'hFFFFF ? 20'hFFFFF : y;
    z = z < 0 ? 0 : z > 16'hFFFF ? 16'hFFFF : z;
    return {z[15:0], y[19:0], x[19:0]};
endfunction

function automatic bit [55:0] point(input bit [19:0] x, input bit [19:0] y, input bit [15:0] z);
    return {z, y, x};
endfunction

// CASE DATA
// +cases=DIR reads the case files from DIR in place of tests/cases
string case_root = "tests/cases/";
bit [23:0] case_config [0:4095];
bit [63:0] case_segments [0:1023];
bit [63:0] case_frames [0:16383];
bit [63:0] case_pulses [0:16383];
bit [55:0] case_points [0:255];
bit [63:0] case_frames_b [0:255];

task automatic load_config(input string path);
    for (int k = 0; k < 4096; k++) case_config[k] = '0;
    $readmemh(path, case_config);
    if (case_config[0] == 0) begin
        fail($sformatf("no data in %s", path));
        finish_run();
    end
endtask

// Replay the SPI writes of a case, optionally reading GRID_INDEX back after every point
task automatic apply_config(input string path, input bit check_index);
    bit [6:0] address;
    bit [15:0] value;
    load_config(path);
    for (int k = 1; k <= case_config[0]; k++) begin
        address = case_config[k][22:16];
        value = case_config[k][15:0];
        grid_write(address, value);
        if (check_index && address == R_GRID_DZ)
            reg_check(R_GRID_INDEX, {2'b00, 6'(grid_y), 2'b00, 6'(grid_x)}, "GRID_INDEX advance");
    end
endtask

task automatic load_motion_case(input string name);
    for (int k = 0; k < 1024; k++) case_segments[k] = '0;
    for (int k = 0; k < 16384; k++) begin
        case_frames[k] = '0;
        case_pulses[k] = '0;
    end
    $readmemh({case_root, name, "/segments.hex"}, case_segments);
    $readmemh({case_root, name, "/frames.hex"}, case_frames);
    $readmemh({case_root, name, "/pulses.hex"}, case_pulses);
    if (case_segments[0] == 0 || case_frames[0] == 0) begin
        fail($sformatf("no data for case %s", name));
        finish_run();
    end
endtask

// MOTION SETTINGS OF THE PROPERTY RUNS
localparam int FAST = 2;          // speed class of 2 units per cycle
localparam int LASER_SPACING = 6; // units, from the workload settings

task automatic motion_setup();
    apply_config({case_root, "workload/config.hex"}, 1'b0);
    reg_write(R_SPEED0 + FAST, 16'h2000);
    jump_limit = 68;
endtask

// Poll until the motion pipeline is idle, then let the link show the rest position
task automatic wait_idle(input string what);
    status_wait(BUSY | MOVING, 16'h0000, what);
    wait_frames(3);
endtask

task automatic check_rest(input bit [55:0] raw, input string what);
    bit [63:0] expected;
    expected = frame_of(corrected(raw), 1'b0, 1'b0);
    wait_settled();
    if (frames[$] != expected)
        fail($sformatf("%s: link shows %s, expected %s", what, frame_text(frames[$]), frame_text(expected)));
endtask

function automatic int frame_index_of(input bit [55:0] position, input int from);
    for (int k = from; k < frames.size(); k++)
        if (frames[k][55:0] == position) return k;
    return -1;
endfunction

// MODEL CASE COMPARISON
bit dump = 1'b0;                  // +dump lists every compared frame and pulse
longint case_t0 = 0;
int case_pulse_from = 0;
int case_first_frame = 0;
int case_first_pulse = 0;
longint latency_max = 0;
longint latency_min = 0;

// Load and start a case job with HOLD set. With preload above zero the rest streams while the job runs.
task automatic start_case(input int preload, output longint hold_cleared);
    int count;
    int from;
    count = int'(case_segments[0]);
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    for (int k = 1; k <= count; k++) send_record(case_segments[k]);
    if (preload > 0 && preload < count) begin
        while (records_taken < preload) @(posedge clk);
    end else begin
        vec_drain();
        repeat (12 * count + 400) @(posedge clk);
    end
    from = frames.size();
    case_pulse_from = pulse_edges.size();
    hold_cleared = cycle;
    reg_write(R_CONTROL, GRID_VALID);

    // Frame 0 is the first frame with MOVING set
    case_first_frame = -1;
    while (case_first_frame < 0) begin
        @(posedge clk);
        for (int k = from; k < frames.size(); k++)
            if (frames[k][57] && case_first_frame < 0) case_first_frame = k;
    end
    case_t0 = frame_edges[case_first_frame] - 33;
endtask

task automatic compare_case(input string name, input bit figures);
    int frame_count;
    int pulse_count;
    int observed;
    int wrong;
    longint n;
    longint m;
    longint latency;
    frame_count = int'(case_frames[0]);
    pulse_count = int'(case_pulses[0]);
    while (frames.size() < case_first_frame + frame_count + 2) @(posedge clk);

    wrong = 0;
    for (int k = 0; k < frame_count; k++) begin
        if (dump) $display("frame %0d link %s model %s", k, frame_text(frames[case_first_frame + k]), frame_text(case_frames[k + 1]));
        if (frames[case_first_frame + k] != case_frames[k + 1]) begin
            wrong++;
            if (wrong <= 3)
                fail($sformatf("%s frame %0d: link %s, model %s", name, k, frame_text(frames[case_first_frame + k]),
                               frame_text(case_frames[k + 1])));
        end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d frames differ from the model", name, wrong, frame_count));

    case_first_pulse = pulse_edges.size();
    for (int k = case_pulse_from; k < pulse_edges.size(); k++) begin
        if (pulse_edges[k] >= case_t0 && case_first_pulse == pulse_edges.size()) case_first_pulse = k;
        if (pulse_edges[k] < case_t0) fail($sformatf("%s: pulse at cycle %0d before motion started", name, pulse_edges[k]));
    end
    observed = pulse_edges.size() - case_first_pulse;
    if (observed != pulse_count) fail($sformatf("%s: %0d pulses, model %0d", name, observed, pulse_count));

    wrong = 0;
    for (int k = 0; k < pulse_count && k < observed; k++) begin
        n = longint'(case_pulses[k + 1][55:32]);
        m = longint'(case_pulses[k + 1][31:8]);
        if (dump) $display("pulse %0d link T0+%0d 0x%02h model n=%0d T0+%0d 0x%02h", k, pulse_edges[case_first_pulse + k] - case_t0,
                           pulse_codes[case_first_pulse + k], n, m, case_pulses[k + 1][6:0]);
        if (pulse_edges[case_first_pulse + k] - case_t0 != m || pulse_codes[case_first_pulse + k] != case_pulses[k + 1][6:0]) begin
            wrong++;
            if (wrong <= 3)
                fail($sformatf("%s pulse %0d: launch T0+%0d code 0x%02h, model T0+%0d code 0x%02h", name, k,
                               pulse_edges[case_first_pulse + k] - case_t0, pulse_codes[case_first_pulse + k], m,
                               case_pulses[k + 1][6:0]));
        end
        latency = pulse_edges[case_first_pulse + k] - case_t0 + longint'(pulse_codes[case_first_pulse + k][6]) - n;
        if (k == 0 || latency > latency_max) latency_max = latency;
        if (k == 0 || latency < latency_min) latency_min = latency;
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d pulses differ from the model", name, wrong, pulse_count));

    if (figures && observed > 0) begin
        $display("FIGURE pulse_interval_cycles %0d", pulse_gap_min);
        $display("FIGURE pulse_latency_cycles %0d", latency_max);
        $display("FIGURE pulse_latency_spread_cycles %0d", latency_max - latency_min);
    end
endtask

task automatic print_interval();
    if (pulse_edges.size() - pulse_epoch > 1) $display("FIGURE pulse_interval_cycles %0d", pulse_gap_min);
endtask

// RUN: WORKLOAD
task automatic run_workload();
    longint hold_cleared;
    int first_record;
    real segment_cycles;
    real point_cycles;
    watchdog_cycles = 60000;
    load_motion_case("workload");
    apply_config({case_root, "workload/config.hex"}, 1'b0);
    start_case(160, hold_cleared);
    compare_case("workload", 1'b1);

    // Records accepted after HOLD was cleared, at the full port rate
    first_record = -1;
    for (int k = 1; k < record_edges.size(); k++)
        if (first_record < 0 && record_edges[k] >= hold_cleared) first_record = k;
    if (records_taken != case_segments[0]) fail($sformatf("%0d records taken, job has %0d", records_taken, case_segments[0]));
    if (first_record < 1 || record_edges.size() - first_record < 100) begin
        fail("too few records streamed while the job ran");
    end else begin
        segment_cycles = real'(record_edges[$] - record_edges[first_record - 1]) / real'(record_edges.size() - first_record);
        $display("FIGURE segment_cycles %0.3f", segment_cycles);
    end
    point_cycles = real'(frame_edges[case_first_frame + case_frames[0] - 1] - frame_edges[case_first_frame]) /
                   real'(case_frames[0] - 1);
    $display("FIGURE point_cycles %0.3f", point_cycles);
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the workload");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after the workload");
endtask

// RUN: PULSE PHASE
task automatic run_pulse_phase();
    longint hold_cleared;
    watchdog_cycles = 40000;
    load_motion_case("pulse_phase");
    apply_config({case_root, "pulse_phase/config.hex"}, 1'b0);
    start_case(0, hold_cleared);
    compare_case("pulse_phase", 1'b1);
endtask

// RUN: CORNERS
task automatic run_corners();
    longint hold_cleared;
    watchdog_cycles = 40000;
    load_motion_case("corners");
    apply_config({case_root, "corners/config.hex"}, 1'b0);
    start_case(0, hold_cleared);
    compare_case("corners", 1'b1);
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the corners job");
endtask

// RUN: LONG MOVES
task automatic run_long_moves();
    longint hold_cleared;
    watch(60000, "long moves");
    load_motion_case("long_moves");
    apply_config({case_root, "long_moves/config.hex"}, 1'b0);
    start_case(0, hold_cleared);
    compare_case("long_moves", 1'b0);
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the long moves");
endtask

// RUN: ENTRY
// Segments entered at a stop, at a reversal, from a slower segment and after short segments or a short head, and STOP segments at
// a floor of 0 and at JERK_SHIFT 15, each from the field centre after rst_n. A STOP segment that never ends leaves
// BUSY and MOVING set, so every case ends with its end point at rest and STATUS idle.
task automatic run_entry();
    string entry_cases [] = '{"stop_entry", "reversal_entry", "zero_creep_k0", "zero_creep_k9", "zero_creep_k4",
                              "jerk_shift_15", "lower_vc_entry", "lower_vc_clamp", "short_cell_entry",
                              "short_cells_entry", "zero_floor_join", "short_head_entry",
                              "slow_pair_entry"};
    longint hold_cleared;
    int count;
    error_limit = 64;
    foreach (entry_cases[k]) begin
        if (k > 0) begin
            chip_reset(10);
            #(23.3);
        end
        load_motion_case(entry_cases[k]);
        watch(40000 + 32 * int'(case_frames[0]), {"case ", entry_cases[k]});
        apply_config({case_root, entry_cases[k], "/config.hex"}, 1'b0);
        start_case(0, hold_cleared);
        compare_case(entry_cases[k], 1'b0);
        count = int'(case_segments[0]);
        check_rest(case_segments[count][55:0], {"end of ", entry_cases[k]});
        reg_check(R_STATUS, QUEUE_EMPTY, {"STATUS after ", entry_cases[k]});
    end
endtask

// RUN: RESETS
// Shift groups seen at the pins. In the RTL, group 0 holds the registers and the vector port, group 1 the
// profile generator and group 3 the head link and pulse outputs.
task automatic check_shift_groups();
    bit [15:0] value;
    bit chains_tied;
    longint last_edge;
    longint shift_from;
    longint target;
    int write_delay;

    // Test mode is entered under rst_n. Stopping vec_clk, which test mode leaves unused, idles the functional host.
    link_on = 1'b0;
    vec_clk_held = 1'b1;
    wait (!vec_clk);
    vec_valid = 1'b0;
    vec_data = 16'h0000;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #(0.37 * clk_period);
    clk_pulses = 0;
    rst_n = 1'b1;

    // Until the chains are stitched each scan output follows its scan input and every flop keeps its function
    // in shift. A stitched netlist shifts chain data instead, and only the pin check applies.
    @(negedge clk);
    vec_data = 16'h00A5;
    #1.0;
    chains_tied = {laser_delay[3:0], head_data} == 8'hA5;
    vec_data = 16'h005A;
    #1.0;
    chains_tied &= {laser_delay[3:0], head_data} == 8'h5A;
    vec_data = 16'h0000;

    // Move held in capture
    if (chains_tied) begin
        test_reg_write(R_CONTROL, GRID_VALID | HOLD, last_edge);
        test_send_record(record_of(CENTRE_XY + 2000, CENTRE_XY, CENTRE_Z, 0, 1'b0, 1'b1));
        repeat (300) @(posedge clk);
        test_reg_read(R_STATUS, value);
        if ((value & (BUSY | MOVING)) != BUSY)
            fail($sformatf("STATUS 0x%04h with a move held in test mode", value));
    end

    @(negedge clk);
    scan_en = 1'b1;
    shift_from = clk_pulses;

    if (chains_tied) begin
        // GRID_VALID clear refused while BUSY
        test_reg_write(R_CONTROL, 16'h0000, last_edge);
        test_reg_read(R_CONTROL, value);
        if (value != (GRID_VALID | HOLD))
            fail($sformatf("CONTROL 0x%04h after a refused write of 0x0000 in shift, expected 0x%04h", value,
                           GRID_VALID | HOLD));
        test_reg_read(R_STATUS, value);
        if ((value & (BUSY | CFG_REFUSED)) != (BUSY | CFG_REFUSED))
            fail($sformatf("STATUS 0x%04h after CONTROL 0x0000 was written in shift while BUSY, %s", value,
                           "expected BUSY and CFG_REFUSED set"));
        if (!vec_ready || vec_ready_moved >= shift_from)
            fail("vec_ready moved after a refused CONTROL write in shift, where CONTROL keeps its value");

        // vec_ready follows the port-open level through the two-flop synchronizer and its own register, three
        // group 0 pulses later, which times the landing of a CONTROL write. VEC_RESET closes the port at the
        // same edge as a GRID_VALID clear and keeps the move held.
        test_reg_write(R_CONTROL, GRID_VALID | HOLD | VEC_RESET, last_edge);
        repeat (12) before_group0_pulse();
        write_delay = int'(vec_ready_moved / 4 - 3 - last_edge / 4);
        if (vec_ready) fail("vec_ready high after VEC_RESET was set in shift");
        if (write_delay < 1 || write_delay > 4)
            fail($sformatf("a CONTROL write reached the core %0d group 0 pulses after its last SPI edge", write_delay));

        // Motion starts at the group 1 pulse that ends frame count 31. Group 0 takes the clk pulse before it,
        // so HOLD cleared in that shift period must start the move. Clearing VEC_RESET reopens the port four
        // group 0 pulses after the write lands, one more than closing it took, because the receiver's clear
        // trails the port-open level by a register.
        for (int k = 0; k < 40 && head_frame_rose < shift_from; k++) before_group0_pulse();
        if (head_frame_rose < shift_from) begin
            fail("no head_frame in 40 shift periods");
        end else begin
            target = head_frame_rose / 4 + 31;
            while (target - write_delay - 23 <= clk_pulses / 4 + 1) target += 32;
            wait_group0_period(target - write_delay - 24);
            test_reg_write(R_CONTROL, GRID_VALID, last_edge);
            repeat (2) before_group0_pulse();
            test_reg_read(R_STATUS, value);
            if (!vec_ready || vec_ready_moved / 4 - 4 != target)
                fail($sformatf("HOLD and VEC_RESET cleared in shift period %0d, planned for %0d",
                               vec_ready_moved / 4 - 4, target));
            else if (!(value & MOVING))
                fail($sformatf("no motion after HOLD was cleared in shift period %0d, at a frame start", target));
        end
    end else begin
        repeat (64) before_group0_pulse();
    end

    // Functional mode through rst_n
    @(negedge clk);
    scan_en = 1'b0;
    #1.0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    vec_clk_held = 1'b0;
    chip_reset(10);
    #(23.3);
endtask

// The vec_clk domain leaves reset two vec_clk edges after rst_n rises. With GRID_VALID set while vec_clk
// stands, vec_ready therefore takes two edges more from the restart after a reset than without one.
task automatic vec_ready_edges(output int edges);
    edges = 0;
    vec_clk_held = 1'b0;
    do begin
        @(posedge vec_clk);
        edges++;
        #1.0;
    end while (!vec_ready && edges < 40);
endtask

task automatic check_vec_release();
    int running;
    int released;

    // Domain running
    reg_write(R_CONTROL, 16'h0000);
    repeat (8) @(posedge vec_clk);
    vec_clk_held = 1'b1;
    wait (!vec_clk);
    reg_write(R_CONTROL, GRID_VALID);
    repeat (8) @(posedge clk);
    vec_ready_edges(running);

    // Domain released by rst_n
    reg_write(R_CONTROL, 16'h0000);
    repeat (8) @(posedge vec_clk);
    vec_clk_held = 1'b1;
    wait (!vec_clk);
    chip_reset(10);
    #(31.7);
    reg_write(R_CONTROL, GRID_VALID);
    repeat (8) @(posedge clk);
    vec_ready_edges(released);

    if (running >= 40 || released >= 40)
        fail("vec_ready did not rise after GRID_VALID was set");
    else if (released != running + 2)
        fail($sformatf("vec_ready rose %0d vec_clk edges after rst_n and %0d without it, where the release takes 2",
                       released, running));
endtask

task automatic run_resets();
    bit [15:0] value;
    bit [55:0] position;
    longint taken;
    watchdog_cycles = 40000;
    check_shift_groups();
    motion_setup();
    reg_write(R_CONTROL, GRID_VALID);

    // Traffic on both ports when rst_n falls
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    for (int k = 0; k < 80; k++) begin
        position[19:0] += 30;
        position[39:20] += (k % 2) ? 10 : -10;
        send_record(record_of(position[19:0], position[39:20], position[55:40], 1, 1'b1, k == 79));
    end
    while (records_taken < 40) @(posedge clk);
    fork
        reg_read(R_STATUS, value);
    join_none
    #(13 * SPI_HALF + 3.3);
    if (host_words.size() == 0) fail("vector stream ended before the reset");
    rst_n = 1'b0;
    link_on = 1'b0;
    spi_abort = 1'b1;
    #(2 * SPI_HALF);
    host_words.delete();
    host_word_index = 0;
    vec_valid = 1'b0;
    repeat (20) @(posedge clk);
    spi_abort = 1'b0;
    #(0.41 * clk_period);
    release_reset();
    vec_must_be_low = 1'b1;
    quiet_after = cycle;

    // First transfer after rst_n is a write, the second reads it back
    #(31.7);
    reg_write(R_ACCEL, 16'hFFFF);
    reg_check(R_ACCEL, 16'hFFFF, "ACCEL written in the first transfer after rst_n");
    reg_check(R_CONTROL, 16'h0000, "CONTROL after rst_n");
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after rst_n");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after rst_n");

    // The link restarts at the uncorrected centre and vec_ready stays low without GRID_VALID
    while (frames.size() < frame_epoch + 2) @(posedge clk);
    if (frames[frame_epoch] != frame_of(point(CENTRE_XY, CENTRE_XY, CENTRE_Z), 1'b0, 1'b0))
        fail($sformatf("first frame after rst_n is %s", frame_text(frames[frame_epoch])));

    // Second job, offered in the first vec_clk cycle after vec_ready rises
    reg_write(R_JERK_SHIFT, 16'h0000);
    reg_write(R_JUNCTION, 16'hFFFF);
    reg_write(R_SPACING_HI, LASER_SPACING);
    reg_write(R_SPACING_LO, 16'h0000);
    reg_write(R_SPEED0 + FAST, 16'h2000);
    reg_write(R_GRID_POINTS, grid_points);
    reg_write(R_GRID_SHIFT, grid_shift);
    taken = records_taken;
    first_take_edge = -1;
    vec_wait_ready = 1'b1;
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    position[19:0] -= 700;
    position[39:20] += 400;
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b0));
    position[39:20] += 90;
    position[55:40] -= 200;
    send_record(record_of(position[19:0], position[39:20], position[55:40], 1, 1'b1, 1'b0));
    position[19:0] += 1200;
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
    vec_must_be_low = 1'b0;
    quiet_after = -1;
    reg_write(R_CONTROL, GRID_VALID);
    vec_drain();
    if (records_taken - taken != 3) fail($sformatf("%0d records taken after rst_n, 3 sent", records_taken - taken));
    if (first_take_edge != ready_edge + 1)
        fail($sformatf("first word taken %0d vec_clk edges after vec_ready rose", first_take_edge - ready_edge));
    wait_idle("second job after rst_n");
    check_rest(position, "end of the second job");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after the second job");
    print_interval();
    check_vec_release();
endtask

// RUN: SPI
task automatic run_spi();
    bit [39:0] received;
    bit [15:0] value;
    bit [15:0] previous;
    bit [15:0] speed;
    bit [63:0] record;
    watchdog_cycles = 40000;

    // First transfer after rst_n is a write
    reg_write(R_SPEED0 + 3, 16'h1234);
    reg_check(R_SPEED0 + 3, 16'h1234, "SPEED3 written in the first transfer");

    // Reset values, with a read as the first transfer
    chip_reset(10);
    #(11.9);
    reg_check(R_ID, 16'h5647, "ID");
    reg_check(R_CONTROL, 16'h0000, "CONTROL reset value");
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS reset value");
    reg_check(R_BIST_MAP, 16'h0000, "BIST_MAP reset value");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL reset value");
    reg_check(R_ACCEL, 16'h0100, "ACCEL reset value");
    reg_check(R_JERK_SHIFT, 16'h0008, "JERK_SHIFT reset value");
    reg_check(R_JUNCTION, 16'h0100, "JUNCTION reset value");
    reg_check(R_CREEP, 16'h0100, "CREEP reset value");
    reg_check(R_SPACING_LO, 16'h0000, "SPACING_LO reset value");
    reg_check(R_SPACING_HI, 16'h0010, "SPACING_HI reset value");
    for (int k = 0; k < 16; k++) reg_check(R_SPEED0 + k, 16'h1000, $sformatf("SPEED%0d reset value", k));
    reg_check(R_GRID_POINTS, 16'd43, "GRID_POINTS reset value");
    reg_check(R_GRID_SHIFT, 16'd15, "GRID_SHIFT reset value");
    reg_check(R_GRID_INDEX, 16'h0000, "GRID_INDEX reset value");
    reg_check(R_GRID_DX, 16'h0000, "GRID_DX reset value");
    reg_check(R_GRID_DY, 16'h0000, "GRID_DY reads as write-only");
    reg_check(R_GRID_DZ, 16'h0000, "GRID_DZ reads as write-only");
    reg_check(7'h05, 16'h0000, "unlisted address 0x05");
    reg_check(7'h16, 16'h0000, "unlisted address 0x16");
    reg_check(7'h7F, 16'h0000, "unlisted address 0x7F");

    // Chip select raised half a clock after the last edge, at twelve phases against clk
    for (int k = 0; k < 12; k++) begin
        value = 16'h1000 + 16'(k * 16'h0917);
        @(posedge clk);
        #(k * clk_period / 12.0 + 0.05);
        reg_write(R_SPEED0 + k, value);
        reg_check(R_SPEED0 + k, value, $sformatf("SPEED%0d write at phase %0d/12", k, k));
    end
    for (int k = 0; k < 6; k++) begin
        @(posedge clk);
        #((2 * k + 1) * clk_period / 12.0);
        value = 16'hA5C3 ^ 16'(k * 16'h1111);
        reg_write(R_JUNCTION, value);
        reg_check(R_JUNCTION, value, $sformatf("JUNCTION write at phase %0d/12", 2 * k + 1));
        reg_write(R_GRID_INDEX, {2'b00, 6'(k + 7), 2'b00, 6'(40 - k)});
        reg_check(R_GRID_INDEX, {2'b00, 6'(k + 7), 2'b00, 6'(40 - k)}, "GRID_INDEX write");
        reg_write(R_GRID_DX, value ^ 16'hFFFF);
        reg_check(R_GRID_DX, value ^ 16'hFFFF, "GRID_DX write");
    end
    reg_write(R_ACCEL, 16'h8001);
    reg_check(R_ACCEL, 16'h8001, "ACCEL write");
    reg_write(R_CREEP, 16'h0421);
    reg_check(R_CREEP, 16'h0421, "CREEP write");
    reg_write(R_SPACING_LO, 16'hBEEF);
    reg_check(R_SPACING_LO, 16'hBEEF, "SPACING_LO write");
    reg_write(R_SPACING_HI, 16'h0042);
    reg_check(R_SPACING_HI, 16'h0042, "SPACING_HI write");
    reg_write(R_JERK_SHIFT, 16'h000B);
    reg_check(R_JERK_SHIFT, 16'h000B, "JERK_SHIFT write");

    // Short and long transfers
    spi_transfer(23, {1'b0, 7'(R_SPEED0 + 12), 16'h4321, 16'h0000}, received);
    reg_check(R_SPEED0 + 12, 16'h1000, "a write of 23 edges does nothing");
    spi_transfer(32, {1'b0, 7'(R_SPEED0 + 13), 16'h2468, 16'hFFFF}, received);
    reg_check(R_SPEED0 + 13, 16'h2468, "edges after the 24th are ignored");
    spi_transfer(40, {1'b0, 7'(R_SPEED0 + 14), 16'h1357, 16'hFFFF}, received);
    reg_check(R_SPEED0 + 14, 16'h1357, "a write of 40 edges");
    spi_transfer(40, {1'b1, 7'(R_SPEED0 + 14), 32'hFFFF_FFFF}, received);
    if (received[39:24] != 16'h0000 || received[23:8] != 16'h1357 || received[7:0] != 8'h00)
        fail($sformatf("a read of 40 edges gives 0x%010h on spi_miso", received));
    reg_write(R_ID, 16'h0000);
    reg_check(R_ID, 16'h5647, "ID is read-only");
    reg_write(7'h06, 16'hFFFF);
    reg_check(7'h06, 16'h0000, "write to an unlisted address");

    // Range clamps
    reg_write(R_GRID_POINTS, 16'd2);
    reg_check(R_GRID_POINTS, 16'd3, "GRID_POINTS below range");
    reg_write(R_GRID_POINTS, 16'd60);
    reg_check(R_GRID_POINTS, 16'd43, "GRID_POINTS above range");
    reg_write(R_GRID_POINTS, 16'd17);
    reg_check(R_GRID_POINTS, 16'd17, "GRID_POINTS in range");
    reg_write(R_GRID_SHIFT, 16'd10);
    reg_check(R_GRID_SHIFT, 16'd14, "GRID_SHIFT below range");
    reg_write(R_GRID_SHIFT, 16'd25);
    reg_check(R_GRID_SHIFT, 16'd19, "GRID_SHIFT above range");

    // Planning writes while BUSY are refused
    motion_setup();
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    reg_check(R_CONTROL, GRID_VALID | HOLD, "CONTROL readback");
    record = record_of(CENTRE_XY + 300, CENTRE_XY - 200, CENTRE_Z, FAST, 1'b0, 1'b1);
    send_record(record);
    vec_drain();
    repeat (100) @(posedge clk);
    reg_check(R_STATUS, BUSY, "STATUS with one record held");
    reg_check(R_QUEUE_LEVEL, 16'h0001, "QUEUE_LEVEL with one record held");
    reg_read(R_SPEED0 + 5, speed);
    reg_read(R_ACCEL, previous);
    reg_write(R_ACCEL, previous ^ 16'h0F0F);
    reg_check(R_ACCEL, previous, "ACCEL written while BUSY");
    reg_check(R_STATUS, BUSY | CFG_REFUSED, "STATUS after a refused write");
    reg_write(R_STATUS, 16'h0000);
    reg_check(R_STATUS, BUSY | CFG_REFUSED, "writing 0 leaves CFG_REFUSED set");
    reg_write(R_SPEED0 + 5, 16'h0777);
    reg_check(R_SPEED0 + 5, speed, "SPEED5 written while BUSY");
    reg_write(R_STATUS, CFG_REFUSED);
    reg_check(R_STATUS, BUSY, "CFG_REFUSED cleared by writing 1");
    reg_write(R_GRID_INDEX, 16'h0102);
    reg_check(R_GRID_INDEX, 16'h0102, "GRID_INDEX is no planning register");
    reg_write(R_CONTROL, GRID_VALID);
    wait_idle("single record");
    check_rest(record[55:0], "end of the single record");
    reg_write(R_ACCEL, previous ^ 16'h0F0F);
    reg_check(R_ACCEL, previous ^ 16'h0F0F, "ACCEL written while idle");
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the idle write");

    // CONTROL writes during motion, from reset
    chip_reset(10);
    #(23.3);
    watch(150000, "CONTROL writes during motion");
    check_control_during_motion();
endtask

// CONTROL writes during motion. A write that would clear GRID_VALID while BUSY, without CORE_FLUSH or BIST_START,
// is refused, because the link would freeze while the pulses go on along the path.
task automatic refusal_setup();
    grid_write(R_GRID_POINTS, 16'd3);
    grid_write(R_GRID_SHIFT, 16'd19);
    grid_write(R_GRID_INDEX, 16'h0000);
    for (int k = 0; k < 9; k++) begin
        grid_write(R_GRID_DX, 16'h0000);
        grid_write(R_GRID_DY, 16'h0000);
        grid_write(R_GRID_DZ, 16'h0000);
    end
    for (int k = 0; k < 16; k++) reg_write(R_SPEED0 + k, 16'h0400);
    reg_write(R_SPACING_HI, 16'h0008);
    reg_write(R_SPACING_LO, 16'h0000);
endtask

// A LASER move of 2,000 units along X, with a CONTROL write a third of the way
task automatic move_with_write(input bit [55:0] start, input bit [55:0] target, input bit [15:0] value, output int from,
                               output longint written);
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    send_record(record_of(target[19:0], target[39:20], target[55:40], 0, 1'b1, 1'b1));
    vec_drain();
    repeat (100) @(posedge clk);
    from = frames.size();
    reg_write(R_CONTROL, GRID_VALID);
    while (frames.size() <= from || !frames[$][57] || distance(frames[$][19:0], start[19:0]) < 667) @(posedge clk);
    reg_write(R_CONTROL, value);
    written = spi_last_edge;
endtask

task automatic check_refused_write(input bit [55:0] start, input bit [55:0] target, input bit [15:0] value);
    string what;
    longint written;
    longint step;
    longint step_max;
    int from;
    int pulses;
    int repeats;
    int first_repeat;
    int step_at;
    what = $sformatf("CONTROL 0x%04h written while BUSY", value);
    pulses = pulse_edges.size();
    move_with_write(start, target, value, from, written);
    reg_check(R_CONTROL, GRID_VALID, {what, ", where a write that clears GRID_VALID is refused"});
    reg_expect(R_STATUS, BUSY | CFG_REFUSED, BUSY | CFG_REFUSED, {what, ": STATUS"});
    while (cycle < written + 1500) @(posedge clk);
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    reg_write(R_STATUS, CFG_REFUSED);
    wait_idle(what);
    check_rest(target, {what, ": end of the move"});
    pulses = pulse_edges.size() - pulses;
    if (pulses != 250) fail($sformatf("%s: %0d pulses, where the 2,000-unit mark at SPACING 8 gives 250", what, pulses));

    // From the write to two thirds of the way the head moves on every frame
    repeats = 0;
    first_repeat = -1;
    step_max = 0;
    step_at = -1;
    for (int k = from + 1; k < frames.size(); k++) begin
        if (!frames[k][57] || !frames[k - 1][57]) continue;
        step = distance(frames[k][19:0], frames[k - 1][19:0]);
        if (distance(frames[k][39:20], frames[k - 1][39:20]) > step) step = distance(frames[k][39:20], frames[k - 1][39:20]);
        if (distance(frames[k][55:40], frames[k - 1][55:40]) > step) step = distance(frames[k][55:40], frames[k - 1][55:40]);
        if (step > step_max) begin
            step_max = step;
            step_at = k;
        end
        if (step == 0 && frame_edges[k] - 33 > written && distance(frames[k][19:0], start[19:0]) < 1333) begin
            repeats++;
            if (first_repeat < 0) first_repeat = k;
        end
    end
    if (repeats > 0)
        fail($sformatf("%s: %0d moving frames repeat the frame before them, the first at %s, where the head follows the path",
                       what, repeats, frame_text(frames[first_repeat])));
    if (step_max > 9)
        fail($sformatf("%s: head stepped %0d units in one frame, from %s to %s, where 0.25 unit per cycle allows 8", what,
                       step_max, frame_text(frames[step_at - 1]), frame_text(frames[step_at])));
endtask

task automatic check_control_during_motion();
    bit [55:0] centre;
    bit [55:0] far;
    bit [55:0] held;
    longint written;
    int from;
    centre = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    far = point(CENTRE_XY + 2000, CENTRE_XY, CENTRE_Z);
    refusal_setup();
    check_refused_write(centre, far, 16'h0000);
    check_refused_write(far, centre, HOLD);

    // A flush with GRID_VALID clear is taken and stops the head
    move_with_write(centre, far, CORE_FLUSH, from, written);
    quiet_after = written + 8;
    reg_check(R_CONTROL, CORE_FLUSH, "CONTROL 0x0002 written while BUSY, where a flush is taken");
    reg_expect(R_STATUS, 16'h0000, BUSY | CFG_REFUSED | MOVING, "STATUS after CONTROL 0x0002 during motion");
    wait_frames(3);
    held = frames[$][55:0];
    if (frames[$][57] || frames[$ - 1] != frames[$])
        fail($sformatf("head still moving after CONTROL 0x0002 during motion: %s after %s", frame_text(frames[$]),
                       frame_text(frames[$ - 1])));

    // Clearing GRID_VALID while idle is taken
    reg_write(R_CONTROL, 16'h0000);
    reg_check(R_CONTROL, 16'h0000, "CONTROL 0x0000 written while idle");
    reg_expect(R_STATUS, 16'h0000, BUSY | CFG_REFUSED, "STATUS after CONTROL 0x0000 written while idle");
    quiet_after = -1;
    reg_write(R_CONTROL, GRID_VALID);
    wait_settled();
    if (frames[$][55:0] != held)
        fail($sformatf("after the flush the link shows %s, where the head holds %s", frame_text(frames[$]),
                       frame_text(frame_of(held, 1'b0, 1'b0))));
endtask

// RUN: VEC_RESET
// A soft reset set in one write with GRID_VALID must keep the port closed, at any phase of the write against
// vec_clk. The first part leaves word 3 of a record offered while GRID_VALID is clear, then sets VEC_RESET.
task automatic check_reset_phases();
    bit [63:0] record;
    bit [15:0] level;
    bit [15:0] value;
    bit [15:0] previous;
    longint taken;
    longint opened;
    real before_vec;
    record = record_of(CENTRE_XY + 40, CENTRE_XY - 40, CENTRE_Z, 1, 1'b0, 1'b1);
    for (int round = 0; round < 16; round++) begin
        reg_write(R_CONTROL, GRID_VALID | HOLD);
        taken = words_taken;
        send_words(record, 3);
        vec_drain();
        if (words_taken != taken + 3) fail($sformatf("round %0d: %0d of words 0 to 2 taken", round, words_taken - taken));

        reg_write(R_CONTROL, HOLD);
        repeat (6) @(posedge vec_clk);
        taken = words_taken;
        opened = ready_count;
        host_words.push_back(record[63:48]);
        phased_write(R_CONTROL, GRID_VALID | HOLD | VEC_RESET, 1.25 * round + 0.3, 1.0 + 2.0 * (round % 4), before_vec);
        repeat (200) @(posedge clk);
        vec_withdraw();
        opened = ready_count - opened;
        taken = words_taken - taken;

        reg_write(R_CONTROL, GRID_VALID | HOLD);
        reg_read(R_QUEUE_LEVEL, level);
        if (opened != 0 || taken != 0 || level != 0)
            fail($sformatf("CONTROL 0x%04h over 0x%04h, last SCLK edge %0.1f ns before vec_clk, word 3 offered: vec_ready high at %0d vec_clk edges, %0d words taken, QUEUE_LEVEL %0d, where the port stays closed and the queue empty",
                           GRID_VALID | HOLD | VEC_RESET, HOLD, before_vec, opened, taken, level));

        // A queued record would stay behind HOLD into the next round
        if (level != 0) begin
            reg_write(R_CONTROL, GRID_VALID | HOLD | CORE_FLUSH);
            reg_write(R_CONTROL, GRID_VALID | HOLD);
        end
    end

    // VEC_RESET or CORE_FLUSH set together with GRID_VALID, and both cleared together, with words offered
    reg_write(R_CONTROL, 16'h0000);
    repeat (6) @(posedge vec_clk);
    for (int k = 0; k < 16; k++) send_record(record);
    previous = 16'h0000;
    for (int k = 0; k < 32; k++) begin
        value = k % 2 ? 16'h0000 : k % 4 ? GRID_VALID | CORE_FLUSH : GRID_VALID | VEC_RESET;
        taken = words_taken;
        opened = ready_count;
        phased_write(R_CONTROL, value, 0.625 * k + 0.3, 1.0 + 1.7 * (k % 5), before_vec);
        repeat (40) @(posedge vec_clk);
        if (words_taken != taken || ready_count != opened)
            fail($sformatf("CONTROL 0x%04h over 0x%04h, last SCLK edge %0.1f ns before vec_clk: vec_ready high at %0d vec_clk edges, %0d words taken, where the port stays closed",
                           value, previous, before_vec, ready_count - opened, words_taken - taken));
        previous = value;
    end
    vec_withdraw();
    reg_write(R_CONTROL, GRID_VALID | CORE_FLUSH);
    reg_write(R_CONTROL, GRID_VALID);
    wait_idle("records taken in the soft reset writes");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after the soft reset writes");
endtask

// A CONTROL write of 0x0004 over 0x0005 sets the port-open bit one clk cycle before the receiver's clear falls, and
// the receiver opens only while its clear is low. A word taken while the clear is set would be lost and the record
// would never reach the queue, so each round offers a whole STOP record across the write and checks that the head
// rests at its end point.
task automatic check_reset_release();
    bit [55:0] position;
    longint taken;
    real before_vec;
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    for (int round = 0; round < 16; round++) begin
        reg_write(R_CONTROL, GRID_VALID | VEC_RESET);
        repeat (6) @(posedge vec_clk);
        position[19:0] = round % 2 ? CENTRE_XY - 60 : CENTRE_XY + 60;
        position[39:20] = CENTRE_XY + 10 * round;
        taken = words_taken;
        send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
        phased_write(R_CONTROL, GRID_VALID, 1.25 * round + 0.3, 1.0 + 2.0 * (round % 4), before_vec);
        vec_drain();
        if (words_taken != taken + 4)
            fail($sformatf("CONTROL 0x%04h over 0x%04h, last SCLK edge %0.1f ns before vec_clk: %0d of 4 words taken",
                           GRID_VALID, GRID_VALID | VEC_RESET, before_vec, words_taken - taken));
        wait_idle("record offered across the release of VEC_RESET");
        check_rest(position, $sformatf("CONTROL 0x%04h over 0x%04h, last SCLK edge %0.1f ns before vec_clk, record offered across the write",
                                       GRID_VALID, GRID_VALID | VEC_RESET, before_vec));
    end
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the releases of VEC_RESET");
endtask

task automatic run_vec_reset();
    bit [55:0] position;
    bit [55:0] stops [0:2];
    bit [55:0] restart;
    bit [63:0] record;
    int from;
    int found;
    watchdog_cycles = 60000;
    motion_setup();
    reg_write(R_CONTROL, GRID_VALID | HOLD);

    // 512 records fill the queue, three more wait in the vector FIFO and two words in the receiver
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    for (int k = 0; k < 512; k++) begin
        position[19:0] += 20;
        send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, k == 511));
    end
    for (int k = 0; k < 3; k++) begin
        position[39:20] += 15 + 12 * k;
        stops[k] = position;
        send_record(record_of(position[19:0], position[39:20], position[55:40], 1, 1'b1, 1'b1));
    end
    record = record_of(20'h0F0F0, 20'hF0F0F, 16'h1111, 15, 1'b1, 1'b0);
    send_words(record, 2);
    vec_drain();
    repeat (100) @(posedge clk);
    if (words_taken != 515 * 4 + 2) fail($sformatf("%0d words taken before VEC_RESET", words_taken));
    reg_check(R_QUEUE_LEVEL, 16'd512, "QUEUE_LEVEL before VEC_RESET");
    reg_expect(R_STATUS, BUSY | QUEUE_FULL, BUSY | QUEUE_FULL | QUEUE_EMPTY | MOVING, "STATUS before VEC_RESET");

    // Words offered during VEC_RESET must not be taken
    reg_write(R_CONTROL, GRID_VALID | HOLD | VEC_RESET);
    repeat (6) @(posedge vec_clk);
    vec_must_be_low = 1'b1;
    send_record(record_of(20'h11111, 20'h22222, 16'h3333, 1, 1'b1, 1'b0));
    repeat (60) @(posedge vec_clk);
    if (words_taken != 515 * 4 + 2) fail("words taken while VEC_RESET was set");
    reg_check(R_QUEUE_LEVEL, 16'd512, "QUEUE_LEVEL during VEC_RESET");
    vec_withdraw();
    vec_must_be_low = 1'b0;
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    reg_check(R_CONTROL, GRID_VALID | HOLD, "CONTROL after clearing VEC_RESET");

    // The host restarts at word 0, five more records fill the vector FIFO and a sixth waits
    position[19:0] -= 300;
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b0));
    position[39:20] -= 250;
    position[55:40] += 40;
    restart = position;
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
    for (int k = 0; k < 4; k++) begin
        position[19:0] += 100;
        position[39:20] += 50 * k;
        send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, k == 3));
    end
    while (words_taken < 515 * 4 + 2 + 5 * 4) @(posedge vec_clk);
    repeat (6) @(posedge vec_clk);
    vec_must_be_low = 1'b1;
    repeat (60) @(posedge vec_clk);
    if (words_taken != 515 * 4 + 2 + 5 * 4) fail($sformatf("%0d words taken with the vector FIFO full", words_taken));
    vec_must_be_low = 1'b0;
    from = frames.size();
    reg_write(R_CONTROL, GRID_VALID);
    vec_drain();
    wait_idle("job after VEC_RESET");
    check_rest(position, "end of the job after VEC_RESET");

    // Each whole record from the FIFO ends with STOP, so the link shows its end point
    for (int k = 0; k < 3; k++) begin
        found = frame_index_of(corrected(stops[k]), from);
        if (found < 0) fail($sformatf("the head never rested at FIFO record %0d", k));
        else from = found;
    end
    if (frame_index_of(corrected(restart), from) < 0) fail("the head never rested at the second record after VEC_RESET");
    if (pulse_edges.size() - pulse_epoch != 12)
        fail($sformatf("%0d pulses from the FIFO records, expected 2 + 4 + 6", pulse_edges.size() - pulse_epoch));
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the job");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after the job");
    print_interval();

    // Soft resets at varied phases
    error_limit = 40;
    watch(60000, "soft reset phases");
    check_reset_phases();
    watch(80000, "VEC_RESET cleared under an offered record");
    check_reset_release();
endtask

// RUN: CORE_FLUSH
task automatic run_core_flush();
    bit [55:0] position;
    bit [55:0] held;
    int from;
    watchdog_cycles = 40000;
    motion_setup();
    reg_write(R_CONTROL, GRID_VALID);

    // A laser job, with two words of one more record in the receiver
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    for (int k = 0; k < 40; k++) begin
        position[19:0] += 30;
        position[39:20] += (k % 2) ? 10 : -10;
        send_record(record_of(position[19:0], position[39:20], position[55:40], 1, 1'b1, k == 39));
    end
    send_words(record_of(20'hAAAAA, 20'h55555, 16'h7777, 1, 1'b1, 1'b0), 2);
    while (pulse_edges.size() - pulse_epoch < 20) @(posedge clk);
    vec_drain();
    if (words_taken != 40 * 4 + 2) fail($sformatf("%0d words taken before CORE_FLUSH", words_taken));

    reg_write(R_CONTROL, GRID_VALID | CORE_FLUSH);
    quiet_after = spi_last_edge + 8;
    repeat (6) @(posedge vec_clk);
    vec_must_be_low = 1'b1;
    send_record(record_of(20'h11111, 20'h22222, 16'h3333, 1, 1'b1, 1'b0));
    wait_frames(3);
    held = frames[$][55:0];
    if (frames[$][57]) fail("MOVING still set after CORE_FLUSH");
    hold_position = held;
    hold_check = 1'b1;
    reg_expect(R_STATUS, QUEUE_EMPTY, BUSY | QUEUE_EMPTY | MOVING, "STATUS during CORE_FLUSH");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL during CORE_FLUSH");
    wait_frames(2);
    vec_withdraw();
    vec_must_be_low = 1'b0;
    quiet_after = -1;
    reg_write(R_CONTROL, GRID_VALID);
    reg_write(R_SPEED0 + 7, 16'h0C0C);
    reg_check(R_SPEED0 + 7, 16'h0C0C, "first write after CORE_FLUSH");
    if (words_taken != 40 * 4 + 2) fail("words taken while CORE_FLUSH was set");

    // Next job from the held position, records aligned from word 0
    from = frames.size();
    hold_check = 1'b0;
    position = point(CENTRE_XY + 1500, CENTRE_XY + 300, CENTRE_Z - 100);
    send_record(record_of(position[19:0] - 900, position[39:20] - 100, position[55:40], FAST, 1'b0, 1'b0));
    send_record(record_of(position[19:0] - 400, position[39:20], position[55:40], 1, 1'b1, 1'b0));
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
    wait_idle("job after CORE_FLUSH");
    check_rest(position, "end of the job after CORE_FLUSH");
    check_start(from, "job after CORE_FLUSH");
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the job");
    print_interval();
endtask

// RUN: MBIST
task automatic load_bench_grid(input int seed);
    grid_write(R_GRID_INDEX, 16'h0000);
    for (int gy = 0; gy < grid_points; gy++) begin
        for (int gx = 0; gx < grid_points; gx++) begin
            grid_write(R_GRID_DX, 16'(((gx * 7 + gy * 3 + seed) % 23) * 40 - 440));
            grid_write(R_GRID_DY, 16'(((gx * 5 + gy * 11 + seed) % 19) * 50 - 450));
            grid_write(R_GRID_DZ, 16'(((gx * 13 + gy * 2 + seed) % 17) * 30 - 240));
        end
    end
endtask

// Motion starts with s at zero, so the first moving frame shows the rest position before it
task automatic check_start(input int from, input string what);
    int first;
    first = -1;
    for (int k = from + 1; k < frames.size(); k++)
        if (frames[k][57] && first < 0) first = k;
    if (first < 0) fail($sformatf("%s never moved", what));
    else if (frames[first - 1][57] || frames[first][55:0] != frames[first - 1][55:0])
        fail($sformatf("%s starts at %s after resting at %s", what, frame_text(frames[first]), frame_text(frames[first - 1])));
endtask

// The port stays closed from a BIST_START write that sets GRID_VALID over 0x0000, through BIST and after it,
// while the host offers words throughout
task automatic check_bist_port();
    bit [63:0] record;
    longint taken;
    longint opened;
    longint taken_after;
    longint opened_after;
    real before_vec;
    record = record_of(CENTRE_XY - 60, CENTRE_XY + 30, CENTRE_Z, 1, 1'b0, 1'b1);
    for (int k = 0; k < 4; k++) begin
        reg_write(R_CONTROL, 16'h0000);
        repeat (6) @(posedge vec_clk);
        taken = words_taken;
        opened = ready_count;
        send_record(record);
        phased_write(R_CONTROL, GRID_VALID | BIST_START, 5.0 * k + 1.2, 1.0 + 2.0 * k, before_vec);
        status_wait(BIST_RUNNING | BIST_DONE, BIST_DONE, "BIST with words offered");
        opened_after = ready_count;
        taken_after = words_taken;
        repeat (200) @(posedge vec_clk);
        vec_withdraw();
        if (words_taken != taken || ready_count != opened)
            fail($sformatf("CONTROL 0x%04h over 0x0000, last SCLK edge %0.1f ns before vec_clk, words offered through BIST: vec_ready high at %0d vec_clk edges up to BIST_DONE and %0d after, %0d words taken, where the port stays closed from the write on",
                           GRID_VALID | BIST_START, before_vec, opened_after - opened, ready_count - opened_after,
                           words_taken - taken));
        reg_check(R_CONTROL, 16'h0000, "CONTROL after BIST with words offered");
    end
endtask

// BIST or CORE_FLUSH written just after a frame sample S, while a long move accelerates. Both hold the head at
// sample S, and after BIST the reloaded grid must show that position again.
localparam int HOLD_SEED = 3;

task automatic hold_setup();
    reg_write(R_ACCEL, 16'h3000);
    reg_write(R_JERK_SHIFT, 16'h0003);
    reg_write(R_JUNCTION, 16'h3000);
    reg_write(R_CREEP, 16'h0300);
    reg_write(R_SPACING_HI, 16'h0004);
    reg_write(R_SPACING_LO, 16'h0000);
    for (int k = 0; k < 16; k++) reg_write(R_SPEED0 + k, 16'h2000);
    grid_write(R_GRID_POINTS, 16'd5);
    grid_write(R_GRID_SHIFT, 16'd18);
endtask

task automatic hold_round(input bit [15:0] control, input int offset, input bit [55:0] reference, output bit [55:0] held);
    bit [55:0] target;
    bit [63:0] during;
    string what;
    longint sample_edge;
    int first;
    int sample;
    int last_held;
    int from;
    what = $sformatf("CONTROL 0x%04h with its last SCLK edge 1 ns after frame sample S + %0d", control, offset);
    watch(40000, what);
    chip_reset(10);
    #(23.3);
    hold_setup();
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    check_rest(point(CENTRE_XY, CENTRE_XY, CENTRE_Z), {what, ": grid kept through rst_n"});

    // Long move from the centre, sampled twenty frames after it starts
    send_record(record_of(CENTRE_XY + 20000, CENTRE_XY - 15000, CENTRE_Z + 300, 0, 1'b0, 1'b1));
    vec_drain();
    repeat (100) @(posedge clk);
    from = frames.size();
    reg_write(R_CONTROL, GRID_VALID);
    first = -1;
    while (first < 0) begin
        @(posedge clk);
        for (int k = from; k < frames.size(); k++)
            if (frames[k][57] && first < 0) first = k;
    end
    sample_edge = frame_edges[first] - 33 + 20 * 32;
    write_at(R_CONTROL, control, edge_time(sample_edge + offset) + 1.0);

    // Grid reloaded after BIST, GRID_VALID set again with the pipeline idle
    if (control & BIST_START) begin
        status_wait(BIST_RUNNING | BIST_DONE, BIST_DONE, {what, ": BIST end"});
        load_bench_grid(HOLD_SEED);
    end else begin
        wait_frames(4);
    end
    wait_settled();
    last_held = frames.size() - 1;
    reg_write(R_CONTROL, GRID_VALID | HOLD);
    wait_settled();
    wait_frames(2);

    sample = -1;
    for (int k = first; k < frames.size(); k++)
        if (frame_edges[k] - 33 == sample_edge) sample = k;
    if (sample < 1) begin
        fail($sformatf("%s: no frame of sample S", what));
        return;
    end
    held = reference == '0 ? frames[sample][55:0] : reference;
    if (frames[sample - 1][55:0] == held)
        fail($sformatf("%s: sample S-32 shows %s, as held at sample S, where the head moves", what, frame_text(frames[sample - 1])));

    // From sample S on every frame shows sample S, at rest after it
    for (int k = sample; k <= last_held; k++) begin
        if (frames[k][55:0] != held || (k > sample && frames[k][57])) begin
            fail($sformatf("%s: frame of sample S+%0d shows %s, where the head holds sample S at %s (sample S-32 showed %s)",
                           what, 32 * (k - sample), frame_text(frames[k]), frame_text(frame_of(held, 1'b0, 1'b0)),
                           frame_text(frames[sample - 1])));
            break;
        end
    end
    during = frames[last_held];
    if (frames[$] != during)
        fail($sformatf("%s: with the grid and GRID_VALID set again the idle link steps from %s to %s", what,
                       frame_text(during), frame_text(frames[$])));

    // A short move starts from the held position
    from = frames.size();
    target = point(CENTRE_XY + 600, CENTRE_XY - 450, CENTRE_Z + 9);
    send_record(record_of(target[19:0], target[39:20], target[55:40], 0, 1'b0, 1'b1));
    vec_drain();
    reg_write(R_CONTROL, GRID_VALID);
    wait_idle({what, ": short move"});
    check_rest(target, {what, ": end of the short move"});
    check_start(from, {what, ": short move"});
endtask

task automatic check_sample_hold();
    bit [55:0] reference;
    bit [55:0] held;
    jump_limit = 68;
    grid_write(R_GRID_POINTS, 16'd5);
    grid_write(R_GRID_SHIFT, 16'd18);
    load_bench_grid(HOLD_SEED);

    // CORE_FLUSH at each offset gives the position that both BIST writes must hold
    for (int offset = 0; offset <= 8; offset++) begin
        hold_round(GRID_VALID | CORE_FLUSH, offset, '0, reference);
        if (offset <= 7) hold_round(GRID_VALID | BIST_START, offset, reference, held);
        hold_round(BIST_START, offset, reference, held);
    end
endtask

task automatic run_mbist();
    bit [55:0] position;
    bit [55:0] held;
    longint started;
    longint first_run;
    int from;
    watchdog_cycles = 60000;
    motion_setup();
    reg_write(R_CONTROL, GRID_VALID);

    // BIST starts while records stream and pulses run
    position = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    for (int k = 0; k < 100; k++) begin
        position[19:0] -= 20;
        position[39:20] += (k % 2) ? 12 : -12;
        send_record(record_of(position[19:0], position[39:20], position[55:40], 1, 1'b1, k == 99));
    end
    while (pulse_edges.size() - pulse_epoch < 3) @(posedge clk);
    reg_write(R_CONTROL, GRID_VALID | BIST_START);
    started = spi_last_edge;
    quiet_after = spi_last_edge + 8;
    if (host_words.size() == 0) fail("vector stream ended before BIST started");
    repeat (6) @(posedge vec_clk);
    vec_must_be_low = 1'b1;
    wait_frames(3);
    held = frames[$][55:0];
    hold_position = held;
    hold_check = 1'b1;
    reg_expect(R_STATUS, BIST_RUNNING, BIST_RUNNING | BIST_DONE | MOVING, "STATUS during BIST");

    // Requests during BIST
    reg_write(R_GRID_INDEX, 16'h0000);
    reg_write(R_GRID_DX, 16'h0123);
    reg_write(R_GRID_DY, 16'h0456);
    reg_expect(R_STATUS, GRID_REFUSED | BIST_RUNNING, GRID_REFUSED | BIST_RUNNING, "grid write during BIST");
    reg_write(R_CONTROL, GRID_VALID | BIST_START);

    status_wait(BIST_RUNNING | BIST_DONE, BIST_DONE, "BIST end");
    first_run = cycle - started;
    reg_check(R_STATUS, BIST_DONE | QUEUE_EMPTY | GRID_REFUSED, "STATUS after BIST");
    reg_check(R_BIST_MAP, 16'h0000, "BIST_MAP after BIST");
    reg_check(R_QUEUE_LEVEL, 16'h0000, "QUEUE_LEVEL after BIST");
    reg_check(R_CONTROL, 16'h0000, "CONTROL after BIST");
    reg_check(R_SPEED0 + FAST, 16'h2000, "configuration kept by BIST");
    reg_check(R_ACCEL, 16'hFFFF, "ACCEL kept by BIST");
    reg_write(R_STATUS, GRID_REFUSED);
    reg_check(R_STATUS, BIST_DONE | QUEUE_EMPTY, "GRID_REFUSED cleared by writing 1");

    // Reload the grid, then run a job from the held position
    vec_withdraw();
    load_bench_grid(5);
    reg_check(R_STATUS, BIST_DONE | QUEUE_EMPTY, "grid writes after BIST accepted");
    wait_frames(2);

    hold_check = 1'b0;
    vec_must_be_low = 1'b0;
    quiet_after = -1;
    reg_write(R_CONTROL, GRID_VALID);
    wait_frames(3);
    from = frames.size();
    position = point(CENTRE_XY - 800, CENTRE_XY + 600, CENTRE_Z + 50);
    send_record(record_of(position[19:0] + 200, position[39:20] - 300, position[55:40], 1, 1'b1, 1'b0));
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
    wait_idle("job after BIST");
    check_rest(position, "end of the job after BIST");
    check_start(from, "job after BIST");
    print_interval();

    // A second BIST clears BIST_DONE when it starts
    reg_write(R_CONTROL, GRID_VALID | BIST_START);
    started = spi_last_edge;
    reg_expect(R_STATUS, BIST_RUNNING, BIST_RUNNING | BIST_DONE | BIST_FAIL, "STATUS at the start of the second BIST");
    hold_position = frames[$][55:0];
    hold_check = 1'b1;
    quiet_after = spi_last_edge;
    status_wait(BIST_RUNNING | BIST_DONE, BIST_DONE, "second BIST end");

    // The polling loop resolves about 300 cycles, and a restart would add some 2,000
    if (first_run > cycle - started + 700)
        fail($sformatf("BIST with a second BIST_START took %0d cycles, alone %0d", first_run, cycle - started));
    reg_check(R_STATUS, BIST_DONE | QUEUE_EMPTY, "STATUS after the second BIST");
    reg_check(R_CONTROL, 16'h0000, "CONTROL after the second BIST");

    // March C- leaves every word 0, so a grid loaded without focus words corrects no focus
    for (int gx = 0; gx < 43; gx++) begin
        for (int gy = 0; gy < 43; gy++) begin
            grid_dx[gx][gy] = 0;
            grid_dy[gx][gy] = 0;
            grid_dz[gx][gy] = 0;
        end
    end
    grid_write(R_GRID_POINTS, 16'd43);
    grid_write(R_GRID_SHIFT, 16'd14);
    for (int gy = 31; gy <= 32; gy++) begin
        for (int gx = 31; gx <= 32; gx++) begin
            grid_write(R_GRID_INDEX, {2'b00, 6'(gy), 2'b00, 6'(gx)});
            grid_write(R_GRID_DX, 16'(gx * 37 - gy * 23 - 300));
            grid_write(R_GRID_DY, 16'(gy * 29 - gx * 41 + 200));
        end
    end

    // A point inside cell (31, 31), whose corners lie in all four banks
    hold_check = 1'b0;
    quiet_after = -1;
    reg_write(R_CONTROL, GRID_VALID);
    position = point(20'd514458, 20'd517734, CENTRE_Z + 50);
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b0, 1'b1));
    wait_idle("move after the second BIST");
    check_rest(position, "focus correction after BIST");

    error_limit = 64;
    watch(60000, "BIST with words offered");
    check_bist_port();
    check_sample_hold();
endtask

// RUN: GRID
bit [23:0] grid_a_writes [0:255];
bit [23:0] grid_b_writes [0:255];
bit [63:0] static_a [0:255];
bit [63:0] static_b [0:255];

// Grid C, a window of the finest grid with its own points
bit [55:0] points_c [0:15];
bit [63:0] segments_c [0:15];
bit [63:0] static_c [0:15];

// Every point of grid C lies inside a cell, so all four corners count in each of the eight banks
task automatic check_grid_c();
    int count;
    apply_config({case_root, "static_points/config_c.hex"}, 1'b0);
    vec_must_be_low = 1'b0;
    reg_write(R_CONTROL, GRID_VALID);
    count = int'(static_c[0]);
    for (int k = 1; k <= count; k++) begin
        send_record(segments_c[k]);
        wait_idle($sformatf("move to grid C point %0d", k - 1));
        wait_settled();
        if (frames[$] != static_c[k])
            fail($sformatf("grid C point %0d: link %s, model %s", k - 1, frame_text(frames[$]), frame_text(static_c[k])));
        if (static_c[k] != frame_of(corrected(points_c[k]), 1'b0, 1'b0))
            fail($sformatf("grid C point %0d: bench correction disagrees with the model", k - 1));
    end
endtask

// Grids D and E, pitches of 2^16 and 2^17 units. Grid E takes the points in reverse, so its first move has
// zero length.
bit [55:0] pitch_points [0:15];
bit [63:0] pitch_segments [0:15];
bit [63:0] pitch_d [0:15];
bit [63:0] pitch_e [0:15];

task automatic check_pitch();
    bit [63:0] expected;
    int count;
    int index;
    for (int k = 0; k < 16; k++) begin
        pitch_points[k] = '0;
        pitch_segments[k] = '0;
        pitch_d[k] = '0;
        pitch_e[k] = '0;
    end
    $readmemh({case_root, "grid_pitch/points.hex"}, pitch_points);
    $readmemh({case_root, "grid_pitch/segments.hex"}, pitch_segments);
    $readmemh({case_root, "grid_pitch/frames_d.hex"}, pitch_d);
    $readmemh({case_root, "grid_pitch/frames_e.hex"}, pitch_e);
    count = int'(pitch_points[0]);
    if (count < 4 || pitch_segments[0] != count || pitch_d[0] != count || pitch_e[0] != count) begin
        fail("no grid pitch data");
        finish_run();
    end
    for (int pass = 0; pass < 2; pass++) begin
        apply_config(pass == 0 ? {case_root, "grid_pitch/config_d.hex"} : {case_root, "grid_pitch/config_e.hex"}, 1'b0);
        vec_must_be_low = 1'b0;
        reg_write(R_CONTROL, GRID_VALID);
        for (int k = 1; k <= count; k++) begin
            index = pass == 0 ? k : count + 1 - k;
            expected = pass == 0 ? pitch_d[index] : pitch_e[index];
            send_record(pitch_segments[index]);
            wait_idle($sformatf("move to pitch point %0d", index - 1));
            wait_settled();
            if (frames[$] != expected)
                fail($sformatf("pitch point %0d under grid %s: link %s, model %s", index - 1, pass == 0 ? "D" : "E",
                               frame_text(frames[$]), frame_text(expected)));
            if (expected != frame_of(corrected(pitch_points[index]), 1'b0, 1'b0))
                fail($sformatf("pitch point %0d under grid %s: bench correction disagrees with the model", index - 1,
                               pass == 0 ? "D" : "E"));
        end
    end
endtask

// Load a grid from its SPI writes. The geometry needs an idle pipeline, the data may be written during motion.
task automatic grid_switch(input bit to_b, input bit geometry, input bit data, output int during);
    bit [23:0] word;
    int count;
    during = 0;
    count = to_b ? int'(grid_b_writes[0]) : int'(grid_a_writes[0]);
    for (int k = 1; k <= count; k++) begin
        word = to_b ? grid_b_writes[k] : grid_a_writes[k];
        if ((word[22:16] == R_GRID_POINTS || word[22:16] == R_GRID_SHIFT) ? geometry : data) begin
            grid_write(word[22:16], word[15:0]);
            if (frames[$][57]) during++;
        end
    end
endtask

task automatic check_static(input int index, input bit on_b);
    bit [63:0] expected;
    expected = on_b ? static_b[index + 1] : static_a[index + 1];
    wait_settled();
    if (frames[$] != expected)
        fail($sformatf("static point %0d under grid %s: link %s, model %s", index, on_b ? "B" : "A", frame_text(frames[$]),
                       frame_text(expected)));
    if (expected != frame_of(corrected(case_points[index + 1]), 1'b0, 1'b0))
        fail($sformatf("static point %0d under grid %s: bench correction disagrees with the model", index, on_b ? "B" : "A"));
endtask

task automatic run_grid();
    int route [] = '{0, 5, 6, 14, 15, 9, 10, 1, 3, 2, 11};
    int moving_switch = 8;
    int during;
    bit on_b;
    bit [15:0] value;
    bit [15:0] original;
    bit [63:0] expected;
    longint written;
    watchdog_cycles = 700000;

    // Without GRID_VALID the link holds the uncorrected centre and vec_ready stays low
    vec_must_be_low = 1'b1;
    send_record(record_of(CENTRE_XY + 5, CENTRE_XY, CENTRE_Z, 0, 1'b0, 1'b1));
    wait_frames(4);
    for (int k = frame_epoch; k < frames.size(); k++)
        if (frames[k] != frame_of(point(CENTRE_XY, CENTRE_XY, CENTRE_Z), 1'b0, 1'b0))
            fail($sformatf("frame %0d after rst_n is %s", k - frame_epoch, frame_text(frames[k])));
    if (words_taken != 0) fail("words taken without GRID_VALID");
    vec_withdraw();

    for (int k = 0; k < 1024; k++) case_segments[k] = '0;
    for (int k = 0; k < 256; k++) begin
        case_points[k] = '0;
        static_a[k] = '0;
        static_b[k] = '0;
        grid_a_writes[k] = '0;
        grid_b_writes[k] = '0;
    end
    $readmemh({case_root, "static_points/segments.hex"}, case_segments);
    $readmemh({case_root, "static_points/points.hex"}, case_points);
    $readmemh({case_root, "static_points/frames_a.hex"}, static_a);
    $readmemh({case_root, "static_points/frames_b.hex"}, static_b);
    $readmemh({case_root, "static_points/config_a.hex"}, grid_a_writes);
    $readmemh({case_root, "static_points/config_b.hex"}, grid_b_writes);
    if (case_segments[0] < 16 || static_a[0] != case_segments[0] || static_b[0] != case_segments[0] ||
        grid_a_writes[0] == 0 || grid_b_writes[0] == 0) begin
        fail("no static point data");
        finish_run();
    end
    for (int k = 0; k < 16; k++) begin
        points_c[k] = '0;
        segments_c[k] = '0;
        static_c[k] = '0;
    end
    $readmemh({case_root, "static_points/points_c.hex"}, points_c);
    $readmemh({case_root, "static_points/segments_c.hex"}, segments_c);
    $readmemh({case_root, "static_points/frames_c.hex"}, static_c);
    if (static_c[0] < 4 || points_c[0] != static_c[0] || segments_c[0] != static_c[0]) begin
        fail("no grid C data");
        finish_run();
    end

    // The static points lie far apart, so the moves run at the top speed class
    reg_write(R_ACCEL, 16'hFFFF);
    reg_write(R_JERK_SHIFT, 16'h0000);
    reg_write(R_SPEED0, 16'hFFFF);

    // Pitches of 2^16 and 2^17 units, then grid C ending at the centre
    check_pitch();
    check_grid_c();

    // Grid A with GRID_INDEX read back after every point
    apply_config({case_root, "static_points/config_a.hex"}, 1'b1);
    vec_must_be_low = 1'b0;
    reg_write(R_CONTROL, GRID_VALID);
    on_b = 1'b0;

    // Every point is checked under both grids, and one load of grid data falls into a long move
    for (int k = 0; k < route.size(); k++) begin
        if (k == moving_switch) begin
            grid_switch(!on_b, 1'b1, 1'b0, during);
            send_record(case_segments[route[k] + 1]);
            wait_frames(2);
            grid_switch(!on_b, 1'b0, 1'b1, during);
            on_b = !on_b;
            if (during < 20) fail($sformatf("only %0d grid writes fell into motion", during));
            reg_check(R_GRID_INDEX, {2'b00, 6'(grid_y), 2'b00, 6'(grid_x)}, "GRID_INDEX after a grid load");
            reg_expect(R_STATUS, 16'h0000, GRID_REFUSED, "grid writes during motion");
        end else begin
            send_record(case_segments[route[k] + 1]);
        end
        wait_idle($sformatf("move to static point %0d", route[k]));
        check_static(route[k], on_b);
        grid_switch(!on_b, 1'b1, 1'b1, during);
        on_b = !on_b;
        check_static(route[k], on_b);

        // At the centre under grid B the correction is exactly that of point (2, 2)
        if (route[k] == 0) begin
            if (!on_b) begin
                fail("grid B expected at the centre");
                finish_run();
            end
            original = 16'(grid_dz[2][2]);
            for (int pass = 0; pass < 2; pass++) begin
                value = pass == 0 ? 16'h0777 : original;
                grid_write(R_GRID_INDEX, 16'h0202);
                grid_write(R_GRID_DZ, value);
                written = spi_last_edge;
                expected = frame_of(corrected(point(CENTRE_XY, CENTRE_XY, CENTRE_Z)), 1'b0, 1'b0);
                wait_frames(4);
                for (int f = frames.size() - 4; f < frames.size(); f++)
                    if (frame_edges[f] - 33 >= written + 44 && frames[f] != expected)
                        fail($sformatf("grid write %0d not in effect after one frame: link %s, expected %s", pass,
                                       frame_text(frames[f]), frame_text(expected)));
            end
            check_static(0, 1'b1);
        end
    end
endtask

// RUN: SPACING
// Sign-off takes twelve runs at most, so the pulse_phase run plays first in this one, from reset.
task automatic run_spacing();
    longint hold_cleared;
    bit [15:0] spacing_lo;
    bit [15:0] spacing_hi;
    bit [55:0] position;

    // Pulse phase from reset
    run_pulse_phase();
    chip_reset(10);
    #(23.3);

    watch(60000, "spacing writes");
    spacing_lo = 16'h0000;
    spacing_hi = 16'h0000;
    load_motion_case("pulse_phase");
    apply_config({case_root, "pulse_phase/config.hex"}, 1'b0);
    for (int k = 1; k <= case_config[0]; k++) begin
        if (case_config[k][22:16] == R_SPACING_LO) spacing_lo = case_config[k][15:0];
        if (case_config[k][22:16] == R_SPACING_HI) spacing_hi = case_config[k][15:0];
    end

    // A mark of 60.5 spacings of 8 units gives 60 pulses
    reg_write(R_SPACING_LO, 16'h0000);
    reg_write(R_SPACING_HI, 16'h0008);
    reg_write(R_CONTROL, GRID_VALID);
    position = point(CENTRE_XY + 484, CENTRE_XY, CENTRE_Z);
    send_record(record_of(position[19:0], position[39:20], position[55:40], 2, 1'b1, 1'b1));
    send_record(record_of(CENTRE_XY, CENTRE_XY, CENTRE_Z, 3, 1'b0, 1'b1));
    vec_drain();

    // Writes while BUSY are refused
    reg_expect(R_STATUS, BUSY, BUSY, "STATUS during the first mark");
    reg_write(R_SPACING_HI, spacing_hi);
    reg_write(R_SPACING_LO, spacing_lo);
    reg_expect(R_STATUS, BUSY | CFG_REFUSED, BUSY | CFG_REFUSED, "STATUS after SPACING writes during motion");
    reg_check(R_SPACING_HI, 16'h0008, "SPACING_HI written while BUSY");
    reg_check(R_SPACING_LO, 16'h0000, "SPACING_LO written while BUSY");
    reg_write(R_STATUS, CFG_REFUSED);
    reg_expect(R_STATUS, 16'h0000, CFG_REFUSED, "CFG_REFUSED cleared by writing 1");
    wait_idle("first mark");
    check_rest(point(CENTRE_XY, CENTRE_XY, CENTRE_Z), "back at the centre");
    if (pulse_edges.size() - pulse_epoch != 60)
        fail($sformatf("first mark gave %0d pulses, expected 60", pulse_edges.size() - pulse_epoch));

    // Written while idle, the spacing reloads the accumulator for the case job
    reg_write(R_SPACING_HI, spacing_hi);
    reg_write(R_SPACING_LO, spacing_lo);
    reg_check(R_SPACING_HI, spacing_hi, "SPACING_HI written while idle");
    reg_check(R_SPACING_LO, spacing_lo, "SPACING_LO written while idle");
    reg_expect(R_STATUS, 16'h0000, CFG_REFUSED | BUSY, "STATUS after idle SPACING writes");
    start_case(0, hold_cleared);
    compare_case("pulse_phase after SPACING writes", 1'b1);
endtask

// RUN: INTAKE RANGE
task automatic run_intake_range();
    string range_cases [] = '{"corner_steps", "far_moves"};
    longint hold_cleared;
    bit [55:0] position;
    int from;
    watchdog_cycles = 352000;
    foreach (range_cases[k]) begin
        load_motion_case(range_cases[k]);
        apply_config({case_root, range_cases[k], "/config.hex"}, 1'b0);
        start_case(0, hold_cleared);
        compare_case(range_cases[k], 1'b0);
        reg_check(R_STATUS, QUEUE_EMPTY, $sformatf("STATUS after %s", range_cases[k]));
    end

    // A mark of 100 units at a spacing of 8 ends on a zero-length STOP, entered with s carried past its end.
    // Its arc step there is 0 and the carry is less than one step of at most 2/3 unit, so the mark gives 12 pulses.
    motion_setup();
    reg_write(R_SPACING_HI, 16'h0008);
    reg_write(R_SPACING_LO, 16'h0000);
    position = case_segments[int'(case_segments[0])][55:0];
    position[19:0] -= 100;
    from = pulse_edges.size();
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b1, 1'b0));
    send_record(record_of(position[19:0], position[39:20], position[55:40], FAST, 1'b1, 1'b1));
    wait_idle("mark ending on a zero-length STOP");
    check_rest(position, "end of the mark ending on a zero-length STOP");
    if (pulse_edges.size() - from != 12)
        fail($sformatf("mark ending on a zero-length STOP gave %0d pulses, expected 12", pulse_edges.size() - from));
    reg_check(R_STATUS, QUEUE_EMPTY, "STATUS after the zero-length STOP");
endtask

// RUN: UNSERVED
// Release 1.1 refuses a planning write that would leave SPACING below 12, ACCEL at 0 or a SPEED at 0, as it
// refuses one while BUSY. The run makes the model's list of planning writes, then plays one case for each
// finding of release 1.0 that the change answers, each from a chip reset.
bit [63:0] planning_words [0:127];

function automatic string register_name(input bit [6:0] address);
    case (address)
        R_ACCEL: return "ACCEL";
        R_JERK_SHIFT: return "JERK_SHIFT";
        R_JUNCTION: return "JUNCTION";
        R_CREEP: return "CREEP";
        R_SPACING_LO: return "SPACING_LO";
        R_SPACING_HI: return "SPACING_HI";
        R_GRID_POINTS: return "GRID_POINTS";
        R_GRID_SHIFT: return "GRID_SHIFT";
        default: return address[6:4] == 3'b010 ? $sformatf("SPEED%0d", address[3:0]) : $sformatf("0x%02h", address);
    endcase
endfunction

// A write to either half of SPACING is judged on all of SPACING, so both halves are read
task automatic planning_read(input bit [6:0] address, output bit [31:0] value);
    bit [15:0] low;
    bit [15:0] high;
    if (address == R_SPACING_LO || address == R_SPACING_HI) begin
        reg_read(R_SPACING_LO, low);
        reg_read(R_SPACING_HI, high);
        value = {high, low};
    end else begin
        reg_read(address, low);
        value = {16'h0000, low};
    end
endtask

task automatic clear_refused(input string what);
    reg_write(R_STATUS, CFG_REFUSED);
    reg_expect(R_STATUS, 16'h0000, CFG_REFUSED, {what, ": CFG_REFUSED cleared by writing 1"});
endtask

// Planning writes of planning_writes/writes.hex, each read back with STATUS
task automatic check_planning_writes();
    bit [6:0] address;
    bit [15:0] value;
    bit [31:0] expected;
    bit [31:0] found;
    bit [15:0] status;
    bit refused;
    int count;
    for (int k = 0; k < 128; k++) planning_words[k] = '0;
    $readmemh({case_root, "planning_writes/writes.hex"}, planning_words);
    count = int'(planning_words[0]);
    if (count < 20) begin
        fail("no planning write data");
        finish_run();
    end
    reg_expect(R_STATUS, 16'h0000, CFG_REFUSED | BUSY, "STATUS before the planning writes");
    for (int k = 1; k <= count; k++) begin
        refused = planning_words[k][56];
        address = planning_words[k][54:48];
        value = planning_words[k][47:32];
        expected = planning_words[k][31:0];
        reg_write(address, value);
        reg_read(R_STATUS, status);
        planning_read(address, found);
        if (found != expected || status[1] != refused)
            fail($sformatf("planning write %0d, %s <= 0x%04h: reads 0x%0h with CFG_REFUSED %0d, model 0x%0h with %0d", k,
                           register_name(address), value, found, status[1], expected, refused));
        if (status[1]) clear_refused($sformatf("planning write %0d", k));
    end
endtask

// Replay the SPI writes of a case. A word with bit 23 set is a write that the model refuses: the register must
// keep its value and CFG_REFUSED must be set, which is then cleared.
task automatic apply_planned_config(input string name);
    bit [6:0] address;
    bit [15:0] value;
    bit [31:0] held;
    bit [31:0] found;
    bit [15:0] status;
    load_config({case_root, name, "/config.hex"});
    for (int k = 1; k <= case_config[0]; k++) begin
        address = case_config[k][22:16];
        value = case_config[k][15:0];
        if (!case_config[k][23]) begin
            grid_write(address, value);
            continue;
        end
        reg_expect(R_STATUS, 16'h0000, CFG_REFUSED, $sformatf("%s: STATUS before config word %0d", name, k));
        planning_read(address, held);
        reg_write(address, value);
        reg_read(R_STATUS, status);
        planning_read(address, found);
        if (found != held || !status[1]) begin
            fail($sformatf("%s: %s <= 0x%04h taken, where the model refuses it: reads 0x%0h, before 0x%0h, CFG_REFUSED %0d",
                           name, register_name(address), value, found, held, status[1]));
        end
        if (status[1]) clear_refused(name);
    end
    reg_expect(R_STATUS, 16'h0000, CFG_REFUSED, {name, ": STATUS after the writes that the model takes"});
endtask

// At SPACING 0, as release 1.0 takes it, every running cycle of a LASER segment makes a pulse due, and a
// zero-length segment runs a single cycle. Each zero-length LASER segment must then give a launch of its own.
task automatic check_zero_length_launches(input string name);
    bit [55:0] previous;
    int points;
    int launched;
    previous = point(CENTRE_XY, CENTRE_XY, CENTRE_Z);
    points = 0;
    for (int k = 1; k <= int'(case_segments[0]); k++) begin
        if (case_segments[k][60] && case_segments[k][55:0] == previous) points++;
        previous = case_segments[k][55:0];
    end
    launched = pulse_edges.size() - case_pulse_from;
    if (launched != points)
        fail($sformatf("%s: at SPACING 0 the %0d zero-length LASER segments make %0d pulses due, %0d were launched", name,
                       points, points, launched));
endtask

task automatic play_unserved_case(input string name);
    longint hold_cleared;
    longint rest;
    bit [31:0] spacing;
    bit [15:0] status;
    int frame_count;
    load_motion_case(name);
    frame_count = int'(case_frames[0]);
    watch(40000 + 32 * frame_count, {"case ", name});
    apply_planned_config(name);
    start_case(0, hold_cleared);
    while (frames.size() < case_first_frame + frame_count + 2) @(posedge clk);

    // The last three model frames show the head at rest, so every segment has ended
    rest = 32 * (frame_count - 3);
    reg_read(R_STATUS, status);
    if (status & (BUSY | MOVING)) begin
        fail($sformatf("%s: STATUS 0x%04h at T0+%0d, where the model is at rest from T0+%0d: a segment never ended", name,
                       status, cycle - case_t0, rest));
        return;
    end
    planning_read(R_SPACING_LO, spacing);
    if (spacing == 0 && name == "zero_spacing_merge") check_zero_length_launches(name);
    compare_case(name, 1'b0);
    reg_check(R_STATUS, QUEUE_EMPTY, {"STATUS after ", name});
endtask

task automatic run_unserved();
    string cases [] = '{"zero_spacing_stall", "zero_spacing_merge", "fast_entry", "creep_entry"};
    error_limit = 64;
    watch(150000, "planning writes");
    check_planning_writes();
    foreach (cases[k]) begin
        chip_reset(10);
        #(23.3);
        play_unserved_case(cases[k]);
    end
endtask

// RUN SELECTION
initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("cases=%s", case_root)) case_root = {case_root, "/"};
    dump = $test$plusargs("dump");
    for (int gx = 0; gx < 43; gx++) begin
        for (int gy = 0; gy < 43; gy++) begin
            grid_dx[gx][gy] = 0;
            grid_dy[gx][gy] = 0;
            grid_dz[gx][gy] = 0;
        end
    end

    // Chip select and rst_n both make an edge, so that resets active from time zero reach every flop
    #1.0;
    spi_cs_n = 1'b1;
    #1.0;
    chip_reset(10);
    #(23.3);
    case (test)
        "workload": run_workload();
        "pulse_phase": run_pulse_phase();
        "corners": run_corners();
        "long_moves": run_long_moves();
        "entry": run_entry();

        // Sign-off takes twelve runs at most, so the long moves follow the corners in one run
        "corners_long_moves": begin
            run_corners();
            chip_reset(10);
            #(23.3);
            run_long_moves();
        end
        "resets": run_resets();
        "spi": run_spi();
        "vec_reset": run_vec_reset();
        "core_flush": run_core_flush();
        "mbist": run_mbist();
        "grid": run_grid();
        "spacing": run_spacing();
        "intake_range": run_intake_range();
        "unserved": run_unserved();
        default: fail($sformatf("unknown test %s", test));
    endcase
    wait_frames(2);
    finish_run();
end

endmodule
