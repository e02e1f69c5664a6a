// Jerk-limited velocity profile along the head segment of the planner.
module profile_gen (
  input             clk,
  input             rst_n,
  input             flush,
  input      [15:0] cfg_accel,
  input      [3:0]  cfg_jerk_shift,
  input      [19:0] cfg_creep,
  input             hold,
  input             grid_valid,
  input             frame_start,
  input             head_valid,
  input      [20:0] head_len,
  input      [19:0] head_vc,
  input             head_laser,
  input             head_stop,
  input      [23:0] exit2,
  input      [23:0] cell1_exit,
  input             full,
  input             settled,
  input             cell1_valid,
  input      [20:0] cell1_len,
  input      [19:0] cell1_vc,
  input      [23:0] cell1_cap2,
  input             cell1_cap2_previous,
  input             cell1_laser,
  input             queue_has_unread,
  input             intake_busy,
  output reg        running,
  output            shift,
  output            release_head,
  output     [19:0] darc,
  output            darc_valid,
  output            laser_on,
  output            mark_on,
  output reg [36:0] s,
  output     [20:0] len,
  output            seg_start
);

  // CONFIGURATION
  // Planning registers only change while the profile is idle, so the limits
  // derived from them are registered to keep them off the update path.
  reg [23:0] amax;
  reg [23:0] jerk;
  reg signed [25:0] inc_limit;              // a above this saturates a + j at amax
  reg signed [25:0] dec_limit;              // a below this saturates a - j at -amax
  reg signed [25:0] amax_neg;
  reg signed [25:0] jerk_neg_limit;
  reg [15:0] accel_ramp;                    // amax >> 8 after rounding
  reg [28:0] jerk_reach;                    // 25 j
  reg sat_rest;                             // amax below j, so a = 0 saturates both ways
  reg [4:0] reserve_shift;                  // k + 1

  // amax is rounded down to a multiple of 2^k, so that a jerk ramp between 0
  // and amax takes exactly 2^k cycles, which the braking reserve counts on.
  wire [23:0] amax_full = {cfg_accel, 8'd0};
  wire [23:0] jerk_shifted = amax_full >> cfg_jerk_shift;
  wire [23:0] jerk_in = (jerk_shifted == 24'd0) ? 24'd1 : jerk_shifted;
  wire [23:0] amax_in = (jerk_shifted == 24'd0) ? amax_full : jerk_shifted << cfg_jerk_shift;
  wire [28:0] jerk_reach_in = {1'b0, jerk_in, 4'd0} + {2'b00, jerk_in, 3'd0} + {5'd0, jerk_in};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amax <= 24'd0;
      jerk <= 24'd1;
      inc_limit <= -26'sd1;
      dec_limit <= 26'sd1;
      amax_neg <= 26'sd0;
      jerk_neg_limit <= -26'sd1;
      accel_ramp <= 16'd0;
      jerk_reach <= 29'd25;
      sat_rest <= 1'b1;
      reserve_shift <= 5'd1;
    end else begin
      amax <= amax_in;
      jerk <= jerk_in;
      inc_limit <= $signed({2'b00, amax_in}) - $signed({2'b00, jerk_in});
      dec_limit <= $signed({2'b00, jerk_in}) - $signed({2'b00, amax_in});
      amax_neg <= -$signed({2'b00, amax_in});
      jerk_neg_limit <= -$signed({2'b00, jerk_in});
      accel_ramp <= amax_in[23:8];
      jerk_reach <= jerk_reach_in;
      sat_rest <= amax_in < jerk_in;
      reserve_shift <= {1'b0, cfg_jerk_shift} + 5'd1;
    end
  end

  // MOTION STATE AND DECISIONS
  // The acceleration is kept as its sign and the values the next update and
  // the first decision stage need from it, all taken from a' in the update
  // cycle. This keeps the jerk adders and the shifts by k off both paths.
  reg [35:0] v;
  reg signed [37:0] rem;                    // (L << 16) - s
  reg signed [25:0] accel_q;                // a
  reg [37:0] ramp_q;                        // j n (n - 1) / 2 for a = n j above 0
  reg halted;                               // v clamped to a floor of 0
  reg first;                                // first cycle of a motion
  reg zeroed;                               // a cleared by a clamp of v
  reg signed [25:0] a_plus_q;               // a + j
  reg signed [25:0] a_minus_q;              // a - j
  reg a_neg_q;
  reg inc_sat_q;                            // a + j above amax
  reg dec_sat_q;                            // a - j below -amax
  reg pos_to_zero_q;                        // a - j below 0
  reg [21:0] rise_q;                        // max(a, 0) << k >> 17
  reg [22:0] fall_q;                        // min(a, 0) >> (17 - k), arithmetic
  reg fall_round_q;                         // bits shifted out of fall

  // A clamp of v clears a through one flag, applied here where the values
  // are read, rather than through the loads of every register above. This
  // keeps the clamp compares, which end the update, off a wide fanout.
  wire signed [25:0] accel = zeroed ? 26'sd0 : accel_q;
  wire [37:0] ramp = zeroed ? 38'd0 : ramp_q;
  wire signed [25:0] jerk_signed = {2'b00, jerk};
  wire signed [25:0] a_plus = zeroed ? jerk_signed : a_plus_q;
  wire signed [25:0] a_minus = zeroed ? jerk_neg_limit : a_minus_q;
  wire a_neg = ~zeroed & a_neg_q;
  wire inc_sat = zeroed ? sat_rest : inc_sat_q;
  wire dec_sat = zeroed ? sat_rest : dec_sat_q;
  wire pos_to_zero = zeroed | pos_to_zero_q;
  wire [21:0] rise = zeroed ? 22'd0 : rise_q;
  wire [22:0] fall = zeroed ? 23'd0 : fall_q;
  wire fall_round = ~zeroed & fall_round_q;
  reg brake;
  reg speed_up;
  reg slow_down;

  wire [19:0] vv = v[35:16];
  wire [36:0] len_fixed = {head_len, 16'd0};

  // JERK
  // With amax on the jerk grid, a is always a multiple of j, so a negative a
  // relaxes by a whole j without crossing zero. At a floor of 0 a brake is
  // skipped in the update after v was clamped there, because braking cannot
  // slow the motion further and would stop it short of the segment end.
  // The ramp term follows a: it grows by a when a rises by j, falls by the
  // new a when a drops by j, and stays when a saturates or holds at 0.
  wire signed [25:0] amax_signed = {2'b00, amax};
  wire signed [25:0] a_down = dec_sat ? amax_neg : a_minus;
  wire [37:0] ramp_up = ramp + (a_neg ? 38'd0 : {12'd0, accel});
  wire [37:0] ramp_down = ramp - (a_minus[25] ? 38'd0 : {12'd0, a_minus});
  reg signed [25:0] a_jerk;
  reg [37:0] ramp_jerk;
  always @(*) begin
    if ((brake & ~halted) | (~speed_up & slow_down)) begin
      a_jerk = a_down;
      ramp_jerk = dec_sat ? ramp : ramp_down;
    end else if (speed_up) begin
      a_jerk = inc_sat ? amax_signed : a_plus;
      ramp_jerk = inc_sat ? ramp : ramp_up;
    end else if (a_neg) begin
      a_jerk = a_plus;
      ramp_jerk = ramp;
    end else begin
      a_jerk = pos_to_zero ? 26'sd0 : a_minus;
      ramp_jerk = pos_to_zero ? ramp : ramp_down;
    end
  end

  // POSITION
  // The remaining distance rem = (L << 16) - s is kept in a register, so the
  // segment end test s + vv >= L << 16 is rem <= vv, a 20-bit compare of two
  // registers. At a segment end rem is at most vv, so the carried s is
  // vv - rem and the final arc step is rem.
  wire [36:0] s_total = s + {17'd0, vv};
  wire [36:0] s_over = {17'd0, vv} - rem[36:0];
  wire rem_small = ~|rem[36:20];
  wire seg_end = running & (rem[37] | (rem_small & (rem[19:0] <= vv)));
  wire seg_next = seg_end & cell1_valid & ~head_stop;
  wire seg_stop = seg_end & ~seg_next;
  wire stop_past = rem[37];

  // VELOCITY
  // The bounds are tested on v + a' directly, so each test is one carry chain
  // behind the jerk mux instead of a compare behind an adder.
  // The creep floor min(CREEP, vc) is registered. CREEP only changes while
  // the planner is empty, and the head only changes at a segment end while
  // running, when cell 1 moves into the head; at that end the register takes
  // cell 1's floor, in every other cycle the head's own.
  // At a segment end that goes on to cell 1, v' is held above cell 1's floor
  // and below the lower vc of the head and cell 1, so the velocity never
  // exceeds the vc of the segment that it runs in.
  // Both ranges are tested side by side and the end test picks the result,
  // which keeps it off the carry chains. Cell 1's floor is tested as CREEP
  // and vc apart, so that every compare starts from registers. The pick is
  // written as gates, not as a mux, so that synthesis does not share one
  // adder between the two ranges with the end test ahead of it.
  reg [19:0] low_vc;
  wire [19:0] low_vc_head = (cfg_creep < head_vc) ? cfg_creep : head_vc;
  wire [19:0] low_vc_cell1 = (cfg_creep < cell1_vc) ? cfg_creep : cell1_vc;
  wire [37:0] a_long = {{12{a_jerk[25]}}, a_jerk};
  wire [35:0] v_sum = v + a_long[35:0];
  wire head_under = $signed({2'b00, v} - {2'b00, low_vc, 16'd0} + a_long) < 0;
  wire head_over = $signed({2'b00, head_vc, 16'd0} - {2'b00, v} - a_long) < 0;
  wire creep_under = $signed({2'b00, v} - {2'b00, cfg_creep, 16'd0} + a_long) < 0;
  wire cell1_below = $signed({2'b00, v} - {2'b00, cell1_vc, 16'd0} + a_long) < 0;
  wire cell1_over = $signed({2'b00, cell1_vc, 16'd0} - {2'b00, v} - a_long) < 0;
  wire v_under = (seg_next & creep_under & cell1_below) | (~seg_next & head_under);
  wire v_over = (seg_next & cell1_over) | head_over;
  wire [19:0] low_now = seg_next ? low_vc_cell1 : low_vc;
  wire [19:0] high_pair = (cell1_vc < head_vc) ? cell1_vc : head_vc;
  wire [19:0] high_now = seg_next ? high_pair : head_vc;
  wire floor_zero = seg_next ? ~|low_vc_cell1 : ~|low_vc;
  wire v_clamp = v_under | v_over;
  wire [35:0] v_next = v_under ? {low_now, 16'd0} : (v_over ? {high_now, 16'd0} : v_sum);

  // NEXT ACCELERATION
  wire [4:0] drop = 5'd17 - {1'b0, cfg_jerk_shift};
  wire jerk_neg = a_jerk[25];
  wire [21:0] jerk_rise = jerk_neg ? 22'd0 : a_jerk[23:2] >> (drop - 5'd2);
  wire signed [22:0] jerk_fall = jerk_neg ? $signed(a_jerk[24:2]) >>> (drop - 5'd2) : 23'sd0;
  wire [23:0] rise_mask = {24{1'b1}} << drop;
  wire jerk_round = jerk_neg & |(a_jerk[23:0] & ~rise_mask);

  // REMAINING DISTANCE
  wire signed [37:0] rem_step = rem - $signed({18'd0, vv});
  wire signed [37:0] rem_over = rem_step + $signed({1'b0, cell1_len, 16'd0});

  // CARRY INTO CELL 1
  // The part of an ending step beyond the head's end is cut to cell 1's vc,
  // so a fast move enters the next segment at no more than its velocity.
  // The cut, s_over > vc, is the carry out of s_over + ~vc in 37 bits. It is
  // read from one sum of registers, vv + ~rem + ~vc + 1, reduced in
  // carry-save form: its bits 38:37 hold that carry plus the carry out of
  // s_over itself, which is vv >= rem[36:0], the segment end's own compare.
  // No chain then waits for s_over.
  wire over_wrap = rem_small & (rem[19:0] <= vv);
  wire [38:0] cut_a = {19'd0, vv};
  wire [38:0] cut_b = {2'b00, ~rem[36:0]};
  wire [38:0] cut_c = {2'b00, ~{17'd0, cell1_vc}};
  wire [38:0] cut_sum = cut_a ^ cut_b ^ cut_c;
  wire [38:0] cut_carry = {(cut_a[37:0] & cut_b[37:0]) | (cut_a[37:0] & cut_c[37:0]) |
                           (cut_b[37:0] & cut_c[37:0]), 1'b1};
  wire [38:0] cut_total = cut_sum + cut_carry;
  wire carry_cut = cut_total[38] | (cut_total[37] & ~over_wrap);
  wire [36:0] s_carry = carry_cut ? {17'd0, cell1_vc} : s_over;
  wire signed [37:0] rem_cut = $signed({1'b0, cell1_len, 16'd0}) - $signed({18'd0, cell1_vc});
  wire signed [37:0] rem_carry = carry_cut ? rem_cut : rem_over;

  // START
  wire start = frame_start & ~running & ~flush & ~hold & grid_valid & head_valid & settled &
               (full | (~queue_has_unread & ~intake_busy));
  wire keep = running & ~flush;

  // DECISION STAGE 1
  // lb bounds the velocity that the motion can still reach if it brakes from
  // the sixth update on: v, five updates that raise a by j (10 a + 25 j),
  // then the ramp of a back to 0, and never above vc. Ahead of the first
  // update of a motion v is 0, and the floor stands in for it. From then on
  // v never falls below the floor, so no compare is needed.
  wire [23:0] lu_sum = {4'd0, vv} + {2'd0, rise};
  wire up = lu_sum < {4'd0, head_vc};

  wire [23:0] ld_diff = {4'd0, vv} + {fall[22], fall} + {23'd0, fall_round};
  wire down = $signed(ld_diff) > $signed({4'd0, head_vc});

  wire [35:0] v_low = first ? {low_vc, 16'd0} : v;
  wire [25:0] accel_pos = a_neg ? 26'd0 : accel;
  wire [39:0] reach = {4'd0, v_low} + {2'd0, ramp} + {11'd0, accel_pos, 3'd0} + {13'd0, accel_pos, 1'b0} +
                      {11'd0, jerk_reach};
  wire lb_held = ~(reach[39:16] < {4'd0, head_vc});
  wire [19:0] lb = lb_held ? head_vc : reach[35:16];

  // The peak can fall beyond the head's end, so the envelope of cell 1's end
  // is tested as well. That envelope is at least the head's wherever er >= 0,
  // so it is taken only for a negative er, whose products the head's
  // envelope does not use. Past the head's end the velocity is bounded by
  // the larger vc of the head and cell 1 only while the reserve ends inside
  // cell 1, so lb_far is held to that vc and the hold is passed on.
  wire [19:0] vc_far = (head_vc < cell1_vc) ? cell1_vc : head_vc;
  wire far_held = ~(reach[39:16] < {4'd0, vc_far});
  wire [19:0] lb_far = far_held ? vc_far : reach[35:16];
  wire reach_squared = |reach[39:24];
  wire next_check = cell1_valid & ~head_stop;

  // Where lb is held to the head's vc its square is the head's vc2, and
  // exit2 is at most that, because cell 1's cap2 is at most the head's vc2.
  // They are equal only where exit2 is cell 1's cap2 and that cap2 is the
  // head's vc2, or where both are 0. This saves a second square of lb.
  wire exit_full = next_check ? (exit2 == cell1_cap2) & cell1_cap2_previous : ~|head_vc[19:8];

  reg pipe1;
  reg [19:0] lb1;
  reg [19:0] lb_far1;
  reg lb_held1;
  reg far_held1;
  reg reach_squared1;
  reg exit_full1;
  reg signed [37:0] rem1;
  reg [23:0] exit1;
  reg [20:0] len_next1;
  reg [23:0] exit_next1;
  reg next_check1;
  reg up1;
  reg down1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1 <= 1'b0;
      lb1 <= 20'd0;
      lb_far1 <= 20'd0;
      lb_held1 <= 1'b0;
      far_held1 <= 1'b0;
      reach_squared1 <= 1'b0;
      exit_full1 <= 1'b0;
      rem1 <= 38'sd0;
      exit1 <= 24'd0;
      len_next1 <= 21'd0;
      exit_next1 <= 24'd0;
      next_check1 <= 1'b0;
      up1 <= 1'b0;
      down1 <= 1'b0;
    end else begin
      pipe1 <= keep;
      lb1 <= lb;
      lb_far1 <= lb_far;
      lb_held1 <= lb_held;
      far_held1 <= far_held;
      reach_squared1 <= reach_squared;
      exit_full1 <= exit_full;
      rem1 <= rem;
      exit1 <= exit2;
      len_next1 <= cell1_len;
      exit_next1 <= cell1_exit;
      next_check1 <= next_check;
      up1 <= up;
      down1 <= down;
    end
  end

  // DECISION STAGE 2
  // er = rem - (lb << (k + 1)) - 5 lb keeps back two jerk ramps and five
  // cycles at lb, and er_next keeps back the same at lb_far from
  // rem + (L1 << 16).
  wire [38:0] reserve_ramp = {19'd0, lb1} << reserve_shift;
  wire [38:0] reserve_far = {19'd0, lb_far1} << reserve_shift;
  wire signed [38:0] er = $signed({rem1[37], rem1}) - $signed(reserve_ramp) -
                          $signed({17'd0, lb1, 2'd0}) - $signed({19'd0, lb1});
  wire signed [39:0] er_next = $signed({rem1[37], rem1[37], rem1}) + $signed({3'b000, len_next1, 16'd0}) -
                               $signed({1'b0, reserve_far}) - $signed({18'd0, lb_far1, 2'd0}) -
                               $signed({20'd0, lb_far1});

  // A held lb_far whose reserve passes cell 1's end bounds nothing beyond
  // it, where a later vc can be higher. The brake is then taken unless the
  // reach itself squares to 0.
  wire far_open = far_held1 & er_next[39];

  reg pipe2;
  reg [36:0] er2;
  reg er_neg2;
  reg [19:0] lb2;
  reg [19:0] lb_far2;
  reg lb_held2;
  reg exit_full2;
  reg far_brake2;
  reg [23:0] exit2_q;
  reg [23:0] exit_next2;
  reg next_neg2;
  reg next_check2;
  reg up2;
  reg down2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe2 <= 1'b0;
      er2 <= 37'd0;
      er_neg2 <= 1'b0;
      lb2 <= 20'd0;
      lb_far2 <= 20'd0;
      lb_held2 <= 1'b0;
      exit_full2 <= 1'b0;
      far_brake2 <= 1'b0;
      exit2_q <= 24'd0;
      exit_next2 <= 24'd0;
      next_neg2 <= 1'b0;
      next_check2 <= 1'b0;
      up2 <= 1'b0;
      down2 <= 1'b0;
    end else begin
      pipe2 <= keep & pipe1;
      er2 <= er[38] ? er_next[36:0] : er[36:0];
      er_neg2 <= er[38];
      lb2 <= lb1;
      lb_far2 <= lb_far1;
      lb_held2 <= lb_held1;
      exit_full2 <= exit_full1;
      far_brake2 <= next_check1 & far_open & reach_squared1;
      exit2_q <= exit1;
      exit_next2 <= exit_next1;
      next_neg2 <= er_next[39];
      // An lb_far whose square is 0 passes, so a motion at a floor of 0 goes
      // on where this envelope is below 0.
      next_check2 <= next_check1 & ~far_open & |lb_far1[19:8];
      up2 <= up1;
      down2 <= down1;
    end
  end

  // DECISION STAGE 3
  // Partial products of the braking term, summed in the next stage. For a
  // negative er they are those of cell 1's envelope, er_next, and its target
  // is e of cell 2, less A << 14 where er_next is negative too, because the
  // products then take it as a 37-bit wrap. The square is taken in 10-bit
  // pieces, of lb_far for a negative er and of lb otherwise.
  wire signed [31:0] limit = ~er_neg2 ? $signed({8'd0, exit2_q}) :
                             $signed({8'd0, exit_next2}) - $signed(next_neg2 ? {2'b00, accel_ramp, 14'd0} : 32'd0);
  wire [19:0] lb_square = er_neg2 ? lb_far2 : lb2;

  reg pipe3;
  reg [28:0] env_low;
  reg [28:0] env_mid;
  reg [26:0] env_high;
  reg env_zero;
  reg [19:0] sq_high3;
  reg [19:0] sq_cross3;
  reg [19:0] sq_low3;
  reg [23:0] exit3;
  reg signed [31:0] limit3;                 // target that the products add to
  reg lb_held3;
  reg exit_full3;
  reg far_brake3;
  reg next_check3;
  reg up3;
  reg down3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe3 <= 1'b0;
      env_low <= 29'd0;
      env_mid <= 29'd0;
      env_high <= 27'd0;
      env_zero <= 1'b0;
      sq_high3 <= 20'd0;
      sq_cross3 <= 20'd0;
      sq_low3 <= 20'd0;
      exit3 <= 24'd0;
      limit3 <= 32'sd0;
      lb_held3 <= 1'b0;
      exit_full3 <= 1'b0;
      far_brake3 <= 1'b0;
      next_check3 <= 1'b0;
      up3 <= 1'b0;
      down3 <= 1'b0;
    end else begin
      pipe3 <= keep & pipe2;
      env_low <= accel_ramp * er2[12:0];
      env_mid <= accel_ramp * er2[25:13];
      env_high <= accel_ramp * er2[36:26];
      env_zero <= er_neg2;
      sq_high3 <= lb_square[19:10] * lb_square[19:10];
      sq_cross3 <= lb_square[19:10] * lb_square[9:0];
      sq_low3 <= lb_square[9:0] * lb_square[9:0];
      exit3 <= exit2_q;
      limit3 <= limit;
      lb_held3 <= lb_held2;
      exit_full3 <= exit_full2;
      far_brake3 <= far_brake2;
      next_check3 <= next_check2;
      up3 <= up2;
      down3 <= down2;
    end
  end

  // DECISION STAGE 4
  // With E = exit2 + ((A * er) >> 23), or exit2 alone for a negative er,
  // brake is sq > E, or for a negative er also the square of lb_far above
  // cell 1's envelope. An unheld lb equals lb_far, so for a negative er the
  // square of lb against exit2 is sq, or the head's vc2 where lb is held.
  // Since lb is below 2^20, sq stays below 2^24 and E needs no saturation.
  // Only the carries out of the fraction bits are kept from the low parts.
  wire env_carry = ({1'b0, env_low[22:0]} + {1'b0, env_mid[9:0], 13'd0}) > 24'h7FFFFF;
  wire [30:0] env_part = {25'd0, env_low[28:23]} + {12'd0, env_mid[28:10]} + {1'b0, env_high, 3'd0} +
                         {30'd0, env_carry};
  wire sq_carry = ({1'b0, sq_cross3[4:0], 11'd0} + {1'b0, sq_low3[15:0]}) > 17'h0FFFF;
  wire [24:0] sq = {1'b0, sq_high3, 4'd0} + {10'd0, sq_cross3[19:5]} + {21'd0, sq_low3[19:16]} + {24'd0, sq_carry};
  wire signed [33:0] over_sum = $signed({9'd0, sq}) - $signed({{2{limit3[31]}}, limit3}) - $signed({3'd0, env_part});
  wire over_limit = over_sum > 0;
  wire exit_over = lb_held3 ? ~exit_full3 : ({1'b0, sq} > {2'b00, exit3});
  wire brake_next = env_zero ? exit_over | far_brake3 | (next_check3 & over_limit) : over_limit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brake <= 1'b0;
      speed_up <= 1'b0;
      slow_down <= 1'b0;
    end else begin
      brake <= keep & pipe3 & brake_next;
      speed_up <= keep & pipe3 & up3;
      slow_down <= keep & pipe3 & down3;
    end
  end

  // STATE UPDATE
  // The motion state and the decision stages are cleared in every idle cycle
  // rather than at the stop edge, which keeps the segment end test off their
  // enables. The next start is a frame away, and nothing reads them while
  // running is low. A cleared acceleration also makes the derived values
  // follow the configuration.
  wire clear = flush | ~running;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else if (flush | seg_stop)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
  end

  // An idle cycle loads the head's length, which the start cycle cannot
  // change, since the head only moves at a segment end while running.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s <= 37'd0;
      rem <= 38'sd0;
      v <= 36'd0;
    end else if (clear) begin
      s <= 37'd0;
      rem <= $signed({1'b0, len_fixed});
      v <= 36'd0;
    end else begin
      s <= seg_next ? s_carry : s_total;
      rem <= seg_next ? rem_carry : rem_step;
      v <= v_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accel_q <= 26'sd0;
      ramp_q <= 38'd0;
      halted <= 1'b0;
      first <= 1'b1;
      zeroed <= 1'b0;
      a_plus_q <= 26'sd1;
      a_minus_q <= -26'sd1;
      a_neg_q <= 1'b0;
      inc_sat_q <= 1'b0;
      dec_sat_q <= 1'b0;
      pos_to_zero_q <= 1'b1;
      rise_q <= 22'd0;
      fall_q <= 23'd0;
      fall_round_q <= 1'b0;
    end else begin
      halted <= ~clear & v_under & floor_zero;
      first <= clear;
      zeroed <= ~clear & v_clamp;
      if (clear) begin
        accel_q <= 26'sd0;
        ramp_q <= 38'd0;
        a_plus_q <= jerk_signed;
        a_minus_q <= jerk_neg_limit;
        a_neg_q <= 1'b0;
        inc_sat_q <= sat_rest;
        dec_sat_q <= sat_rest;
        pos_to_zero_q <= 1'b1;
        rise_q <= 22'd0;
        fall_q <= 23'd0;
        fall_round_q <= 1'b0;
      end else begin
        accel_q <= a_jerk;
        ramp_q <= ramp_jerk;
        a_plus_q <= a_jerk + jerk_signed;
        a_minus_q <= a_jerk - jerk_signed;
        a_neg_q <= jerk_neg;
        inc_sat_q <= a_jerk > inc_limit;
        dec_sat_q <= a_jerk < dec_limit;
        pos_to_zero_q <= a_jerk < jerk_signed;
        rise_q <= jerk_rise;
        fall_q <= jerk_fall;
        fall_round_q <= jerk_round;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      low_vc <= 20'd0;
    else
      low_vc <= seg_end ? low_vc_cell1 : low_vc_head;
  end

  // OUTPUTS
  assign shift = seg_end;
  assign release_head = seg_end;
  assign seg_start = start | seg_next;
  // The pulse path counts the part of each step that lies in LASER segments:
  // at an end that goes on, the head's rest if it is LASER and the carry if
  // cell 1 is. Their sum is picked from sums of registers: the carry's low
  // bits are vc when cut and vv - rem otherwise, and with both segments LASER
  // and the head not passed, rem + vc when cut and vv otherwise.
  wire [19:0] rest = stop_past ? 20'd0 : rem[19:0];
  wire [19:0] rest_laser = head_laser ? rest : 20'd0;
  wire [19:0] carry_low = carry_cut ? cell1_vc : vv - rem[19:0];
  wire [19:0] both_low = carry_cut ? rem[19:0] + cell1_vc : vv;
  wire [19:0] next_step = ~cell1_laser ? rest_laser :
                          ((head_laser & ~stop_past) ? both_low : carry_low);
  assign darc = seg_next ? next_step : (seg_stop ? rest : vv);
  assign darc_valid = running;
  assign laser_on = running & head_laser;
  assign mark_on = running & (head_laser | (seg_next & cell1_laser));
  assign len = head_len;

endmodule
