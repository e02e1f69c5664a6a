// Bilinear field correction of the sampled head position into the link frame.
module field_corr (
    input         clk,
    input         rst_n,

    input  [5:0]  cfg_grid_points,
    input  [4:0]  cfg_grid_shift,
    input         grid_valid,
    input         sample,

    input         raw_valid,
    input  [19:0] raw_x,
    input  [19:0] raw_y,
    input  [15:0] raw_z,
    input         raw_laser,
    input         raw_moving,

    input         gw_xy,
    input         gw_z,
    input  [5:0]  gw_gx,
    input  [5:0]  gw_gy,
    input  [31:0] gw_data,
    output        gw_ready,

    output [63:0] frame,
    output        frame_valid,
    output        busy,

    input         bist_run,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input         bist_data,
    output [7:0]  bist_fail
);

    // Uncorrected field centre with its checksum, sent until the first correction
    localparam [63:0] FRAME_RESET = 64'h8080_0080_0008_0000;

    // {cell, 16-bit weight} of a coordinate for the clamped pitches 14 to 19
    function [21:0] split;
        input [19:0] coordinate;
        input [4:0]  shift;
        case (shift)
            5'd14:   split = {coordinate, 2'b00};
            5'd15:   split = {1'b0, coordinate, 1'b0};
            5'd16:   split = {2'b00, coordinate};
            5'd17:   split = {3'b000, coordinate[19:1]};
            5'd18:   split = {4'b0000, coordinate[19:2]};
            default: split = {5'b00000, coordinate[19:3]};
        endcase
    endfunction

    // Word of a grid point in its bank
    function [8:0] bank_word;
        input [4:0] column;
        input [4:0] row;
        bank_word = {4'd0, column} + row * 9'd22;
    endfunction

    // Clamp a corrected coordinate to its width
    function [19:0] clamp20;
        input [21:0] value;
        clamp20 = value[21] ? 20'd0 : (value[20] ? 20'hFFFFF : value[19:0]);
    endfunction

    function [15:0] clamp16;
        input [17:0] value;
        clamp16 = value[17] ? 16'd0 : (value[16] ? 16'hFFFF : value[15:0]);
    endfunction

    wire        bist_hold;

    // GRID CELL

    reg  [5:0]  cell_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cell_limit <= 6'd41;
        else
            cell_limit <= cfg_grid_points - 6'd2;
    end

    wire [21:0] split_x = split(raw_x, cfg_grid_shift);
    wire [21:0] split_y = split(raw_y, cfg_grid_shift);
    wire        over_x  = (split_x[21:16] > cell_limit);
    wire        over_y  = (split_y[21:16] > cell_limit);
    wire [5:0]  ix      = over_x ? cell_limit : split_x[21:16];
    wire [5:0]  iy      = over_y ? cell_limit : split_y[21:16];
    wire [16:0] fx      = over_x ? 17'h10000 : {1'b0, split_x[15:0]};
    wire [16:0] fy      = over_y ? 17'h10000 : {1'b0, split_y[15:0]};

    // Bank 2 * (gy % 2) + (gx % 2) holds the corner whose parities match it
    wire [4:0]  column_even = ix[5:1] + {4'd0, ix[0]};
    wire [4:0]  row_even    = iy[5:1] + {4'd0, iy[0]};
    wire [8:0]  read_word_0 = bank_word(column_even, row_even);
    wire [8:0]  read_word_1 = bank_word(ix[5:1], row_even);
    wire [8:0]  read_word_2 = bank_word(column_even, iy[5:1]);
    wire [8:0]  read_word_3 = bank_word(ix[5:1], iy[5:1]);

    // GRID WRITES

    reg         write_pending;
    reg         write_xy;
    reg         write_z;
    reg  [5:0]  write_gx;
    reg  [5:0]  write_gy;
    reg  [31:0] write_data;

    // A sample is corrected if the grids were valid and free of BIST when it
    // was taken, or if it was taken in motion. Motion runs without GRID_VALID
    // only for the two cycles in which a flush that clears it takes effect,
    // and the grids still hold their words then. BIST does not start while a
    // sample is on its way.
    reg         sample_grid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_grid <= 1'b0;
        else if (sample)
            sample_grid <= grid_valid & ~bist_hold;
    end

    wire        read_issue  = raw_valid & (sample_grid | raw_moving);
    wire        write_issue = write_pending & ~read_issue & ~bist_hold;
    wire [8:0]  write_word  = bank_word(write_gx[5:1], write_gy[5:1]);
    wire [3:0]  write_bank  = 4'd1 << {write_gy[0], write_gx[0]};
    wire [3:0]  write_xy_en = {4{write_issue & write_xy}} & write_bank;
    wire [3:0]  write_z_en  = {4{write_issue & write_z}} & write_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_xy      <= 1'b0;
            write_z       <= 1'b0;
            write_gx      <= 6'd0;
            write_gy      <= 6'd0;
            write_data    <= 32'd0;
        end else if (~write_pending) begin
            write_pending <= gw_xy | gw_z;
            write_xy      <= gw_xy;
            write_z       <= gw_z;
            if (gw_xy | gw_z) begin
                write_gx   <= gw_gx;
                write_gy   <= gw_gy;
                write_data <= gw_data;
            end
        end else if (write_issue) begin
            write_pending <= 1'b0;
        end
    end

    assign gw_ready = ~write_pending;

    // SRAM ACCESS

    // Every macro has its own address and control registers, placed at its pins
    reg  [3:0]   xy_men;
    reg  [3:0]   xy_wen;
    reg  [3:0]   xy_ren;
    reg  [35:0]  xy_addr;
    reg  [3:0]   z_men;
    reg  [3:0]   z_wen;
    reg  [3:0]   z_ren;
    reg  [35:0]  z_addr;

    wire [35:0]  read_words = {read_word_3, read_word_2, read_word_1, read_word_0};
    wire [35:0]  access_words = read_issue ? read_words : {4{write_word}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xy_men  <= 4'd0;
            xy_wen  <= 4'd0;
            xy_ren  <= 4'd0;
            xy_addr <= 36'd0;
            z_men   <= 4'd0;
            z_wen   <= 4'd0;
            z_ren   <= 4'd0;
            z_addr  <= 36'd0;
        end else begin
            xy_men <= {4{read_issue}} | write_xy_en;
            xy_wen <= write_xy_en;
            xy_ren <= {4{read_issue}};
            z_men  <= {4{read_issue}} | write_z_en;
            z_wen  <= write_z_en;
            z_ren  <= {4{read_issue}};
            if (read_issue | write_issue) begin
                xy_addr <= access_words;
                z_addr  <= access_words;
            end
        end
    end

    wire [127:0] xy_dout;
    wire [63:0]  z_dout;
    reg  [127:0] xy_capture;
    reg  [63:0]  z_capture;

    // A_DOUT holds the last read, so the capture registers load every cycle
    // and keep the 6.5 ns macro output free of any gate.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xy_capture <= 128'd0;
            z_capture  <= 64'd0;
        end else begin
            xy_capture <= xy_dout;
            z_capture  <= z_dout;
        end
    end

    // SEQUENCE

    // Step 1 is the cycle after raw_valid. The corners are in capture from
    // step 3, the multiplier takes one operation a cycle at steps 3 to 11 and
    // the frame is written at the end of step 14.
    reg  [3:0]  step;
    reg  [3:0]  step_next;
    reg  [19:0] point_x;
    reg  [19:0] point_y;
    reg  [15:0] point_z;
    reg         point_laser;
    reg         point_moving;
    reg         use_grid;
    reg  [16:0] weight_x;
    reg  [16:0] weight_y;
    reg  [1:0]  corner_bank;       // bank of corner (ix, iy)

    always @(*) begin
        if (raw_valid)
            step_next = 4'd1;
        else if (step != 4'd0)
            step_next = step + 4'd1;
        else
            step_next = 4'd0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= 4'd0;
            point_x      <= 20'd0;
            point_y      <= 20'd0;
            point_z      <= 16'd0;
            point_laser  <= 1'b0;
            point_moving <= 1'b0;
            use_grid     <= 1'b0;
            weight_x     <= 17'd0;
            weight_y     <= 17'd0;
            corner_bank  <= 2'd0;
        end else begin
            step <= step_next;
            if (raw_valid) begin
                point_x      <= raw_x;
                point_y      <= raw_y;
                point_z      <= raw_z;
                point_laser  <= raw_laser;
                point_moving <= raw_moving;
                use_grid     <= read_issue;
                weight_x     <= fx;
                weight_y     <= fy;
                corner_bank  <= {iy[0], ix[0]};
            end
        end
    end

    // OPERAND SELECTION

    // One-hot pick of an operand: [3:0] X of bank 0 to 3, [7:4] Y of a bank,
    // [11:8] Z of a bank, [14:12] the X, Y and Z row results.
    function [14:0] pick;
        input [3:0] at_step;
        input [1:0] bank;
        case (at_step)
            4'd3, 4'd4: pick = {11'd0, 4'd1 << bank};
            4'd5, 4'd6: pick = {7'd0, 4'd1 << bank, 4'd0};
            4'd7, 4'd8: pick = {3'd0, 4'd1 << bank, 8'd0};
            4'd9:       pick = 15'h1000;
            4'd10:      pick = 15'h2000;
            default:    pick = 15'h4000;
        endcase
    endfunction

    // The picks of a step are registered at the end of the step before it, so
    // the lerp subtract sees only an AND-OR of registers. The corner bank is
    // settled from step 1, before the first corner pick.
    reg  [14:0] from_pick;
    reg  [14:0] to_pick;

    // Odd steps up to 8 take the top row of corners, even steps the bottom row
    wire [1:0]  row_bank = corner_bank ^ {~step_next[0], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            from_pick <= 15'h4000;
            to_pick   <= 15'h4000;
        end else begin
            from_pick <= pick(step_next, row_bank);
            to_pick   <= pick(step_next, row_bank ^ 2'b01);
        end
    end

    // INTERPOLATION

    reg  [15:0] top_x;
    reg  [15:0] bottom_x;
    reg  [15:0] top_y;
    reg  [15:0] bottom_y;
    reg  [15:0] top_z;
    reg  [15:0] bottom_z;

    reg  [15:0] lerp_from;
    reg  [15:0] lerp_to;
    wire [16:0] lerp_weight = (step > 4'd8) ? weight_y : weight_x;
    wire [15:0] lerp_result;
    integer     bank_index;

    always @(*) begin
        lerp_from = ({16{from_pick[12]}} & top_x)
                  | ({16{from_pick[13]}} & top_y)
                  | ({16{from_pick[14]}} & top_z);
        lerp_to   = ({16{to_pick[12]}} & bottom_x)
                  | ({16{to_pick[13]}} & bottom_y)
                  | ({16{to_pick[14]}} & bottom_z);
        for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin
            lerp_from = lerp_from
                      | ({16{from_pick[bank_index]}} & xy_capture[32 * bank_index +: 16])
                      | ({16{from_pick[4 + bank_index]}} & xy_capture[32 * bank_index + 16 +: 16])
                      | ({16{from_pick[8 + bank_index]}} & z_capture[16 * bank_index +: 16]);
            lerp_to   = lerp_to
                      | ({16{to_pick[bank_index]}} & xy_capture[32 * bank_index +: 16])
                      | ({16{to_pick[4 + bank_index]}} & xy_capture[32 * bank_index + 16 +: 16])
                      | ({16{to_pick[8 + bank_index]}} & z_capture[16 * bank_index +: 16]);
        end
    end

    field_lerp u_lerp (
        .clk    (clk),
        .rst_n  (rst_n),
        .from   (lerp_from),
        .to     (lerp_to),
        .weight (lerp_weight),
        .result (lerp_result)
    );

    // Results arrive two steps after issue, the final corrections replace the tops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_x    <= 16'd0;
            bottom_x <= 16'd0;
            top_y    <= 16'd0;
            bottom_y <= 16'd0;
            top_z    <= 16'd0;
            bottom_z <= 16'd0;
        end else begin
            case (step)
                4'd5:  top_x    <= lerp_result;
                4'd6:  bottom_x <= lerp_result;
                4'd7:  top_y    <= lerp_result;
                4'd8:  bottom_y <= lerp_result;
                4'd9:  top_z    <= lerp_result;
                4'd10: bottom_z <= lerp_result;
                4'd11: top_x    <= lerp_result;
                4'd12: top_y    <= lerp_result;
                4'd13: top_z    <= lerp_result;
                default: ;
            endcase
        end
    end

    // FRAME

    reg  [63:0] frame_q;
    reg         frame_valid_q;

    wire [21:0] sum_x = {2'b00, point_x} + {{6{top_x[15]}}, top_x};
    wire [21:0] sum_y = {2'b00, point_y} + {{6{top_y[15]}}, top_y};
    wire [17:0] sum_z = {2'b00, point_z} + {{2{top_z[15]}}, top_z};

    wire [55:0] position = use_grid ? {clamp16(sum_z), clamp20(sum_y), clamp20(sum_x)}
                                    : frame_q[55:0];
    wire [59:0] body     = {2'b00, point_moving, point_laser, position};

    reg  [3:0]  checksum;
    integer     nibble;

    always @(*) begin
        checksum = 4'd0;
        for (nibble = 0; nibble < 15; nibble = nibble + 1)
            checksum = checksum ^ body[4 * nibble +: 4];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_q       <= FRAME_RESET;
            frame_valid_q <= 1'b0;
        end else begin
            frame_valid_q <= (step == 4'd14);
            if (step == 4'd14)
                frame_q <= {checksum, body};
        end
    end

    assign frame       = frame_q;
    assign frame_valid = frame_valid_q;
    assign busy        = step != 4'd0;

    // SRAMS AND COLLARS

    wire [3:0]   xy_bist_en;
    wire [3:0]   xy_bist_men;
    wire [3:0]   xy_bist_wen;
    wire [3:0]   xy_bist_ren;
    wire [35:0]  xy_bist_addr;
    wire [127:0] xy_bist_din;
    wire [3:0]   xy_hold;
    wire [3:0]   z_bist_en;
    wire [3:0]   z_bist_men;
    wire [3:0]   z_bist_wen;
    wire [3:0]   z_bist_ren;
    wire [35:0]  z_bist_addr;
    wire [63:0]  z_bist_din;
    wire [3:0]   z_hold;

    assign bist_hold = |{xy_hold, z_hold};

    sram_512x32 u_xy_0 (
        .clk       (clk),
        .men       (xy_men[0]),
        .wen       (xy_wen[0]),
        .ren       (xy_ren[0]),
        .addr      (xy_addr[8:0]),
        .din       (write_data),
        .dout      (xy_dout[31:0]),
        .bist_en   (xy_bist_en[0]),
        .bist_men  (xy_bist_men[0]),
        .bist_wen  (xy_bist_wen[0]),
        .bist_ren  (xy_bist_ren[0]),
        .bist_addr (xy_bist_addr[8:0]),
        .bist_din  (xy_bist_din[31:0])
    );

    sram_512x32 u_xy_1 (
        .clk       (clk),
        .men       (xy_men[1]),
        .wen       (xy_wen[1]),
        .ren       (xy_ren[1]),
        .addr      (xy_addr[17:9]),
        .din       (write_data),
        .dout      (xy_dout[63:32]),
        .bist_en   (xy_bist_en[1]),
        .bist_men  (xy_bist_men[1]),
        .bist_wen  (xy_bist_wen[1]),
        .bist_ren  (xy_bist_ren[1]),
        .bist_addr (xy_bist_addr[17:9]),
        .bist_din  (xy_bist_din[63:32])
    );

    sram_512x32 u_xy_2 (
        .clk       (clk),
        .men       (xy_men[2]),
        .wen       (xy_wen[2]),
        .ren       (xy_ren[2]),
        .addr      (xy_addr[26:18]),
        .din       (write_data),
        .dout      (xy_dout[95:64]),
        .bist_en   (xy_bist_en[2]),
        .bist_men  (xy_bist_men[2]),
        .bist_wen  (xy_bist_wen[2]),
        .bist_ren  (xy_bist_ren[2]),
        .bist_addr (xy_bist_addr[26:18]),
        .bist_din  (xy_bist_din[95:64])
    );

    sram_512x32 u_xy_3 (
        .clk       (clk),
        .men       (xy_men[3]),
        .wen       (xy_wen[3]),
        .ren       (xy_ren[3]),
        .addr      (xy_addr[35:27]),
        .din       (write_data),
        .dout      (xy_dout[127:96]),
        .bist_en   (xy_bist_en[3]),
        .bist_men  (xy_bist_men[3]),
        .bist_wen  (xy_bist_wen[3]),
        .bist_ren  (xy_bist_ren[3]),
        .bist_addr (xy_bist_addr[35:27]),
        .bist_din  (xy_bist_din[127:96])
    );

    sram_512x16 u_z_0 (
        .clk       (clk),
        .men       (z_men[0]),
        .wen       (z_wen[0]),
        .ren       (z_ren[0]),
        .addr      (z_addr[8:0]),
        .din       (write_data[15:0]),
        .dout      (z_dout[15:0]),
        .bist_en   (z_bist_en[0]),
        .bist_men  (z_bist_men[0]),
        .bist_wen  (z_bist_wen[0]),
        .bist_ren  (z_bist_ren[0]),
        .bist_addr (z_bist_addr[8:0]),
        .bist_din  (z_bist_din[15:0])
    );

    sram_512x16 u_z_1 (
        .clk       (clk),
        .men       (z_men[1]),
        .wen       (z_wen[1]),
        .ren       (z_ren[1]),
        .addr      (z_addr[17:9]),
        .din       (write_data[15:0]),
        .dout      (z_dout[31:16]),
        .bist_en   (z_bist_en[1]),
        .bist_men  (z_bist_men[1]),
        .bist_wen  (z_bist_wen[1]),
        .bist_ren  (z_bist_ren[1]),
        .bist_addr (z_bist_addr[17:9]),
        .bist_din  (z_bist_din[31:16])
    );

    sram_512x16 u_z_2 (
        .clk       (clk),
        .men       (z_men[2]),
        .wen       (z_wen[2]),
        .ren       (z_ren[2]),
        .addr      (z_addr[26:18]),
        .din       (write_data[15:0]),
        .dout      (z_dout[47:32]),
        .bist_en   (z_bist_en[2]),
        .bist_men  (z_bist_men[2]),
        .bist_wen  (z_bist_wen[2]),
        .bist_ren  (z_bist_ren[2]),
        .bist_addr (z_bist_addr[26:18]),
        .bist_din  (z_bist_din[47:32])
    );

    sram_512x16 u_z_3 (
        .clk       (clk),
        .men       (z_men[3]),
        .wen       (z_wen[3]),
        .ren       (z_ren[3]),
        .addr      (z_addr[35:27]),
        .din       (write_data[15:0]),
        .dout      (z_dout[63:48]),
        .bist_en   (z_bist_en[3]),
        .bist_men  (z_bist_men[3]),
        .bist_wen  (z_bist_wen[3]),
        .bist_ren  (z_bist_ren[3]),
        .bist_addr (z_bist_addr[35:27]),
        .bist_din  (z_bist_din[63:48])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_xy_0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (xy_capture[31:0]),
        .ram_bist_en   (xy_bist_en[0]),
        .ram_bist_men  (xy_bist_men[0]),
        .ram_bist_wen  (xy_bist_wen[0]),
        .ram_bist_ren  (xy_bist_ren[0]),
        .ram_bist_addr (xy_bist_addr[8:0]),
        .ram_bist_din  (xy_bist_din[31:0]),
        .hold          (xy_hold[0]),
        .fail          (bist_fail[0])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_xy_1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (xy_capture[63:32]),
        .ram_bist_en   (xy_bist_en[1]),
        .ram_bist_men  (xy_bist_men[1]),
        .ram_bist_wen  (xy_bist_wen[1]),
        .ram_bist_ren  (xy_bist_ren[1]),
        .ram_bist_addr (xy_bist_addr[17:9]),
        .ram_bist_din  (xy_bist_din[63:32]),
        .hold          (xy_hold[1]),
        .fail          (bist_fail[1])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_xy_2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (xy_capture[95:64]),
        .ram_bist_en   (xy_bist_en[2]),
        .ram_bist_men  (xy_bist_men[2]),
        .ram_bist_wen  (xy_bist_wen[2]),
        .ram_bist_ren  (xy_bist_ren[2]),
        .ram_bist_addr (xy_bist_addr[26:18]),
        .ram_bist_din  (xy_bist_din[95:64]),
        .hold          (xy_hold[2]),
        .fail          (bist_fail[2])
    );

    mbist_collar #(
        .WIDTH (32)
    ) u_collar_xy_3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (xy_capture[127:96]),
        .ram_bist_en   (xy_bist_en[3]),
        .ram_bist_men  (xy_bist_men[3]),
        .ram_bist_wen  (xy_bist_wen[3]),
        .ram_bist_ren  (xy_bist_ren[3]),
        .ram_bist_addr (xy_bist_addr[35:27]),
        .ram_bist_din  (xy_bist_din[127:96]),
        .hold          (xy_hold[3]),
        .fail          (bist_fail[3])
    );

    mbist_collar #(
        .WIDTH (16)
    ) u_collar_z_0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (z_capture[15:0]),
        .ram_bist_en   (z_bist_en[0]),
        .ram_bist_men  (z_bist_men[0]),
        .ram_bist_wen  (z_bist_wen[0]),
        .ram_bist_ren  (z_bist_ren[0]),
        .ram_bist_addr (z_bist_addr[8:0]),
        .ram_bist_din  (z_bist_din[15:0]),
        .hold          (z_hold[0]),
        .fail          (bist_fail[4])
    );

    mbist_collar #(
        .WIDTH (16)
    ) u_collar_z_1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (z_capture[31:16]),
        .ram_bist_en   (z_bist_en[1]),
        .ram_bist_men  (z_bist_men[1]),
        .ram_bist_wen  (z_bist_wen[1]),
        .ram_bist_ren  (z_bist_ren[1]),
        .ram_bist_addr (z_bist_addr[17:9]),
        .ram_bist_din  (z_bist_din[31:16]),
        .hold          (z_hold[1]),
        .fail          (bist_fail[5])
    );

    mbist_collar #(
        .WIDTH (16)
    ) u_collar_z_2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (z_capture[47:32]),
        .ram_bist_en   (z_bist_en[2]),
        .ram_bist_men  (z_bist_men[2]),
        .ram_bist_wen  (z_bist_wen[2]),
        .ram_bist_ren  (z_bist_ren[2]),
        .ram_bist_addr (z_bist_addr[26:18]),
        .ram_bist_din  (z_bist_din[47:32]),
        .hold          (z_hold[2]),
        .fail          (bist_fail[6])
    );

    mbist_collar #(
        .WIDTH (16)
    ) u_collar_z_3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_run      (bist_run),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .capture       (z_capture[63:48]),
        .ram_bist_en   (z_bist_en[3]),
        .ram_bist_men  (z_bist_men[3]),
        .ram_bist_wen  (z_bist_wen[3]),
        .ram_bist_ren  (z_bist_ren[3]),
        .ram_bist_addr (z_bist_addr[35:27]),
        .ram_bist_din  (z_bist_din[63:48]),
        .hold          (z_hold[3]),
        .fail          (bist_fail[7])
    );

endmodule
