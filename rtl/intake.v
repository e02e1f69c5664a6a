// Segment intake: length, direction, corner limit and allowance for each queued record.
module intake (
    input          clk,
    input          rst_n,
    input          flush,
    input  [15:0]  cfg_accel,
    input  [3:0]   cfg_jerk_shift,
    input  [15:0]  cfg_junction,
    input  [255:0] cfg_speed,
    input  [19:0]  vpulse,
    input  [55:0]  hold_pos,

    input          rec_valid,
    input  [63:0]  rec,
    output         rec_ready,

    output         seg_valid,
    output [20:0]  seg_len,
    output [19:0]  seg_vc,
    output [23:0]  seg_cap2,
    output         seg_cap2_previous,
    output [23:0]  seg_d,
    output         seg_laser,
    output         seg_stop,
    input          seg_ready,

    output         busy
);

    // PREVIOUS END POINT
    reg [19:0] previous_x;
    reg [19:0] previous_y;
    reg [15:0] previous_z;

    // DELTAS
    // Both differences are formed at once and the borrow picks the magnitude.
    wire [20:0] rise_x = {1'b0, rec[19:0]} - {1'b0, previous_x};
    wire [20:0] rise_y = {1'b0, rec[39:20]} - {1'b0, previous_y};
    wire [16:0] rise_z = {1'b0, rec[55:40]} - {1'b0, previous_z};
    wire [19:0] fall_x = previous_x - rec[19:0];
    wire [19:0] fall_y = previous_y - rec[39:20];
    wire [15:0] fall_z = previous_z - rec[55:40];

    wire [58:0] delta = {rise_z[16], rise_y[20], rise_x[20],
                         rise_z[16] ? fall_z : rise_z[15:0],
                         rise_y[20] ? fall_y : rise_y[19:0],
                         rise_x[20] ? fall_x : rise_x[19:0]};

    // RECORD BUFFER
    // The buffer takes the next record while the square stage still works,
    // so the queue has a whole stage time to present it.
    reg        buffer_valid;
    reg [58:0] buffer_delta;
    reg [5:0]  buffer_kind;

    wire square_ready;
    wire accept = rec_valid & rec_ready;

    assign rec_ready = ~buffer_valid & ~flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_x <= 20'h80000;
            previous_y <= 20'h80000;
            previous_z <= 16'h8000;
        end else if (flush) begin
            previous_x <= hold_pos[19:0];
            previous_y <= hold_pos[39:20];
            previous_z <= hold_pos[55:40];
        end else if (accept) begin
            previous_x <= rec[19:0];
            previous_y <= rec[39:20];
            previous_z <= rec[55:40];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
            buffer_delta <= 59'd0;
            buffer_kind <= 6'd0;
        end else if (flush) begin
            buffer_valid <= 1'b0;
        end else if (accept) begin
            buffer_valid <= 1'b1;
            buffer_delta <= delta;
            buffer_kind <= rec[61:56];
        end else if (square_ready) begin
            buffer_valid <= 1'b0;
        end
    end

    // SQUARED LENGTH
    wire        square_valid;
    wire        square_busy;
    wire        root_ready;
    wire [21:0] square_sum;
    wire [21:0] square_carry;
    wire        square_carry_in;
    wire [19:0] square_low;
    wire [58:0] square_delta;
    wire [5:0]  square_kind;

    intake_square u_square (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .in_valid(buffer_valid),
        .in_ready(square_ready),
        .in_delta(buffer_delta),
        .in_kind(buffer_kind),
        .out_valid(square_valid),
        .out_ready(root_ready),
        .out_sum(square_sum),
        .out_carry(square_carry),
        .out_carry_in(square_carry_in),
        .out_low(square_low),
        .out_delta(square_delta),
        .out_kind(square_kind),
        .busy(square_busy)
    );

    // LENGTH
    wire        root_valid;
    wire        root_busy;
    wire        high_ready;
    wire [20:0] root_len;
    wire [58:0] root_delta;
    wire [5:0]  root_kind;

    intake_root u_root (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .in_valid(square_valid),
        .in_ready(root_ready),
        .in_sum(square_sum),
        .in_carry(square_carry),
        .in_carry_in(square_carry_in),
        .in_low(square_low),
        .in_delta(square_delta),
        .in_kind(square_kind),
        .out_valid(root_valid),
        .out_ready(high_ready),
        .out_len(root_len),
        .out_delta(root_delta),
        .out_kind(root_kind),
        .busy(root_busy)
    );

    // RECIPROCAL, UPPER HALF
    wire        high_valid;
    wire        high_busy;
    wire        low_ready;
    wire [20:0] high_len;
    wire [22:0] high_triple;
    wire [20:0] high_remainder;
    wire [15:0] high_product_x;
    wire [15:0] high_product_y;
    wire [15:0] high_product_z;
    wire [58:0] high_delta;
    wire [5:0]  high_kind;

    intake_reciprocal_high u_reciprocal_high (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .in_valid(root_valid),
        .in_ready(high_ready),
        .in_len(root_len),
        .in_delta(root_delta),
        .in_kind(root_kind),
        .out_valid(high_valid),
        .out_ready(low_ready),
        .out_len(high_len),
        .out_triple(high_triple),
        .out_remainder(high_remainder),
        .out_product_x(high_product_x),
        .out_product_y(high_product_y),
        .out_product_z(high_product_z),
        .out_delta(high_delta),
        .out_kind(high_kind),
        .busy(high_busy)
    );

    // RECIPROCAL, LOWER HALF, AND CRUISE VELOCITY
    wire        low_valid;
    wire        low_busy;
    wire        cosine_ready;
    wire [20:0] low_len;
    wire [19:0] low_vc;
    wire [15:0] low_unit_x;
    wire [15:0] low_unit_y;
    wire [15:0] low_unit_z;
    wire [1:0]  low_flags;

    intake_reciprocal_low u_reciprocal_low (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .cfg_speed(cfg_speed),
        .vpulse(vpulse),
        .in_valid(high_valid),
        .in_ready(low_ready),
        .in_len(high_len),
        .in_triple(high_triple),
        .in_remainder(high_remainder),
        .in_product_x(high_product_x),
        .in_product_y(high_product_y),
        .in_product_z(high_product_z),
        .in_delta(high_delta),
        .in_kind(high_kind),
        .out_valid(low_valid),
        .out_ready(cosine_ready),
        .out_len(low_len),
        .out_vc(low_vc),
        .out_unit_x(low_unit_x),
        .out_unit_y(low_unit_y),
        .out_unit_z(low_unit_z),
        .out_flags(low_flags),
        .busy(low_busy)
    );

    // CORNER COSINE
    wire        cosine_valid;
    wire        cosine_busy;
    wire        limit_ready;
    wire [20:0] cosine_len;
    wire [19:0] cosine_vc;
    wire [23:0] cosine_vc2;
    wire [28:0] cosine_accel_length;
    wire [15:0] cosine_quotient;
    wire        cosine_use_full;
    wire [4:0]  cosine_index;
    wire        cosine_straight;
    wire [1:0]  cosine_flags;

    intake_cosine u_cosine (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .cfg_accel(cfg_accel),
        .cfg_jerk_shift(cfg_jerk_shift),
        .in_valid(low_valid),
        .in_ready(cosine_ready),
        .in_len(low_len),
        .in_vc(low_vc),
        .in_unit_x(low_unit_x),
        .in_unit_y(low_unit_y),
        .in_unit_z(low_unit_z),
        .in_flags(low_flags),
        .out_valid(cosine_valid),
        .out_ready(limit_ready),
        .out_len(cosine_len),
        .out_vc(cosine_vc),
        .out_vc2(cosine_vc2),
        .out_accel_length(cosine_accel_length),
        .out_quotient(cosine_quotient),
        .out_use_full(cosine_use_full),
        .out_index(cosine_index),
        .out_straight(cosine_straight),
        .out_flags(cosine_flags),
        .busy(cosine_busy)
    );

    // LIMITS
    reg         output_valid;
    wire        limit_valid;
    wire        limit_busy;
    wire [20:0] limit_len;
    wire [19:0] limit_vc;
    wire [23:0] limit_cap2;
    wire        limit_cap2_previous;
    wire [23:0] limit_d;
    wire [1:0]  limit_flags;

    intake_limit u_limit (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .cfg_junction(cfg_junction),
        .in_valid(cosine_valid),
        .in_ready(limit_ready),
        .in_len(cosine_len),
        .in_vc(cosine_vc),
        .in_vc2(cosine_vc2),
        .in_accel_length(cosine_accel_length),
        .in_quotient(cosine_quotient),
        .in_use_full(cosine_use_full),
        .in_index(cosine_index),
        .in_straight(cosine_straight),
        .in_flags(cosine_flags),
        .out_valid(limit_valid),
        .out_ready(~output_valid),
        .out_len(limit_len),
        .out_vc(limit_vc),
        .out_cap2(limit_cap2),
        .out_cap2_previous(limit_cap2_previous),
        .out_d(limit_d),
        .out_flags(limit_flags),
        .busy(limit_busy)
    );

    // OUTPUT REGISTER
    // The last stage hands over only into an empty register, which keeps the
    // planner's ready out of the stage handshake.
    reg [20:0] output_len;
    reg [19:0] output_vc;
    reg [23:0] output_cap2;
    reg        output_cap2_previous;
    reg [23:0] output_d;
    reg [1:0]  output_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_len <= 21'd0;
            output_vc <= 20'd0;
            output_cap2 <= 24'd0;
            output_cap2_previous <= 1'b0;
            output_d <= 24'd0;
            output_flags <= 2'd0;
        end else if (flush) begin
            output_valid <= 1'b0;
        end else if (limit_valid & ~output_valid) begin
            output_valid <= 1'b1;
            output_len <= limit_len;
            output_vc <= limit_vc;
            output_cap2 <= limit_cap2;
            output_cap2_previous <= limit_cap2_previous;
            output_d <= limit_d;
            output_flags <= limit_flags;
        end else if (seg_ready) begin
            output_valid <= 1'b0;
        end
    end

    assign seg_valid = output_valid;
    assign seg_len = output_len;
    assign seg_vc = output_vc;
    assign seg_cap2 = output_cap2;
    assign seg_cap2_previous = output_cap2_previous;
    assign seg_d = output_d;
    assign seg_laser = output_flags[0];
    assign seg_stop = output_flags[1];

    assign busy = buffer_valid | square_busy | root_busy | high_busy | low_busy | cosine_busy | limit_busy | output_valid;

endmodule
