// SPI register file with control, status, planning and grid registers.
module cfg_regs (
    input          clk,
    input          rst_n,

    input          wr_toggle,
    input  [6:0]   wr_addr,
    input  [15:0]  wr_data,
    input          rd_toggle,
    input  [6:0]   rd_addr,
    output [15:0]  rd_data,

    input          busy,
    input          moving,
    input          queue_empty,
    input          queue_full,
    input  [9:0]   queue_level,
    input          bist_running,
    input          bist_done,
    input          bist_fail,
    input  [8:0]   bist_map,

    output [15:0]  cfg_accel,
    output [3:0]   cfg_jerk_shift,
    output [15:0]  cfg_junction,
    output [15:0]  cfg_creep,
    output [31:0]  cfg_spacing,
    output [255:0] cfg_speed,
    output [5:0]   cfg_grid_points,
    output [4:0]   cfg_grid_shift,
    output [19:0]  vpulse,
    output         spacing_write,

    output         flush,
    output         vec_clear,
    output         vec_open,
    output         hold,
    output         grid_valid,
    output         bist_start,

    output         gw_xy,
    output         gw_z,
    output [5:0]   gw_gx,
    output [5:0]   gw_gy,
    output [31:0]  gw_data,
    input          gw_ready
);

    // REGISTER ADDRESSES

    localparam [6:0] ADDR_ID          = 7'h00;
    localparam [6:0] ADDR_CONTROL     = 7'h01;
    localparam [6:0] ADDR_STATUS      = 7'h02;
    localparam [6:0] ADDR_BIST_MAP    = 7'h03;
    localparam [6:0] ADDR_QUEUE_LEVEL = 7'h04;
    localparam [6:0] ADDR_ACCEL       = 7'h10;
    localparam [6:0] ADDR_JERK_SHIFT  = 7'h11;
    localparam [6:0] ADDR_JUNCTION    = 7'h12;
    localparam [6:0] ADDR_CREEP       = 7'h13;
    localparam [6:0] ADDR_SPACING_LO  = 7'h14;
    localparam [6:0] ADDR_SPACING_HI  = 7'h15;
    localparam [6:0] ADDR_GRID_POINTS = 7'h30;
    localparam [6:0] ADDR_GRID_SHIFT  = 7'h31;
    localparam [6:0] ADDR_GRID_INDEX  = 7'h32;
    localparam [6:0] ADDR_GRID_DX     = 7'h33;
    localparam [6:0] ADDR_GRID_DY     = 7'h34;
    localparam [6:0] ADDR_GRID_DZ     = 7'h35;

    localparam [15:0] CHIP_ID = 16'h5647;

    // SPI HAND-OFF

    wire [1:0] toggle_sync;
    reg        wr_seen;
    reg        rd_seen;

    sync_2ff #(
        .WIDTH (2)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({rd_toggle, wr_toggle}),
        .q     (toggle_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_seen <= 1'b0;
            rd_seen <= 1'b0;
        end else begin
            wr_seen <= toggle_sync[0];
            rd_seen <= toggle_sync[1];
        end
    end

    // The hand-off address and data have been stable for a cycle when the
    // synchronized toggle changes, so they are used here without a copy.
    wire write = toggle_sync[0] ^ wr_seen;
    wire read  = toggle_sync[1] ^ rd_seen;

    // WRITE DECODE

    wire planning_addr = (wr_addr >= ADDR_ACCEL && wr_addr <= ADDR_SPACING_HI)
                       | (wr_addr[6:4] == 3'b010)
                       | (wr_addr == ADDR_GRID_POINTS)
                       | (wr_addr == ADDR_GRID_SHIFT);

    // Values the motion pipeline cannot serve are refused like a write while
    // busy: a SPACING below 12, which leaves a LASER segment with vc = 0 and
    // lets crossings fall on consecutive cycles, and an ACCEL or SPEED of 0,
    // with which a segment can stop short of its end. SPACING is judged as
    // the 32-bit value the write would leave.
    reg  [31:0] spacing_q;

    wire data_zero     = (wr_data == 16'd0);
    wire data_small    = (wr_data < 16'd12);
    wire spacing_small = ((wr_addr == ADDR_SPACING_LO) & (spacing_q[31:16] == 16'd0) & data_small)
                       | ((wr_addr == ADDR_SPACING_HI) & data_zero & (spacing_q[15:0] < 16'd12));
    wire unserved      = spacing_small
                       | ((wr_addr == ADDR_ACCEL) & data_zero)
                       | ((wr_addr[6:4] == 3'b010) & data_zero);

    reg  grid_valid_q;
    reg  bist_request_q;

    // A CONTROL write that would clear a set GRID_VALID while the pipeline is
    // busy is refused, unless it flushes the pipeline or starts BIST, because
    // the head link stops following the motion without it.
    wire write_control = write & (wr_addr == ADDR_CONTROL);
    wire control_refuse = write_control & busy & grid_valid_q & ~wr_data[2] & ~wr_data[1] & ~wr_data[4];
    wire control_take  = write_control & ~control_refuse;

    wire cfg_refuse    = (write & planning_addr & (busy | unserved)) | control_refuse;
    wire plan_write    = write & ~busy & ~unserved;
    wire grid_write    = write & ((wr_addr == ADDR_GRID_DY) | (wr_addr == ADDR_GRID_DZ));
    wire grid_refuse   = grid_write & (bist_running | bist_request_q);

    wire write_status  = write & (wr_addr == ADDR_STATUS);
    wire write_dy      = grid_write & ~grid_refuse & (wr_addr == ADDR_GRID_DY);
    wire write_dz      = grid_write & ~grid_refuse & (wr_addr == ADDR_GRID_DZ);

    // CONTROL

    reg vec_reset_q;
    reg core_flush_q;
    reg hold_q;
    reg bist_running_d;
    reg flush_q;
    reg vec_clear_q;
    reg vec_open_q;

    wire bist_end = bist_running_d & ~bist_running;

    wire vec_reset_next    = control_take ? wr_data[0] : vec_reset_q;
    wire core_flush_next   = control_take ? wr_data[1] : core_flush_q;
    wire grid_valid_next   = bist_end ? 1'b0 : ((control_take & ~bist_running) ? wr_data[2] : grid_valid_q);
    wire bist_request_next = (bist_request_q | (control_take & wr_data[4])) & ~bist_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_reset_q    <= 1'b0;
            core_flush_q   <= 1'b0;
            grid_valid_q   <= 1'b0;
            hold_q         <= 1'b0;
            bist_request_q <= 1'b0;
            bist_running_d <= 1'b0;
            flush_q        <= 1'b0;
            vec_clear_q    <= 1'b0;
            vec_open_q     <= 1'b0;
        end else begin
            if (control_take) begin
                vec_reset_q  <= wr_data[0];
                core_flush_q <= wr_data[1];
                hold_q       <= wr_data[3];
            end

            if (bist_end)
                grid_valid_q <= 1'b0;
            else if (control_take & ~bist_running)
                grid_valid_q <= wr_data[2];

            // The March waits for the frame sample in correction (vireo_core),
            // the flush does not.
            bist_request_q <= bist_request_next;
            bist_running_d <= bist_running;
            flush_q        <= core_flush_q | bist_request_q | bist_running;
            vec_clear_q    <= vec_reset_q | core_flush_q | bist_request_q | bist_running;

            // One level opens the vector port. It is formed from the values
            // the CONTROL bits take at this edge, so it moves with GRID_VALID
            // and vec_clk sees no mix of old and new bits.
            vec_open_q     <= grid_valid_next & ~vec_reset_next & ~core_flush_next & ~bist_request_next &
                              ~bist_running & ~bist_running_d;
        end
    end

    assign flush      = flush_q;
    assign vec_clear  = vec_clear_q;
    assign vec_open   = vec_open_q;
    assign hold       = hold_q;
    assign grid_valid = grid_valid_q;
    assign bist_start = bist_request_q;

    // STATUS FLAGS

    // A flag set by the core in the cycle of its W1C write stays set.
    reg cfg_refused_q;
    reg grid_refused_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_refused_q  <= 1'b0;
            grid_refused_q <= 1'b0;
        end else begin
            cfg_refused_q  <= cfg_refuse | (cfg_refused_q & ~(write_status & wr_data[1]));
            grid_refused_q <= grid_refuse | (grid_refused_q & ~(write_status & wr_data[2]));
        end
    end

    wire [15:0] status = {7'd0,
                          moving,
                          queue_full,
                          queue_empty,
                          bist_fail,
                          bist_done,
                          bist_running,
                          grid_refused_q,
                          cfg_refused_q,
                          busy};

    // PLANNING REGISTERS

    reg [15:0] accel_q;
    reg [3:0]  jerk_shift_q;
    reg [15:0] junction_q;
    reg [15:0] creep_q;
    reg [5:0]  grid_points_q;
    reg [4:0]  grid_shift_q;
    reg        spacing_write_q;

    wire [5:0] points_field = wr_data[5:0];
    wire [4:0] shift_field  = wr_data[4:0];

    wire [5:0] points_clamped = (points_field < 6'd3)  ? 6'd3
                              : (points_field > 6'd43) ? 6'd43
                              : points_field;
    wire [4:0] shift_clamped  = (shift_field < 5'd14)  ? 5'd14
                              : (shift_field > 5'd19)  ? 5'd19
                              : shift_field;

    wire write_spacing_lo = plan_write & (wr_addr == ADDR_SPACING_LO);
    wire write_spacing_hi = plan_write & (wr_addr == ADDR_SPACING_HI);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accel_q         <= 16'h0100;
            jerk_shift_q    <= 4'd8;
            junction_q      <= 16'h0100;
            creep_q         <= 16'h0100;
            spacing_q       <= 32'h0010_0000;
            grid_points_q   <= 6'd43;
            grid_shift_q    <= 5'd15;
            spacing_write_q <= 1'b0;
        end else begin
            if (plan_write & (wr_addr == ADDR_ACCEL))
                accel_q <= wr_data;
            if (plan_write & (wr_addr == ADDR_JERK_SHIFT))
                jerk_shift_q <= wr_data[3:0];
            if (plan_write & (wr_addr == ADDR_JUNCTION))
                junction_q <= wr_data;
            if (plan_write & (wr_addr == ADDR_CREEP))
                creep_q <= wr_data;
            if (write_spacing_lo)
                spacing_q[15:0] <= wr_data;
            if (write_spacing_hi)
                spacing_q[31:16] <= wr_data;
            if (plan_write & (wr_addr == ADDR_GRID_POINTS))
                grid_points_q <= points_clamped;
            if (plan_write & (wr_addr == ADDR_GRID_SHIFT))
                grid_shift_q <= shift_clamped;

            // High in the first cycle that shows the new spacing
            spacing_write_q <= write_spacing_lo | write_spacing_hi;
        end
    end

    assign cfg_accel       = accel_q;
    assign cfg_jerk_shift  = jerk_shift_q;
    assign cfg_junction    = junction_q;
    assign cfg_creep       = creep_q;
    assign cfg_spacing     = spacing_q;
    assign cfg_grid_points = grid_points_q;
    assign cfg_grid_shift  = grid_shift_q;
    assign spacing_write   = spacing_write_q;

    // SPEED CLASSES

    genvar speed_index;

    generate
        for (speed_index = 0; speed_index < 16; speed_index = speed_index + 1) begin : g_speed
            localparam [6:0] SPEED_ADDR = 7'h20 + speed_index;

            reg [15:0] speed_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    speed_q <= 16'h1000;
                else if (plan_write & (wr_addr == SPEED_ADDR))
                    speed_q <= wr_data;
            end

            assign cfg_speed[16*speed_index +: 16] = speed_q;
        end
    endgenerate

    // PULSE VELOCITY LIMIT

    // floor(SPACING / 12) is taken as floor(x * 0x2AAAAB / 2^23) with
    // x = SPACING >> 2, which is exact for x below 2^23. Every spacing from
    // 12 * 2^20 up saturates, which covers the rest. One two-input add per
    // stage, so vpulse settles five cycles after a spacing write.
    wire [21:0] div_x   = spacing_q[23:2];
    wire        div_sat = (spacing_q[31:24] != 8'd0) | (spacing_q[23:22] == 2'b11);

    reg  [24:0] times5;
    reg  [23:0] times3;
    reg  [28:0] times85;
    reg  [20:0] times43;
    reg  [36:0] times5555;
    reg  [20:0] times43_d;
    reg  [19:0] quotient;
    reg  [3:0]  sat_pipe;
    reg  [19:0] vpulse_q;

    wire [27:0] times43_sum = {4'd0, times3} + {times5, 3'd0};

    // The product is 43x + (0x5555x << 7). Its low seven bits come from 43x
    // alone and carry nothing, so only bits 27:7 of 43x are kept.
    wire [36:0] product_high = {16'd0, times43_d} + times5555;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            times5    <= 25'd0;
            times3    <= 24'd0;
            times85   <= 29'd0;
            times43   <= 21'd0;
            times5555 <= 37'd0;
            times43_d <= 21'd0;
            quotient  <= 20'd0;
            sat_pipe  <= 4'd0;
            vpulse_q  <= 20'd0;
        end else begin
            times5    <= {3'd0, div_x} + {1'd0, div_x, 2'd0};
            times3    <= {2'd0, div_x} + {1'd0, div_x, 1'd0};
            times85   <= {4'd0, times5} + {times5, 4'd0};
            times43   <= times43_sum[27:7];
            times5555 <= {8'd0, times85} + {times85, 8'd0};
            times43_d <= times43;
            quotient  <= product_high[35:16];
            sat_pipe  <= {sat_pipe[2:0], div_sat};
            vpulse_q  <= quotient | {20{sat_pipe[3]}};
        end
    end

    assign vpulse = vpulse_q;

    // GRID INDEX AND WRITE REQUESTS

    reg [5:0]  index_gx;
    reg [5:0]  index_gy;
    reg [15:0] grid_dx_q;
    reg [15:0] grid_word;
    reg        request_xy;
    reg        request_z;

    wire z_done = request_z & gw_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_gx   <= 6'd0;
            index_gy   <= 6'd0;
            grid_dx_q  <= 16'd0;
            grid_word  <= 16'd0;
            request_xy <= 1'b0;
            request_z  <= 1'b0;
        end else begin
            if (write & (wr_addr == ADDR_GRID_INDEX)) begin
                index_gx <= wr_data[5:0];
                index_gy <= wr_data[13:8];
            end else if (z_done) begin
                if (index_gx >= grid_points_q - 6'd1) begin
                    index_gx <= 6'd0;
                    index_gy <= index_gy + 6'd1;
                end else begin
                    index_gx <= index_gx + 6'd1;
                end
            end

            if (write & (wr_addr == ADDR_GRID_DX))
                grid_dx_q <= wr_data;

            if (write_dy | write_dz)
                grid_word <= wr_data;

            if (write_dy)
                request_xy <= 1'b1;
            else if (gw_ready)
                request_xy <= 1'b0;

            if (write_dz)
                request_z <= 1'b1;
            else if (gw_ready)
                request_z <= 1'b0;
        end
    end

    assign gw_xy   = request_xy;
    assign gw_z    = request_z;
    assign gw_gx   = index_gx;
    assign gw_gy   = index_gy;
    assign gw_data = request_z ? {16'd0, grid_word} : {grid_word, grid_dx_q};

    // READ PATH

    reg [15:0] read_value;
    reg [15:0] rd_data_q;

    always @(*) begin
        case (rd_addr)
            ADDR_ID:          read_value = CHIP_ID;
            ADDR_CONTROL:     read_value = {12'd0, hold_q, grid_valid_q, core_flush_q, vec_reset_q};
            ADDR_STATUS:      read_value = status;
            ADDR_BIST_MAP:    read_value = {7'd0, bist_map};
            ADDR_QUEUE_LEVEL: read_value = {6'd0, queue_level};
            ADDR_ACCEL:       read_value = accel_q;
            ADDR_JERK_SHIFT:  read_value = {12'd0, jerk_shift_q};
            ADDR_JUNCTION:    read_value = junction_q;
            ADDR_CREEP:       read_value = creep_q;
            ADDR_SPACING_LO:  read_value = spacing_q[15:0];
            ADDR_SPACING_HI:  read_value = spacing_q[31:16];
            ADDR_GRID_POINTS: read_value = {10'd0, grid_points_q};
            ADDR_GRID_SHIFT:  read_value = {11'd0, grid_shift_q};
            ADDR_GRID_INDEX:  read_value = {2'd0, index_gy, 2'd0, index_gx};
            ADDR_GRID_DX:     read_value = grid_dx_q;
            default:          read_value = (rd_addr[6:4] == 3'b010) ? cfg_speed[{rd_addr[3:0], 4'd0} +: 16] : 16'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_data_q <= 16'd0;
        else if (read)
            rd_data_q <= read_value;
    end

    assign rd_data = rd_data_q;

endmodule
