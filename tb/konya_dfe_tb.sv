`timescale 1ns/1ps

module konya_dfe_tb;

  // CASE FILE LAYOUT, AS WRITTEN BY model/gen_cases.py
  localparam int SECTION_WORDS = 1024;
  localparam int MAX_SECTIONS  = 16;
  localparam int STIM_WORDS    = 1 + MAX_SECTIONS * SECTION_WORDS;
  localparam int EXPECT_WORDS  = 262144;
  localparam int BRANCH_BASE   = 16;
  localparam int TAP_BASE      = 48;
  localparam int WINDOW_BASE   = 128;
  localparam int EVENT_BASE    = 384;
  localparam int MAX_VARIANTS  = 8;

  localparam int MODE_GAP   = 1;
  localparam int MODE_ZERO  = 2;
  localparam int MODE_DEAD  = 3;
  localparam int MODE_VIRUS = 4;

  localparam int EVENT_CONFIG = 1;
  localparam int EVENT_RATE   = 2;
  localparam int EVENT_STATUS = 3;
  localparam int EVENT_SHIFT  = 4;
  localparam int EVENT_IGNORE = 5;

  // SOURCE CONSTANTS, SHARED WITH THE GENERATOR
  localparam int SEGMENT       = 832;
  localparam int FIELD_SEGMENTS = 313;
  localparam int OFFSET        = 832 * 313 * 8;
  localparam bit [31:0] BRANCH_SALT = 32'h3C6EF372;
  localparam bit [31:0] NOISE_SALT  = 32'h9E3779B9;
  localparam bit [31:0] VIRUS_SALT  = 32'h85EBCA6B;

  // FIELD-SYNC PN511 AS TRANSMITTED (ATSC A/53 PART 2, DATA FIELD SYNC)
  localparam bit [31:0] PN511_HEAD = 32'b0000_0001_0111_1111_1100_1010_1010_1110;   // a(0) in bit 31
  localparam bit [8:0]  PN511_TAIL = 9'b0_0000_1110;                                 // a(502) in bit 8

  // REGISTERS AND TAP CODES
  localparam bit [7:0] REG_CONTROL      = 8'h00;
  localparam bit [7:0] REG_CENTRE_VALUE = 8'h03;
  localparam bit [7:0] REG_COMMAND      = 8'h04;
  localparam bit [3:0] IR_IDCODE        = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL    = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam bit [3:0] IR_CHIP_STATUS   = 4'b1010;
  localparam bit [3:0] IR_BYPASS        = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE    = 32'h1DFE4001;

  localparam real IN_QUARTER = 20.8333 / 4.0;
  localparam int  STOP_CYCLES = 60;                // RUN = 1 update to the last symbol of the group
  localparam int  MBIST_OFFSET = 32;               // first RUN = 1 update after the reference, core cycles
  localparam real RESET_NS   = 400.0;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        in_clk = 1'b0;
  logic [11:0] in_data = 12'h000;
  wire         out_clk;
  wire  [7:0]  out_symbol;
  wire         out_valid;
  wire         out_sync;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;

  konya_dfe dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .in_clk     (in_clk),
    .in_data    (in_data),
    .out_clk    (out_clk),
    .out_symbol (out_symbol),
    .out_valid  (out_valid),
    .out_sync   (out_sync),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  real   core_period = 8.4175;
  bit [31:0] stim [0:STIM_WORDS-1];
  bit [31:0] expect_mem [0:EXPECT_WORDS-1];
  bit        pn [0:510];
  bit        finished = 1'b0;
  bit        failed = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    finished = 1'b1;
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int rec(input int section, input int index);
    return int'(stim[1 + section * SECTION_WORDS + index]);
  endfunction

  // PSEUDO-RANDOM SOURCE
  function automatic bit [31:0] h32(input bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [31:0] mix(input bit [31:0] seed, input bit [31:0] index);
    return h32(seed ^ h32(index));
  endfunction

  // 8-VSB SYMBOL OF THE SECTION'S TRANSMITTED STREAM
  function automatic int symbol_value(input bit [31:0] seed, input int m);
    int u;
    int position;
    bit field_sync;
    bit [31:0] hashed;
    u = m + OFFSET;
    position = u % SEGMENT;
    field_sync = ((u / SEGMENT) % FIELD_SEGMENTS) == 0;
    hashed = mix(seed, u);
    if (position < 4)
      return (position == 0 || position == 3) ? 5 : -5;
    if (field_sync && position <= 514)
      return pn[position - 4] ? 5 : -5;
    if (field_sync)
      return hashed[0] ? 5 : -5;
    return 2 * int'(hashed[2:0]) - 7;
  endfunction

  function automatic int transmit(input bit [31:0] seed, input int j);
    int m;
    m = (j + 1) >>> 1;
    if (j[0])
      return symbol_value(seed, m - 1) + symbol_value(seed, m);
    return 2 * symbol_value(seed, m);
  endfunction

  function automatic int noise_value(input bit [31:0] seed, input int amplitude, input int j);
    bit [31:0] hashed;
    int total;
    hashed = mix(seed ^ NOISE_SALT, j);
    total = int'($signed(hashed[7:0])) + int'($signed(hashed[15:8]))
          + int'($signed(hashed[23:16])) + int'($signed(hashed[31:24]));
    return amplitude * total;
  endfunction

  function automatic int saturate10(input int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  // one branch word {valid, sync, sample} of transmit index j
  function automatic bit [11:0] branch_word(input int section, input int branch, input int j);
    bit [31:0] seed;
    bit [31:0] seed_b;
    int mode;
    int windows;
    int received;
    int sample;
    int m;
    bit sync;
    bit [31:0] random;
    seed = stim[1 + section * SECTION_WORDS];
    seed_b = seed + BRANCH_SALT * (branch + 1);
    windows = rec(section, 6);
    mode = 0;
    for (int i = 0; i < windows; i++) begin
      if (rec(section, WINDOW_BASE + 4 * i) == branch && rec(section, WINDOW_BASE + 4 * i + 1) == MODE_GAP
          && j >= rec(section, WINDOW_BASE + 4 * i + 2) && j < rec(section, WINDOW_BASE + 4 * i + 3))
        return 12'h000;
    end
    for (int i = 0; i < windows; i++) begin
      if (mode == 0 && rec(section, WINDOW_BASE + 4 * i) == branch && rec(section, WINDOW_BASE + 4 * i + 1) != MODE_GAP
          && j >= rec(section, WINDOW_BASE + 4 * i + 2) && j < rec(section, WINDOW_BASE + 4 * i + 3))
        mode = rec(section, WINDOW_BASE + 4 * i + 1);
    end
    case (mode)
      MODE_ZERO:
        sample = 0;
      MODE_DEAD:
        sample = saturate10((noise_value(seed_b, rec(section, BRANCH_BASE + 8 * branch + 2), j) + 128) >>> 8);
      MODE_VIRUS: begin
        random = mix(seed_b ^ VIRUS_SALT, j);
        sample = int'($signed(random[9:0]));
      end
      default: begin
        received = 0;
        for (int t = 0; t < rec(section, BRANCH_BASE + 8 * branch + 3); t++)
          received += rec(section, TAP_BASE + 16 * branch + 2 * t + 1)
                    * transmit(seed, j - rec(section, TAP_BASE + 16 * branch + 2 * t));
        sample = saturate10((16 * received + noise_value(seed_b, rec(section, BRANCH_BASE + 8 * branch + 1), j) + 128) >>> 8);
      end
    endcase
    m = (j + 1) >>> 1;
    sync = j[0] && ((m + OFFSET) % SEGMENT == 0);
    return {1'b1, sync, sample[9:0]};
  endfunction

  // CONFIGURATION WORDS
  function automatic bit [7:0] crc8(input bit [23:0] body);
    bit [7:0] crc;
    bit feedback;
    crc = 8'hFF;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ body[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [39:0] config_word(input bit [7:0] address, input bit [15:0] data);
    return {address, data, crc8({address, data}), 8'h00};
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // A low phase of tck can be stretched once, to move a TAP update against the core clock
  real tck_stretch = 0.0;

  initial begin
    forever begin
      #50 tck = 1'b1;
      #50 tck = 1'b0;
      if (tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
    end
  end

  longint core_cycles = 0;
  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // OUTPUT CHECKER STATE
  int  check_section = -1;
  bit  check_ignore = 1'b0;
  int  check_count = 0;
  int  check_variants = 0;
  bit  alive [MAX_VARIANTS];
  int  cursor [MAX_VARIANTS];
  int  block_left [MAX_VARIANTS];
  bit [31:0] block_hash [MAX_VARIANTS];
  int  block_first [MAX_VARIANTS];
  string first_miss;
  bit [7:0] last_symbol = 8'h00;
  real figure_start_time = 0.0;
  real figure_end_time = 0.0;
  longint figure_start_cycle = 0;
  longint figure_end_cycle = 0;

  // BUS DRIVER
  // Each slot is four in_data edges, rise, fall, rise, fall. Data changes a quarter period before its edge.
  int  current_section = -1;
  int  pending_section = -1;
  int  section_slot = 0;
  int  data_count = 0;
  int  idle_count = 0;
  int  idle_period = 32;
  int  event_index = 0;
  longint slot_count = 0;
  longint rise_count = 0;
  int  section_starts = 0;
  bit  bench_config_pending = 1'b0;
  bit [39:0] bench_payload;
  longint bench_config_slot = 0;
  bit  bus_stop = 1'b0;
  int  slot_edge = 0;
  event slot_tick;
  event edge_tick;
  event rise_tick;

  task automatic drive_edge(input bit [11:0] word);
    in_data = word;
    -> edge_tick;
    #(IN_QUARTER);
    in_clk = ~in_clk;
    if (in_clk) begin
      rise_count++;
      -> rise_tick;
    end
    #(IN_QUARTER);
  endtask

  task automatic section_events(output bit forced, output bit [39:0] payload, output int extra_edges);
    int events;
    int base;
    bit [31:0] status_expected;
    bit [31:0] status_mask;
    forced = 1'b0;
    payload = 40'h0;
    extra_edges = 0;
    events = rec(current_section, 7);
    while (event_index < events && rec(current_section, EVENT_BASE + 4 * event_index) == section_slot) begin
      base = EVENT_BASE + 4 * event_index;
      case (rec(current_section, base + 1))
        EVENT_CONFIG: begin
          forced = 1'b1;
          payload = {stim[1 + current_section * SECTION_WORDS + base + 2][7:0], stim[1 + current_section * SECTION_WORDS + base + 3]};
        end
        EVENT_RATE:
          idle_period = rec(current_section, base + 2);
        EVENT_STATUS: begin
          status_expected = stim[1 + current_section * SECTION_WORDS + base + 2];
          status_mask = stim[1 + current_section * SECTION_WORDS + base + 3];
          fork
            status_event(status_expected, status_mask, current_section, section_slot);
          join_none
        end
        EVENT_SHIFT:
          extra_edges = rec(current_section, base + 2);
        EVENT_IGNORE:
          check_ignore = 1'b1;
        default:
          fail($sformatf("unknown event kind in section %0d", current_section));
      endcase
      event_index++;
    end
  endtask

  initial begin : bus_driver
    bit [11:0] words [4];
    bit forced;
    bit [39:0] payload;
    int extra_edges;
    bit idle;
    int j;
    forever begin
      while (bus_stop)
        #(IN_QUARTER);

      if (pending_section >= 0) begin
        switch_checker(pending_section);
        current_section = pending_section;
        pending_section = -1;
        section_slot = 0;
        data_count = 0;
        idle_count = 0;
        idle_period = rec(current_section, 1);
        event_index = 0;
        section_starts++;
      end else if (current_section >= 0 && rec(current_section, 8) != 0 && section_slot == rec(current_section, 8)) begin
        switch_checker(current_section + 1);
        current_section = current_section + 1;
        section_slot = 0;
        data_count = 0;
        idle_count = 0;
        idle_period = rec(current_section, 1);
        event_index = 0;
        section_starts++;
      end

      // SLOT CONTENT
      forced = 1'b0;
      payload = 40'h0;
      extra_edges = 0;
      if (current_section >= 0)
        section_events(forced, payload, extra_edges);
      if (bench_config_pending) begin
        if (forced)
          fail("bench configuration word collides with a section event");
        forced = 1'b1;
        payload = bench_payload;
        bench_config_pending = 1'b0;
        bench_config_slot = slot_count;
      end
      if (current_section < 0) begin
        idle = 1'b1;
      end else if (forced) begin
        idle = 1'b1;
        idle_count = 0;
      end else if (idle_count >= idle_period - 1) begin
        idle = 1'b1;
        idle_count = 0;
      end else begin
        idle = 1'b0;
        idle_count++;
      end
      if (idle) begin
        words[0] = {2'b01, payload[39:30]};
        words[1] = {2'b00, payload[29:20]};
        words[2] = {2'b00, payload[19:10]};
        words[3] = {2'b00, payload[9:0]};
      end else begin
        for (int b = 0; b < 4; b++) begin
          j = -2 * rec(current_section, BRANCH_BASE + 8 * b) - 1 + data_count;
          words[b] = branch_word(current_section, b, j);
        end
        data_count++;
      end

      // EDGES
      for (int e = 0; e < extra_edges; e++)
        drive_edge(12'h000);
      for (int e = 0; e < 4; e++) begin
        slot_edge = e;
        drive_edge(words[e]);
      end
      slot_count++;
      if (current_section >= 0)
        section_slot++;
      -> slot_tick;
    end
  end

  task automatic wait_slots(input int count);
    repeat (count)
      @(slot_tick);
  endtask

  // the word goes into the next slot; returns when that slot has been sent
  task automatic send_config(input bit [39:0] payload);
    longint sent_slot;
    while (bench_config_pending)
      @(slot_tick);
    bench_payload = payload;
    bench_config_pending = 1'b1;
    while (bench_config_pending)
      @(slot_tick);
    sent_slot = bench_config_slot;
    while (slot_count <= sent_slot)
      @(slot_tick);
  endtask

  task automatic start_section(input int section);
    int starts;
    starts = section_starts;
    pending_section = section;
    while (section_starts == starts)
      @(slot_tick);
  endtask

  task automatic wait_rises(input int count);
    repeat (count)
      @(rise_tick);
  endtask

  // OUTPUT CHECKER
  function automatic void report_section();
    string matching;
    matching = "";
    for (int v = 0; v < check_variants; v++)
      if (alive[v])
        matching = {matching, $sformatf(" %0d", v)};
    if (check_section >= 0)
      $display("section %0d: %0d outputs checked, matching variant%s", check_section, check_count, matching);
  endfunction

  function automatic void switch_checker(input int section);
    if (check_section >= 0 && !check_ignore && check_count < rec(check_section, 3))
      fail($sformatf("section %0d ended after %0d of its %0d outputs", check_section, check_count, rec(check_section, 3)));
    report_section();
    check_section = section;
    check_ignore = 1'b0;
    check_count = 0;
    check_variants = rec(section, 5);
    first_miss = "";
    for (int v = 0; v < MAX_VARIANTS; v++) begin
      alive[v] = v < check_variants;
      cursor[v] = 0;
      block_left[v] = 0;
    end
  endfunction

  function automatic string compare_variant(input int v, input bit [8:0] value);
    int stream;
    int offset;
    int entries;
    bit [31:0] entry;
    stream = rec(check_section, 4) + v;
    offset = int'(expect_mem[1 + 3 * stream]);
    entries = int'(expect_mem[2 + 3 * stream]);
    if (cursor[v] >= entries)
      return $sformatf("output %0d is past the %0d expected symbols", check_count, int'(expect_mem[3 + 3 * stream]));
    entry = expect_mem[offset + cursor[v]];
    if (!entry[31]) begin
      cursor[v]++;
      if (entry[8:0] != value)
        return $sformatf("symbol %0d: expected %0d sync %0d, got %0d sync %0d", check_count,
                         $signed(entry[7:0]), entry[8], $signed(value[7:0]), value[8]);
      return "";
    end
    if (block_left[v] == 0) begin
      block_left[v] = int'(entry[23:0]);
      block_hash[v] = 32'h811C9DC5;
      block_first[v] = check_count;
    end
    block_hash[v] = (block_hash[v] ^ {23'h0, value}) * 32'h01000193;
    block_left[v]--;
    if (block_left[v] == 0) begin
      cursor[v] += 2;
      if (block_hash[v] != expect_mem[offset + cursor[v] - 1])
        return $sformatf("symbols %0d to %0d differ from the model (block checksum)", block_first[v], check_count);
    end
    return "";
  endfunction

  task automatic take_output(input bit [8:0] value);
    string miss;
    bit any;
    if (check_ignore)
      return;
    if (check_section < 0 || check_variants == 0 || rec(check_section, 2) == 0) begin
      fail($sformatf("output symbol %0d where no group should run", $signed(value[7:0])));
      return;
    end
    any = 1'b0;
    for (int v = 0; v < check_variants; v++) begin
      if (!alive[v])
        continue;
      miss = compare_variant(v, value);
      if (miss != "") begin
        alive[v] = 1'b0;
        first_miss = $sformatf("%s (variant %0d, the last of %0d)", miss, v, check_variants);
      end else begin
        any = 1'b1;
      end
    end
    if (!any)
      fail($sformatf("section %0d: %s", check_section, first_miss));
    check_count++;
    if (check_count == rec(check_section, 9) && rec(check_section, 9) != 0) begin
      figure_start_time = $realtime;
      figure_start_cycle = core_cycles;
    end
    if (check_count == rec(check_section, 10) && rec(check_section, 10) != 0) begin
      figure_end_time = $realtime;
      figure_end_cycle = core_cycles;
    end
  endtask

  // The outputs are defined from the first reset on: a netlist started from random register values
  // may toggle out_clk and out_symbol before it.
  bit reset_done = 1'b0;
  always @(posedge rst_n)
    reset_done = 1'b1;

  // OUTPUT SPACING AND THE STOP AT AN MBIST START
  real symbol_time = 0.0;
  int  symbol_spacing [4];                         // core cycles before each of the last four symbols, latest first
  int  symbol_total = 0;
  bit  output_stopped = 1'b0;
  real update_dr_time = 0.0;                       // the last entry into Update-DR
  int  update_dr_symbols = 0;                      // symbols sent before it
  event symbol_tick;

  // In test mode every clock gate is open and the datapath runs free, so only functional mode sends symbols
  always @(posedge out_clk) begin
    if (rst_n && reset_done && !finished && !test_mode) begin
      if ((^{out_valid, out_sync, out_symbol}) === 1'bx)
        fail("output port unknown after reset");
      else if (out_valid && output_stopped)
        fail($sformatf("out_valid with symbol %0d, %0.1f core cycles after the last Update-DR, after the output had stopped at an MBIST start",
                       $signed(out_symbol), ($realtime - update_dr_time) / core_period));
      else if (out_valid) begin
        take_output({out_sync, out_symbol});
        for (int i = 3; i > 0; i--)
          symbol_spacing[i] = symbol_spacing[i - 1];
        symbol_spacing[0] = int'(($realtime - symbol_time) / core_period);
        symbol_time = $realtime;
        symbol_total++;
        -> symbol_tick;
      end else if (out_sync)
        fail("out_sync high without out_valid");
      else if (out_symbol != last_symbol)
        fail("out_symbol changed between symbols");
      last_symbol = out_symbol;
    end
  end

  // RESET VALUES AND FOUR-STATE CARE
  time reset_fall = 0;
  always @(negedge rst_n)
    reset_fall = $time;

  always @(posedge core_clk) begin
    if (!finished) begin
      if (!rst_n && $time > reset_fall + 2) begin
        if (out_valid !== 1'b0 || out_sync !== 1'b0 || out_symbol !== 8'h00 || (out_clk !== 1'b0 && !test_mode))
          fail("outputs not at their reset values while rst_n is low");
        last_symbol = 8'h00;
      end
      if (rst_n && $time > 2 * RESET_NS) begin
        if ((^{out_clk, out_valid, out_sync, out_symbol, tdo, scan_out}) === 1'bx)
          fail("an output is unknown after reset");
        if (scan_out !== 4'h0 && !test_mode)
          fail("scan_out not low in functional mode");
      end
    end
  end

  // TAP REFERENCE STATE AND TDO RULES
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  int  tap_reset_edges = 0;
  bit  tap_busy = 1'b0;
  logic tdo_at_fall = 1'b0;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TLR:      return mode ? TLR : RTI;
      RTI:      return mode ? SEL_DR : RTI;
      SEL_DR:   return mode ? SEL_IR : CAP_DR;
      CAP_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPD_DR : SHIFT_DR;
      UPD_DR:   return mode ? SEL_DR : RTI;
      SEL_IR:   return mode ? TLR : CAP_IR;
      CAP_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPD_IR : SHIFT_IR;
      default:  return mode ? SEL_DR : RTI;
    endcase
  endfunction

  // the TAP's own reset synchronizer may hold it for two edges after rst_n rises, so the bench keeps tms high then.
  // In test mode rst_n reaches the TAP directly.
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TLR;
      tap_reset_edges <= test_mode ? 2 : 0;
    end else if (tap_reset_edges < 2) begin
      tap_reset_edges <= tap_reset_edges + 1;
      if (tms !== 1'b1)
        fail("tms low while the TAP may still be in reset");
    end else begin
      tap_state <= tap_next(tap_state, tms);
      if (tap_next(tap_state, tms) == UPD_DR) begin
        update_dr_time = $realtime;
        update_dr_symbols = symbol_total;
      end
    end
  end

  always @(negedge tck) begin
    #2;
    tdo_at_fall = tdo;
    if (!finished && $time > 2 * RESET_NS && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo high outside Shift-DR and Shift-IR (state %s)", tap_state.name()));
  end

  always @(posedge tck) begin
    if (!finished && rst_n && $time > reset_fall + 200 && $time > 2 * RESET_NS && tdo !== tdo_at_fall)
      fail("tdo changed away from the falling edge of tck");
  end

  // TAP ACCESS
  // Every step is driven right after a falling edge and returns at the next falling edge.
  task automatic tap_step(input bit mode, input bit data, output bit sampled);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    @(negedge tck);
    #1;
  endtask

  task automatic tap_sync();
    @(negedge tck);
    #1;
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle, returns the captured instruction bits
  task automatic tap_ir(input bit [3:0] code, output bit [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input bit [63:0] data, output bit [63:0] captured);
    bit unused;
    captured = 64'h0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // as tap_ir and tap_dr, with a stay in Pause after the first pause_after bits, left through Exit2 back to Shift
  task automatic tap_ir_paused(input bit [3:0] code, input int pause_after, output bit [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after - 1, code[i], captured[i]);
      if (i == pause_after - 1 && i != 3)
        tap_pause_resume();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr_paused(input int length, input int pause_after, input bit [63:0] data, output bit [63:0] captured);
    bit unused;
    captured = 64'h0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data[i], captured[i]);
      if (i == pause_after - 1 && i != length - 1)
        tap_pause_resume();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Exit1 through Pause and Exit2 back to Shift
  task automatic tap_pause_resume();
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir_checked(input bit [3:0] code);
    bit [3:0] captured;
    tap_ir(code, captured);
    if (captured != 4'b0101)
      fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic read_register(input bit [3:0] code, input int length, output bit [31:0] value);
    bit [63:0] captured;
    tap_ir_checked(code);
    tap_dr(length, 64'h0, captured);
    value = captured[31:0];
  endtask

  task automatic tap_claim();
    bit unused;
    while (tap_busy)
      @(negedge tck);
    tap_busy = 1'b1;
    tap_sync();
    while (tap_reset_edges < 2)
      tap_step(1'b1, 1'b0, unused);
    if (tap_state == TLR)
      tap_step(1'b0, 1'b0, unused);
    if (tap_state != RTI)
      fail($sformatf("TAP access starts in %s", tap_state.name()));
  endtask

  task automatic tap_release();
    tap_busy = 1'b0;
  endtask

  task automatic check_chip_status(input bit [31:0] expected, input bit [31:0] mask, input string label);
    bit [31:0] value;
    tap_claim();
    read_register(IR_CHIP_STATUS, 32, value);
    tap_release();
    if (((value ^ expected) & mask) != 0 || value[31:21] != 0)
      fail($sformatf("%s: CHIP_STATUS %06h, expected %06h under mask %06h", label, value, expected, mask));
    else
      $display("%s: CHIP_STATUS %06h", label, value);
  endtask

  task automatic status_event(input bit [31:0] expected, input bit [31:0] mask, input int section, input int slot);
    check_chip_status(expected, mask, $sformatf("section %0d slot %0d", section, slot));
  endtask

  task automatic final_status(input int section);
    if (rec(section, 12) != 0)
      check_chip_status(stim[1 + section * SECTION_WORDS + 11], stim[1 + section * SECTION_WORDS + 12],
                        $sformatf("section %0d after its outputs", section));
  endtask

  // RESETS
  // rst_n falls now and rises RESET_NS later
  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    if (!tap_busy)
      tms = 1'b1;
    rst_n = 1'b1;
  endtask

  // release just after a word-2 rising edge, so the bus domain leaves reset two rising edges later,
  // just before the first edge of a slot
  task automatic wait_edge(input int edge_index);
    do
      @(edge_tick);
    while (slot_edge != edge_index);
  endtask

  task automatic aligned_reset();
    wait_edge(2);
    #(1.5 * IN_QUARTER + 10 * 8 * IN_QUARTER + 1.0 - RESET_NS);
    pulse_reset(RESET_NS);
  endtask

  // release half a quarter period after the given edge of a slot
  task automatic phased_reset(input int edge_index);
    wait_edge(edge_index);
    #(1.5 * IN_QUARTER + 10 * 8 * IN_QUARTER - RESET_NS);
    pulse_reset(RESET_NS);
  endtask

  // start a section in the first slot after the bus domain can have left reset
  task automatic start_after_reset(input int section);
    wait_rises(2);
    start_section(section);
  endtask

  // first TAP access after rst_n: two edges with tms high, then straight to IDCODE
  task automatic idcode_after_reset();
    bit [63:0] captured;
    bit unused;
    tap_busy = 1'b1;
    tms = 1'b1;
    @(posedge tck);
    @(posedge tck);
    @(negedge tck);
    #1;
    tap_step(1'b0, 1'b0, unused);
    tap_dr(32, 64'h0, captured);
    tap_busy = 1'b0;
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE right after reset read %08h", captured[31:0]));
  endtask

  // WAITING
  task automatic wait_outputs(input int section, input int count, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(check_section == section && check_count >= count)) begin
      #100;
      if ($realtime > deadline)
        fail($sformatf("section %0d gave %0d of %0d outputs in time", section, check_section == section ? check_count : 0, count));
    end
  endtask

  task automatic run_section(input int section, input real limit_ns);
    wait_outputs(section, rec(section, 3), limit_ns);
    final_status(section);
  endtask

  // MBIST
  task automatic mbist_write(input bit run);
    bit [63:0] captured;
    tap_ir_checked(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, run}, captured);
  endtask

  task automatic mbist_wait(input int bit_index, input bit level, input real limit_ns, output bit [31:0] status);
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_register(IR_MBIST_STATUS, 11, status);
      if (status[bit_index] == level)
        break;
      if ($realtime > deadline)
        fail($sformatf("MBIST_STATUS bit %0d never reached %0d (status %03h)", bit_index, level, status));
      tap_idle(100);
    end
  endtask

  task automatic mbist_complete(input bit [10:0] expected);
    bit [31:0] status;
    tap_claim();
    mbist_write(1'b1);
    mbist_wait(0, 1'b1, 400000.0, status);
    if (status[10:0] != expected)
      fail($sformatf("MBIST_STATUS %03h at the end of the run, expected %03h", status[10:0], expected));
    $display("MBIST run done: MBIST_STATUS %03h", status[10:0]);
    mbist_write(1'b0);
    mbist_wait(1, 1'b0, 20000.0, status);
    tap_release();
  endtask

  // TESTS
  task automatic test_single_section(input real limit_ns);
    aligned_reset();
    start_after_reset(0);
    run_section(0, limit_ns);
  endtask

  task automatic test_skew();
    aligned_reset();
    start_after_reset(0);
    run_section(0, 1000000.0);
    send_config(config_word(REG_COMMAND, 16'h0001));
    wait_slots(12);
    start_section(1);
    run_section(1, 1000000.0);

    // the latest branch waits just under and just over the empty-FIFO time-out
    for (int section = 2; section < 4; section++) begin
      send_config(config_word(REG_COMMAND, 16'h0001));
      wait_slots(12);
      start_section(section);
      run_section(section, 1000000.0);
    end

    // every branch switched off, then a new group without a restart and a late branch joining it
    send_config(config_word(REG_COMMAND, 16'h0001));
    wait_slots(12);
    start_section(4);
    wait_outputs(4, rec(4, 3), 1000000.0);
    while (check_section != 5)
      @(slot_tick);
    run_section(5, 1000000.0);
  endtask

  task automatic test_config();
    aligned_reset();
    for (int phase = 0; phase < 4; phase++) begin
      phased_reset(phase);
      wait_rises(2);
      start_section(0);
      run_section(0, 200000.0);
    end
    aligned_reset();
    start_after_reset(1);
    for (int section = 1; section < 5; section++)
      wait_outputs(section, rec(section, 3), 500000.0);
    while (check_section != 5)
      @(slot_tick);
    run_section(5, 500000.0);
  endtask

  task automatic test_resets();
    bit [63:0] captured;
    bit [31:0] status;

    aligned_reset();
    start_after_reset(0);
    wait_outputs(0, 200, 200000.0);

    // Test-Logic-Reset alone: traffic goes on, and the TAP answers at once
    tap_claim();
    tap_logic_reset();
    tap_idle(1);
    read_register(IR_CHIP_STATUS, 32, status);
    tap_release();
    if (((status ^ stim[1 + 11]) & stim[1 + 12]) != 0)
      fail($sformatf("CHIP_STATUS %06h right after Test-Logic-Reset", status));
    run_section(0, 200000.0);

    // datapath restart alone, at eleven phases of the symbol slot
    for (int trial = 0; trial < 11; trial++) begin
      wait_slots(trial);
      send_config(config_word(REG_COMMAND, 16'h0001));
      wait_slots(3);
      send_config(config_word(REG_CONTROL, trial % 2 == 0 ? 16'h00FF : 16'h00BF));
      wait_slots(100);
      start_section(1 + trial % 2);
      run_section(1 + trial % 2, 200000.0);
    end

    // rst_n alone in each core cycle after a configuration word, with the first slot and TAP access after it
    for (int cycle = 0; cycle < 22; cycle++) begin
      send_config(config_word(REG_CENTRE_VALUE, 16'h0400));
      #(cycle * core_period + 0.5);
      pulse_reset(RESET_NS);
      fork
        idcode_after_reset();
        start_after_reset(3);
      join
      run_section(3, 200000.0);
    end
    aligned_reset();
    fork
      idcode_after_reset();
      start_after_reset(3);
    join
    run_section(3, 200000.0);

    // all three resets together
    send_config(config_word(REG_COMMAND, 16'h0001));
    fork
      begin
        tap_claim();
        tap_logic_reset();
        tap_release();
      end
      begin
        #(2 * core_period);
        pulse_reset(RESET_NS);
      end
    join
    fork
      idcode_after_reset();
      start_after_reset(3);
    join
    run_section(3, 200000.0);
  endtask

  task automatic test_mbist();
    bit [31:0] status;
    bit [63:0] captured;
    bit unused;
    bit finished_before;
    real target;
    int idle;

    // branches disabled by configuration, every SRAM must pass
    aligned_reset();
    start_after_reset(0);
    wait_slots(20);
    mbist_complete(11'h003);

    // entered and left during traffic, with a RESTART held meanwhile
    start_section(1);
    wait_outputs(1, rec(1, 3), 200000.0);
    tap_claim();
    mbist_write(1'b1);
    tap_release();

    // nothing leaves after the stop until section 2 runs
    fork
      begin
        #(update_dr_time + STOP_CYCLES * core_period - $realtime);
        output_stopped = 1'b1;
      end
    join_none
    wait_slots(200);
    send_config(config_word(REG_COMMAND, 16'h0001));
    tap_claim();
    mbist_wait(0, 1'b1, 400000.0, status);
    if (status[10:0] != 11'h003)
      fail($sformatf("MBIST_STATUS %03h after a run during traffic", status[10:0]));
    mbist_write(1'b0);
    mbist_wait(1, 1'b0, 20000.0, status);
    tap_release();
    wait_slots(20);
    output_stopped = 1'b0;
    start_section(2);
    run_section(2, 200000.0);

    // ended by Test-Logic-Reset in mid-run
    tap_claim();
    mbist_write(1'b1);
    tap_idle(600);
    read_register(IR_MBIST_STATUS, 11, status);
    if (status[10:0] != 11'h002)
      fail($sformatf("MBIST_STATUS %03h in mid-run", status[10:0]));
    tap_logic_reset();
    tap_step(1'b0, 1'b0, unused);
    tap_ir_checked(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, captured);
    if (captured[0] != 1'b0)
      fail("RUN still set after Test-Logic-Reset");
    mbist_wait(1, 1'b0, 20000.0, status);
    tap_release();
    wait_slots(20);
    start_section(3);
    run_section(3, 200000.0);

    // bus clock stopped: entry and exit time out and set NO_BUS_CLOCK
    send_config(config_word(REG_COMMAND, 16'h0001));
    wait_slots(50);
    bus_stop = 1'b1;

    // RUN withdrawn by Test-Logic-Reset around the end of an entry that times out, so the exit
    // meets the sequencer in each cycle from the last entry cycle on
    for (int trial = 0; trial < 16; trial++) begin
      tap_claim();
      mbist_write(1'b1);
      tap_step(1'b0, 1'b0, unused);
      tck_stretch = 30.0 + 2.0 * trial;
      tap_logic_reset();
      tap_step(1'b0, 1'b0, unused);
      mbist_wait(1, 1'b0, 20000.0, status);
      if (status[0])
        fail($sformatf("MBIST_STATUS %03h after a run stopped at its entry", status[10:0]));
      tap_release();
    end

    // RUN withdrawn around the end of the March, which comes 64 + 4 x 5,120 core cycles after an
    // entry that times out. A run stopped before its end must not report DONE, and one stopped
    // after it keeps its result.
    finished_before = 1'b0;
    for (int trial = 0; trial < 7; trial++) begin
      target = (64 + 4 * 5120 + 4 * (trial - 3)) * core_period;
      idle = int'($floor((target - 400.0) / 100.0));
      tap_claim();
      mbist_write(1'b1);
      tap_idle(idle);
      tck_stretch = target - 400.0 - 100.0 * idle;
      tap_logic_reset();
      tap_step(1'b0, 1'b0, unused);
      mbist_wait(1, 1'b0, 20000.0, status);
      tap_release();
      if (status[10:0] != 11'h000 && status[10:0] != 11'h401)
        fail($sformatf("MBIST_STATUS %03h after a run stopped near its end", status[10:0]));
      $display("MBIST run stopped near its end: MBIST_STATUS %03h", status[10:0]);
      if (finished_before && !status[0])
        fail("a run stopped later than one that finished did not finish");
      finished_before = status[0];
    end
    mbist_complete(11'h403);
    bus_stop = 1'b0;
    wait_slots(4);
    check_chip_status(32'h000800, 32'h000800, "after MBIST without a bus clock");
    send_config(config_word(REG_COMMAND, 16'h0002));
    wait_slots(20);
    start_section(4);
    run_section(4, 200000.0);

    // Test-Logic-Reset while the run request crosses to the core
    for (int delay = 0; delay < 2; delay++) begin
      tap_claim();
      mbist_write(1'b1);
      if (delay > 0)
        tap_idle(delay);
      tap_logic_reset();
      tap_step(1'b0, 1'b0, unused);
      mbist_wait(1, 1'b0, 20000.0, status);
      tap_release();
      send_config(config_word(REG_COMMAND, 16'h0001));
      wait_slots(50);
      start_section(5);
      run_section(5, 200000.0);
    end

    // started in traffic at eleven consecutive core cycles of a slot, and once more at the first phase
    for (int offset = MBIST_OFFSET; offset < MBIST_OFFSET + 12; offset++)
      mbist_start_at(6, offset);
  endtask

  // MBIST start at a chosen core cycle after a reference symbol, with an exit a few hundred
  // core cycles later. Nothing may leave once the output has stopped.
  int phase_symbols [11] = '{default: -1};        // symbols sent after RUN = 1, by slot phase

  task automatic mbist_start_at(input int section, input int offset);
    bit [31:0] status;
    bit unused;
    real reference;
    real target;
    real run_update;
    int  first_after;
    int  sent;
    int  waited;
    string pattern;

    send_config(config_word(REG_COMMAND, 16'h0001));
    wait_slots(12);
    start_section(section);
    run_section(section, 200000.0);

    // RUN = 1 shifted in, held in Pause-DR
    tap_claim();
    tap_ir_checked(IR_MBIST_CTRL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);

    // The reference is the symbol that ends the short spacing (8 core cycles) of the out_clk
    // pattern, after four back-to-back slots. It leaves a fixed number of cycles after its slot.
    waited = 0;
    do begin
      @(symbol_tick);
      waited++;
      if (waited > 8)
        fail("no steady out_valid pattern to time the MBIST start against");
    end while (symbol_spacing[0] != 8 || symbol_spacing[0] + symbol_spacing[1] + symbol_spacing[2] + symbol_spacing[3] != 44);
    reference = symbol_time;
    pattern = $sformatf("%0d %0d %0d %0d", symbol_spacing[3], symbol_spacing[2], symbol_spacing[1], symbol_spacing[0]);
    target = reference + (offset + 0.5) * core_period;

    // Exit2-DR, then Update-DR on a rising edge of tck that the stretched low phase puts on the target
    @(negedge tck);
    #1;
    tck_stretch = target - ($realtime - 1.0) - 150.0;
    if (tck_stretch < 0.0)
      fail("MBIST start offset too short for the TAP");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    run_update = update_dr_time;
    first_after = update_dr_symbols;
    tap_step(1'b0, 1'b0, unused);
    if (run_update < target - 0.01 || run_update > target + 0.01)
      fail($sformatf("RUN = 1 update at %0t, missed its target %0t", run_update, target));

    // the output stops with the last symbol of the group
    #(run_update + STOP_CYCLES * core_period - $realtime);
    output_stopped = 1'b1;
    sent = symbol_total - first_after;
    tap_sync();
    tap_idle(12);
    mbist_write(1'b0);
    $display("MBIST start %0.1f core cycles after an out_valid spaced %s: slot phase %0d of 11, %0d symbol(s) after RUN = 1, RUN = 0 %0d core cycles later",
             offset + 0.5, pattern, offset % 11, sent, int'((update_dr_time - run_update) / core_period));
    if (phase_symbols[offset % 11] >= 0 && phase_symbols[offset % 11] != sent)
      fail("two MBIST starts at one slot phase sent different numbers of symbols");
    phase_symbols[offset % 11] = sent;
    mbist_wait(1, 1'b0, 20000.0, status);
    tap_release();
    wait_slots(20);
    output_stopped = 1'b0;
  endtask

  // Reset twice. From an all-zero start in simulation the first rst_n makes no edge on the synchronized
  // resets, so flip-flops behind a closed clock gate keep their start values. The second reset, after
  // every reset synchronizer has filled with ones, clears them as the level does on the die.
  task automatic test_train();
    aligned_reset();
    #300;
    aligned_reset();
    start_after_reset(0);
    run_section(0, 200000.0);
    send_config(config_word(REG_COMMAND, 16'h0001));
    wait_slots(12);
    start_section(1);
    run_section(1, 200000.0);
  endtask

  task automatic test_tap();
    bit [63:0] captured;
    bit [63:0] pattern;
    bit [31:0] status;
    bit [3:0] code;
    int length;
    bit [31:0] value;
    bit unused;
    tap_state_t target;
    bit [7:0] path;
    int steps;

    aligned_reset();
    fork
      idcode_after_reset();
      start_after_reset(0);
    join

    // every instruction code: capture value, register length and content
    for (int c = 0; c < 16; c++) begin
      code = c[3:0];
      tap_claim();
      tap_ir_checked(code);
      case (code)
        IR_IDCODE:       begin length = 32; value = IDCODE_VALUE; end
        IR_MBIST_CTRL:   begin length = 1;  value = 0; end
        IR_MBIST_STATUS: begin length = 11; value = 0; end
        IR_CHIP_STATUS:  begin length = 32; value = 0; end
        default:         begin length = 1;  value = 0; end
      endcase
      pattern = {$urandom(), $urandom()};
      if (code == IR_MBIST_CTRL)
        pattern = 64'h0;
      tap_dr(length + 8, pattern, captured);
      tap_release();
      for (int i = 0; i < length; i++)
        if (captured[i] != value[i])
          fail($sformatf("instruction %b: register bit %0d read %0d, expected %0d", code, i, captured[i], value[i]));
      for (int i = 0; i < 8; i++)
        if (captured[length + i] != pattern[i])
          fail($sformatf("instruction %b: register is not %0d bits long", code, length));
    end

    // Test-Logic-Reset from every state, with an access right after it
    for (int s = 0; s < 16; s++) begin
      target = tap_state_t'(s);
      case (target)
        TLR:      begin path = 8'b00000111; steps = 3; end
        RTI:      begin path = 8'b00000000; steps = 0; end
        SEL_DR:   begin path = 8'b00000001; steps = 1; end
        CAP_DR:   begin path = 8'b00000001; steps = 2; end
        SHIFT_DR: begin path = 8'b00000001; steps = 3; end
        EXIT1_DR: begin path = 8'b00000101; steps = 3; end
        PAUSE_DR: begin path = 8'b00000101; steps = 4; end
        EXIT2_DR: begin path = 8'b00010101; steps = 5; end
        UPD_DR:   begin path = 8'b00001101; steps = 4; end
        SEL_IR:   begin path = 8'b00000011; steps = 2; end
        CAP_IR:   begin path = 8'b00000011; steps = 3; end
        SHIFT_IR: begin path = 8'b00000011; steps = 4; end
        EXIT1_IR: begin path = 8'b00001011; steps = 4; end
        PAUSE_IR: begin path = 8'b00001011; steps = 5; end
        EXIT2_IR: begin path = 8'b00101011; steps = 6; end
        default:  begin path = 8'b00011011; steps = 5; end
      endcase
      tap_claim();
      tap_ir_checked(IR_BYPASS);
      for (int i = 0; i < steps; i++)
        tap_step(path[i], 1'b1, unused);
      if (tap_state != target)
        fail($sformatf("bench TAP path missed %s", target.name()));
      tap_logic_reset();
      tap_step(1'b0, 1'b0, unused);
      tap_dr(32, 64'h0, captured);
      tap_release();
      if (captured[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE after Test-Logic-Reset from %s read %08h", target.name(), captured[31:0]));
    end

    check_chip_status(32'h0, 32'hFFFFFFFF, "with every branch off");

    // shifts resumed from Pause-IR and Pause-DR
    tap_claim();
    tap_ir_checked(IR_BYPASS);
    tap_ir_paused(IR_IDCODE, 2, code);
    if (code != 4'b0101)
      fail($sformatf("Capture-IR gave %b in a paused shift", code));
    pattern = {$urandom(), $urandom()};
    tap_dr_paused(40, 13, pattern, captured);
    tap_release();
    if (captured[31:0] != IDCODE_VALUE || captured[39:32] != pattern[7:0])
      fail($sformatf("IDCODE read %08h and then %02h in a paused shift", captured[31:0], captured[39:32]));

    // test mode: out_clk is core_clk, and rst_n reaches the TAP without its synchronizer, so an
    // access in the first tck cycle after the reset is served
    bus_stop = 1'b1;
    #1000;
    in_data = 12'h000;
    test_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #1;
      if (out_clk !== 1'b1)
        fail("out_clk does not follow core_clk in test mode");
      @(negedge core_clk);
      #1;
      if (out_clk !== 1'b0)
        fail("out_clk does not follow core_clk in test mode");
    end
    tap_claim();
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge tck);
    #1;
    rst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_dr(32, 64'h0, captured);
    tap_release();
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE in the first tck cycles after rst_n in test mode read %08h", captured[31:0]));

    // back to functional mode through rst_n
    rst_n = 1'b0;
    #(RESET_NS / 2.0);
    test_mode = 1'b0;
    #(RESET_NS / 2.0);
    tms = 1'b1;
    rst_n = 1'b1;
    bus_stop = 1'b0;
    idcode_after_reset();
    check_chip_status(32'h0, 32'hFFFFFFFF, "after test mode");
  endtask

  // MAIN SEQUENCE
  initial begin : main
    real limit_ns;
    bit [31:0] pn_head;
    bit [8:0] pn_tail;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.4175;
    $readmemh({"tests/cases/", test_name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_mem);
    if (stim[0] == 0 || stim[0] > MAX_SECTIONS)
      fail($sformatf("no usable cases for test %s", test_name));

    // PN511, pre-load 010000000 read right to left
    for (int i = 0; i < 9; i++)
      pn[i] = i == 7;
    for (int i = 0; i + 9 < 511; i++)
      pn[i + 9] = pn[i + 7] ^ pn[i + 6] ^ pn[i + 4] ^ pn[i + 3] ^ pn[i + 1] ^ pn[i];
    for (int i = 0; i < 32; i++)
      pn_head[31 - i] = pn[i];
    for (int i = 0; i < 9; i++)
      pn_tail[8 - i] = pn[502 + i];
    if (pn_head != PN511_HEAD || pn_tail != PN511_TAIL)
      fail($sformatf("PN511 begins %b and ends %b, not as transmitted", pn_head, pn_tail));

    // an edge on rst_n, so that the asynchronous reset acts at once whatever the start state
    #1 rst_n = 1'b0;

    limit_ns = test_name == "field" ? 30.0e6 : 5.0e6;
    fork
      begin
        #(limit_ns);
        fail("watchdog");
      end
    join_none

    case (test_name)
      "workload": begin
        test_single_section(1000000.0);
        $display("FIGURE cycles_per_symbol %0.3f",
                 real'(figure_end_cycle - figure_start_cycle) / real'(rec(0, 10) - rec(0, 9)));
      end
      "virus": begin
        test_single_section(1000000.0);
        $display("FIGURE virus_start_ns %0d", longint'(figure_start_time));
        $display("FIGURE virus_end_ns %0d", longint'(figure_end_time));
      end
      "skew":   test_skew();
      "field":  test_single_section(28.0e6);
      "config": test_config();
      "resets": test_resets();
      "mbist":  test_mbist();
      "tap":    test_tap();
      "train":  test_train();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    while (tap_busy)
      @(negedge tck);
    if (!failed) begin
      finished = 1'b1;
      report_section();
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
