// Corner limit corner2, squared velocity cap cap2 and the allowance D.
module intake_limit (
    input             clk,
    input             rst_n,
    input             flush,
    input      [15:0] cfg_junction,

    input             in_valid,
    output            in_ready,
    input      [20:0] in_len,
    input      [19:0] in_vc,
    input      [23:0] in_vc2,
    input      [28:0] in_accel_length,
    input      [15:0] in_quotient,
    input             in_use_full,
    input      [4:0]  in_index,
    input             in_straight,
    input      [1:0]  in_flags,

    output            out_valid,
    input             out_ready,
    output reg [20:0] out_len,
    output reg [19:0] out_vc,
    output     [23:0] out_cap2,
    output            out_cap2_previous,  // cap2 equals the previous segment's vc2
    output     [23:0] out_d,
    output reg [1:0]  out_flags,

    output            busy
);

    // STAGE CONTROL
    reg       valid;
    reg [3:0] count;

    wire done = count == 4'd9;
    wire load = in_valid & in_ready;
    wire step = valid & ~done;
    wire leave = out_valid & out_ready;

    assign out_valid = valid & done;
    assign in_ready = ~valid | (done & out_ready);
    assign busy = valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            count <= 4'd0;
        end else if (flush) begin
            valid <= 1'b0;
            count <= 4'd0;
        end else if (load) begin
            valid <= 1'b1;
            count <= 4'd0;
        end else if (leave) begin
            valid <= 1'b0;
        end else if (step) begin
            count <= count + 4'd1;
        end
    end

    // CORNER TABLE
    // F[i] = round(256 * t / (1 - t)) with t = sqrt(i / 32). No entry
    // reaches the 0xFFFF cap.
    reg  [4:0]  index;
    reg  [15:0] factor;

    always @(*) begin
        case (index)
            5'd0: factor = 16'd0;
            5'd1: factor = 16'd55;
            5'd2: factor = 16'd85;
            5'd3: factor = 16'd113;
            5'd4: factor = 16'd140;
            5'd5: factor = 16'd167;
            5'd6: factor = 16'd196;
            5'd7: factor = 16'd225;
            5'd8: factor = 16'd256;
            5'd9: factor = 16'd289;
            5'd10: factor = 16'd325;
            5'd11: factor = 16'd363;
            5'd12: factor = 16'd404;
            5'd13: factor = 16'd450;
            5'd14: factor = 16'd500;
            5'd15: factor = 16'd556;
            5'd16: factor = 16'd618;
            5'd17: factor = 16'd688;
            5'd18: factor = 16'd768;
            5'd19: factor = 16'd860;
            5'd20: factor = 16'd966;
            5'd21: factor = 16'd1092;
            5'd22: factor = 16'd1242;
            5'd23: factor = 16'd1426;
            5'd24: factor = 16'd1655;
            5'd25: factor = 16'd1949;
            5'd26: factor = 16'd2340;
            5'd27: factor = 16'd2887;
            5'd28: factor = 16'd3708;
            5'd29: factor = 16'd5074;
            5'd30: factor = 16'd7806;
            5'd31: factor = 16'd15999;
        endcase
    end

    // F[i] * JUNCTION
    reg  [15:0] corner;
    reg  [7:0]  corner_low;
    reg         straight;
    wire [17:0] corner_sum;

    radix4_accumulate #(
        .WIDTH(18)
    ) u_corner (
        .base({2'b00, corner}),
        .multiplicand({2'b00, factor}),
        .digit(cfg_junction[2*count +: 2]),
        .sum(corner_sum)
    );

    wire [23:0] corner2 = straight ? 24'hFFFFFF : {corner, corner_low};

    // ALLOWANCE
    reg  [23:0] vc2;
    reg  [28:0] accel_length;
    reg  [15:0] quotient;
    reg         use_full;
    reg  [28:0] product;
    wire [30:0] product_sum;

    radix4_accumulate #(
        .WIDTH(31)
    ) u_product (
        .base({2'b00, product}),
        .multiplicand({2'b00, accel_length}),
        .digit(quotient[2*count +: 2]),
        .sum(product_sum)
    );

    wire [28:0] allowance = use_full ? accel_length : product;

    assign out_d = (|allowance[28:24]) ? 24'hFFFFFF : allowance[23:0];

    // CAP FROM THE PREVIOUS SEGMENT
    reg  [23:0] previous_vc2;

    wire own_below_previous = vc2 <= previous_vc2;
    wire own_below_corner = vc2 <= corner2;
    wire previous_below_corner = previous_vc2 <= corner2;

    assign out_cap2 = (own_below_previous & own_below_corner) ? vc2 :
                      (~own_below_previous & previous_below_corner) ? previous_vc2 : corner2;
    assign out_cap2_previous = (previous_vc2 <= vc2) & previous_below_corner;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_vc2 <= 24'd0;
        end else if (flush | (leave & out_flags[1])) begin
            previous_vc2 <= 24'd0;
        end else if (leave) begin
            previous_vc2 <= vc2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_len <= 21'd0;
            out_vc <= 20'd0;
            out_flags <= 2'd0;
            index <= 5'd0;
            straight <= 1'b0;
            corner <= 16'd0;
            corner_low <= 8'd0;
            vc2 <= 24'd0;
            accel_length <= 29'd0;
            quotient <= 16'd0;
            use_full <= 1'b0;
            product <= 29'd0;
        end else if (load) begin
            out_len <= in_len;
            out_vc <= in_vc;
            out_flags <= in_flags;
            index <= in_index;
            straight <= in_straight;
            corner <= 16'd0;
            vc2 <= in_vc2;
            accel_length <= in_accel_length;
            quotient <= in_quotient;
            use_full <= in_use_full;
            product <= 29'd0;
        end else if (step & (count <= 4'd7)) begin
            corner <= corner_sum[17:2];
            corner_low <= {corner_sum[1:0], corner_low[7:2]};
            product <= product_sum[30:2];
        end
    end

endmodule
