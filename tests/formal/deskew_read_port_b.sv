module deskew_read_port_b (
  input  wire        read_clk,
  input  wire        core_rst_n,
  input  wire [10:0] write_gray,
  input  wire        search_start,
  input  wire        consume,
  input  wire        read_hold,
  input  wire        group_running,
  input  wire [8:0]  boundary_segment,
  input  wire [20:0] sram_data_0,
  input  wire [20:0] sram_data_1
);

  wire [10:0] release_gray;
  wire [20:0] word;
  wire        word_ready;
  wire        aligned;
  wire        running;
  wire        segment_match;
  wire        segment_behind;
  wire        fill_limit;
  wire [1:0]  sram_read;
  wire [8:0]  sram_row;

  dfe_deskew_read u_read (
    .read_clk         (read_clk),
    .core_rst_n       (core_rst_n),
    .write_gray       (write_gray),
    .release_gray     (release_gray),
    .search_start     (search_start),
    .consume          (consume),
    .read_hold        (read_hold),
    .group_running    (group_running),
    .boundary_segment (boundary_segment),
    .word             (word),
    .word_ready       (word_ready),
    .aligned          (aligned),
    .running          (running),
    .segment_match    (segment_match),
    .segment_behind   (segment_behind),
    .fill_limit       (fill_limit),
    .sram_read        (sram_read),
    .sram_row         (sram_row),
    .sram_data_0      (sram_data_0),
    .sram_data_1      (sram_data_1)
  );

  // START FROM RESET
  reg started = 1'b0;

  always @(posedge read_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // REQUEST CYCLE VIEW
  // A request shows at the macro pins one edge later, so each read is judged
  // against the state and inputs of the cycle before it.
  reg previous_aligned = 1'b0;
  reg previous_running = 1'b0;
  reg previous_word_ready = 1'b0;
  reg previous_consume = 1'b0;

  always @(posedge read_clk) begin
    previous_aligned <= aligned;
    previous_running <= running;
    previous_word_ready <= word_ready;
    previous_consume <= consume;
  end

  wire read = sram_read != 2'b00;
  wire running_read = read && previous_running;
  wire take = previous_consume && (previous_aligned || previous_running);

  // READS SINCE THE LAST TAKE
  reg read_open = 1'b0;

  always @(posedge read_clk) begin
    if (running_read) begin
      read_open <= 1'b1;
    end else if (take || !previous_running) begin
      read_open <= 1'b0;
    end
  end

  // PORT B RULE
  always @(posedge read_clk) begin
    if (started) begin
      one_word: assert (sram_read != 2'b11);
      running_register_empty: assert (!(running_read && previous_word_ready));
      waiting_word_aligned: assert (!(read && previous_word_ready && !previous_aligned));
      one_read_per_take: assert (!(running_read && read_open));
    end
  end

endmodule
