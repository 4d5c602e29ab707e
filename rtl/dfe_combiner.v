// Combiner of the branch and feedback sums with the slicer, training reference and error hub.
module dfe_combiner #(
  parameter FFE_TAPS = 22
) (
  input  wire                                               clk,
  input  wire                                               rst_n,
  input  wire                                               dp_clear,
  input  wire [3:0]                                         slot_member,
  input  wire [9:0]                                         slot_position,
  input  wire                                               slot_field,
  input  wire                                               train_en,
  input  wire                                               dd_en,
  input  wire                                               ffe_adapt,
  input  wire                                               fbf_adapt,
  input  wire [3:0]                                         ffe_step,
  input  wire [3:0]                                         fbf_step,
  input  wire [4:0]                                         centre_tap,
  input  wire [15:0]                                        centre_value,
  input  wire [4*($clog2(FFE_TAPS * 16777216 + 1) + 1)-1:0] branch_sum,
  input  wire [9*23-1:0]                                    feedback_sum,
  input  wire [2:0]                                         decision_second,
  output reg  [4:0]                                         initial_tap,
  output reg  [15:0]                                        initial_value,
  output reg  [3:0]                                         member_last,
  output reg  [3:0]                                         member_before,
  output reg  [11:0]                                        hub_ffe,
  output reg  [11:0]                                        hub_fbf,
  output reg  [2:0]                                         decision,
  output reg  [3:0]                                         fbf_read_index,
  output reg  [3:0]                                         fbf_update_index,
  output reg                                                fbf_push,
  output reg                                                fbf_first,
  output reg                                                fbf_initial_read,
  output wire [10:0]                                        fbf_update_select,
  output wire [8:0]                                         fbf_update_valid,
  output reg                                                symbol_toggle,
  output reg  [31:0]                                        symbol_y,
  output reg                                                symbol_sync
);

  localparam BRANCH_WIDTH = $clog2(FFE_TAPS * 16777216 + 1) + 1;
  localparam integer CENTRE_TAP_DEFAULT = 2 * (FFE_TAPS / 4);
  localparam [4:0] CENTRE_TAP_RESET = CENTRE_TAP_DEFAULT[4:0];
  localparam [15:0] CENTRE_VALUE_RESET = 16'h1000;
  localparam [8:0] PN_PRELOAD = 9'b010000000;      // a(0) .. a(8) = 0 0 0 0 0 0 0 1 0, a(0) in bit 0

  // PHASE AND SLOT HISTORY
  reg [3:0] phase;
  reg       symbol_valid;
  reg [6:0] decision_count;
  wire [3:0] delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 4'd0;
    else if (dp_clear || phase == 4'd10)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  // After a restart every branch counts as summed in the slots before, so
  // the first slot makes no join. The first slot only flushes the pipeline,
  // so its output is not a symbol. The reset leaves the same state as a
  // restart with the reset values of CENTRE_TAP and CENTRE_VALUE.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_last <= 4'b1111;
      member_before <= 4'b1111;
      symbol_valid <= 1'b0;
    end else if (dp_clear) begin
      member_last <= 4'b1111;
      member_before <= 4'b1111;
      symbol_valid <= 1'b0;
    end else if (phase == 4'd10) begin
      member_last <= slot_member;
      member_before <= member_last;
      symbol_valid <= 1'b1;
    end
  end

  // The initial centre tap and value are taken at the restart, because the
  // configuration may change before the group starts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_tap <= CENTRE_TAP_RESET;
      initial_value <= CENTRE_VALUE_RESET;
    end else if (dp_clear) begin
      initial_tap <= centre_tap;
      initial_value <= centre_value;
    end
  end

  assign delay = initial_tap[4:1];

  // Decisions older than the restart count as zero. They are not zero in
  // the line, so the count of valid line positions gates the FBF updates.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_count <= 7'd0;
    else if (dp_clear)
      decision_count <= 7'd0;
    else if (fbf_push && symbol_valid && decision_count != 7'd97)
      decision_count <= decision_count + 7'd1;
  end

  // FBF LANE CONTROL
  // Tap r of every FBF lane is read in phase r + 10 and updated one phase
  // later, and the decision line shifts at the end of phase 9. The controls
  // are registered from the next phase. The update index is the line
  // position of the update term for the tap read in the following cycle,
  // two past that tap or one past it when the line shifts in between.
  wire [3:0] phase_next;
  wire [3:0] fbf_read_index_next;
  wire [3:0] fbf_read_index_after;

  assign phase_next = (dp_clear || phase == 4'd10) ? 4'd0 : phase + 4'd1;
  assign fbf_read_index_next = (phase_next == 4'd10) ? 4'd0 : phase_next + 4'd1;
  assign fbf_read_index_after = (phase_next == 4'd9) ? 4'd0 : (phase_next == 4'd10) ? 4'd1 : phase_next + 4'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbf_read_index <= 4'd1;
      fbf_update_index <= 4'd4;
      fbf_push <= 1'b0;
      fbf_first <= 1'b0;
      fbf_initial_read <= 1'b1;
    end else begin
      fbf_read_index <= fbf_read_index_next;
      fbf_update_index <= fbf_read_index_after + 4'd2 - {3'd0, phase_next == 4'd9};
      fbf_push <= !dp_clear && phase == 4'd8;
      fbf_first <= !dp_clear && phase == 4'd0;
      fbf_initial_read <= dp_clear || (!symbol_valid && phase != 4'd10);
    end
  end

  genvar u;
  generate
    for (u = 0; u < 11; u = u + 1) begin : gen_fbf_update_select
      assign fbf_update_select[u] = (phase == u);
    end

    // An update term is valid when its line position holds a decision made
    // since the restart.
    for (u = 0; u < 9; u = u + 1) begin : gen_fbf_update_valid
      assign fbf_update_valid[u] = ({3'd0, fbf_read_index} + 11 * u + 2) < decision_count;
    end
  endgenerate

  // TRAINING REFERENCE AND MARKER
  // Taken from the slot of symbol n and used for y(n), which carries symbol
  // n - D, one slot later. A symbol before the restart or in the previous
  // segment has neither a reference nor a marker.
  wire [7:0] symbols_before;
  wire       in_group;
  wire [9:0] reference_position;
  wire       in_segment;
  wire       sync_group;
  wire       pn_range;
  wire [8:0] pn_next;
  reg  [8:0] pn_state;
  reg        reference_valid;
  reg        reference_positive;
  reg        reference_marker;

  assign symbols_before = symbol_valid ? {1'b0, decision_count} + 8'd1 : 8'd0;
  assign in_group = (symbols_before >= {4'd0, delay});
  assign reference_position = slot_position - {6'd0, delay};
  assign in_segment = (slot_position >= {6'd0, delay});
  assign sync_group = (reference_position <= 10'd3);
  assign pn_range = slot_field && reference_position >= 10'd4 && reference_position <= 10'd514;
  assign pn_next = {pn_state[7] ^ pn_state[6] ^ pn_state[4] ^ pn_state[3] ^ pn_state[1] ^ pn_state[0], pn_state[8:1]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_state <= 9'd0;
      reference_valid <= 1'b0;
      reference_positive <= 1'b0;
      reference_marker <= 1'b0;
    end else if (phase == 4'd9) begin
      pn_state <= (reference_position == 10'd3) ? PN_PRELOAD : pn_next;
      reference_valid <= in_group && in_segment && (sync_group || pn_range);
      reference_positive <= sync_group ? (reference_position == 10'd0 || reference_position == 10'd3) : pn_state[0];
      reference_marker <= in_group && in_segment && (reference_position == 10'd0 || (slot_field && sync_group));
    end
  end

  // FEEDBACK SUM
  // Nine lane sums and the tap-1 term in carry-save form in phase 1, added
  // in phase 2 and held until the sum of the branches needs it.
  reg  [18:0]    tap_one_product;
  wire [26*10-1:0] feedback_operand;
  wire [25:0]    sum_1;
  wire [25:0]    carry_1;
  wire [25:0]    sum_2;
  wire [25:0]    carry_2;
  wire [25:0]    sum_3;
  wire [25:0]    carry_3;
  wire [25:0]    sum_4;
  wire [25:0]    carry_4;
  wire [25:0]    sum_5;
  wire [25:0]    carry_5;
  wire [25:0]    sum_6;
  wire [25:0]    carry_6;
  wire [25:0]    sum_7;
  wire [25:0]    carry_7;
  wire [25:0]    sum_8;
  wire [25:0]    carry_8;
  reg  [25:0]    feedback_save_sum;
  reg  [25:0]    feedback_save_carry;
  reg  [25:0]    feedback_total;

  generate
    for (u = 0; u < 9; u = u + 1) begin : gen_feedback_operand
      assign feedback_operand[26*u +: 26] = {{3{feedback_sum[23*u+22]}}, feedback_sum[23*u +: 23]};
    end
  endgenerate

  assign feedback_operand[26*9 +: 26] = {{7{tap_one_product[18]}}, tap_one_product};

  dfe_carry_save #(.WIDTH(26)) u_feedback_save_1 (.a(feedback_operand[0 +: 26]), .b(feedback_operand[26 +: 26]), .c(feedback_operand[52 +: 26]), .sum(sum_1), .carry(carry_1));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_2 (.a(feedback_operand[78 +: 26]), .b(feedback_operand[104 +: 26]), .c(feedback_operand[130 +: 26]), .sum(sum_2), .carry(carry_2));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_3 (.a(feedback_operand[156 +: 26]), .b(feedback_operand[182 +: 26]), .c(feedback_operand[208 +: 26]), .sum(sum_3), .carry(carry_3));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_4 (.a(sum_1), .b(carry_1), .c(sum_2), .sum(sum_4), .carry(carry_4));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_5 (.a(carry_2), .b(sum_3), .c(carry_3), .sum(sum_5), .carry(carry_5));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_6 (.a(sum_4), .b(carry_4), .c(sum_5), .sum(sum_6), .carry(carry_6));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_7 (.a(sum_6), .b(carry_6), .c(carry_5), .sum(sum_7), .carry(carry_7));
  dfe_carry_save #(.WIDTH(26)) u_feedback_save_8 (.a(sum_7), .b(carry_7), .c(feedback_operand[234 +: 26]), .sum(sum_8), .carry(carry_8));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_save_sum <= 26'd0;
      feedback_save_carry <= 26'd0;
    end else begin
      feedback_save_sum <= sum_8;
      feedback_save_carry <= carry_8;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      feedback_total <= 26'd0;
    else if (phase == 4'd2)
      feedback_total <= feedback_save_sum + feedback_save_carry;
  end

  // BRANCH SUMS AT THE SPINE
  // Registered again here after the quadrant edge. A branch that was not
  // summed in the symbol adds zero.
  reg  [4*BRANCH_WIDTH-1:0] spine;

  generate
    for (u = 0; u < 4; u = u + 1) begin : gen_spine
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          spine[BRANCH_WIDTH*u +: BRANCH_WIDTH] <= {BRANCH_WIDTH{1'b0}};
        else
          spine[BRANCH_WIDTH*u +: BRANCH_WIDTH] <= member_last[u] ? branch_sum[BRANCH_WIDTH*u +: BRANCH_WIDTH] : {BRANCH_WIDTH{1'b0}};
      end
    end
  endgenerate

  // EQUALIZER OUTPUT
  wire signed [31:0] spine_0;
  wire signed [31:0] spine_1;
  wire [BRANCH_WIDTH:0] spine_2;
  wire [BRANCH_WIDTH:0] spine_3;
  wire signed [31:0] feedback_scaled;
  wire signed [31:0] partial_b_extended;
  wire        [31:0] partial_sum;
  wire        [31:0] partial_carry;
  wire        [31:0] partial_a_next;
  wire        [31:0] symbol_y_next;
  reg         [31:0] partial_a;
  reg  [BRANCH_WIDTH:0] partial_b;

  assign spine_0 = {{(32-BRANCH_WIDTH){spine[BRANCH_WIDTH-1]}}, spine[0 +: BRANCH_WIDTH]};
  assign spine_1 = {{(32-BRANCH_WIDTH){spine[2*BRANCH_WIDTH-1]}}, spine[BRANCH_WIDTH +: BRANCH_WIDTH]};
  assign spine_2 = {spine[3*BRANCH_WIDTH-1], spine[2*BRANCH_WIDTH +: BRANCH_WIDTH]};
  assign spine_3 = {spine[4*BRANCH_WIDTH-1], spine[3*BRANCH_WIDTH +: BRANCH_WIDTH]};
  assign feedback_scaled = {feedback_total[25], feedback_total, 5'd0};
  assign partial_b_extended = {{(31-BRANCH_WIDTH){partial_b[BRANCH_WIDTH]}}, partial_b};

  // Carry-select adders keep phases 5 and 6 within the cycle.
  dfe_carry_save #(
    .WIDTH (32)
  ) u_partial_save (
    .a     (spine_0),
    .b     (spine_1),
    .c     (feedback_scaled),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  dfe_select_adder #(
    .WIDTH (32),
    .LOW   (16)
  ) u_partial_add (
    .a   (partial_sum),
    .b   (partial_carry),
    .sum (partial_a_next)
  );

  dfe_select_adder #(
    .WIDTH (32),
    .LOW   (16)
  ) u_symbol_add (
    .a   (partial_a),
    .b   (partial_b_extended),
    .sum (symbol_y_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_a <= 32'd0;
      partial_b <= {(BRANCH_WIDTH+1){1'b0}};
    end else begin
      partial_a <= partial_a_next;
      partial_b <= spine_2 + spine_3;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_y <= 32'd0;
      symbol_sync <= 1'b0;
      symbol_toggle <= 1'b0;
    end else if (phase == 4'd6 && symbol_valid) begin
      symbol_y <= symbol_y_next;
      symbol_sync <= reference_marker;
      symbol_toggle <= ~symbol_toggle;
    end
  end

  // SLICER AND ERROR
  wire signed [11:0] level_estimate;
  wire [2:0]         slice;
  wire [2:0]         level;
  wire signed [4:0]  level_value;
  wire signed [12:0] difference;
  wire signed [12:0] level_extended;
  wire [11:0]        error_next;
  wire               keep;
  reg  [11:0]        error;

  assign level_estimate = symbol_y[31:20];
  assign slice = (level_estimate > 12'sd3) ? 3'd7 : (level_estimate < -12'sd4) ? 3'd0 : {~level_estimate[2], level_estimate[1:0]};
  assign level = (train_en && reference_valid) ? (reference_positive ? 3'd6 : 3'd1) : slice;
  assign level_value = {1'b0, level, 1'b1} - 5'sd8;
  // The subtraction wraps at 32 bits, so the upper part wraps at 13.
  assign level_extended = {{8{level_value[4]}}, level_value};
  assign difference = symbol_y[31:19] - level_extended;
  assign error_next = (difference > 13'sd1) ? 12'h7ff : (difference < -13'sd2) ? 12'h800 : {difference[1:0], symbol_y[18:9]};
  assign keep = symbol_valid && (reference_valid ? train_en : dd_en);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 3'd0;
      error <= 12'd0;
    end else if (phase == 4'd7) begin
      decision <= level;
      error <= keep ? error_next : 12'd0;
    end
  end

  // ERROR HUB
  wire signed [11:0] scaled_ffe;
  wire signed [11:0] scaled_fbf;

  assign scaled_ffe = $signed(error) >>> ffe_step;
  assign scaled_fbf = $signed(error) >>> fbf_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_ffe <= 12'd0;
      hub_fbf <= 12'd0;
    end else if (dp_clear) begin
      hub_ffe <= 12'd0;
      hub_fbf <= 12'd0;
    end else if (phase == 4'd8) begin
      hub_ffe <= ffe_adapt ? scaled_ffe : 12'd0;
      hub_fbf <= fbf_adapt ? scaled_fbf : 12'd0;
    end
  end

  // TAP 1
  // The tap-1 term for y(n + 1) is formed with d(n) in phase 8, before
  // f(1) takes the update of e(n - 1) in phase 9.
  wire [18:0] tap_one_product_next;
  wire [14:0] tap_one_update_next;
  wire [16:0] tap_one_sum;
  reg  [15:0] tap_one;
  reg  [14:0] tap_one_update;

  dfe_level_product #(
    .WIDTH (16)
  ) u_tap_one_product (
    .value   (tap_one),
    .level   (decision),
    .product (tap_one_product_next)
  );

  dfe_level_product #(
    .WIDTH (12)
  ) u_tap_one_update (
    .value   (hub_fbf),
    .level   (decision_second),
    .product (tap_one_update_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_one_product <= 19'd0;
    else if (phase == 4'd8)
      tap_one_product <= tap_one_product_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_one_update <= 15'd0;
    else
      tap_one_update <= (decision_count > 7'd1) ? tap_one_update_next : 15'd0;
  end

  assign tap_one_sum = {tap_one[15], tap_one} - {{2{tap_one_update[14]}}, tap_one_update};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap_one <= 16'd0;
    else if (dp_clear)
      tap_one <= 16'd0;
    else if (phase == 4'd9)
      tap_one <= (tap_one_sum[16] == tap_one_sum[15]) ? tap_one_sum[15:0] : {tap_one_sum[16], {15{~tap_one_sum[16]}}};
  end

endmodule
