// =============================================================================
// ashtarak_ctx_tb.sv : port-level self-checking testbench
// =============================================================================

`timescale 1ns/1ps

module ashtarak_ctx_tb;

  // ===========================================================================
  // Sizes
  // ===========================================================================
  localparam int SYMBOL_CYCLES  = 22080;
  localparam int SAMPLES        = 16384;
  localparam int TILES          = 64;
  localparam int TILE_WORDS     = 256;
  localparam int LINKS          = 4;
  localparam int DATA_IDS       = 16;
  localparam int LATENCY_CYCLES = 6;
  localparam int RX_FIFO_DEPTH  = 16;

  localparam int MAX_SLOTS      = 4;
  localparam int SLOT_WORDS     = 64;
  localparam int LINK_WORDS     = 8;
  localparam int COUNTER_BASE   = 16 + MAX_SLOTS * SLOT_WORDS;
  localparam int PLAN_WORDS     = COUNTER_BASE + 32;
  localparam int VEC_PLAN_WORDS = 2048;
  localparam int MAX_FRAMES     = 16;
  localparam int MAX_SYMBOLS    = 16;
  localparam int STORE_TILES    = 280;
  localparam int MAX_DELAY      = 64;
  localparam int SCRIPT_ROW     = 7;

  localparam logic [31:0] PLAN_TAG = 32'hC7A5_0001;
  localparam logic [31:0] VEC_TAG  = 32'hC7A5_0002;
  localparam logic [31:0] NO_LANE  = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_CRC   = 32'hFFFF_FFFF;

  // vec_in schedule flags
  localparam int VEC_NO_IDLE = 1;

  // plan flags
  localparam int FLAG_LOOPBACK  = 1;
  localparam int FLAG_TABLE_CRC = 4;
  localparam int FLAG_PARTIAL   = 8;

  // link actions
  localparam int ACT_NONE      = 0;
  localparam int ACT_ON        = 1;
  localparam int ACT_LATE      = 2;
  localparam int ACT_EARLY     = 3;
  localparam int ACT_BADSYNC   = 4;
  localparam int ACT_BADLINK   = 5;
  localparam int ACT_CRCBAD    = 6;
  localparam int ACT_PREMATURE = 7;
  localparam int ACT_STOP      = 8;
  localparam int ACT_SKEW      = 9;
  localparam int ACT_CONTINUE  = 10;
  localparam int ACT_RESTART   = 11;
  localparam int ACT_HOLDCRC   = 12;

  // register script rows
  localparam int SCRIPT_READ      = 0;
  localparam int SCRIPT_WRITE     = 1;
  localparam int SCRIPT_READ_LIVE = 2;

  // tile spacing at vec_out within a symbol
  localparam int SPACING_ANY   = 0;
  localparam int SPACING_EXACT = 1;
  localparam int SPACING_PACE  = 2;

  // vec_in outcomes
  localparam int TILE_ACCEPTED = 1;
  localparam int TILE_ZERO     = 2;
  localparam int TILE_NOT_SENT = 3;
  localparam int TILE_IGNORED  = 4;
  localparam int TILE_QUEUE    = 5;

  // registers
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_LINK_ENABLE  = 12'h004;
  localparam logic [11:0] REG_SYM_OFFSET   = 12'h008;
  localparam logic [11:0] REG_LINK_STATE   = 12'h00C;
  localparam logic [11:0] REG_SYMBOL_TIMER = 12'h010;
  localparam logic [11:0] REG_DEADLINE     = 12'h014;
  localparam logic [11:0] REG_VEC_ERRORS   = 12'h018;
  localparam logic [11:0] REG_LATENCY      = 12'h01C;
  localparam int          REG_HIGH_WATER   = 6;
  localparam int          REG_HEADER_TIME  = 7;
  localparam logic [31:0] ID_VALUE         = 32'h4354_5831;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // software timing, in core cycles
  localparam int LEAD_GUESS   = 4;
  localparam int MARGIN       = 6;
  localparam int EARLY_LEAD   = 60;

  function automatic logic [11:0] link_register(int link, int index);
    return 12'(32'h100 + 32 * link + 4 * index);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  string  test = "workload";
  real    period_ns = 11.322;
  longint core_half_ps = 5661;
  longint link_period_fs = 14152500;
  longint link_phase_ps = 5000;
  int     link_ppm = 0;
  longint reset_phase_ps = 0;
  bit     clocks_on = 0;

  logic   core_clk = 0;
  logic   link_clk = 0;
  logic   axi_clk = 0;
  logic   scan_clk = 0;              // held, since every run is functional
  longint cycle = 0;
  longint link_edge = 0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      core_clk = ~core_clk;
      if (core_clk)
        axi_clk = ~axi_clk;
    end
  end

  // Edge times are computed from the start, so the link clock stays locked at 4:5 to the core clock.
  initial begin : link_clock
    longint half;
    longint now_ps;
    longint next_ps;
    half = 0;
    now_ps = 0;
    wait (clocks_on);
    forever begin
      next_ps = link_phase_ps + (half * link_period_fs) / 2000;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      link_clk = (half % 2 == 0);
      half++;
    end
  end

  always @(posedge core_clk)
    cycle++;

  always @(posedge link_clk)
    link_edge++;

  function automatic longint core_time_ps(longint edge_number);
    return core_half_ps * (2 * edge_number - 1);
  endfunction

  function automatic longint link_time_ps(longint edge_number);
    return link_phase_ps + ((edge_number - 1) * link_period_fs) / 1000;
  endfunction

  function automatic longint first_core_after(longint time_ps);
    return (time_ps + core_half_ps) / (2 * core_half_ps) + 1;
  endfunction

  function automatic longint link_edge_before(longint core_edge);
    return ((core_time_ps(core_edge) - 1 - link_phase_ps) * 1000) / link_period_fs + 1;
  endfunction

  // ===========================================================================
  // Design
  // ===========================================================================
  logic         core_rst_n = 0;
  logic         link_rst_n = 0;
  logic         axi_rst_n = 0;

  logic [31:0]  rx_data  [LINKS];
  logic         rx_start [LINKS];
  logic         rx_valid [LINKS];
  logic [31:0]  tx_data  [LINKS];
  logic         tx_start [LINKS];
  logic         tx_valid [LINKS];

  logic [127:0] vec_out_data;
  logic         vec_out_start;
  logic         vec_out_valid;
  logic [127:0] vec_in_data = '0;
  logic         vec_in_start = 0;
  logic         vec_in_valid = 0;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;

  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial begin
    for (int n = 0; n < LINKS; n++) begin
      rx_data[n] = '0;
      rx_start[n] = 0;
      rx_valid[n] = 0;
    end
  end

  ashtarak_ctx dut (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .axi_clk        (axi_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .axi_rst_n      (axi_rst_n),
    .link_rx0_data  (rx_data[0]),
    .link_rx0_start (rx_start[0]),
    .link_rx0_valid (rx_valid[0]),
    .link_rx1_data  (rx_data[1]),
    .link_rx1_start (rx_start[1]),
    .link_rx1_valid (rx_valid[1]),
    .link_rx2_data  (rx_data[2]),
    .link_rx2_start (rx_start[2]),
    .link_rx2_valid (rx_valid[2]),
    .link_rx3_data  (rx_data[3]),
    .link_rx3_start (rx_start[3]),
    .link_rx3_valid (rx_valid[3]),
    .link_tx0_data  (tx_data[0]),
    .link_tx0_start (tx_start[0]),
    .link_tx0_valid (tx_valid[0]),
    .link_tx1_data  (tx_data[1]),
    .link_tx1_start (tx_start[1]),
    .link_tx1_valid (tx_valid[1]),
    .link_tx2_data  (tx_data[2]),
    .link_tx2_start (tx_start[2]),
    .link_tx2_valid (tx_valid[2]),
    .link_tx3_data  (tx_data[3]),
    .link_tx3_start (tx_start[3]),
    .link_tx3_valid (tx_valid[3]),
    .vec_out_data   (vec_out_data),
    .vec_out_start  (vec_out_start),
    .vec_out_valid  (vec_out_valid),
    .vec_in_data    (vec_in_data),
    .vec_in_start   (vec_in_start),
    .vec_in_valid   (vec_in_valid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  int errors = 0;
  bit checks_on = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  function automatic void error(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.1f ns (core cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Stop soon after the first errors, so that failing runs stay short.
  initial begin : error_limit
    wait (errors >= 12);
    repeat (4) @(negedge core_clk);
    finish_run();
  end

  longint watchdog_cycles = 200000;

  initial begin : watchdog
    wait (clocks_on);
    #(real'(watchdog_cycles) * 2.0 * real'(core_half_ps) / 1000.0);
    error($sformatf("watchdog: test %s did not finish within %0d core cycles", test, watchdog_cycles));
    finish_run();
  end

  // ===========================================================================
  // Test data
  // ===========================================================================
  logic [31:0] plan [PLAN_WORDS];
  logic [31:0] vec_plan [VEC_PLAN_WORDS];
  logic [31:0] crc_table_file [DATA_IDS * LINKS];
  logic [31:0] tile_order [TILE_WORDS * 4];
  logic [31:0] register_script [1 + SCRIPT_ROW * 128];
  logic [31:0] crc_table [256];

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] sample(int data_id, int line, int tone);
    return mix(((32'(data_id) << 16) | (32'(line) << 12) | 32'(tone)) ^ 32'h6A09E667);
  endfunction

  function automatic logic [127:0] vec_word(int data_id, int tile, int word);
    logic [127:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[32 * lane +: 32] = sample(data_id, 4 * (word % 4) + lane, 64 * tile + word / 4);
    return value;
  endfunction

  function automatic logic [31:0] link_sample(int data_id, int link, int word);
    return sample(data_id, 4 * link + (word % TILE_WORDS) / 64, 64 * (word / TILE_WORDS) + word % 64);
  endfunction

  // CRC-32 as in Ethernet, one word at a time, least significant byte first
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] word);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      crc = crc_table[(crc ^ 32'(word[8 * byte_index +: 8])) & 32'hFF] ^ (crc >> 8);
    return crc;
  endfunction

  initial begin
    for (int index = 0; index < 256; index++) begin
      logic [31:0] value;
      value = 32'(index);
      repeat (8)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[index] = value;
    end
  end

  function automatic logic [31:0] data_crc(int data_id, int link);
    return crc_table_file[data_id * LINKS + link];
  endfunction

  // ===========================================================================
  // Plan access
  // ===========================================================================
  function automatic int slot_word(int slot, int index);
    return int'(plan[16 + slot * SLOT_WORDS + index]);
  endfunction

  function automatic int link_word(int slot, int link, int index);
    return int'(plan[16 + slot * SLOT_WORDS + 16 + link * LINK_WORDS + index]);
  endfunction

  function automatic int signed_cycles(longint value);
    longint folded;
    folded = ((value % SYMBOL_CYCLES) + SYMBOL_CYCLES) % SYMBOL_CYCLES;
    return int'(folded >= SYMBOL_CYCLES / 2 ? folded - SYMBOL_CYCLES : folded);
  endfunction

  function automatic int timer_mod(longint value);
    return int'(((value % SYMBOL_CYCLES) + SYMBOL_CYCLES) % SYMBOL_CYCLES);
  endfunction

  // ===========================================================================
  // Link sources
  // ===========================================================================
  typedef struct {
    longint      start_edge;
    int          data_id;
    logic [31:0] header;
    bit          send_header;
    int          samples;
    bit          send_crc;
    logic [31:0] crc;
    bit          send_extra;
    logic [31:0] extra;
    int          gap;
    int          skip;
    int          burst;
    bit          repeat_header;
    longint      crc_edge;
  } frame_t;

  frame_t frame_list [LINKS][MAX_FRAMES];
  int     frame_count [LINKS];
  longint slot_header_edge [LINKS][MAX_SLOTS];

  initial begin
    for (int n = 0; n < LINKS; n++) begin
      frame_count[n] = 0;
      for (int slot = 0; slot < MAX_SLOTS; slot++)
        slot_header_edge[n][slot] = -1;
    end
  end

  function automatic void add_frame(int link, frame_t frame);
    if (frame_count[link] >= MAX_FRAMES) begin
      error("too many frames planned");
      return;
    end
    frame_list[link][frame_count[link]] = frame;
    frame_count[link]++;
  endfunction

  localparam int SEND_IDLE    = 0;
  localparam int SEND_SAMPLES = 1;
  localparam int SEND_EXTRA   = 2;
  localparam int SEND_CRC     = 3;
  localparam int SEND_BURST   = 4;
  localparam int SEND_REPEAT  = 5;
  localparam int SEND_HOLD    = 6;

  bit source_busy [LINKS];

  // A CRC word with a link edge set is held back until that edge.
  function automatic int after_samples(frame_t frame);
    if (frame.send_extra)
      return SEND_EXTRA;
    if (!frame.send_crc)
      return SEND_IDLE;
    return frame.crc_edge > 0 ? SEND_HOLD : SEND_CRC;
  endfunction

  for (genvar n = 0; n < LINKS; n++) begin : g_link_source
    int     current = 0;
    int     phase = SEND_IDLE;
    int     word = 0;
    int     gap_left = 0;
    int     position = 0;
    frame_t frame;

    always @(negedge link_clk) begin
      logic [31:0] data;
      logic        start;
      logic        valid;
      data = '0;
      start = 0;
      valid = 0;

      if (phase == SEND_IDLE && current < frame_count[n]) begin
        if (frame_list[n][current].start_edge == link_edge + 1) begin
          frame = frame_list[n][current];
          word = 0;
          gap_left = 0;
          position = 0;
          if (frame.burst > 0) begin
            phase = SEND_BURST;
          end else begin
            phase = frame.repeat_header ? SEND_REPEAT : frame.samples == 0 ? after_samples(frame) : SEND_SAMPLES;
            if (frame.send_header) begin
              data = frame.header;
              start = 1;
              valid = 1;
            end
            if (phase == SEND_IDLE)
              current++;
          end
        end else if (frame_list[n][current].start_edge <= link_edge) begin
          error($sformatf("link %0d frame %0d was planned for link edge %0d, after it had passed", n, current,
                          frame_list[n][current].start_edge));
          current++;
        end
      end else if (phase == SEND_BURST) begin
        data = frame.header;
        start = 1;
        valid = 1;
        word++;
        if (word == frame.burst) begin
          phase = SEND_IDLE;
          current++;
        end
      end else if (phase == SEND_REPEAT) begin
        data = frame.header;
        start = 1;
        valid = 1;
        phase = frame.samples == 0 ? after_samples(frame) : SEND_SAMPLES;
        if (phase == SEND_IDLE)
          current++;
      end else if (phase == SEND_HOLD) begin
        if (frame.crc_edge <= link_edge + 1) begin
          if (frame.crc_edge < link_edge + 1)
            error($sformatf("link %0d CRC word was held for link edge %0d, after it had passed", n, frame.crc_edge));
          data = frame.crc;
          valid = 1;
          phase = SEND_IDLE;
          current++;
        end
      end else if (phase != SEND_IDLE) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          position++;
          if (!(frame.skip > 0 && position % frame.skip == frame.skip - 1)) begin
            valid = 1;
            if (phase == SEND_SAMPLES) begin
              data = link_sample(frame.data_id, n, word);
              word++;
              if (frame.gap > 0 && word % TILE_WORDS == 0 && word < SAMPLES)
                gap_left = frame.gap;
              if (word == frame.samples)
                phase = after_samples(frame);
            end else if (phase == SEND_EXTRA) begin
              data = frame.extra;
              start = 1;
              phase = frame.send_crc ? SEND_CRC : SEND_IDLE;
            end else begin
              data = frame.crc;
              phase = SEND_IDLE;
            end
            if (phase == SEND_IDLE)
              current++;
          end
        end
      end

      rx_data[n] <= data;
      rx_start[n] <= start;
      rx_valid[n] <= valid;
      source_busy[n] = phase != SEND_IDLE;
    end
  end

  // ===========================================================================
  // Header placement
  // ===========================================================================
  // One calibration per phase of the link edge against the core clock (four link
  // edges span five core cycles), taken from HEADER_TIME after each symbol's headers.
  bit     phase_known [4];
  longint phase_edge [4];
  int     phase_time [4];
  longint timer_zero_cycle = 0;
  longint strobe0_cycle = 0;
  int     offset_at [MAX_SLOTS];

  function automatic int predicted_header_time(longint edge_number);
    int best;
    longint best_distance;
    best = -1;
    best_distance = 0;
    for (int phase = 0; phase < 4; phase++) begin
      longint distance;
      if (!phase_known[phase])
        continue;
      distance = edge_number - phase_edge[phase];
      if (distance < 0)
        distance = -distance;
      if (phase == int'(edge_number % 4))
        distance = 0;
      if (best < 0 || distance < best_distance) begin
        best = phase;
        best_distance = distance;
      end
    end
    if (best < 0)
      return timer_mod(first_core_after(link_time_ps(edge_number)) + LEAD_GUESS - timer_zero_cycle);
    return timer_mod(longint'(phase_time[best]) + first_core_after(link_time_ps(edge_number))
                     - first_core_after(link_time_ps(phase_edge[best])));
  endfunction

  // Latest link edge whose header reaches the FIFO head no later than the target timer
  // value, or with late set, the earliest one that reaches it no earlier.
  function automatic longint header_edge(int target, longint strobe, int offset, bit late);
    longint center;
    longint chosen;
    center = link_edge_before(strobe + signed_cycles(longint'(target) - longint'(offset)) - LEAD_GUESS);
    chosen = -1;
    for (longint edge_number = center - 16; edge_number <= center + 16; edge_number++) begin
      int difference;
      difference = signed_cycles(longint'(predicted_header_time(edge_number)) - longint'(target));
      if (!late && difference <= 0)
        chosen = edge_number;
      if (late && difference >= 0 && chosen < 0)
        chosen = edge_number;
    end
    if (chosen < 0)
      error($sformatf("no link edge found for a header at timer %0d", target));
    return chosen;
  endfunction

  // A header sent twice: the twelfth word (edge e+11) brings the FIFO to the early level,
  // so the first header is discarded and the second reaches the head. The next word must
  // be due a cycle later, so that the second header meets the early level when it arrives,
  // and the twelfth word must be due at least a cycle before the strobe, so that the
  // first header is gone by then. Of the edges that qualify, stagger picks the one that
  // many places from the strobe, so that the second headers of a few such links reach
  // the head one, two and more cycles before the strobe.
  function automatic longint restart_edge(longint strobe, int offset, int stagger);
    longint center;
    int     found;
    center = link_edge_before(strobe) - 11;
    found = 0;
    for (longint edge_number = center + 4; edge_number >= center - 16; edge_number--) begin
      int due;
      int step;
      due = signed_cycles(longint'(offset) - longint'(predicted_header_time(edge_number + 11)));
      step = signed_cycles(longint'(predicted_header_time(edge_number + 12))
                           - longint'(predicted_header_time(edge_number + 11)));
      if (step == 1 && due >= 1) begin
        if (found == stagger)
          return edge_number;
        found++;
      end
    end
    error($sformatf("no link edge found for restarted header %0d before timer %0d", stagger, offset));
    return center;
  endfunction

  function automatic void calibrate(int link, longint edge_number, int header_time);
    int phase;
    phase = int'(edge_number % 4);
    phase_known[phase] = 1;
    phase_edge[phase] = edge_number;
    phase_time[phase] = header_time;
  endfunction

  // ===========================================================================
  // vec_out checker
  // ===========================================================================
  int     expect_count = 0;
  int     expect_next = 0;
  int     expect_slot [MAX_SYMBOLS];
  int     expect_source [MAX_SYMBOLS][LINKS];
  int     expect_drop_low [MAX_SYMBOLS][LINKS];
  int     expect_drop_high [MAX_SYMBOLS][LINKS];
  int     expect_tiles_low [MAX_SYMBOLS];
  int     expect_tiles_high [MAX_SYMBOLS];
  int     expect_exact [MAX_SYMBOLS];
  bit     expect_common [MAX_SYMBOLS];
  longint expect_strobe [MAX_SYMBOLS];

  int     out_tiles [MAX_SYMBOLS];
  int     out_good [MAX_SYMBOLS][LINKS];
  int     out_zero [MAX_SYMBOLS][LINKS];
  longint out_start [MAX_SYMBOLS];
  longint out_last [MAX_SYMBOLS];
  bit     out_closed [MAX_SYMBOLS];

  int     out_symbol = -1;
  bit     in_tile = 0;
  int     tile_word = 0;
  int     tile_number = 0;
  longint tile_start = -1;
  longint tile_first_cycle = 0;
  bit     spacing_reset = 1;
  int     tile_cycles_max = 0;
  int     tile_spacing_least = 0;
  int     gather_symbol_cycles = 0;

  function automatic void push_expectation(int slot, longint strobe, bit common);
    int index;
    index = expect_count;
    if (index >= MAX_SYMBOLS) begin
      error("too many symbols expected");
      return;
    end
    expect_slot[index] = slot;
    expect_tiles_low[index] = slot_word(slot, 7);
    expect_tiles_high[index] = slot_word(slot, 8);
    expect_exact[index] = slot_word(slot, 13);
    expect_common[index] = common;
    expect_strobe[index] = strobe;
    for (int n = 0; n < LINKS; n++) begin
      expect_source[index][n] = link_word(slot, n, 4);
      expect_drop_low[index][n] = link_word(slot, n, 5);
      expect_drop_high[index][n] = link_word(slot, n, 6);
    end
    expect_count++;
  endfunction

  function automatic void close_symbol(string reason);
    int index;
    index = out_symbol;
    if (index < 0 || out_closed[index])
      return;
    out_closed[index] = 1;
    if (out_tiles[index] < expect_tiles_low[index] || out_tiles[index] > expect_tiles_high[index])
      error($sformatf("symbol of slot %0d ended (%s) after %0d tiles, expected %0d to %0d", expect_slot[index],
                      reason, out_tiles[index], expect_tiles_low[index], expect_tiles_high[index]));
    for (int n = 0; n < LINKS; n++) begin
      int drop;
      if (expect_source[index][n] < 0)
        continue;
      drop = out_zero[index][n] <= SAMPLES ? out_zero[index][n] : TILE_WORDS * out_tiles[index];
      if (out_good[index][n] >= out_zero[index][n])
        error($sformatf("slot %0d lane %0d carries data at beat %0d after zeros from beat %0d", expect_slot[index], n,
                        out_good[index][n], out_zero[index][n]));
      if (out_zero[index][n] <= SAMPLES && (drop < expect_drop_low[index][n] || drop > expect_drop_high[index][n]))
        error($sformatf("slot %0d lane %0d is zero from beat %0d, expected from %0d to %0d", expect_slot[index], n,
                        drop, expect_drop_low[index][n], expect_drop_high[index][n]));
      if (out_zero[index][n] > SAMPLES && drop < expect_drop_low[index][n] && out_tiles[index] == TILES)
        error($sformatf("slot %0d lane %0d was never dropped, expected from beat %0d", expect_slot[index], n,
                        expect_drop_low[index][n]));
      if (expect_common[index] && out_zero[index][n] <= SAMPLES) begin
        if (out_zero[index][n] % TILE_WORDS != 0)
          error($sformatf("slot %0d lane %0d zero fill starts inside tile at beat %0d", expect_slot[index], n,
                          out_zero[index][n]));
        for (int other = 0; other < n; other++)
          if (expect_source[index][other] >= 0 && out_zero[index][other] != out_zero[index][n])
            error($sformatf("slot %0d lanes %0d and %0d zero-filled from different beats", expect_slot[index], other, n));
      end
    end
    if (out_tiles[index] == TILES) begin
      int span;
      span = int'(out_last[index] - expect_strobe[index]) + 1;
      if (span > gather_symbol_cycles)
        gather_symbol_cycles = span;
    end
  endfunction

  function automatic bit stalled_at_start(int index);
    for (int n = 0; n < LINKS; n++)
      if (expect_source[index][n] >= 0 && expect_drop_high[index][n] == 0)
        return 1;
    return 0;
  endfunction

  function automatic void open_symbol();
    int index;
    if (out_symbol >= 0)
      close_symbol("next vec_out_start");
    index = expect_next;
    if (index >= expect_count) begin
      error("vec_out_start of a symbol that no slot releases");
      out_symbol = -1;
      return;
    end
    expect_next++;
    if (index > 0 && out_symbol == index - 1 && expect_exact[index] == SPACING_EXACT && expect_exact[index - 1] == SPACING_EXACT
        && expect_slot[index] == expect_slot[index - 1] + 1) begin
      longint spacing;
      longint planned;
      spacing = cycle - out_start[index - 1];
      planned = longint'(slot_word(expect_slot[index], 0) - slot_word(expect_slot[index - 1], 0));
      if (spacing != planned)
        error($sformatf("vec_out_start of slot %0d came %0d cycles after the last one, the strobes are %0d apart",
                        expect_slot[index], spacing, planned));
    end
    // A stall before the first beat delays that symbol's start, so the next one may follow it sooner.
    if (index > 0 && out_symbol == index - 1 && cycle - out_start[index - 1] < SYMBOL_CYCLES
        && !stalled_at_start(index - 1))
      error($sformatf("vec_out_start of slot %0d only %0d cycles after the last one", expect_slot[index],
                      cycle - out_start[index - 1]));

    // 256 beats from the cycle after the strobe at four in five cycles, then the six-cycle latency
    if (cycle < expect_strobe[index] + 320)
      error($sformatf("vec_out_start of slot %0d only %0d cycles after its strobe", expect_slot[index],
                      cycle - expect_strobe[index]));
    out_symbol = index;
    out_tiles[index] = 0;
    out_start[index] = cycle;
    out_last[index] = cycle;
    out_closed[index] = 0;
    for (int n = 0; n < LINKS; n++) begin
      out_good[index][n] = -1;
      out_zero[index][n] = SAMPLES + 1;
    end
  endfunction

  function automatic void check_vec_word(logic [127:0] data);
    int index;
    index = out_symbol;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] got;
      logic [31:0] expected;
      int link;
      int word;
      int beat;
      got = data[32 * lane +: 32];
      link = int'(tile_order[4 * tile_word + lane] >> 8);
      word = int'(tile_order[4 * tile_word + lane] & 32'hFF);
      beat = TILE_WORDS * tile_number + word;
      if (expect_source[index][link] < 0) begin
        if (got != 0)
          error($sformatf("slot %0d tile %0d word %0d lane %0d: 0x%08h on the lane of link %0d, which was not released",
                          expect_slot[index], tile_number, tile_word, lane, got, link));
        continue;
      end
      expected = link_sample(expect_source[index][link], link, beat);
      if (got == expected) begin
        if (beat > out_good[index][link])
          out_good[index][link] = beat;
      end else if (got == 0) begin
        if (beat < out_zero[index][link])
          out_zero[index][link] = beat;
      end else begin
        error($sformatf("slot %0d tile %0d word %0d lane %0d: got 0x%08h, expected 0x%08h (link %0d beat %0d)",
                        expect_slot[index], tile_number, tile_word, lane, got, expected, link, beat));
      end
    end
  endfunction

  // vec_in sources: a loopback delay line filled from vec_out, or a schedule
  bit           schedule_mode = 0;
  longint       schedule_base = 0;
  int           schedule_runs = 0;
  int           schedule_index = 0;
  int           schedule_word = 0;
  int           drive_symbol = -1;
  bit           loopback = 0;
  int           loop_delay = 40;
  int           loop_head = 0;
  logic [127:0] loop_data [MAX_DELAY];
  logic         loop_start [MAX_DELAY];
  logic         loop_valid [MAX_DELAY];
  int           loop_symbol [MAX_DELAY];

  initial begin
    for (int index = 0; index < MAX_DELAY; index++) begin
      loop_data[index] = '0;
      loop_start[index] = 0;
      loop_valid[index] = 0;
      loop_symbol[index] = -1;
    end
  end

  bit core_reset_held = 0;
  bit link_reset_held = 0;
  bit axi_reset_held = 0;

  always @(negedge core_clk) begin
    core_reset_held <= !core_rst_n;
    axi_reset_held <= !axi_rst_n;
  end

  always @(negedge link_clk)
    link_reset_held <= !link_rst_n;

  // A pulse of core_rst_n or link_rst_n lasts at least 23 core cycles.
  localparam int RESET_LEAST = 23;

  int core_reset_cycles = 0;
  int link_reset_cycles = 0;
  int core_reset_least = 0;
  int link_reset_least = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_reset_cycles++;
    if (!link_rst_n)
      link_reset_cycles++;
  end

  // The one pulse of run_short_pulse is exempt and kept out of the figures:
  // the interface allows a shorter pulse and says what it must still clear.
  bit short_pulse_phase = 0;
  int short_pulse_cycles = 0;

  always @(posedge core_rst_n) begin
    if (short_pulse_phase) begin
      short_pulse_cycles = core_reset_cycles;
      short_pulse_phase = 0;
    end else begin
      if (core_reset_cycles < RESET_LEAST)
        error($sformatf("core_rst_n pulse of %0d core cycles, shorter than %0d", core_reset_cycles, RESET_LEAST));
      if (core_reset_least == 0 || core_reset_cycles < core_reset_least)
        core_reset_least = core_reset_cycles;
    end
    core_reset_cycles = 0;
  end

  always @(posedge link_rst_n) begin
    if (short_pulse_phase) begin
      short_pulse_cycles = link_reset_cycles;
      short_pulse_phase = 0;
    end else begin
      if (link_reset_cycles < RESET_LEAST)
        error($sformatf("link_rst_n pulse of %0d core cycles, shorter than %0d", link_reset_cycles, RESET_LEAST));
      if (link_reset_least == 0 || link_reset_cycles < link_reset_least)
        link_reset_least = link_reset_cycles;
    end
    link_reset_cycles = 0;
  end

  always @(negedge core_clk) begin
    if (checks_on) begin
      if (!vec_out_valid && (vec_out_data != '0 || vec_out_start))
        error("vec_out data or start is not zero while valid is low");
      if (!core_rst_n) begin
        if (core_reset_held && vec_out_valid)
          error("vec_out_valid is high during the core reset");
        if (out_symbol >= 0 && !out_closed[out_symbol])
          close_symbol("core reset");
        in_tile = 0;
        spacing_reset = 1;
      end else if (!vec_out_valid) begin
        if (in_tile)
          error($sformatf("tile %0d of slot %0d has a gap after %0d words", tile_number,
                          out_symbol >= 0 ? expect_slot[out_symbol] : -1, tile_word));
        in_tile = 0;
      end else begin
        if (in_tile && vec_out_start)
          error("vec_out_start inside a tile");
        if (vec_out_start) begin
          open_symbol();
          tile_number = 0;
        end else if (!in_tile) begin
          if (out_symbol < 0 || out_closed[out_symbol])
            error("vec_out word outside a symbol");
          tile_number++;
        end
        if (!in_tile) begin
          in_tile = 1;
          tile_word = 0;
          tile_first_cycle = cycle;
          if (!spacing_reset && tile_start >= 0 && cycle - tile_start < 319)
            error($sformatf("vec_out tile started %0d cycles after the previous one", cycle - tile_start));
          if (!vec_out_start && out_symbol >= 0 && expect_exact[out_symbol] == SPACING_EXACT && !spacing_reset
              && cycle - tile_start != 320)
            error($sformatf("tile %0d of slot %0d started %0d cycles after the previous one, expected 320",
                            tile_number, expect_slot[out_symbol], cycle - tile_start));
          if (!vec_out_start && out_symbol >= 0 && expect_exact[out_symbol] == SPACING_PACE && !spacing_reset
              && (cycle - tile_start < 319 || cycle - tile_start > 321))
            error($sformatf("tile %0d of slot %0d started %0d cycles after the previous one, expected 319 to 321",
                            tile_number, expect_slot[out_symbol], cycle - tile_start));
          if (!spacing_reset && tile_start >= 0 && (tile_spacing_least == 0 || cycle - tile_start < tile_spacing_least))
            tile_spacing_least = int'(cycle - tile_start);
          tile_start = cycle;
          spacing_reset = 0;
          if (out_symbol >= 0 && tile_number >= TILES)
            error($sformatf("slot %0d sends more than %0d tiles", expect_slot[out_symbol], TILES));
        end
        if (out_symbol >= 0 && !out_closed[out_symbol] && tile_number < TILES)
          check_vec_word(vec_out_data);
        tile_word++;
        if (tile_word == TILE_WORDS) begin
          in_tile = 0;
          if (out_symbol >= 0) begin
            out_tiles[out_symbol]++;
            out_last[out_symbol] = cycle;
          end
          if (int'(cycle - tile_first_cycle) + 1 > tile_cycles_max)
            tile_cycles_max = int'(cycle - tile_first_cycle) + 1;
        end
      end
    end

    if (loopback) begin
      int tail;
      tail = (loop_head + MAX_DELAY - loop_delay) % MAX_DELAY;
      loop_data[loop_head] = vec_out_valid ? vec_out_data : '0;
      loop_start[loop_head] = vec_out_valid & vec_out_start;
      loop_valid[loop_head] = vec_out_valid;
      loop_symbol[loop_head] = out_symbol;
      vec_in_data <= loop_data[tail];
      vec_in_start <= loop_start[tail];
      vec_in_valid <= loop_valid[tail];
      drive_symbol <= loop_symbol[tail];
      loop_head = (loop_head + 1) % MAX_DELAY;
    end
  end

  // ===========================================================================
  // vec_in schedule
  // ===========================================================================

  always @(negedge core_clk) begin
    if (schedule_mode) begin
      logic [127:0] data;
      logic         start;
      logic         valid;
      data = '0;
      start = 0;
      valid = 0;
      if (schedule_index < schedule_runs) begin
        if (schedule_word == 0 && cycle + 1 == schedule_base + longint'(vec_field(schedule_index, 0))) begin
          valid = 1;
          start = vec_field(schedule_index, 2) != 0;
        end else if (schedule_word > 0) begin
          valid = 1;
        end
        if (valid) begin
          data = vec_word(vec_field(schedule_index, 3), vec_field(schedule_index, 4),
                          vec_field(schedule_index, 5) + schedule_word);
          schedule_word++;
          if (schedule_word == vec_field(schedule_index, 1)) begin
            schedule_word = 0;
            schedule_index++;
          end
        end
      end
      vec_in_data <= data;
      vec_in_start <= start;
      vec_in_valid <= valid;
      drive_symbol <= -1;
    end
  end

  // ===========================================================================
  // vec_in scoreboard and transmit expectations
  // ===========================================================================
  // Every tile that reaches the transmit FIFOs is stored in order, with a flag on
  // tile 0 of a symbol, whose first sample carries the start of a frame.
  logic [127:0] tile_store [STORE_TILES * TILE_WORDS];
  bit           tile_flag [STORE_TILES];
  int           tile_symbol [STORE_TILES];
  int           store_tiles = 0;

  int     tx_tiles [MAX_SYMBOLS];
  bit     tx_cut [MAX_SYMBOLS];
  int     tx_out_symbol [MAX_SYMBOLS];
  longint tx_vec_start [MAX_SYMBOLS];
  longint tx_done_ps [MAX_SYMBOLS];
  bit     tx_crc_seen [MAX_SYMBOLS][LINKS];
  int     tx_symbols = 0;

  // per link, per frame since the link reset
  int          frame_samples [LINKS][MAX_FRAMES];
  bit          frame_crc_seen [LINKS][MAX_FRAMES];
  logic [31:0] frame_crc_word [LINKS][MAX_FRAMES];
  int          frames_begun [LINKS];
  int          idle_discards [LINKS];

  bit           run_active = 0;
  int           run_length = 0;
  longint       run_start_cycle = 0;
  bit           run_first = 0;
  int           run_symbol = -1;
  logic [127:0] run_words [TILE_WORDS];
  bit           discarding = 1;
  longint       slot_base = 0;
  int           symbol_tile = 0;
  int           vec_errors = 0;
  int           outcome_count = 0;
  int           outcomes [256];
  bit           index_run = 0;

  function automatic void append_tile(bit zero);
    if (store_tiles >= STORE_TILES) begin
      error("tile store full");
      return;
    end
    for (int word = 0; word < TILE_WORDS; word++)
      tile_store[store_tiles * TILE_WORDS + word] = zero ? '0 : run_words[word];
    tile_flag[store_tiles] = symbol_tile == 0;
    tile_symbol[store_tiles] = tx_symbols - 1;
    store_tiles++;
    tx_tiles[tx_symbols - 1]++;
  endfunction

  function automatic int vec_field(int run, int index);
    return int'(vec_plan[8 + run * 8 + index]);
  endfunction

  // The base is no later than SLOT_LEAD cycles after the tile's start.
  localparam int SLOT_LEAD = 1025;

  function automatic void end_run();
    longint slot;
    bit     early;
    bit     gapped;
    int     outcome;
    run_active = 0;
    if (discarding && !run_first) begin
      outcome = TILE_IGNORED;
    end else begin
      slot = discarding ? run_start_cycle : slot_base + (run_first ? 323 : 320);
      early = !discarding && run_start_cycle < slot - 4;
      gapped = run_length < TILE_WORDS;
      discarding = 0;
      slot_base = slot > run_start_cycle ? slot : run_start_cycle;
      if (slot_base > run_start_cycle + SLOT_LEAD)
        slot_base = run_start_cycle + SLOT_LEAD;
      if (run_first) begin
        if (tx_symbols >= MAX_SYMBOLS) begin
          error("too many transmit symbols");
          return;
        end
        tx_tiles[tx_symbols] = 0;
        tx_cut[tx_symbols] = 0;
        tx_out_symbol[tx_symbols] = run_symbol;
        tx_vec_start[tx_symbols] = run_start_cycle;
        tx_done_ps[tx_symbols] = 0;
        for (int n = 0; n < LINKS; n++)
          tx_crc_seen[tx_symbols][n] = 0;
        tx_symbols++;
        symbol_tile = 0;
      end else begin
        symbol_tile++;
      end
      // The schedule's model marks the discarded tiles that find the zero-tile queue full.
      if (symbol_tile >= TILES) begin
        outcome = TILE_NOT_SENT;
        vec_errors++;
      end else if ((early || gapped) && schedule_mode && outcome_count < schedule_runs
                   && vec_field(outcome_count, 6) == TILE_QUEUE) begin
        outcome = TILE_QUEUE;
        vec_errors++;
      end else if (early || gapped) begin
        outcome = TILE_ZERO;
        vec_errors++;
        append_tile(1);
      end else begin
        outcome = TILE_ACCEPTED;
        append_tile(0);
      end
    end
    if (outcome_count < 256)
      outcomes[outcome_count] = outcome;
    outcome_count++;
  endfunction

  // The inputs change by nonblocking assignment at this falling edge, so the values
  // seen here are the ones the design took at the rising edge just passed.
  always @(negedge core_clk) begin
    if (!core_rst_n || index_run) begin
      run_active = 0;
    end else begin
      if (run_active && (!vec_in_valid || vec_in_start))
        end_run();
      if (vec_in_valid) begin
        if (!run_active) begin
          run_active = 1;
          run_length = 0;
          run_start_cycle = cycle;
          run_first = vec_in_start;
          run_symbol = drive_symbol;
        end
        run_words[run_length] = vec_in_data;
        run_length++;
        if (run_length == TILE_WORDS)
          end_run();
      end
    end
  end

  // A reset of either domain clears the transmit FIFOs and ends the running frames
  // without CRC. A link reset stops them at once. After a core reset the clear
  // reaches the framers at the second link edge after the pin, so they may send
  // words at the first two edges, each the right sample, and nothing from the
  // third on.
  localparam int CLEAR_CYCLES = 2;

  int     clear_position [LINKS];
  longint tx_clear_edge [LINKS];
  longint tx_sample_edge = -1000;

  // Link rising edges up to now, an edge at this very time included.
  function automatic longint link_edges_by(longint time_ps);
    longint edge_number;
    edge_number = time_ps < link_phase_ps ? 0 : ((time_ps - link_phase_ps) * 1000) / link_period_fs + 1;
    while (link_time_ps(edge_number + 1) <= time_ps)
      edge_number++;
    while (edge_number > 0 && link_time_ps(edge_number) > time_ps)
      edge_number--;
    return edge_number;
  endfunction

  // $realtime is read into a real first: inside a cast to longint this
  // simulator takes it rounded to whole nanoseconds.
  function automatic longint time_now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void transmit_cleared(bit link_side);
    run_active = 0;
    discarding = 1;
    if (tx_symbols > 0)
      tx_cut[tx_symbols - 1] = 1;
    for (int n = 0; n < LINKS; n++) begin
      clear_position[n] = store_tiles;
      tx_clear_edge[n] = link_side ? -1 : link_edges_by(time_now_ps()) + CLEAR_CYCLES;
    end
  endfunction

  // The resets are placed while transmit tiles drain, and this confirms it.
  function automatic void expect_transmit_busy(string reset_name);
    if (link_edge - tx_sample_edge > 8)
      error($sformatf("%s fell %0d link cycles after the last link_tx sample, not while tiles drain", reset_name,
                      link_edge - tx_sample_edge));
  endfunction

  always @(negedge core_rst_n)
    if (checks_on)
      transmit_cleared(0);

  always @(negedge link_rst_n)
    if (checks_on)
      transmit_cleared(1);

  // ===========================================================================
  // link_tx checkers
  // ===========================================================================
  // Each checker follows the framer table. An idle framer discards unflagged
  // tiles and begins a frame at the next flagged one. A frame takes the tiles
  // that follow in order, ends with its CRC word after 16,384 samples, and ends
  // without it only where the next tile is flagged.
  bit table_crc = 0;

  for (genvar n = 0; n < LINKS; n++) begin : g_link_sink
    bit          active = 0;
    int          frame_tile = 0;
    int          position = 0;
    int          symbol = 0;
    int          words = 0;
    logic [31:0] crc = '1;
    int          frame_index = 0;

    initial begin
      clear_position[n] = 0;
      tx_clear_edge[n] = -1;
      frames_begun[n] = 0;
      idle_discards[n] = 0;
    end

    always @(negedge link_clk) begin
      bit after_clear;
      after_clear = 0;
      if (tx_clear_edge[n] >= 0 && link_edge > tx_clear_edge[n]) begin
        after_clear = link_edge == tx_clear_edge[n] + 1;
        active = 0;
        position = clear_position[n];
        tx_clear_edge[n] = -1;
      end

      if (!checks_on) begin
      end else if (!link_rst_n) begin
        if (link_reset_held && (tx_valid[n] || tx_start[n] || tx_data[n] != '0))
          error($sformatf("link_tx%0d is not zero during the link reset", n));
        active = 0;
        position = clear_position[n];
        frame_index = 0;
      end else if (after_clear && tx_valid[n]) begin
        error($sformatf("link_tx%0d sends 0x%08h (start %0d) at link edge %0d after core_rst_n fell, after the FIFO clear",
                        n, tx_data[n], tx_start[n], CLEAR_CYCLES + 1));
      end else if (!tx_valid[n]) begin
        if (tx_start[n] || tx_data[n] != '0)
          error($sformatf("link_tx%0d data or start is not zero while valid is low", n));
      end else if (tx_start[n]) begin
        int next;
        next = active ? frame_tile + words / TILE_WORDS : position;
        if (active && (words % TILE_WORDS != 0 || words == SAMPLES || next >= store_tiles || !tile_flag[next]))
          error($sformatf("link_tx%0d frame %0d ended after %0d samples, without its CRC word and not at a symbol start",
                          n, frame_index - 1, words));
        if (tx_data[n] != {8'hA5, 8'(n), 16'(frame_index)})
          error($sformatf("link_tx%0d header 0x%08h, expected 0x%08h", n, tx_data[n], {8'hA5, 8'(n), 16'(frame_index)}));
        while (next < store_tiles && !tile_flag[next]) begin
          next++;
          idle_discards[n]++;
        end
        if (next >= store_tiles) begin
          error($sformatf("link_tx%0d begins a frame for which no vec_in symbol start was accepted", n));
          active = 0;
        end else begin
          frame_tile = next;
          symbol = tile_symbol[next];
          active = 1;
          words = 0;
          crc = '1;
          if (frame_index < MAX_FRAMES) begin
            frame_samples[n][frame_index] = 0;
            frame_crc_seen[n][frame_index] = 0;
          end
          frames_begun[n] = frame_index + 1;
        end
        frame_index++;
      end else if (!active) begin
        error($sformatf("link_tx%0d sends 0x%08h outside a frame", n, tx_data[n]));
      end else if (words < SAMPLES) begin
        logic [31:0] expected;
        int tile;
        int rest;
        tile = frame_tile + words / TILE_WORDS;
        rest = words % TILE_WORDS;
        if (tile >= store_tiles) begin
          error($sformatf("link_tx%0d transmit symbol %0d sample %0d comes from no tile taken at vec_in", n, symbol, words));
        end else begin
          if (rest == 0 && words > 0 && tile_flag[tile])
            error($sformatf("link_tx%0d frame %0d carries sample %0d from a tile that begins a symbol", n, frame_index - 1,
                            words));
          expected = tile_store[tile * TILE_WORDS + 4 * (rest % 64) + n][32 * (rest / 64) +: 32];
          if (tx_data[n] != expected)
            error($sformatf("link_tx%0d transmit symbol %0d sample %0d: got 0x%08h, expected 0x%08h", n, symbol, words,
                            tx_data[n], expected));
        end
        crc = crc_step(crc, tx_data[n]);
        words++;
        if (frame_index - 1 < MAX_FRAMES)
          frame_samples[n][frame_index - 1] = words;
        tx_sample_edge = link_edge;
      end else begin
        int out_index;
        if (tx_data[n] != ~crc)
          error($sformatf("link_tx%0d transmit symbol %0d CRC word 0x%08h, expected 0x%08h", n, symbol, tx_data[n], ~crc));
        out_index = tx_out_symbol[symbol];
        if (table_crc && out_index >= 0 && out_tiles[out_index] == TILES && expect_source[out_index][n] >= 0
            && out_zero[out_index][n] > SAMPLES && tx_data[n] != data_crc(expect_source[out_index][n], n))
          error($sformatf("link_tx%0d transmit symbol %0d CRC word 0x%08h differs from the model's 0x%08h", n, symbol,
                          tx_data[n], data_crc(expect_source[out_index][n], n)));
        if (frame_index - 1 < MAX_FRAMES) begin
          frame_crc_seen[n][frame_index - 1] = 1;
          frame_crc_word[n][frame_index - 1] = tx_data[n];
        end
        tx_crc_seen[symbol][n] = 1;
        if (longint'($realtime * 1000.0) > tx_done_ps[symbol])
          tx_done_ps[symbol] = longint'($realtime * 1000.0);
        active = 0;
        position = frame_tile + TILES;
      end
    end
  end

  // ===========================================================================
  // Transmit symbol index
  // ===========================================================================
  // Headers are counted on every link from the link reset, whatever the other
  // checks do, so that a run of frames cut by core resets can be followed.
  int headers_sent [LINKS];
  bit index_checks = 0;

  for (genvar n = 0; n < LINKS; n++) begin : g_header_count
    initial
      headers_sent[n] = 0;

    always @(negedge link_clk) begin
      if (!link_rst_n) begin
        headers_sent[n] = 0;
      end else if (tx_valid[n] && tx_start[n]) begin
        if (index_checks && tx_data[n] != {8'hA5, 8'(n), 16'(headers_sent[n])})
          error($sformatf("link_tx%0d header 0x%08h after %0d frames, expected 0x%08h", n, tx_data[n], headers_sent[n],
                          {8'hA5, 8'(n), 16'(headers_sent[n])}));
        headers_sent[n]++;
      end else if (index_checks && tx_valid[n] && tx_data[n] != '0) begin
        error($sformatf("link_tx%0d sends 0x%08h in a frame of zero beats", n, tx_data[n]));
      end
    end
  end

  // ===========================================================================
  // Reset outputs
  // ===========================================================================
  always @(negedge core_clk)
    if (checks_on && !axi_rst_n && axi_reset_held && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_bresp != 0
                                    || s_axi_arready || s_axi_rvalid || s_axi_rdata != 0 || s_axi_rresp != 0))
      error("AXI outputs are not zero during the axi reset");

  // Registered outputs change only at a rising edge of their clock, or when their reset asserts.
  for (genvar n = 0; n < LINKS; n++) begin : g_link_edge
    always @(tx_data[n], tx_start[n], tx_valid[n])
      if (checks_on && link_rst_n && !link_clk)
        error($sformatf("link_tx%0d changed while link_clk was low", n));
  end

  always @(vec_out_data, vec_out_start, vec_out_valid)
    if (checks_on && core_rst_n && !core_clk)
      error("vec_out changed while core_clk was low");

  always @(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp)
    if (checks_on && axi_rst_n && !axi_clk)
      error("an AXI output changed while axi_clk was low");

  // ===========================================================================
  // AXI master
  // ===========================================================================
  // Inputs change at the core falling edge after each axi_clk rise, and outputs are
  // read there, so every handshake is counted at the axi edge that took it.
  task automatic axi_sync();
    do
      @(negedge core_clk);
    while (!axi_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int b_delay, output logic [1:0] response, output longint taken);
    bit aw_done;
    bit w_done;
    bit aw_ready;
    bit w_ready;
    int waited;
    int guard;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    guard = 0;
    taken = -1;
    response = 2'bxx;
    axi_sync();
    while (!(aw_done && w_done)) begin
      s_axi_awvalid = !aw_done && (order != 2 || w_done);
      s_axi_awaddr = s_axi_awvalid ? address : '0;
      s_axi_wvalid = !w_done && (order != 1 || aw_done);
      s_axi_wdata = s_axi_wvalid ? data : '0;
      s_axi_wstrb = s_axi_wvalid ? strobe : '0;
      aw_ready = s_axi_awready;
      w_ready = s_axi_wready;
      axi_sync();
      if (s_axi_awvalid && aw_ready)
        aw_done = 1;
      if (s_axi_wvalid && w_ready)
        w_done = 1;
      if (aw_done && w_done)
        taken = cycle;
      if (++guard > 200) begin
        error($sformatf("AXI write to 0x%03h was not accepted", address));
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    guard = 0;
    forever begin
      if (s_axi_bvalid && waited >= b_delay) begin
        s_axi_bready = 1;
        response = s_axi_bresp;
        axi_sync();
        s_axi_bready = 0;
        break;
      end
      if (s_axi_bvalid)
        waited++;
      axi_sync();
      if (++guard > 200) begin
        error($sformatf("AXI write to 0x%03h got no response", address));
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, input int r_delay, output logic [31:0] data,
                          output logic [1:0] response, output longint taken);
    bit ready;
    int waited;
    int guard;
    waited = 0;
    guard = 0;
    taken = -1;
    data = 'x;
    response = 2'bxx;
    axi_sync();
    forever begin
      s_axi_arvalid = 1;
      s_axi_araddr = address;
      ready = s_axi_arready;
      axi_sync();
      if (ready) begin
        taken = cycle;
        break;
      end
      if (++guard > 200) begin
        error($sformatf("AXI read of 0x%03h was not accepted", address));
        break;
      end
    end
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    guard = 0;
    forever begin
      if (s_axi_rvalid && waited >= r_delay) begin
        s_axi_rready = 1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_sync();
        s_axi_rready = 0;
        break;
      end
      if (s_axi_rvalid)
        waited++;
      axi_sync();
      if (++guard > 200) begin
        error($sformatf("AXI read of 0x%03h got no data", address));
        break;
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axi_read(address, 0, data, response, taken);
    if (response != RESP_OKAY)
      error($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint taken;
    axi_write(address, data, 4'hF, 0, 0, response, taken);
    if (response != RESP_OKAY)
      error($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ===========================================================================
  // Latency figures
  // ===========================================================================
  int latency_least = 255;
  int latency_most = -1;

  task automatic collect_latency();
    logic [31:0] value;
    read_register(REG_LATENCY, value);
    if (value[7:0] != 8'hFF || value[15:8] != 8'h00) begin
      if (value[7:0] != LATENCY_CYCLES || value[15:8] != LATENCY_CYCLES)
        error($sformatf("gather latency ran from %0d to %0d cycles, expected %0d", value[7:0], value[15:8], LATENCY_CYCLES));
      latency_least = int'(value[7:0]) < latency_least ? int'(value[7:0]) : latency_least;
      latency_most = int'(value[15:8]) > latency_most ? int'(value[15:8]) : latency_most;
    end
    if (value[23:16] != 8'hFF || value[31:24] != 8'h00) begin
      if (value[23:16] != LATENCY_CYCLES || value[31:24] != LATENCY_CYCLES)
        error($sformatf("scatter latency ran from %0d to %0d cycles, expected %0d", value[23:16], value[31:24], LATENCY_CYCLES));
      latency_least = int'(value[23:16]) < latency_least ? int'(value[23:16]) : latency_least;
      latency_most = int'(value[31:24]) > latency_most ? int'(value[31:24]) : latency_most;
    end
  endtask

  function automatic void print_latency();
    if (latency_most < 0) begin
      error("no tile passed in this run");
      return;
    end
    $display("FIGURE latency_min_cycles %0d", latency_least);
    $display("FIGURE latency_max_cycles %0d", latency_most);
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // All resets low, then the axi domain first, so that SYM_OFFSET and LINK_ENABLE
  // are set before the core timer starts.
  task automatic start_up(int offset, int enables);
    core_rst_n = 0;
    link_rst_n = 0;
    axi_rst_n = 0;
    repeat (4) @(negedge core_clk);
    checks_on = 1;
    repeat (8) @(negedge core_clk);
    axi_rst_n = 1;
    expect_register(REG_LINK_ENABLE, 32'h0, "LINK_ENABLE after reset");
    expect_register(REG_SYM_OFFSET, 32'h0, "SYM_OFFSET after reset");
    write_register(REG_SYM_OFFSET, 32'(offset));
    write_register(REG_LINK_ENABLE, 32'(enables));
    @(negedge core_clk);
    core_rst_n = 1;
    link_rst_n = 1;
    timer_zero_cycle = cycle + 2;
    strobe0_cycle = timer_zero_cycle + offset;
  endtask

  task automatic read_counters(output int counts [LINKS][6], output int deadline, output int vec_in_errors);
    logic [31:0] value;
    for (int n = 0; n < LINKS; n++)
      for (int index = 0; index < 6; index++) begin
        read_register(link_register(n, index), value);
        counts[n][index] = int'(value);
      end
    read_register(REG_DEADLINE, value);
    deadline = int'(value);
    read_register(REG_VEC_ERRORS, value);
    vec_in_errors = int'(value);
  endtask

  // A read before the clear shows that no earlier write cleared the counter.
  task automatic clear_counter(input logic [11:0] address, input int expected, input string name);
    expect_register(address, 32'(expected), {name, " before its clear"});
    write_register(address, {16'hFFFF, 4'h0, address});
    expect_register(address, 32'h0, {name, " after a write"});
  endtask

  // Writes to the registers below 0x014 clear nothing.
  task automatic write_low_registers();
    logic [31:0] enables;
    logic [31:0] offset;
    read_register(REG_LINK_ENABLE, enables);
    read_register(REG_SYM_OFFSET, offset);
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_LINK_ENABLE, enables);
    write_register(REG_SYM_OFFSET, offset);
    write_register(REG_LINK_STATE, 32'hFFFF_FFFF);
    write_register(REG_SYMBOL_TIMER, 32'hFFFF_FFFF);
  endtask

  function automatic string counter_name(int index);
    case (index)
      0: return "LATE";
      1: return "EARLY";
      2: return "STALL";
      3: return "OVERFLOW";
      4: return "HEADER_ERRORS";
      default: return "CRC_ERRORS";
    endcase
  endfunction

  // ===========================================================================
  // Plan runs
  // ===========================================================================
  int plan_slots = 0;
  int plan_flags = 0;

  function automatic longint slot_strobe(int slot);
    return strobe0_cycle + longint'(slot_word(slot, 0));
  endfunction

  function automatic void schedule_slot(int slot);
    int margin;
    margin = slot_word(slot, 14);
    for (int n = 0; n < LINKS; n++) begin
      frame_t frame;
      int action;
      int parameter_value;
      int target;
      longint edge_number;
      action = link_word(slot, n, 0);
      parameter_value = link_word(slot, n, 1);
      if (action == ACT_NONE)
        continue;
      frame.data_id = link_word(slot, n, 2);
      frame.header = {8'hA5, 8'(n), 16'(link_word(slot, n, 3))};
      frame.send_header = 1;
      frame.samples = SAMPLES;
      frame.send_crc = 1;
      frame.crc = data_crc(frame.data_id, n);
      frame.send_extra = 0;
      frame.extra = '0;
      frame.gap = slot_word(slot, 5);
      frame.skip = link_word(slot, n, 7) != 0 ? 0 : int'(plan[6]);
      frame.burst = 0;
      frame.repeat_header = action == ACT_RESTART;
      frame.crc_edge = 0;
      if (action == ACT_HOLDCRC)
        frame.crc_edge = link_edge_before(slot_strobe(slot + 1) + longint'(parameter_value)) + 1;
      target = timer_mod(longint'(offset_at[slot]) - margin);
      case (action)
        ACT_LATE:      target = timer_mod(longint'(offset_at[slot]) + 1);
        ACT_EARLY:     target = timer_mod(longint'(offset_at[slot]) - EARLY_LEAD);
        ACT_BADSYNC:   frame.header[31:24] = 8'h5A;
        ACT_BADLINK:   frame.header[23:16] = 8'((n + 1) % LINKS);
        ACT_CRCBAD:    frame.crc = frame.crc ^ 32'h1;
        ACT_PREMATURE: begin
          frame.samples = parameter_value;
          frame.send_crc = 0;
          frame.send_extra = 1;
          frame.extra = {8'hA5, 8'(n), 16'(link_word(slot, n, 3) + 1)};
        end
        ACT_STOP: begin
          frame.samples = parameter_value;
          frame.send_crc = 0;
        end
        ACT_CONTINUE:  frame.send_header = 0;
        default: ;
      endcase
      // Before any HEADER_TIME the four headers are spread over four link edges, one per phase.
      if (slot == 0)
        edge_number = header_edge(target, slot_strobe(slot), offset_at[slot], 0) - n;
      else if (action == ACT_RESTART) begin
        edge_number = restart_edge(slot_strobe(slot), offset_at[slot], parameter_value);
        $display("NOTE link %0d restarts its frame, the twelfth word due %0d cycles before the strobe", n,
                 signed_cycles(longint'(offset_at[slot]) - longint'(predicted_header_time(edge_number + 11))));
      end
      else
        edge_number = header_edge(target, slot_strobe(slot), offset_at[slot], action == ACT_LATE);
      if (action == ACT_SKEW)
        edge_number = edge_number - parameter_value;
      frame.start_edge = edge_number;
      slot_header_edge[n][slot] = edge_number;
      add_frame(n, frame);
    end
  endfunction

  task automatic calibrate_slot(int slot);
    logic [31:0] value;
    for (int n = 0; n < LINKS; n++) begin
      int action;
      action = link_word(slot, n, 0);
      read_register(link_register(n, REG_HEADER_TIME), value);
      if (action == ACT_LATE && value[31])
        $display("NOTE link %0d late header reached the FIFO head %0d cycles after the strobe", n,
                 signed_cycles(longint'(value[14:0]) - longint'(offset_at[slot])));
      if (!(action inside {ACT_ON, ACT_CRCBAD, ACT_PREMATURE, ACT_STOP, ACT_SKEW, ACT_HOLDCRC}))
        continue;
      if (!value[31]) begin
        error($sformatf("HEADER_TIME of link %0d shows no header after slot %0d", n, slot));
        continue;
      end
      if (slot == 0)
        $display("NOTE link %0d first header reached the FIFO head %0d cycles before the strobe", n,
                 signed_cycles(longint'(offset_at[slot]) - longint'(value[14:0])));
      calibrate(n, slot_header_edge[n][slot], int'(value[14:0]));
    end
  endtask

  task automatic estimate_timer();
    logic [31:0] value;
    logic [1:0] response;
    longint taken;
    axi_read(REG_SYMBOL_TIMER, 0, value, response, taken);
    if (value >= SYMBOL_CYCLES)
      error($sformatf("SYMBOL_TIMER reads %0d", value));
    timer_zero_cycle = taken - longint'(value[14:0]);
    while (timer_zero_cycle + offset_at[0] + SYMBOL_CYCLES / 2 < strobe0_cycle)
      timer_zero_cycle += SYMBOL_CYCLES;
    while (timer_zero_cycle + offset_at[0] - SYMBOL_CYCLES / 2 > strobe0_cycle)
      timer_zero_cycle -= SYMBOL_CYCLES;
    strobe0_cycle = timer_zero_cycle + offset_at[0];
  endtask

  task automatic first_access_after_core_reset(int enables);
    logic [31:0] header_time;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_taken;
    longint      write_taken;
    fork
      axi_read(link_register(0, REG_HEADER_TIME), 0, header_time, read_response, read_taken);
      axi_write(REG_LINK_ENABLE, 32'(enables), 4'hF, 0, 0, write_response, write_taken);
    join
    if (read_response != RESP_OKAY || header_time != 0)
      error($sformatf("HEADER_TIME of link 0 reads 0x%08h (response %0d) right after the core reset", header_time,
                      read_response));
    if (write_response != RESP_OKAY)
      error("the write right after the core reset was not answered OKAY");
    expect_register(REG_LATENCY, 32'h00FF_00FF, "LATENCY after the core reset");
    expect_register(REG_LINK_ENABLE, 32'(enables), "LINK_ENABLE after the core reset");
  endtask

  // The counters keep their values across an axi reset, where the run gives no event.
  int axi_counts_before [LINKS][6];
  int axi_deadline_before;
  int axi_vec_before;

  task automatic compare_axi_counters();
    int after [LINKS][6];
    int deadline_after;
    int vec_after;
    read_counters(after, deadline_after, vec_after);
    for (int n = 0; n < LINKS; n++)
      for (int index = 0; index < 6; index++)
        if (after[n][index] != axi_counts_before[n][index])
          error($sformatf("%s of link %0d changed across the axi reset", counter_name(index), n));
    if (deadline_after != axi_deadline_before)
      error($sformatf("DEADLINE_MISSES changed across the axi reset, from %0d to %0d", axi_deadline_before, deadline_after));
  endtask

  function automatic int offset_after(int slot);
    return offset_at[slot + 1 < plan_slots ? slot + 1 : slot];
  endfunction

  task automatic pulse_reset(int domain, int length, int slot);
    int offset_now;
    int enables;
    logic [31:0] value;
    logic [1:0] response;
    longint taken;
    int reset_timer;
    offset_now = offset_after(slot);
    enables = slot + 1 < plan_slots ? slot_word(slot + 1, 1) : slot_word(slot, 1);
    case (domain)
      1: begin
        collect_latency();
        @(negedge core_clk);
        expect_transmit_busy("core_rst_n");
        // placed against the link clock edge
        if (reset_phase_ps > 0) begin
          longint fall_ps;
          #(real'(reset_phase_ps % (link_period_fs / 1000)) / 1000.0);
          fall_ps = time_now_ps();
          $display("NOTE core_rst_n falls %0d ps before a link rising edge", link_time_ps(link_edges_by(fall_ps) + 1) - fall_ps);
        end
        core_rst_n = 0;
        $display("NOTE core_rst_n low at core cycle %0d for %0d cycles", cycle, length);
        repeat (length) @(negedge core_clk);
        core_rst_n = 1;
        timer_zero_cycle = cycle + 2;
        first_access_after_core_reset(enables);
      end
      2, 4: begin
        // placed against the core clock edge, to move the clear synchronizer's phase
        if (domain == 4) begin
          longint delay_ps;
          delay_ps = (longint'(slot_word(slot, 15)) + reset_phase_ps) % (2 * core_half_ps);
          @(posedge core_clk);
          #(real'(delay_ps) / 1000.0);
          $display("NOTE link_rst_n falls %0d ps after the core clock edge", delay_ps);
        end else begin
          @(negedge link_clk);
        end
        if (slot_word(slot, 10) >= 0)
          expect_transmit_busy("link_rst_n");
        link_rst_n = 0;
        reset_timer = timer_mod(cycle - timer_zero_cycle);
        $display("NOTE link_rst_n low at core cycle %0d for %0d link cycles", cycle, length * 4 / 5);
        repeat (length * 4 / 5) @(negedge link_clk);
        link_rst_n = 1;

        // Every running link offers a word in each of the first link cycles after the release, so the
        // first word that the design accepts comes straight after its synchronized reset ends.
        for (int edge_index = 1; edge_index <= 4; edge_index++) begin
          @(posedge link_clk);
          for (int n = 0; n < LINKS; n++)
            if (source_busy[n] && !rx_valid[n])
              error($sformatf("link %0d offered no word in link cycle %0d after the link reset", n, edge_index));
        end
        fork
          axi_read(REG_SYM_OFFSET, 0, value, response, taken);
        join
        if (value != offset_now)
          error($sformatf("SYM_OFFSET reads %0d after the link reset, expected %0d", value, offset_now));

        // a reset placed before the strobe must find every header waiting
        if (slot_word(slot, 10) < 0)
          for (int n = 0; n < LINKS; n++) begin
            read_register(link_register(n, REG_HEADER_TIME), value);
            if (!value[31] || signed_cycles(longint'(reset_timer) - longint'(value[14:0])) < 1
                || signed_cycles(longint'(reset_timer) - longint'(value[14:0])) > 16)
              error($sformatf("HEADER_TIME of link %0d reads 0x%08h, not a header waiting at the link reset at timer %0d",
                              n, value, reset_timer));
          end
      end
      3, 5: begin
        read_counters(axi_counts_before, axi_deadline_before, axi_vec_before);
        if (domain == 5) begin
          // inside the core cycle whose timer value equals SYM_OFFSET
          if (cycle > slot_strobe(slot))
            error($sformatf("the counter reads before the axi reset ended %0d cycles after the strobe",
                            cycle - slot_strobe(slot)));
          wait_cycle(slot_strobe(slot) + 1);
        end else begin
          axi_sync();
        end
        axi_rst_n = 0;
        $display("NOTE axi_rst_n low at core cycle %0d for %0d axi cycles", cycle, length / 2);
        if (domain == 5)
          $display("NOTE axi_rst_n falls inside the core cycle at timer %0d",
                   timer_mod(cycle - 1 - timer_zero_cycle));
        repeat (length / 2) axi_sync();
        axi_rst_n = 1;
        begin
          logic [31:0] offset_value;
          logic [1:0]  offset_response;
          longint      offset_taken;
          longint      released;
          released = cycle;
          fork
            axi_write(REG_LINK_ENABLE, 32'(enables), 4'hF, 0, 0, response, taken);
            axi_read(REG_SYM_OFFSET, 0, offset_value, offset_response, offset_taken);
          join
          // two synchronizer stages, then the first axi cycle: the third axi edge after the pin
          if (taken < 0 || taken > released + 6 || offset_taken < 0 || offset_taken > released + 6)
            error($sformatf("requests held from the axi reset release were accepted %0d and %0d core cycles later, expected 6",
                            taken - released, offset_taken - released));
          if (response != RESP_OKAY)
            error("first write after the axi reset was not answered OKAY");
          if (offset_response != RESP_OKAY || offset_value != 0)
            error($sformatf("SYM_OFFSET reads %0d right after the axi reset, expected 0", offset_value));
        end
        expect_register(REG_LINK_ENABLE, 32'(enables), "LINK_ENABLE written right after the axi reset");
        // after a reset in the strobe cycle SYM_OFFSET stays 0 until its own event
        if (domain == 3) begin
          write_register(REG_SYM_OFFSET, 32'(offset_now));
          compare_axi_counters();
        end
      end
      default: ;
    endcase
  endtask

  task automatic rebase_offset(int slot);
    logic [31:0] value;
    int latest;
    int shift;
    bit first;
    first = 1;
    latest = 0;
    shift = 0;
    for (int n = 0; n < LINKS; n++) begin
      read_register(link_register(n, REG_HEADER_TIME), value);
      if (!value[31]) begin
        error($sformatf("HEADER_TIME of link %0d shows no header after the core reset", n));
        continue;
      end
      if (first || signed_cycles(longint'(value[14:0]) - longint'(latest)) > 0)
        latest = int'(value[14:0]);
      if (first)
        shift = signed_cycles(longint'(value[14:0]) - longint'(predicted_header_time(slot_header_edge[n][slot + 1])));
      first = 0;
    end
    for (int phase = 0; phase < 4; phase++)
      phase_time[phase] = timer_mod(longint'(phase_time[phase]) + shift);
    for (int later = slot + 2; later < MAX_SLOTS; later++)
      offset_at[later] = timer_mod(longint'(latest) + MARGIN);
    write_register(REG_SYM_OFFSET, 32'(offset_at[slot + 2 < MAX_SLOTS ? slot + 2 : MAX_SLOTS - 1]));
  endtask

  localparam int EVENT_CALIBRATE = 0;
  localparam int EVENT_SCHEDULE  = 1;
  localparam int EVENT_ENABLE    = 2;
  localparam int EVENT_OFFSET    = 3;
  localparam int EVENT_RESET     = 4;
  localparam int EVENT_REBASE    = 5;
  localparam int EVENT_RESTORE   = 6;

  localparam int RESET_AXI_STROBE = 5;
  localparam int SLOT_RESTORE     = 16 + LINKS * LINK_WORDS;
  localparam int AXI_STROBE_LEAD  = 600;

  longint event_time [64];
  int     event_kind [64];
  int     event_slot [64];
  int     event_count = 0;

  function automatic void add_event(longint time_cycle, int kind, int slot);
    int index;
    index = event_count;
    while (index > 0 && event_time[index - 1] > time_cycle) begin
      event_time[index] = event_time[index - 1];
      event_kind[index] = event_kind[index - 1];
      event_slot[index] = event_slot[index - 1];
      index--;
    end
    event_time[index] = time_cycle;
    event_kind[index] = kind;
    event_slot[index] = slot;
    event_count++;
  endfunction

  task automatic run_plan(string name);
    int offset;
    int counts [LINKS][6];
    int deadline;
    int vec_in_errors;
    logic [31:0] value;
    longint end_cycle;
    int stall_witness_most;

    if (plan[0] !== PLAN_TAG) begin
      error($sformatf("tests/cases/plan_%s.hex is missing or is not a plan", name));
      finish_run();
    end
    if (plan[10] != RX_FIFO_DEPTH)
      error($sformatf("tests/cases/plan_%s.hex was made for a receive FIFO of %0d words", name, plan[10]));
    plan_slots = int'(plan[1]);
    plan_flags = int'(plan[3]);
    loop_delay = int'(plan[4]);
    offset = int'(plan[5]);
    for (int slot = 0; slot < MAX_SLOTS; slot++)
      offset_at[slot] = offset;
    for (int slot = 0; slot < plan_slots; slot++)
      if (slot_word(slot, 3) != 0)
        for (int later = slot + 1; later < MAX_SLOTS; later++)
          offset_at[later] = timer_mod(longint'(offset_at[later]) + slot_word(slot, 3));

    start_up(offset, slot_word(0, 1));
    loopback = (plan_flags & FLAG_LOOPBACK) != 0;
    table_crc = (plan_flags & FLAG_TABLE_CRC) != 0;
    schedule_slot(0);
    if (slot_word(0, 6) != 0)
      push_expectation(0, slot_strobe(0), slot_word(0, 9) == 2 || slot_word(0, 9) == 4);

    for (int slot = 0; slot < plan_slots; slot++) begin
      add_event(slot_strobe(slot) + 150, EVENT_CALIBRATE, slot);
      if (slot + 1 < plan_slots) begin
        add_event(slot_strobe(slot) + 400, EVENT_SCHEDULE, slot + 1);
        if (slot_word(slot + 1, 2) != 0)
          add_event(slot_strobe(slot) + slot_word(slot + 1, 2), EVENT_ENABLE, slot + 1);
      end
      if (slot_word(slot, 3) != 0)
        add_event(slot_strobe(slot) + slot_word(slot, 4), EVENT_OFFSET, slot);
      if (slot_word(slot, 9) != 0)
        add_event(slot_strobe(slot) + slot_word(slot, 10) - (slot_word(slot, 9) == RESET_AXI_STROBE ? AXI_STROBE_LEAD : 0),
                  EVENT_RESET, slot);
      if (slot_word(slot, 9) == RESET_AXI_STROBE)
        add_event(slot_strobe(slot) + slot_word(slot, SLOT_RESTORE), EVENT_RESTORE, slot);
      if (slot_word(slot, 12) != 0)
        add_event(slot_strobe(slot + 1) + 300, EVENT_REBASE, slot);
    end

    for (int index = 0; index < event_count; index++) begin
      int slot;
      slot = event_slot[index];
      wait_cycle(event_time[index]);
      case (event_kind[index])
        EVENT_CALIBRATE: begin
          if (slot == 0)
            estimate_timer();
          if (!(slot > 0 && slot_word(slot - 1, 9) == 1))
            calibrate_slot(slot);
        end
        EVENT_SCHEDULE: begin
          schedule_slot(slot);
          if (slot_word(slot, 6) != 0)
            push_expectation(slot, slot_strobe(slot), slot_word(slot, 9) == 2 || slot_word(slot, 9) == 4);
        end
        EVENT_ENABLE:
          write_register(REG_LINK_ENABLE, 32'(slot_word(slot, 1)));
        EVENT_OFFSET:
          write_register(REG_SYM_OFFSET, 32'(offset_at[slot + 1]));
        EVENT_RESET:
          pulse_reset(slot_word(slot, 9), slot_word(slot, 11), slot);
        EVENT_REBASE:
          rebase_offset(slot);
        EVENT_RESTORE: begin
          write_register(REG_SYM_OFFSET, 32'(offset_after(slot)));
          compare_axi_counters();
        end
        default: ;
      endcase
    end

    end_cycle = slot_strobe(plan_slots - 1) + longint'(int'(plan[7]));
    wait_cycle(end_cycle);

    // results
    checks_on = 0;
    if (out_symbol >= 0 && !out_closed[out_symbol])
      close_symbol("end of run");
    if (expect_next != expect_count)
      error($sformatf("the symbol of slot %0d never appeared at vec_out", expect_slot[expect_next]));

    read_counters(counts, deadline, vec_in_errors);
    for (int n = 0; n < LINKS; n++)
      for (int index = 0; index < 6; index++)
        if (counts[n][index] != int'(plan[COUNTER_BASE + 6 * n + index]))
          error($sformatf("%s of link %0d reads %0d, the model gives %0d", counter_name(index), n, counts[n][index],
                          plan[COUNTER_BASE + 6 * n + index]));
    if (deadline != int'(plan[COUNTER_BASE + 24]))
      error($sformatf("DEADLINE_MISSES reads %0d, the model gives %0d", deadline, plan[COUNTER_BASE + 24]));
    if (vec_in_errors != vec_errors)
      error($sformatf("VEC_IN_ERRORS reads %0d, the vec_in rules give %0d", vec_in_errors, vec_errors));
    if (loopback && vec_errors != 0)
      error($sformatf("%0d looped-back vec_in tiles broke the vec_in rules", vec_errors));

    // An early discard proves its link's level, a stall proves the level of one of the
    // other released links, and only a lost word may show a full FIFO.
    stall_witness_most = 0;
    for (int n = 0; n < LINKS; n++) begin
      int least;
      int most;
      least = int'(plan[COUNTER_BASE + 26 + n]);
      most = plan[COUNTER_BASE + 6 * n + 3] == 0 ? RX_FIFO_DEPTH - 1 : RX_FIFO_DEPTH;
      read_register(link_register(n, REG_HIGH_WATER), value);
      if (int'(value) < least || int'(value) > most)
        error($sformatf("HIGH_WATER of link %0d reads %0d, expected %0d to %0d", n, value, least, most));
      if (plan[COUNTER_BASE + 30][n] && int'(value) > stall_witness_most)
        stall_witness_most = int'(value);
      $display("NOTE link %0d: LATE %0d EARLY %0d STALL %0d OVERFLOW %0d HEADER_ERRORS %0d CRC_ERRORS %0d HIGH_WATER %0d", n,
               counts[n][0], counts[n][1], counts[n][2], counts[n][3], counts[n][4], counts[n][5], value);
    end
    if (stall_witness_most < int'(plan[COUNTER_BASE + 31]))
      error($sformatf("a stall drop needs %0d words on another link, but HIGH_WATER of links %04b reaches %0d",
                      plan[COUNTER_BASE + 31], plan[COUNTER_BASE + 30][3:0], stall_witness_most));
    $display("NOTE DEADLINE_MISSES %0d, VEC_IN_ERRORS %0d, vec_out tiles at least %0d cycles apart", deadline,
             vec_in_errors, tile_spacing_least);

    // The model gives no counter event for plan[11] cycles after the run, so every counter clears to 0.
    if (plan[11] != 0) begin
      write_low_registers();
      clear_counter(REG_DEADLINE, deadline, "DEADLINE_MISSES");
      clear_counter(REG_VEC_ERRORS, vec_in_errors, "VEC_IN_ERRORS");
      for (int n = 0; n < LINKS; n++)
        for (int index = 0; index < 6; index++)
          clear_counter(link_register(n, index), counts[n][index], $sformatf("%s of link %0d", counter_name(index), n));
      if (cycle > end_cycle + longint'(plan[11]))
        error($sformatf("the counter clears ended %0d cycles after the run, later than the model's %0d", cycle - end_cycle,
                        plan[11]));
    end

    // a full transmit symbol that began a symbol period before the end must have left every link
    for (int symbol = 0; symbol < tx_symbols; symbol++)
      if (!tx_cut[symbol] && tx_tiles[symbol] == TILES && tx_vec_start[symbol] + SYMBOL_CYCLES < end_cycle)
        for (int n = 0; n < LINKS; n++)
          if (!tx_crc_seen[symbol][n])
            error($sformatf("link_tx%0d never completed transmit symbol %0d", n, symbol));

    collect_latency();
    print_latency();
  endtask

  // ===========================================================================
  // Frame index across core resets
  // ===========================================================================
  // A core reset ends the running frames but keeps the transmit symbol index.
  // Each frame here is begun by a one-word tile 0, sent as zero beats, and
  // cut by a core reset once its header has left every link, until the index
  // has reached 16,384 and set its top bits.
  localparam int INDEX_FRAMES = 16385;
  localparam int INDEX_WAIT   = 64;
  localparam int INDEX_BUDGET = 64;      // core cycles per frame for the watchdog

  task automatic cut_frames();
    core_rst_n = 0;
    repeat (RESET_LEAST) @(negedge core_clk);
    core_rst_n = 1;
    @(negedge core_clk);
  endtask

  function automatic int least_headers();
    int least;
    least = headers_sent[0];
    for (int n = 1; n < LINKS; n++)
      if (headers_sent[n] < least)
        least = headers_sent[n];
    return least;
  endfunction

  task automatic run_frame_index();
    int     earlier [LINKS];
    int     waited;
    bit     all_sent;
    longint first_cycle;

    loopback = 0;
    checks_on = 0;
    index_run = 1;
    @(negedge core_clk);
    vec_in_data <= '0;
    vec_in_start <= 0;
    vec_in_valid <= 0;
    cut_frames();
    repeat (8) @(negedge core_clk);
    index_checks = 1;
    first_cycle = cycle;
    $display("NOTE frame index run begins at core cycle %0d after %0d frames on link 0", cycle, headers_sent[0]);

    while (least_headers() < INDEX_FRAMES) begin
      for (int n = 0; n < LINKS; n++)
        earlier[n] = headers_sent[n];

      // one word in the first cycle after the synchronized reset ends
      @(negedge core_clk);
      vec_in_valid <= 1;
      vec_in_start <= 1;
      @(negedge core_clk);
      vec_in_valid <= 0;
      vec_in_start <= 0;

      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
        all_sent = 1;
        for (int n = 0; n < LINKS; n++)
          if (headers_sent[n] == earlier[n])
            all_sent = 0;
      end while (!all_sent && waited < INDEX_WAIT);
      if (!all_sent) begin
        error($sformatf("no header on every link within %0d cycles of a vec_in_start after a core reset", INDEX_WAIT));
        break;
      end
      for (int n = 0; n < LINKS; n++)
        if (headers_sent[n] != earlier[n] + 1)
          error($sformatf("link_tx%0d sent %0d headers for one vec_in_start", n, headers_sent[n] - earlier[n]));
      cut_frames();
    end
    repeat (8) @(negedge core_clk);
    index_checks = 0;
    $display("NOTE %0d frames on link 0 after the link reset, %0d core cycles for the frame index run", headers_sent[0],
             cycle - first_cycle);
  endtask

  // ===========================================================================
  // vec_in run
  // ===========================================================================
  task automatic run_vec_in();
    int runs;
    int frames;
    int word;
    logic [31:0] value;
    if (vec_plan[0] !== VEC_TAG) begin
      error($sformatf("tests/cases/%s.hex is missing or is not a vec_in schedule", test));
      finish_run();
    end
    runs = int'(vec_plan[1]);
    frames = int'(vec_plan[3]);
    offset_at[0] = 300;
    start_up(300, 0);
    schedule_runs = runs;
    schedule_base = cycle + 400;
    schedule_mode = 1;
    wait_cycle(schedule_base + longint'(vec_field(runs - 1, 0)) + 1800);
    checks_on = 0;

    for (int run = 0; run < runs; run++)
      if (run < outcome_count && outcomes[run] != vec_field(run, 6))
        error($sformatf("vec_in run %0d at cycle %0d: the bench rules give outcome %0d, the model %0d", run,
                        vec_field(run, 0), outcomes[run], vec_field(run, 6)));
    if (outcome_count != runs)
      error($sformatf("%0d vec_in runs seen, %0d planned", outcome_count, runs));
    begin
      int tally [6];
      for (int outcome = 0; outcome < 6; outcome++)
        tally[outcome] = 0;
      for (int run = 0; run < outcome_count && run < 256; run++)
        tally[outcomes[run]]++;
      $display("NOTE vec_in: %0d runs, %0d accepted, %0d as zeros, %0d beyond the zero queue, %0d not sent, %0d ignored",
               outcome_count, tally[TILE_ACCEPTED], tally[TILE_ZERO], tally[TILE_QUEUE], tally[TILE_NOT_SENT],
               tally[TILE_IGNORED]);
    end

    // the schedule leaves every framer idle with unflagged tiles at its FIFO head
    for (int n = 0; n < LINKS; n++)
      if ((vec_plan[4] & VEC_NO_IDLE) == 0 && idle_discards[n] == 0)
        error($sformatf("link_tx%0d framer never met an unflagged tile while idle", n));
    if (vec_errors != int'(vec_plan[2]))
      error($sformatf("the bench counts %0d vec_in errors, the model %0d", vec_errors, vec_plan[2]));
    expect_register(REG_VEC_ERRORS, vec_plan[2], "VEC_IN_ERRORS");

    word = 8 + runs * 8;
    for (int n = 0; n < LINKS; n++)
      if (frames_begun[n] != frames)
        error($sformatf("link_tx%0d began %0d frames, the model gives %0d", n, frames_begun[n], frames));
    for (int frame = 0; frame < frames && frame < MAX_FRAMES; frame++)
      for (int n = 0; n < LINKS; n++) begin
        int samples;
        logic [31:0] crc;
        samples = int'(vec_plan[word]);
        crc = vec_plan[word + 1];
        word += 2;
        if (frame >= frames_begun[n])
          continue;
        if (frame_samples[n][frame] != samples)
          error($sformatf("link_tx%0d frame %0d carried %0d samples, the model gives %0d", n, frame,
                          frame_samples[n][frame], samples));
        if (crc == NO_CRC && frame_crc_seen[n][frame])
          error($sformatf("link_tx%0d frame %0d ended with a CRC word, the model gives none", n, frame));
        if (crc != NO_CRC && (!frame_crc_seen[n][frame] || frame_crc_word[n][frame] != crc))
          error($sformatf("link_tx%0d frame %0d CRC 0x%08h (seen %0d), the model gives 0x%08h", n, frame,
                          frame_crc_word[n][frame], frame_crc_seen[n][frame], crc));
      end
    collect_latency();

    // vec_in and the links are quiet now, so the clears leave nothing behind
    read_register(REG_LATENCY, value);
    write_low_registers();
    expect_register(REG_LATENCY, value, "LATENCY after writes to the registers below it");
    clear_counter(REG_VEC_ERRORS, int'(vec_plan[2]), "VEC_IN_ERRORS");
    write_register(REG_LATENCY, 32'h0);
    expect_register(REG_LATENCY, 32'h00FF_00FF, "LATENCY after a write");
    print_latency();
  endtask

  // ===========================================================================
  // Register run
  // ===========================================================================
  task automatic same_cycle_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                                  output logic [31:0] read_value, output longint read_taken, output longint write_taken);
    logic [1:0] write_response;
    logic [1:0] read_response;
    fork
      axi_write(address, data, 4'hF, 0, 0, write_response, write_taken);
      begin
        repeat (delay) axi_sync();
        axi_read(address, 0, read_value, read_response, read_taken);
      end
    join
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      error($sformatf("read and write of 0x%03h answered %0d and %0d", address, read_response, write_response));
  endtask

  // LATENCY clears whose writes are taken at the edge where a tile's first word
  // leaves vec_out, and at the axi edge before it. That tile's latency stands
  // after the clear or is cleared with the rest, and nothing else may be read.
  // Tiles 320 cycles apart keep their phase against axi_clk, which a drop can
  // change.
  localparam int CLEAR_TRIES = 8;

  task automatic clear_latency_with_tile();
    longint      seen;
    longint      target;
    longint      taken;
    int          axi_phase;
    int          lead;
    logic [1:0]  response;
    logic [31:0] value;

    axi_sync();
    axi_phase = int'(cycle % 2);
    lead = 0;
    for (int attempt = 0; attempt < CLEAR_TRIES && lead <= 2; attempt++) begin
      seen = tile_first_cycle;
      wait (tile_first_cycle != seen);
      target = tile_first_cycle + 320;
      if (int'(target % 2) != axi_phase)
        continue;

      // the handshake completes on the second axi edge after the call
      wait_cycle(target - lead - 3);
      axi_write(REG_LATENCY, 32'h0, 4'hF, 0, 0, response, taken);
      if (response != RESP_OKAY)
        error($sformatf("LATENCY clear answered %0d", response));
      read_register(REG_LATENCY, value);
      if (value != 32'h00FF_00FF && value != 32'h00FF_0606)
        error($sformatf("LATENCY reads 0x%08h after a clear taken in cycle %0d, a tile's first word left in cycle %0d",
                        value, taken, tile_first_cycle));
      if (taken == target - lead && tile_first_cycle == target) begin
        $display("NOTE a LATENCY clear was taken %0d cycles before a tile's first word left, then read 0x%08h", lead,
                 value);
        lead += 2;
      end
    end
    if (lead <= 2)
      error($sformatf("LATENCY clears met no tile's first word at lead %0d in %0d tiles", lead, CLEAR_TRIES));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    logic [1:0]  response;
    longint      taken;
    longint      other;
    int          same_delay;
    int          entries;
    frame_t      frame;
    int          events_sent;
    int          events_seen;
    longint      strobe;

    offset_at[0] = 4000;
    start_up(4000, 4'b0111);

    // reset values and access types, as the model's register file gives them
    entries = int'(register_script[0]);
    if (entries < 40)
      error($sformatf("tests/cases/registers.hex holds %0d accesses", entries));
    for (int index = 0; index < entries; index++) begin
      int          kind;
      logic [11:0] address;
      logic [31:0] data;
      kind = int'(register_script[1 + SCRIPT_ROW * index]);
      address = 12'(register_script[2 + SCRIPT_ROW * index]);
      data = register_script[3 + SCRIPT_ROW * index];
      if (kind == SCRIPT_WRITE)
        axi_write(address, data, 4'(register_script[4 + SCRIPT_ROW * index]), int'(register_script[6 + SCRIPT_ROW * index]),
                  int'(register_script[7 + SCRIPT_ROW * index]), response, taken);
      else
        axi_read(address, int'(register_script[7 + SCRIPT_ROW * index]), value, response, taken);
      if (response != 2'(register_script[5 + SCRIPT_ROW * index]))
        error($sformatf("access %0d to 0x%03h answered %0d, the model gives %0d", index, address, response,
                        register_script[5 + SCRIPT_ROW * index]));
      if (kind == SCRIPT_READ && value != data)
        error($sformatf("access %0d: 0x%03h reads 0x%08h, the model gives 0x%08h", index, address, value, data));
      if (kind == SCRIPT_READ_LIVE && value >= SYMBOL_CYCLES)
        error($sformatf("SYMBOL_TIMER reads %0d", value));
    end
    write_register(REG_SYM_OFFSET, 32'd22079);

    // A read accepted in the cycle that a write takes effect returns the old value.
    same_delay = -1;
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      read_register(REG_SYM_OFFSET, old_value);
      new_value = 32'(12000 + 1000 * delay);
      same_cycle_write(REG_SYM_OFFSET, new_value, delay, value, taken, other);
      if (taken <= other && value != old_value)
        error($sformatf("read accepted %0d cycles before the write took effect returned %0d, expected the old %0d",
                        other - taken, value, old_value));
      if (taken > other && value != new_value)
        error($sformatf("read accepted after the write returned %0d, expected %0d", value, new_value));
      if (taken == other && same_delay < 0)
        same_delay = delay;
    end
    if (same_delay < 0)
      error("no read was accepted in the cycle of a write, so the rule could not be checked");
    read_register(REG_SYMBOL_TIMER, value);
    if (value + 200 > 4000)
      error($sformatf("the register checks ran until timer %0d, too close to the strobe at 4000", value));
    write_register(REG_SYM_OFFSET, 32'd4000);

    // SYMBOL_TIMER advances with the core cycles
    axi_read(REG_SYMBOL_TIMER, 0, first, response, taken);
    repeat (7) axi_sync();
    axi_read(REG_SYMBOL_TIMER, 0, second, response, other);
    if (timer_mod(longint'(second) - longint'(first)) != int'(other - taken))
      error($sformatf("SYMBOL_TIMER moved by %0d in %0d core cycles", timer_mod(longint'(second) - longint'(first)),
                      other - taken));
    timer_zero_cycle = taken - longint'(first);
    strobe = timer_zero_cycle + 4000;
    while (strobe < cycle)
      strobe += SYMBOL_CYCLES;
    strobe0_cycle = strobe;
    $display("NOTE register checks done at cycle %0d, strobe due at cycle %0d", cycle, strobe);

    // traffic: links 0 and 1 run, link 2 stops and is dropped, link 3 is disabled
    for (int n = 0; n < 3; n++) begin
      frame.data_id = 5;
      frame.header = {8'hA5, 8'(n), 16'h0};
      frame.send_header = 1;
      frame.samples = n == 2 ? 4000 : SAMPLES;
      frame.send_crc = n != 2;
      frame.crc = data_crc(5, n);
      frame.send_extra = 0;
      frame.extra = '0;
      frame.gap = 0;
      frame.skip = 0;
      frame.burst = 0;
      frame.repeat_header = 0;
      frame.crc_edge = 0;
      frame.start_edge = header_edge(timer_mod(4000 - MARGIN), strobe, 4000, 0);
      add_frame(n, frame);
    end
    events_sent = 300;
    frame.header = {8'h5A, 8'd3, 16'h0};
    frame.burst = events_sent;
    frame.start_edge = link_edge_before(strobe + 1000);
    add_frame(3, frame);
    frame.header = {8'hA5, 8'd3, 16'h1};
    frame.burst = 0;
    frame.samples = 0;
    frame.send_crc = 0;
    frame.start_edge = link_edge_before(strobe + 2000);
    add_frame(3, frame);

    expect_slot[0] = 0;
    expect_tiles_low[0] = 0;
    expect_tiles_high[0] = TILES;
    expect_exact[0] = SPACING_ANY;
    expect_common[0] = 0;
    expect_strobe[0] = strobe;
    for (int n = 0; n < LINKS; n++) begin
      expect_source[0][n] = n < 3 ? 5 : -1;
      expect_drop_low[0][n] = n == 2 ? 4000 : SAMPLES;
      expect_drop_high[0][n] = n == 2 ? 4000 : SAMPLES;
    end
    expect_count = 1;

    // counter clears in the middle of an event stream: every header error is seen once
    wait_cycle(strobe + 990);
    events_seen = 0;
    while (cycle < strobe + 1500) begin
      same_cycle_write(link_register(3, 4), 32'h0, same_delay < 0 ? 0 : same_delay, value, taken, other);
      if (taken != other)
        error("a counter read and clear were not accepted in one cycle");
      events_seen += int'(value);
      repeat (3 + (cycle % 5)) axi_sync();
    end
    read_register(link_register(3, 4), value);
    events_seen += int'(value);
    if (events_seen != events_sent)
      error($sformatf("%0d header errors counted across the clears, %0d were sent", events_seen, events_sent));

    // before the stall of link 2, while the tiles keep one phase against axi_clk
    clear_latency_with_tile();

    // link states and header times
    wait_cycle(strobe + 8000);
    expect_register(REG_LINK_STATE, 32'b01_11_10_10, "LINK_STATE with links 0 and 1 released, 2 dropped, 3 waiting");
    expect_register(link_register(2, 2), 32'd1, "STALL of link 2");

    // links 0 and 1 held the drop level and never overflowed
    read_register(link_register(0, REG_HIGH_WATER), first);
    read_register(link_register(1, REG_HIGH_WATER), second);
    if ((first < RX_FIFO_DEPTH - 6 && second < RX_FIFO_DEPTH - 6) || first >= RX_FIFO_DEPTH || second >= RX_FIFO_DEPTH)
      error($sformatf("HIGH_WATER of links 0 and 1 reads %0d and %0d after the stall of link 2", first, second));
    expect_register(link_register(0, 3), 32'd0, "OVERFLOW of link 0");
    expect_register(link_register(1, 3), 32'd0, "OVERFLOW of link 1");
    read_register(link_register(3, REG_HEADER_TIME), value);
    if (!value[31] || signed_cycles(longint'(value[14:0]) - 4000 - 2000) < 0
        || signed_cycles(longint'(value[14:0]) - 4000 - 2000) > 30)
      error($sformatf("HEADER_TIME of link 3 reads 0x%08h after its header near timer %0d", value, 6000));
    write_register(link_register(2, 2), 32'h0);
    expect_register(link_register(2, 2), 32'd0, "STALL of link 2 after a write");
    expect_register(link_register(3, 0), 32'd0, "LATE of the disabled link 3");
    expect_register(link_register(3, 1), 32'd0, "EARLY of the disabled link 3");
    expect_register(REG_DEADLINE, 32'd0, "DEADLINE_MISSES");

    // clear-on-write registers
    // link 2 has been empty since it stopped, so its mark falls to 0
    read_register(link_register(2, REG_HIGH_WATER), first);
    write_register(link_register(2, REG_HIGH_WATER), 32'hFFFF_FFFF);
    read_register(link_register(2, REG_HIGH_WATER), second);
    if (first < 4 || first > RX_FIFO_DEPTH - 1 || second != 0)
      error($sformatf("HIGH_WATER of link 2 read %0d before and %0d after a clear", first, second));
    collect_latency();
    write_register(REG_LATENCY, 32'h0);
    read_register(REG_LATENCY, value);
    if (value != 32'h00FF_00FF && value != 32'h00FF_0606)
      error($sformatf("LATENCY reads 0x%08h after a clear", value));
    wait_cycle(strobe + 8800);
    checks_on = 0;
    close_symbol("end of run");
    collect_latency();
    print_latency();
  endtask

  // ===========================================================================
  // Short reset pulse
  // ===========================================================================
  // A pulse of a few cycles ends before the FIFO clear exchange does, so the
  // side that was not reset stays in clear only as long as the exchange holds
  // it. The pulse falls as every framer begins a new frame and the links keep
  // sending, where a clear released too early shows as stale words.
  localparam int SHORT_LINK_CYCLES = 3;
  localparam int SHORT_CORE_CYCLES = 3;
  localparam int SHORT_QUIET       = 700;
  localparam int SHORT_SETTLE      = 600;
  localparam int SHORT_TILE_ID     = 11;

  bit     tx_quiet = 0;
  longint tx_quiet_from = 0;
  string  short_pulse_name = "";

  // a framer sends nothing until a new frame begins
  always @(negedge link_clk)
    if (tx_quiet && link_edge > tx_quiet_from)
      for (int n = 0; n < LINKS; n++)
        if (tx_valid[n] || tx_start[n] || tx_data[n] != '0)
          error($sformatf("link_tx%0d sends 0x%08h (start %0d) at link edge %0d after the short %s pulse, before a new frame",
                          n, tx_data[n], tx_start[n], link_edge, short_pulse_name));

  function automatic bit every_link_sent(int earlier [LINKS]);
    for (int n = 0; n < LINKS; n++)
      if (headers_sent[n] == earlier[n])
        return 0;
    return 1;
  endfunction

  task automatic run_short_pulse(int domain);
    int          earlier [LINKS];
    int          counts_before [LINKS][6];
    int          counts_after [LINKS][6];
    int          deadline;
    int          vec_in_errors;
    int          waited;
    logic [31:0] value;

    short_pulse_name = domain == 1 ? "core_rst_n" : "link_rst_n";

    // quiet vec_in, then counters and marks before the pulse
    loopback = 0;
    @(negedge core_clk);
    vec_in_data <= '0;
    vec_in_start <= 0;
    vec_in_valid <= 0;
    repeat (SHORT_QUIET) @(negedge core_clk);
    for (int n = 0; n < LINKS; n++)
      write_register(link_register(n, REG_HIGH_WATER), 32'hFFFF_FFFF);
    read_counters(counts_before, deadline, vec_in_errors);

    // tile 0 of a new symbol
    for (int n = 0; n < LINKS; n++)
      earlier[n] = headers_sent[n];
    for (int word = 0; word < TILE_WORDS; word++) begin
      vec_in_data <= vec_word(SHORT_TILE_ID, 0, word);
      vec_in_start <= word == 0;
      vec_in_valid <= 1;
      @(negedge core_clk);
    end
    vec_in_data <= '0;
    vec_in_start <= 0;
    vec_in_valid <= 0;
    waited = 0;
    while (!every_link_sent(earlier) && waited < 4 * INDEX_WAIT) begin
      @(negedge link_clk);
      waited++;
    end
    if (!every_link_sent(earlier))
      error($sformatf("no header on every link within %0d link cycles of the tile before the short %s pulse",
                      4 * INDEX_WAIT, short_pulse_name));

    // the pulse
    short_pulse_phase = 1;
    if (domain == 1) begin
      tx_quiet_from = link_edges_by(time_now_ps()) + CLEAR_CYCLES;
      tx_quiet = 1;
      core_rst_n = 0;
      $display("NOTE short core_rst_n pulse at core cycle %0d, link edge %0d", cycle, link_edge);
      repeat (SHORT_CORE_CYCLES) @(negedge core_clk);
      core_rst_n = 1;
    end else begin
      @(negedge link_clk);
      tx_quiet_from = link_edge;
      tx_quiet = 1;
      link_rst_n = 0;
      $display("NOTE short link_rst_n pulse at core cycle %0d, link edge %0d", cycle, link_edge);
      repeat (SHORT_LINK_CYCLES) @(negedge link_clk);
      link_rst_n = 1;
    end
    @(negedge core_clk);
    $display("NOTE the short %s pulse spans %0d core cycles", short_pulse_name, short_pulse_cycles);
    for (int n = 0; n < LINKS; n++)
      earlier[n] = headers_sent[n];

    // core side after the pulse, with the links still sending
    repeat (SHORT_SETTLE) @(negedge core_clk);
    read_counters(counts_after, deadline, vec_in_errors);
    for (int n = 0; n < LINKS; n++) begin
      for (int index = 1; index <= 2; index++)
        if (counts_after[n][index] != (domain == 1 ? 0 : counts_before[n][index]))
          error($sformatf("%s of link %0d reads %0d after the short %s pulse, %0d before it", counter_name(index), n,
                          counts_after[n][index], short_pulse_name, counts_before[n][index]));
      read_register(link_register(n, REG_HIGH_WATER), value);
      if (int'(value) > RX_FIFO_DEPTH)
        error($sformatf("HIGH_WATER of link %0d reads %0d after the short %s pulse", n, value, short_pulse_name));
      $display("NOTE link %0d after the short pulse: EARLY %0d STALL %0d HIGH_WATER %0d", n, counts_after[n][1],
               counts_after[n][2], value);
    end
    expect_register(REG_LINK_STATE, 32'h0, $sformatf("LINK_STATE after the short %s pulse", short_pulse_name));
    for (int n = 0; n < LINKS; n++)
      if (headers_sent[n] != earlier[n])
        error($sformatf("link_tx%0d sent %0d headers after the short %s pulse with no vec_in", n,
                        headers_sent[n] - earlier[n], short_pulse_name));

    // a new frame on every link, with the index kept by a core reset and restarted by a link reset
    tx_quiet = 0;
    index_checks = 1;
    @(negedge core_clk);
    vec_in_valid <= 1;
    vec_in_start <= 1;
    @(negedge core_clk);
    vec_in_valid <= 0;
    vec_in_start <= 0;
    waited = 0;
    while (!every_link_sent(earlier) && waited < INDEX_WAIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!every_link_sent(earlier))
      error($sformatf("no header on every link within %0d cycles of the vec_in_start after the short %s pulse", INDEX_WAIT,
                      short_pulse_name));
    repeat (TILE_WORDS * 2) @(negedge core_clk);
    for (int n = 0; n < LINKS; n++)
      if (headers_sent[n] != earlier[n] + 1)
        error($sformatf("link_tx%0d sent %0d headers for the vec_in_start after the short %s pulse", n,
                        headers_sent[n] - earlier[n], short_pulse_name));
    if (domain == 2)
      for (int n = 0; n < LINKS; n++)
        if (headers_sent[n] != 1)
          error($sformatf("link_tx%0d counts %0d frames since the short link_rst_n pulse", n, headers_sent[n]));
    index_checks = 0;
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin : main
    string period_text;
    string path;
    bit known;
    bit vec_run;

    if ($value$plusargs("test=%s", test))
      ;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    if ($value$plusargs("reset_phase_ps=%d", reset_phase_ps))
      ;
    core_half_ps = longint'(period_ns * 500.0);

    $readmemh("tests/cases/crc.hex", crc_table_file);
    $readmemh("tests/cases/order.hex", tile_order);
    $readmemh("tests/cases/registers.hex", register_script);

    known = 1;
    vec_run = 0;
    case (test)
      "workload", "reset_core", "reset_link", "reset_axi", "skew", "link_events", "errors", "loopback_fast",
      "loopback_slow", "offset", "reset_link_phase", "reset_axi_strobe": begin
        path = {"tests/cases/plan_", test, ".hex"};
        $readmemh(path, plan);
        link_ppm = int'(plan[2]);
        link_phase_ps = longint'(plan[9]);
      end
      "vec_in", "vec_in_early", "vec_in_burst": begin
        path = {"tests/cases/", test, ".hex"};
        $readmemh(path, vec_plan);
        vec_run = 1;
      end
      "axi": ;
      default:
        known = 0;
    endcase

    link_period_fs = (2 * core_half_ps * 1250 * 1000000) / (1000000 + longint'(link_ppm));
    watchdog_cycles = test == "axi" ? 40000 : vec_run ? 70000 : 4 * SYMBOL_CYCLES;
    if (test == "reset_core")
      watchdog_cycles += INDEX_BUDGET * INDEX_FRAMES;
    for (int phase = 0; phase < 4; phase++)
      phase_known[phase] = 0;
    clocks_on = 1;
    $display("NOTE link_clk first edge at %0d ps, period %0d fs (%0d ppm)", link_phase_ps, link_period_fs, link_ppm);

    // the CRC of the bench must agree with the model's
    begin
      logic [31:0] crc;
      crc = '1;
      for (int word = 0; word < SAMPLES; word++)
        crc = crc_step(crc, link_sample(3, 2, word));
      if (~crc !== data_crc(3, 2))
        error($sformatf("the bench CRC 0x%08h differs from tests/cases/crc.hex 0x%08h", ~crc, data_crc(3, 2)));
      if (tile_order[4] !== 32'h0000_0100)
        error("tests/cases/order.hex is missing or wrong");
    end

    if (!known) begin
      error($sformatf("unknown test %s", test));
    end else if (vec_run) begin
      run_vec_in();
    end else if (test == "axi") begin
      run_registers();
    end else begin
      run_plan(test);
      if (test == "reset_core")
        run_short_pulse(1);
      if (test == "reset_link")
        run_short_pulse(2);
      if (test == "reset_core")
        run_frame_index();
      if (test == "workload") begin
        int transmit_cycles;
        transmit_cycles = 0;
        for (int symbol = 0; symbol < tx_symbols; symbol++)
          if (tx_done_ps[symbol] > 0) begin
            int span;
            span = int'((tx_done_ps[symbol] - core_time_ps(tx_vec_start[symbol])) / (2 * core_half_ps)) + 1;
            if (span > transmit_cycles)
              transmit_cycles = span;
          end
        $display("NOTE strobe to last vec_out word %0d cycles, first vec_in word to last link_tx word %0d cycles",
                 gather_symbol_cycles, transmit_cycles);
        $display("FIGURE symbol_cycles %0d", gather_symbol_cycles > transmit_cycles ? gather_symbol_cycles : transmit_cycles);
        $display("FIGURE tile_cycles %0d", tile_cycles_max);
        if (tile_cycles_max != TILE_WORDS)
          error($sformatf("a tile occupied %0d cycles at vec_out", tile_cycles_max));
      end
    end
    $display("NOTE shortest reset pulses in core cycles: core_rst_n %0d, link_rst_n %0d", core_reset_least,
             link_reset_least);
    finish_run();
  end

endmodule
