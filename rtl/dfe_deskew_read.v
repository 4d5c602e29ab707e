// Read side of one deskew FIFO, which finds the field sync and feeds the branch group.
module dfe_deskew_read (
  input  wire        read_clk,
  input  wire        core_rst_n,
  input  wire [10:0] write_gray,
  output wire [10:0] release_gray,
  input  wire        search_start,
  input  wire        consume,
  input  wire        read_hold,
  input  wire        group_running,
  input  wire [8:0]  boundary_segment,
  output reg  [20:0] word,
  output reg         word_ready,
  output wire        aligned,
  output wire        running,
  output reg         segment_match,
  output reg         segment_behind,
  output reg         fill_limit,
  output reg  [1:0]  sram_read,
  output reg  [8:0]  sram_row,
  input  wire [20:0] sram_data_0,
  input  wire [20:0] sram_data_1
);

  localparam OFF     = 2'd0;
  localparam SEARCH  = 2'd1;
  localparam ALIGNED = 2'd2;
  localparam RUNNING = 2'd3;

  localparam READ_NONE   = 2'd0;
  localparam READ_SEARCH = 2'd1;
  localparam READ_WORD   = 2'd2;
  localparam READ_CHECK  = 2'd3;

  localparam [8:0] PN_PRELOAD = 9'b010000000;      // a(0) .. a(8) = 0 0 0 0 0 0 0 1 0, a(0) in bit 0

  function [10:0] gray_to_binary;
    input [10:0] gray;
    integer i;
    begin
      gray_to_binary[10] = gray[10];
      for (i = 9; i >= 0; i = i - 1) begin
        gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
      end
    end
  endfunction

  reg [1:0]  state;
  reg [10:0] base;                                 // next word the group takes, or the candidate segment start
  reg [10:0] search_pointer;
  reg [10:0] process_position;
  reg        candidate;
  reg [7:0]  symbol;
  reg [7:0]  correlation;
  reg [8:0]  pn_state;
  reg [8:0]  segment;                              // segment index of the hold position
  reg        checked;                              // the word at base + 832 carries sync
  reg        check_available;
  reg        word_pending;
  reg        check_pending;
  reg [1:0]  request_kind;
  reg [1:0]  access_kind;
  reg [1:0]  data_kind;
  reg        request_macro;
  reg        access_macro;
  reg        data_macro;
  reg        search_valid;
  reg        search_sign;
  reg        search_sync;

  assign aligned = state == ALIGNED;
  assign running = state == RUNNING;

  wire [10:0] release_position;

  // WRITE POSITION
  // The crossed write pointer moves by at most one word a cycle, and the release pointer never passes the read position.
  wire [10:0] write_synced;
  reg  [10:0] write_position;

  dfe_sync #(
    .WIDTH (11)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_synced)
  );

  wire [10:0] write_decoded = gray_to_binary(write_synced);

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_position <= 11'd0;
    end else begin
      write_position <= write_decoded;
      assert ((write_decoded - write_position) <= 11'd1)
        else $error("crossed write pointer moves by more than one word");
      assert ((base - release_position) <= 11'd1024)
        else $error("release pointer passes the read position");
    end
  end

  // RELEASE POINTER
  dfe_gray_pointer u_release_pointer (
    .clk     (read_clk),
    .rst_n   (core_rst_n),
    .advance (release_position != base),
    .binary  (release_position),
    .gray    (release_gray)
  );

  // FILL
  wire [10:0] fill = write_position - base;

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_available <= 1'b0;
      fill_limit <= 1'b0;
    end else begin
      check_available <= fill > 11'd832;
      fill_limit <= fill >= 11'd964;
    end
  end

  // READ DATA
  wire [20:0] read_word = data_macro ? sram_data_1 : sram_data_0;
  wire [10:0] symbol_sum = {read_word[19], read_word[19:10]} + {read_word[9], read_word[9:0]};
  wire        data_search = data_kind == READ_SEARCH;
  wire        data_word = data_kind == READ_WORD;
  wire        data_check = data_kind == READ_CHECK;

  // STATE EVENTS
  wire [10:0] process_next = process_position + 11'd1;
  wire [10:0] base_ahead = base + 11'd832;
  wire        search_step = (state == SEARCH) && search_valid;
  wire        correlating = symbol >= 8'd4;
  wire        pn_match = correlating && (pn_state[0] ^ search_sign);
  wire        pass = (correlation >= 8'd100) || ((correlation == 8'd99) && pn_match);
  wire        last_symbol = symbol == 8'd131;
  wire        found = search_step && !search_sync && candidate && last_symbol && pass;
  wire        joined = (state == ALIGNED) && consume;
  wire        taken = (state == RUNNING) && consume;
  wire        check_failed = (state == ALIGNED) && data_check && !read_word[20] && !consume;
  wire        restart_search = search_start || check_failed;
  wire        advance = (state == ALIGNED) && checked && group_running && !segment_match && !consume;
  wire        flush = restart_search || found || joined;

  // READ REQUESTS
  wire        search_request = (state == SEARCH) && (search_pointer != write_position);
  wire        word_request = ((state == ALIGNED) || (state == RUNNING)) && !word_ready && !word_pending && (write_position != base);
  wire        check_request = (state == ALIGNED) && word_ready && !checked && !check_pending && check_available;
  wire        request = !flush && !read_hold && (search_request || word_request || check_request);
  wire [9:0]  request_address = search_request ? search_pointer[9:0] : (word_request ? base[9:0] : base_ahead[9:0]);
  wire [1:0]  request_kind_next = search_request ? READ_SEARCH : (word_request ? READ_WORD : READ_CHECK);

  // Every read returns on the second edge after its request, so a tag follows it through the macro.
  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_read <= 2'b00;
      sram_row <= 9'd0;
      request_kind <= READ_NONE;
      access_kind <= READ_NONE;
      data_kind <= READ_NONE;
      request_macro <= 1'b0;
      access_macro <= 1'b0;
      data_macro <= 1'b0;
    end else begin
      sram_read[0] <= request && !request_address[0];
      sram_read[1] <= request && request_address[0];
      if (request) begin
        sram_row <= request_address[9:1];
      end
      request_kind <= request ? request_kind_next : READ_NONE;
      access_kind <= flush ? READ_NONE : request_kind;
      data_kind <= flush ? READ_NONE : access_kind;
      request_macro <= request_address[0];
      access_macro <= request_macro;
      data_macro <= access_macro;
    end
  end

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_pending <= 1'b0;
      check_pending <= 1'b0;
    end else if (flush) begin
      word_pending <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      if (request && word_request) begin
        word_pending <= 1'b1;
      end else if (data_word) begin
        word_pending <= 1'b0;
      end
      if (request && !word_request && check_request) begin
        check_pending <= 1'b1;
      end else if (data_check) begin
        check_pending <= 1'b0;
      end
    end
  end

  // STATE AND POINTERS
  // Every return to search starts from the current write position and moves only local pointers.
  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= OFF;
      base <= 11'd0;
      search_pointer <= 11'd0;
      process_position <= 11'd0;
    end else if (restart_search) begin
      state <= SEARCH;
      base <= write_position;
      search_pointer <= write_position;
      process_position <= write_position;
    end else begin
      if (found) begin
        state <= ALIGNED;
      end else if (joined) begin
        state <= RUNNING;
      end
      if (request && search_request) begin
        search_pointer <= search_pointer + 11'd1;
      end
      if (search_step) begin
        process_position <= process_next;
        if (search_sync) begin
          base <= process_position;
        end else if (!candidate || (last_symbol && !pass)) begin
          base <= process_next;
        end
      end else if (advance) begin
        base <= base_ahead;
      end else if (joined || taken) begin
        base <= base + 11'd1;
      end
    end
  end

  // FIELD-SYNC SEARCH
  // Symbols 4 to 131 after a sync word are matched against PN511 bits 0 to 127.
  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      search_valid <= 1'b0;
      search_sign <= 1'b0;
      search_sync <= 1'b0;
    end else begin
      search_valid <= data_search && !flush;
      if (data_search) begin
        search_sign <= symbol_sum[10];
        search_sync <= read_word[20];
      end
    end
  end

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate <= 1'b0;
      symbol <= 8'd0;
      correlation <= 8'd0;
      pn_state <= PN_PRELOAD;
    end else if (restart_search) begin
      candidate <= 1'b0;
    end else if (search_step) begin
      if (search_sync) begin
        candidate <= 1'b1;
        symbol <= 8'd1;
        correlation <= 8'd0;
        pn_state <= PN_PRELOAD;
      end else if (candidate) begin
        symbol <= symbol + 8'd1;
        if (correlating) begin
          correlation <= correlation + {7'd0, pn_match};
          pn_state <= {pn_state[7] ^ pn_state[6] ^ pn_state[4] ^ pn_state[3] ^ pn_state[1] ^ pn_state[0], pn_state[8:1]};
        end
        if (last_symbol) begin
          candidate <= 1'b0;
        end
      end
    end
  end

  // ALIGNMENT
  // The comparisons with the group's next segment index are registered from the
  // next segment value, so that they always change together with the segment.
  wire [8:0] segment_plus = (segment == 9'd312) ? 9'd0 : segment + 9'd1;
  wire [8:0] segment_next = found ? 9'd0 : (advance ? segment_plus : segment);
  wire [8:0] segment_next_plus = (segment_next == 9'd312) ? 9'd0 : segment_next + 9'd1;

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment <= 9'd0;
      segment_match <= 1'b1;
      segment_behind <= 1'b0;
      checked <= 1'b0;
    end else begin
      segment <= segment_next;
      segment_match <= segment_next == boundary_segment;
      segment_behind <= segment_next_plus == boundary_segment;
      if (flush || advance) begin
        checked <= 1'b0;
      end else if (data_check && read_word[20]) begin
        checked <= 1'b1;
      end
    end
  end

  // WORD FOR THE GROUP
  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word <= 21'd0;
      word_ready <= 1'b0;
    end else begin
      if (restart_search || found || advance || joined || taken) begin
        word_ready <= 1'b0;
      end else if (data_word) begin
        word_ready <= 1'b1;
      end
      if (data_word) begin
        word <= read_word;
      end
    end
  end

endmodule
