// Raw head position taken once per frame from the running profile.
module point_sampler (
  input             clk,
  input             rst_n,
  input             flush,
  input             sample,
  input             running,
  input             laser_on,
  input      [36:0] s,
  input      [20:0] len,
  input             seg_start,
  input      [55:0] cur_end,
  input             cur_end_valid,
  output reg        raw_valid,
  output reg [19:0] raw_x,
  output reg [19:0] raw_y,
  output reg [15:0] raw_z,
  output reg        raw_laser,
  output reg        raw_moving,
  output            busy,
  output     [55:0] hold_pos
);

  localparam [55:0] CENTRE = {16'h8000, 20'h80000, 20'h80000};

  assign hold_pos = {raw_z, raw_y, raw_x};

  // SEGMENT END POINTS
  // The end point of a new segment is read from the queue once the release
  // has moved its pointer, so it can arrive a few cycles after seg_start.
  reg [55:0] start_point;
  reg [55:0] end_point;
  reg        end_pending;

  wire end_arrives = end_pending & cur_end_valid;
  wire [55:0] end_now = end_arrives ? cur_end : end_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_point <= CENTRE;
      end_point <= CENTRE;
      end_pending <= 1'b0;
    end else if (flush) begin
      start_point <= hold_pos;
      end_point <= hold_pos;
      end_pending <= 1'b0;
    end else if (seg_start) begin
      start_point <= end_now;
      end_point <= end_now;
      end_pending <= 1'b1;
    end else begin
      end_point <= end_now;
      end_pending <= end_pending & running & ~end_arrives;
    end
  end

  // SAMPLE
  // A sample waits for the end point of its segment before the multipliers
  // start, but gives up when the segment is left without one.
  wire full_now = ~running | (s[36:16] >= len);
  wire end_known = ~end_pending | end_arrives;

  reg [3:0] phase;
  reg       waiting;
  reg       sample_laser;
  reg       sample_moving;

  wire stall = (phase == 4'd1) & waiting;

  assign busy = phase != 4'd0;
  wire give_up = seg_start | ~running | flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      waiting <= 1'b0;
      sample_laser <= 1'b0;
      sample_moving <= 1'b0;
    end else if (sample) begin
      phase <= 4'd1;
      waiting <= ~end_known & ~give_up;
      sample_laser <= laser_on;
      sample_moving <= running;
    end else begin
      if (phase == 4'd9)
        phase <= 4'd0;
      else if (phase != 4'd0 && !stall)
        phase <= phase + 4'd1;
      if (waiting)
        waiting <= ~end_arrives & ~give_up;
    end
  end

  // RATIO
  wire       full;
  wire [1:0] digit;

  ratio_divider u_ratio (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (sample),
    .step     (phase != 4'd0 && phase < 4'd9 && !stall),
    .full_in  (full_now),
    .dividend (s),
    .divisor  (len),
    .full     (full),
    .digit    (digit)
  );

  // AXES
  // Each axis is loaded at the sample, and again when a late end point comes
  // in, with the start point it already holds.
  wire       late_load = stall & end_arrives;
  wire       axis_load = sample | late_load;
  wire       axis_step = phase > 4'd1;
  wire       from_end = sample ? full_now : full;
  wire [55:0] start_held;
  wire [55:0] axis_start = sample ? start_point : start_held;
  wire [55:0] axis_end = sample ? (end_known ? end_now : start_point) : cur_end;
  wire [55:0] position;

  axis_multiplier #(.WIDTH(20)) u_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (axis_load),
    .from_end    (from_end),
    .start_point (axis_start[19:0]),
    .end_point   (axis_end[19:0]),
    .step        (axis_step),
    .digit       (digit),
    .start_held  (start_held[19:0]),
    .position    (position[19:0])
  );

  axis_multiplier #(.WIDTH(20)) u_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (axis_load),
    .from_end    (from_end),
    .start_point (axis_start[39:20]),
    .end_point   (axis_end[39:20]),
    .step        (axis_step),
    .digit       (digit),
    .start_held  (start_held[39:20]),
    .position    (position[39:20])
  );

  axis_multiplier #(.WIDTH(16)) u_z (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (axis_load),
    .from_end    (from_end),
    .start_point (axis_start[55:40]),
    .end_point   (axis_end[55:40]),
    .step        (axis_step),
    .digit       (digit),
    .start_held  (start_held[55:40]),
    .position    (position[55:40])
  );

  // RAW POSITION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_x <= CENTRE[19:0];
      raw_y <= CENTRE[39:20];
      raw_z <= CENTRE[55:40];
      raw_laser <= 1'b0;
      raw_moving <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= phase == 4'd9;
      if (phase == 4'd9) begin
        raw_x <= position[19:0];
        raw_y <= position[39:20];
        raw_z <= position[55:40];
        raw_laser <= sample_laser;
        raw_moving <= sample_moving;
      end
    end
  end

endmodule
