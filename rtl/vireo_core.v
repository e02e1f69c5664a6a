// Vireo-GSC core: clocking, host ports, motion pipeline and head link.
module vireo_core (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         scan_en,

    input         vec_clk,
    input         vec_valid,
    input  [15:0] vec_data,
    output        vec_ready,

    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,

    output        head_clk,
    output        head_frame,
    output [3:0]  head_data,
    output        laser_clk,
    output        laser_fire,
    output [6:0]  laser_delay,

    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // CLOCKS AND RESETS

    wire       clk_g0;
    wire       clk_g1;
    wire       clk_g2;
    wire       clk_g3;
    wire       clk_half;
    wire       half_next;
    wire [4:0] frame_count;
    wire       head_clk_q;
    wire       laser_clk_q;
    wire       vec_clk_int;
    wire       spi_sclk_int;
    wire       core_rst_n;
    wire       vec_rst_n;

    clk_rst u_clk_rst (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .vec_clk      (vec_clk),
        .spi_sclk     (spi_sclk),
        .clk_g0       (clk_g0),
        .clk_g1       (clk_g1),
        .clk_g2       (clk_g2),
        .clk_g3       (clk_g3),
        .clk_half     (clk_half),
        .half_next    (half_next),
        .frame_count  (frame_count),
        .head_clk_q   (head_clk_q),
        .laser_clk_q  (laser_clk_q),
        .vec_clk_int  (vec_clk_int),
        .spi_sclk_int (spi_sclk_int),
        .core_rst_n   (core_rst_n),
        .vec_rst_n    (vec_rst_n)
    );

    wire frame_start = (frame_count == 5'd31);
    wire frame_sample = (frame_count == 5'd0);

    // REGISTER FILE NETS

    wire [15:0]  cfg_accel;
    wire [3:0]   cfg_jerk_shift;
    wire [15:0]  cfg_junction;
    wire [15:0]  cfg_creep;
    wire [31:0]  cfg_spacing;
    wire [255:0] cfg_speed;
    wire [5:0]   cfg_grid_points;
    wire [4:0]   cfg_grid_shift;
    wire [19:0]  vpulse;
    wire         spacing_write;
    wire         flush;
    wire         vec_clear;
    wire         vec_open;
    wire         hold;
    wire         grid_valid;
    wire         bist_start;
    wire         gw_xy;
    wire         gw_z;
    wire [5:0]   gw_gx;
    wire [5:0]   gw_gy;
    wire [31:0]  gw_data;
    wire         gw_ready;

    // VECTOR PORT

    wire [2:0]  vec_levels;
    wire        rx_rec_valid;
    wire [63:0] rx_rec;
    wire        fifo_wr_ready;
    wire        fifo_rd_valid;
    wire [63:0] fifo_rd_data;
    wire        queue_in_ready;

    // Flush, receiver clear and port open all leave cfg_regs from registers.
    // The port opens only on the open bit, which is low whenever either clear
    // is set in the same cycle.
    sync_2ff #(
        .WIDTH (3)
    ) u_vec_sync (
        .clk   (vec_clk_int),
        .rst_n (vec_rst_n),
        .d     ({flush, vec_clear, vec_open}),
        .q     (vec_levels)
    );

    vec_rx u_vec_rx (
        .clk        (vec_clk_int),
        .rst_n      (vec_rst_n),
        .clear      (vec_levels[1]),
        .core_ready (vec_levels[0]),
        .vec_valid  (vec_valid),
        .vec_data   (vec_data),
        .vec_ready  (vec_ready),
        .rec_valid  (rx_rec_valid),
        .rec        (rx_rec),
        .rec_ready  (fifo_wr_ready)
    );

    vec_fifo u_vec_fifo (
        .wr_clk   (vec_clk_int),
        .wr_rst_n (vec_rst_n),
        .wr_clear (vec_levels[2]),
        .wr_valid (rx_rec_valid),
        .wr_data  (rx_rec),
        .wr_ready (fifo_wr_ready),
        .rd_clk   (clk_g0),
        .rd_rst_n (core_rst_n),
        .rd_clear (flush),
        .rd_valid (fifo_rd_valid),
        .rd_data  (fifo_rd_data),
        .rd_ready (queue_in_ready)
    );

    // MEMORY BIST BUS

    wire       bist_running;
    wire       bist_men;
    wire       bist_wen;
    wire       bist_ren;
    wire [8:0] bist_addr;
    wire       bist_data;
    wire       queue_bist_fail;
    wire [7:0] field_bist_fail;
    wire       bist_done;
    wire       bist_fail;
    wire [8:0] bist_map;

    // SEGMENT QUEUE

    wire        queue_out_valid;
    wire [63:0] queue_out_rec;
    wire        intake_rec_ready;
    wire        profile_release;
    wire [55:0] cur_end;
    wire        cur_end_valid;
    wire [9:0]  queue_level;
    wire        queue_empty;
    wire        queue_full;
    wire        queue_has_unread;

    seg_queue u_seg_queue (
        .clk            (clk_g0),
        .rst_n          (core_rst_n),
        .flush          (flush),
        .in_valid       (fifo_rd_valid),
        .in_rec         (fifo_rd_data),
        .in_ready       (queue_in_ready),
        .out_valid      (queue_out_valid),
        .out_rec        (queue_out_rec),
        .out_ready      (intake_rec_ready),
        .release_rec    (profile_release),
        .cur_end        (cur_end),
        .cur_end_valid  (cur_end_valid),
        .next_end       (),
        .next_end_valid (),
        .level          (queue_level),
        .empty          (queue_empty),
        .full           (queue_full),
        .has_unread     (queue_has_unread),
        .bist_run       (bist_running),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_fail      (queue_bist_fail)
    );

    // INTAKE

    wire [55:0] hold_pos;
    wire        seg_valid;
    wire [20:0] seg_len;
    wire [19:0] seg_vc;
    wire [23:0] seg_cap2;
    wire        seg_cap2_previous;
    wire [23:0] seg_d;
    wire        seg_laser;
    wire        seg_stop;
    wire        seg_ready;
    wire        intake_busy;

    intake u_intake (
        .clk            (clk_g0),
        .rst_n          (core_rst_n),
        .flush          (flush),
        .cfg_accel      (cfg_accel),
        .cfg_jerk_shift (cfg_jerk_shift),
        .cfg_junction   (cfg_junction),
        .cfg_speed      (cfg_speed),
        .vpulse         (vpulse),
        .hold_pos       (hold_pos),
        .rec_valid      (queue_out_valid),
        .rec            (queue_out_rec),
        .rec_ready      (intake_rec_ready),
        .seg_valid      (seg_valid),
        .seg_len        (seg_len),
        .seg_vc         (seg_vc),
        .seg_cap2       (seg_cap2),
        .seg_cap2_previous (seg_cap2_previous),
        .seg_d          (seg_d),
        .seg_laser      (seg_laser),
        .seg_stop       (seg_stop),
        .seg_ready      (seg_ready),
        .busy           (intake_busy)
    );

    // PLANNER

    wire        profile_running;
    wire        planner_shift;
    wire        head_valid;
    wire [20:0] head_len;
    wire [19:0] head_vc;
    wire        head_laser;
    wire        head_stop;
    wire [23:0] exit2;
    wire [23:0] planner_cell1_exit;
    wire        planner_full;
    wire        planner_settled;
    wire        planner_busy;
    wire        planner_cell1_valid;
    wire [20:0] planner_cell1_len;
    wire [19:0] planner_cell1_vc;
    wire [23:0] planner_cell1_cap2;
    wire        planner_cell1_cap2_previous;
    wire        planner_cell1_laser;

    planner u_planner (
        .clk        (clk_g1),
        .clk_tail   (clk_g2),
        .rst_n      (core_rst_n),
        .flush      (flush),
        .running    (profile_running),
        .shift      (planner_shift),
        .seg_valid  (seg_valid),
        .seg_len    (seg_len),
        .seg_vc     (seg_vc),
        .seg_cap2   (seg_cap2),
        .seg_cap2_previous (seg_cap2_previous),
        .seg_d      (seg_d),
        .seg_laser  (seg_laser),
        .seg_stop   (seg_stop),
        .seg_ready  (seg_ready),
        .head_valid (head_valid),
        .head_len   (head_len),
        .head_vc    (head_vc),
        .head_laser (head_laser),
        .head_stop  (head_stop),
        .exit2      (exit2),
        .cell1_exit (planner_cell1_exit),
        .full       (planner_full),
        .settled    (planner_settled),
        .cell1_valid (planner_cell1_valid),
        .cell1_len  (planner_cell1_len),
        .cell1_vc   (planner_cell1_vc),
        .cell1_cap2 (planner_cell1_cap2),
        .cell1_cap2_previous (planner_cell1_cap2_previous),
        .cell1_laser (planner_cell1_laser),
        .busy       (planner_busy)
    );

    // PROFILE GENERATOR

    wire [19:0] darc;
    wire        darc_valid;
    wire        laser_on;
    wire        mark_on;
    wire [36:0] arc_s;
    wire [20:0] arc_len;
    wire        seg_start;

    profile_gen u_profile_gen (
        .clk              (clk_g1),
        .rst_n            (core_rst_n),
        .flush            (flush),
        .cfg_accel        (cfg_accel),
        .cfg_jerk_shift   (cfg_jerk_shift),
        .cfg_creep        ({4'd0, cfg_creep}),
        .hold             (hold),
        .grid_valid       (grid_valid),
        .frame_start      (frame_start),
        .head_valid       (head_valid),
        .head_len         (head_len),
        .head_vc          (head_vc),
        .head_laser       (head_laser),
        .head_stop        (head_stop),
        .exit2            (exit2),
        .cell1_exit       (planner_cell1_exit),
        .full             (planner_full),
        .settled          (planner_settled),
        .cell1_valid      (planner_cell1_valid),
        .cell1_len        (planner_cell1_len),
        .cell1_vc         (planner_cell1_vc),
        .cell1_cap2       (planner_cell1_cap2),
        .cell1_cap2_previous (planner_cell1_cap2_previous),
        .cell1_laser      (planner_cell1_laser),
        .queue_has_unread (queue_has_unread),
        .intake_busy      (intake_busy),
        .running          (profile_running),
        .shift            (planner_shift),
        .release_head     (profile_release),
        .darc             (darc),
        .darc_valid       (darc_valid),
        .laser_on         (laser_on),
        .mark_on          (mark_on),
        .s                (arc_s),
        .len              (arc_len),
        .seg_start        (seg_start)
    );

    // PULSES

    wire       laser_fire_q;
    wire [6:0] laser_delay_q;

    pulse_sync u_pulse_sync (
        .clk           (clk_g3),
        .clk_half      (clk_half),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .spacing       (cfg_spacing),
        .spacing_write (spacing_write),
        .darc          (darc),
        .darc_valid    (darc_valid),
        .laser_on      (mark_on),
        .half_next     (half_next),
        .laser_fire_q  (laser_fire_q),
        .laser_delay_q (laser_delay_q)
    );

    // SAMPLER

    wire        raw_valid;
    wire [19:0] raw_x;
    wire [19:0] raw_y;
    wire [15:0] raw_z;
    wire        raw_laser;
    wire        raw_moving;
    wire        sampler_busy;

    point_sampler u_point_sampler (
        .clk           (clk_g3),
        .rst_n         (core_rst_n),
        .flush         (flush),
        .sample        (frame_sample),
        .running       (profile_running),
        .laser_on      (laser_on),
        .s             (arc_s),
        .len           (arc_len),
        .seg_start     (seg_start),
        .cur_end       (cur_end),
        .cur_end_valid (cur_end_valid),
        .raw_valid     (raw_valid),
        .raw_x         (raw_x),
        .raw_y         (raw_y),
        .raw_z         (raw_z),
        .raw_laser     (raw_laser),
        .raw_moving    (raw_moving),
        .busy          (sampler_busy),
        .hold_pos      (hold_pos)
    );

    // FIELD CORRECTION

    wire [63:0] frame;
    wire        correction_busy;

    field_corr u_field_corr (
        .clk             (clk_g3),
        .rst_n           (core_rst_n),
        .cfg_grid_points (cfg_grid_points),
        .cfg_grid_shift  (cfg_grid_shift),
        .grid_valid      (grid_valid),
        .sample          (frame_sample),
        .raw_valid       (raw_valid),
        .raw_x           (raw_x),
        .raw_y           (raw_y),
        .raw_z           (raw_z),
        .raw_laser       (raw_laser),
        .raw_moving      (raw_moving),
        .gw_xy           (gw_xy),
        .gw_z            (gw_z),
        .gw_gx           (gw_gx),
        .gw_gy           (gw_gy),
        .gw_data         (gw_data),
        .gw_ready        (gw_ready),
        .frame           (frame),
        .frame_valid     (),
        .busy            (correction_busy),
        .bist_run        (bist_running),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_fail       (field_bist_fail)
    );

    // HEAD LINK

    wire       head_frame_q;
    wire [3:0] head_data_q;

    head_link u_head_link (
        .clk_half     (clk_half),
        .rst_n        (core_rst_n),
        .frame        (frame),
        .frame_count  (frame_count),
        .head_frame_q (head_frame_q),
        .head_data_q  (head_data_q)
    );

    // SPI AND REGISTERS

    wire        spi_wr_toggle;
    wire [6:0]  spi_wr_addr;
    wire [15:0] spi_wr_data;
    wire        spi_rd_toggle;
    wire [6:0]  spi_rd_addr;
    wire [15:0] spi_rd_data;

    wire busy_now = ~queue_empty | intake_busy | planner_busy | profile_running;

    // The OR over the pipeline is registered to keep it off the write enables
    // of the planning registers. A write in the first busy cycle still lands
    // before any unit can read the new value.
    reg busy;

    always @(posedge clk_g0 or negedge core_rst_n) begin
        if (!core_rst_n)
            busy <= 1'b0;
        else
            busy <= busy_now;
    end

    // Raw rst_n, because SCLK does not run while rst_n rises
    spi_slave u_spi_slave (
        .sclk      (spi_sclk_int),
        .cs_n      (spi_cs_n),
        .mosi      (spi_mosi),
        .rst_n     (rst_n),
        .miso      (spi_miso),
        .wr_toggle (spi_wr_toggle),
        .wr_addr   (spi_wr_addr),
        .wr_data   (spi_wr_data),
        .rd_toggle (spi_rd_toggle),
        .rd_addr   (spi_rd_addr),
        .rd_data   (spi_rd_data)
    );

    cfg_regs u_cfg_regs (
        .clk             (clk_g0),
        .rst_n           (core_rst_n),
        .wr_toggle       (spi_wr_toggle),
        .wr_addr         (spi_wr_addr),
        .wr_data         (spi_wr_data),
        .rd_toggle       (spi_rd_toggle),
        .rd_addr         (spi_rd_addr),
        .rd_data         (spi_rd_data),
        .busy            (busy),
        .moving          (profile_running),
        .queue_empty     (queue_empty),
        .queue_full      (queue_full),
        .queue_level     (queue_level),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_map        (bist_map),
        .cfg_accel       (cfg_accel),
        .cfg_jerk_shift  (cfg_jerk_shift),
        .cfg_junction    (cfg_junction),
        .cfg_creep       (cfg_creep),
        .cfg_spacing     (cfg_spacing),
        .cfg_speed       (cfg_speed),
        .cfg_grid_points (cfg_grid_points),
        .cfg_grid_shift  (cfg_grid_shift),
        .vpulse          (vpulse),
        .spacing_write   (spacing_write),
        .flush           (flush),
        .vec_clear       (vec_clear),
        .vec_open        (vec_open),
        .hold            (hold),
        .grid_valid      (grid_valid),
        .bist_start      (bist_start),
        .gw_xy           (gw_xy),
        .gw_z            (gw_z),
        .gw_gx           (gw_gx),
        .gw_gy           (gw_gy),
        .gw_data         (gw_data),
        .gw_ready        (gw_ready)
    );

    // MEMORY BIST

    // A frame sample taken before BIST starts is read from the grids and sent,
    // so BIST waits until no sample is between the sampler and the frame.
    wire sample_busy = frame_sample | sampler_busy | raw_valid | correction_busy;

    mbist u_mbist (
        .clk         (clk_g0),
        .rst_n       (core_rst_n),
        .start       (bist_start & ~sample_busy),
        .running     (bist_running),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .collar_fail ({field_bist_fail, queue_bist_fail}),
        .done        (bist_done),
        .fail        (bist_fail),
        .fail_map    (bist_map)
    );

    // PIN OUTPUTS

    // Chains are stitched after synthesis and take over scan_out then.
    assign scan_out = scan_in;

    assign head_clk    = head_clk_q;
    assign laser_clk   = laser_clk_q;
    assign head_frame  = head_frame_q;
    assign head_data   = test_mode ? scan_out[3:0] : head_data_q;
    assign laser_fire  = laser_fire_q;
    assign laser_delay = {laser_delay_q[6:4], test_mode ? scan_out[7:4] : laser_delay_q[3:0]};

endmodule
