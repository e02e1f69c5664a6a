// One look-ahead planner cell, talking only to the cells ahead and behind.
module planner_cell (
    input             clk,
    input             rst_n,
    input             flush,
    input             shift,
    input             hold,           // running head keeps its entry

    input             ahead_valid,
    input      [24:0] ahead_reach,    // e + D of the cell ahead, not saturated
    input      [23:0] ahead_e,
    input      [23:0] ahead_d,

    input             behind_valid,
    input      [23:0] behind_e,
    input      [23:0] behind_e_next,
    input      [20:0] behind_len,
    input      [19:0] behind_vc,
    input      [23:0] behind_cap2,
    input             behind_cap2_previous,
    input      [23:0] behind_d,
    input             behind_laser,
    input             behind_stop,

    output reg        valid,
    output reg [23:0] e,
    output     [23:0] e_next,
    output     [24:0] reach,
    output reg [20:0] len,
    output reg [19:0] vc,
    output reg [23:0] cap2,
    output reg        cap2_previous,  // cap2 is the vc2 of the segment ahead
    output reg [23:0] d,
    output reg        laser,
    output reg        stop,
    output            changed
);

    // RECURSION
    // An empty cell holds e = 0, so the backward sum of a cell with nothing
    // behind it is D without looking at the valid bit.
    wire [24:0] backward = {1'b0, stop ? 24'd0 : behind_e} + {1'b0, d};
    wire [24:0] forward = ahead_valid ? ahead_reach : 25'd0;

    assign reach = {1'b0, e} + {1'b0, d};

    // Sums keep their carry instead of saturating at 0xFFFFFF. cap2 never
    // exceeds 0xFFFFFF, so a sum at or above 2^24 loses every compare to it
    // and the minimum comes out as if the sum had saturated.
    // The compares take the registered operands as one signed sum each, so
    // synthesis builds them as carry-save trees with a single carry chain
    // instead of a compare behind each add.
    wire [23:0] behind_term = stop ? 24'd0 : behind_e;
    wire [23:0] ahead_e_term = ahead_valid ? ahead_e : 24'd0;
    wire [23:0] ahead_d_term = ahead_valid ? ahead_d : 24'd0;
    wire signed [26:0] backward_less_cap = $signed({3'b000, behind_term}) + $signed({3'b000, d}) - $signed({3'b000, cap2});
    wire signed [26:0] forward_less_cap = $signed({3'b000, ahead_e_term}) + $signed({3'b000, ahead_d_term}) - $signed({3'b000, cap2});
    wire signed [26:0] forward_less_backward = $signed({3'b000, ahead_e_term}) + $signed({3'b000, ahead_d_term})
                                             - $signed({3'b000, behind_term}) - $signed({3'b000, d});
    wire cap_below_backward = ~backward_less_cap[26];
    wire cap_below_forward = ~forward_less_cap[26];
    wire backward_below_forward = ~forward_less_backward[26];

    wire [23:0] lowest = (cap_below_backward & cap_below_forward) ? cap2 :
                         (~cap_below_backward & backward_below_forward) ? backward[23:0] : forward[23:0];

    assign e_next = hold ? e : lowest;

    // MOVES
    // e' is computed for every cell first, and a moving segment carries it.
    wire take = ~flush & (shift | (~valid & behind_valid));
    wire give = valid & (shift | ~ahead_valid);
    wire occupied = take ? behind_valid : valid & ~give & ~flush;

    wire [23:0] e_load = occupied ? (take ? behind_e_next : e_next) : 24'd0;

    // CHANGE DETECTION
    reg [23:0] e_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            e <= 24'd0;
            e_previous <= 24'd0;
        end else begin
            valid <= occupied;
            e <= e_load;
            e_previous <= e;
        end
    end

    assign changed = e != e_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            len <= 21'd0;
            vc <= 20'd0;
            cap2 <= 24'd0;
            cap2_previous <= 1'b0;
            d <= 24'd0;
            laser <= 1'b0;
            stop <= 1'b0;
        end else if (take) begin
            len <= behind_len;
            vc <= behind_vc;
            cap2 <= behind_cap2;
            cap2_previous <= behind_cap2_previous;
            d <= behind_d;
            laser <= behind_laser;
            stop <= behind_stop;
        end
    end

endmodule
