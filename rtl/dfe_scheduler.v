// Branch group and symbol slot scheduler between the deskew FIFOs and the equalizer datapath.
module dfe_scheduler (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [3:0]  branch_en,
  input  wire        restart,
  input  wire        mbist_active,
  input  wire [83:0] branch_word,
  input  wire [3:0]  word_ready,
  input  wire [3:0]  branch_aligned,
  input  wire [3:0]  branch_running,
  input  wire [3:0]  segment_match,
  input  wire [3:0]  segment_behind,
  input  wire [3:0]  fill_limit,
  input  wire [3:0]  branch_overflow,
  output reg  [3:0]  branch_enable,
  output reg  [3:0]  search_start,
  output reg  [3:0]  consume,
  output reg         read_hold,
  output reg         group_running,
  output reg  [8:0]  boundary_segment,
  output reg         dp_enable,
  output reg         dp_clear,
  output reg  [83:0] slot_word,
  output reg  [3:0]  slot_member,
  output reg  [9:0]  slot_position,
  output reg         slot_field,
  output reg  [3:0]  overflow_event,
  output reg  [3:0]  dropped_event,
  output reg  [3:0]  aligned,
  output reg  [3:0]  running
);

  localparam [10:0] EMPTY_TIMEOUT = 11'd1452;      // 132 symbol periods of 11 cycles

  reg [9:0]  next_position;                        // position of the next slot's symbol in its segment
  reg        boundary;                             // the next slot starts a segment
  reg        field_current;                        // the running segment is a field-sync segment
  reg        in_slot;
  reg [3:0]  phase;
  reg        phase_last;
  reg        clear_first;
  reg [10:0] wait_count;
  reg        wait_expired;

  // BRANCH STATUS
  // A branch's deskew status is stale in the cycle of its search start.
  wire [3:0] word_sync = {branch_word[83], branch_word[62], branch_word[41], branch_word[20]};
  wire [3:0] live = branch_enable & ~search_start;
  wire [3:0] outsider = live & branch_aligned & branch_en & ~running;

  // SLOT DECISION
  // Drops by overflow or loss of alignment act at once, the others where a slot could start.
  wire       decision = group_running && !read_hold && !dp_clear && (!in_slot || phase_last);
  wire [3:0] at_decision = {4{decision}};
  wire [3:0] at_boundary = {4{decision && boundary}};

  wire [3:0] overflow_drop = running & branch_overflow;
  wire [3:0] lost = running & ~(branch_aligned | branch_running);
  wire [3:0] sync_fail = at_decision & running & word_ready & (word_sync ^ {4{boundary}});
  wire [3:0] timeout_drop = at_decision & running & ~word_ready & {4{wait_expired}};
  wire [3:0] drop = overflow_drop | lost | sync_fail | timeout_drop;
  wire [3:0] leave = at_decision & running & ~branch_en & ~drop;
  wire [3:0] staying = running & ~drop & ~leave;
  wire [3:0] joiner = at_boundary & outsider & segment_match;
  wire [3:0] behind = at_boundary & outsider & segment_behind;
  wire       abandon = (|behind) && (|(staying & fill_limit));
  wire       hold = (|behind) && !abandon;
  wire [3:0] slot_set = staying | joiner;
  wire       slot_ready = &(~slot_set | word_ready);
  wire       start_slot = decision && slot_ready && !hold && (|slot_set);
  wire [3:0] members_next = start_slot ? slot_set : staying;
  wire       group_ends = group_running && !(|members_next);
  wire       mbist_start = mbist_active && !read_hold;

  // GROUP START
  // Without a group the next segment index is 0 and every aligned branch should hold
  // a field sync, so a branch with another segment index searches again.
  wire       idle = !group_running && !read_hold && !dp_clear;
  wire [3:0] formable = live & branch_aligned & branch_en & segment_match;
  wire [3:0] stale_alignment = {4{idle}} & live & branch_aligned & ~segment_match;
  wire       all_aligned = !(|(branch_enable & branch_en & ~formable));
  wire       form = idle && (|formable) && (all_aligned || (|(formable & fill_limit)));

  // GROUP STATE
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_running <= 1'b0;
      running <= 4'd0;
      next_position <= 10'd0;
      boundary <= 1'b1;
      boundary_segment <= 9'd0;
      field_current <= 1'b0;
      wait_count <= 11'd0;
      wait_expired <= 1'b0;
    end else if (restart || mbist_active) begin
      group_running <= 1'b0;
      running <= 4'd0;
      boundary_segment <= 9'd0;
      wait_count <= 11'd0;
      wait_expired <= 1'b0;
    end else if (form) begin
      group_running <= 1'b1;
      running <= formable;
      next_position <= 10'd0;
      boundary <= 1'b1;
      wait_count <= 11'd0;
      wait_expired <= 1'b0;
    end else begin
      group_running <= !group_ends && group_running;
      if (group_ends) begin
        boundary_segment <= 9'd0;
      end
      running <= members_next;
      if (start_slot || !group_running) begin
        wait_count <= 11'd0;
        wait_expired <= 1'b0;
      end else if (decision && !wait_expired) begin
        wait_count <= wait_count + 11'd1;
        wait_expired <= wait_count == (EMPTY_TIMEOUT - 11'd1);
      end
      if (start_slot) begin
        next_position <= (next_position == 10'd831) ? 10'd0 : next_position + 10'd1;
        boundary <= next_position == 10'd831;
        if (boundary) begin
          field_current <= boundary_segment == 9'd0;
          boundary_segment <= (boundary_segment == 9'd312) ? 9'd0 : boundary_segment + 9'd1;
        end
      end
    end
  end

  // BRANCH CONTROL
  // A member that is switched off stays on until it leaves the group at a slot boundary.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      branch_enable <= 4'd0;
      search_start <= 4'd0;
      consume <= 4'd0;
      read_hold <= 1'b0;
    end else begin
      read_hold <= mbist_active || (read_hold && !restart);
      if (restart || mbist_active) begin
        branch_enable <= branch_en;
        search_start <= branch_en & {4{restart}};
        consume <= 4'd0;
      end else begin
        branch_enable <= branch_en | (branch_enable & members_next);
        search_start <= branch_en & (~branch_enable | drop | (behind & {4{abandon}}) | stale_alignment | (branch_overflow & ~running & branch_enable));
        consume <= start_slot ? slot_set : 4'd0;
      end
    end
  end

  // SLOT TIMING
  // A restart, the end of a group and the start of an MBIST run each clear the
  // datapath with two enabled cycles, so that no state of a stopped slot acts
  // when the datapath runs again.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_enable <= 1'b0;
      dp_clear <= 1'b0;
      clear_first <= 1'b0;
      in_slot <= 1'b0;
      phase <= 4'd0;
      phase_last <= 1'b0;
    end else if (restart || mbist_start || (group_ends && !mbist_active)) begin
      dp_enable <= 1'b1;
      dp_clear <= 1'b1;
      clear_first <= 1'b1;
      in_slot <= 1'b0;
    end else if (clear_first) begin
      clear_first <= 1'b0;
    end else if (dp_clear) begin
      dp_enable <= 1'b0;
      dp_clear <= 1'b0;
    end else if (mbist_active) begin
      dp_enable <= 1'b0;
      in_slot <= 1'b0;
    end else if (start_slot) begin
      dp_enable <= 1'b1;
      in_slot <= 1'b1;
      phase <= 4'd0;
      phase_last <= 1'b0;
    end else if (in_slot && !phase_last) begin
      phase <= phase + 4'd1;
      phase_last <= phase == 4'd9;
    end else begin
      dp_enable <= 1'b0;
      in_slot <= 1'b0;
    end
  end

  // SLOT OUTPUTS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_word <= 84'd0;
      slot_member <= 4'd0;
      slot_position <= 10'd0;
      slot_field <= 1'b0;
    end else if (start_slot && !restart && !mbist_active) begin
      slot_word <= branch_word;
      slot_member <= slot_set;
      slot_position <= next_position;
      slot_field <= boundary ? (boundary_segment == 9'd0) : field_current;
    end
  end

  // STATUS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_event <= 4'd0;
      dropped_event <= 4'd0;
      aligned <= 4'd0;
    end else begin
      overflow_event <= branch_overflow;
      dropped_event <= drop & {4{!restart && !mbist_active}};
      aligned <= live & (branch_aligned | branch_running) & {4{!read_hold}};
    end
  end

endmodule
