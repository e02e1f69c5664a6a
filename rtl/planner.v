// Look-ahead planner: a chain of cells running the squared-velocity recursion.
module planner #(
    parameter CELLS = 16
) (
    input         clk,
    input         clk_tail,   // second shift group, cells CELLS/2 and up
    input         rst_n,
    input         flush,
    input         running,
    input         shift,

    input         seg_valid,
    input  [20:0] seg_len,
    input  [19:0] seg_vc,
    input  [23:0] seg_cap2,
    input         seg_cap2_previous,
    input  [23:0] seg_d,
    input         seg_laser,
    input         seg_stop,
    output        seg_ready,

    output        head_valid,
    output [20:0] head_len,
    output [19:0] head_vc,
    output        head_laser,
    output        head_stop,
    output [23:0] exit2,
    output [23:0] cell1_exit,
    output        full,
    output        settled,
    output        cell1_valid,
    output [20:0] cell1_len,
    output [19:0] cell1_vc,
    output [23:0] cell1_cap2,
    output        cell1_cap2_previous,
    output        cell1_laser,
    output        busy
);

    // CELL CHAIN
    // Index CELLS is the waiting intake segment, seen by the tail as a cell
    // behind it with e = 0, which leaves the tail's backward term at D.
    wire [CELLS:0]       valid;
    wire [24*CELLS+23:0] e;
    wire [24*CELLS+23:0] e_next;
    wire [25*CELLS-1:0]  reach;
    wire [21*CELLS+20:0] len;
    wire [20*CELLS+19:0] vc;
    wire [24*CELLS+23:0] cap2;
    wire [CELLS:0]       cap2_previous;
    wire [24*CELLS+23:0] d;
    wire [CELLS:0]       laser;
    wire [CELLS:0]       stop;
    wire [CELLS-1:0]     changed;

    assign valid[CELLS] = seg_valid;
    assign e[24*CELLS +: 24] = 24'd0;
    assign e_next[24*CELLS +: 24] = 24'd0;
    assign len[21*CELLS +: 21] = seg_len;
    assign vc[20*CELLS +: 20] = seg_vc;
    assign cap2[24*CELLS +: 24] = seg_cap2;
    assign cap2_previous[CELLS] = seg_cap2_previous;
    assign d[24*CELLS +: 24] = seg_d;
    assign laser[CELLS] = seg_laser;
    assign stop[CELLS] = seg_stop;

    // The head sees a valid cell ahead with nothing to give, so it never
    // moves forward and its forward term is 0.
    wire [CELLS-1:0]    ahead_valid = {valid[CELLS-2:0], 1'b1};
    wire [25*CELLS-1:0] ahead_reach = {reach[25*CELLS-26:0], 25'd0};
    wire [24*CELLS-1:0] ahead_e = {e[24*CELLS-25:0], 24'd0};
    wire [24*CELLS-1:0] ahead_d = {d[24*CELLS-25:0], 24'd0};

    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : g_cell
            planner_cell u_cell (
                .clk(i < CELLS / 2 ? clk : clk_tail),
                .rst_n(rst_n),
                .flush(flush),
                .shift(shift),
                .hold(i == 0 ? running : 1'b0),
                .ahead_valid(ahead_valid[i]),
                .ahead_reach(ahead_reach[25*i +: 25]),
                .ahead_e(ahead_e[24*i +: 24]),
                .ahead_d(ahead_d[24*i +: 24]),
                .behind_valid(valid[i+1]),
                .behind_e(e[24*(i+1) +: 24]),
                .behind_e_next(e_next[24*(i+1) +: 24]),
                .behind_len(len[21*(i+1) +: 21]),
                .behind_vc(vc[20*(i+1) +: 20]),
                .behind_cap2(cap2[24*(i+1) +: 24]),
                .behind_cap2_previous(cap2_previous[i+1]),
                .behind_d(d[24*(i+1) +: 24]),
                .behind_laser(laser[i+1]),
                .behind_stop(stop[i+1]),
                .valid(valid[i]),
                .e(e[24*i +: 24]),
                .e_next(e_next[24*i +: 24]),
                .reach(reach[25*i +: 25]),
                .len(len[21*i +: 21]),
                .vc(vc[20*i +: 20]),
                .cap2(cap2[24*i +: 24]),
                .cap2_previous(cap2_previous[i]),
                .d(d[24*i +: 24]),
                .laser(laser[i]),
                .stop(stop[i]),
                .changed(changed[i])
            );
        end
    endgenerate

    // HEAD AND STATUS
    assign seg_ready = ~flush & (shift | ~valid[CELLS-1]);

    assign head_valid = valid[0];
    assign head_len = len[20:0];
    assign head_vc = vc[19:0];
    assign head_laser = valid[0] & laser[0];
    assign head_stop = valid[0] & stop[0];
    assign exit2 = (valid[1] & ~head_stop) ? e[47:24] : 24'd0;
    assign cell1_exit = (valid[1] & valid[2] & ~stop[1]) ? e[71:48] : 24'd0;

    assign full = &valid[CELLS-1:0];
    assign busy = |valid[CELLS-1:0];
    assign settled = ~|changed;
    assign cell1_valid = valid[1];
    assign cell1_len = len[41:21];
    assign cell1_vc = vc[39:20];
    assign cell1_cap2 = cap2[47:24];
    assign cell1_cap2_previous = cap2_previous[1];
    assign cell1_laser = valid[1] & laser[1];

endmodule
