`timescale 1ns/1ps

module rxmd_top_tb;

  localparam int LANES = 8;
  localparam int FFE_TAPS = 1;
  localparam int STREAM_SYMBOLS = 2048;
  localparam int STREAM_WORDS = STREAM_SYMBOLS / 4;
  localparam int MARKER_PERIOD = 64;
  localparam real NOMINAL_PERIOD = 1.066;
  localparam logic [11:0] MARKER = 12'h547;
  localparam logic [95:0] MARKER_WORD = {LANES{MARKER}};

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_RETRAIN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MARKER_PERIOD = 12'h010;
  localparam logic [11:0] ADDR_OVERRUN = 12'h014;
  localparam logic [11:0] ADDR_RBUF_DROPS = 12'h018;
  localparam logic [11:0] ADDR_ALIGN_DROPS = 12'h01C;
  localparam logic [11:0] ADDR_SAVE = 12'h020;
  localparam logic [11:0] ADDR_FROZEN = 12'h024;
  localparam logic [11:0] ADDR_EB_PEAK_LO = 12'h028;
  localparam logic [11:0] ADDR_EB_PEAK_HI = 12'h02C;
  localparam logic [11:0] ADDR_INVALID = 12'h040;
  localparam logic [11:0] ADDR_LANE_CFG = 12'h060;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h080;
  localparam logic [11:0] ADDR_COEF_DATA_LO = 12'h084;
  localparam logic [11:0] ADDR_COEF_DATA_HI = 12'h088;
  localparam logic [11:0] ADDR_COEF_CMD = 12'h08C;

  localparam logic [63:0] DEFAULT_WORD3 = (64'd64 << 18) | (64'd64 << 28) | (64'd64 << 38);

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] rclk_bus = '0;
  logic [111:0] sample_bus [LANES];
  logic ll_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire [95:0] ll_data;
  wire [7:0] ll_flag;
  wire ll_valid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  rxmd_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .rclk0       (rclk_bus[0]),
    .rclk1       (rclk_bus[1]),
    .rclk2       (rclk_bus[2]),
    .rclk3       (rclk_bus[3]),
    .rclk4       (rclk_bus[4]),
    .rclk5       (rclk_bus[5]),
    .rclk6       (rclk_bus[6]),
    .rclk7       (rclk_bus[7]),
    .fe_sample0  (sample_bus[0]),
    .fe_sample1  (sample_bus[1]),
    .fe_sample2  (sample_bus[2]),
    .fe_sample3  (sample_bus[3]),
    .fe_sample4  (sample_bus[4]),
    .fe_sample5  (sample_bus[5]),
    .fe_sample6  (sample_bus[6]),
    .fe_sample7  (sample_bus[7]),
    .ll_data     (ll_data),
    .ll_flag     (ll_flag),
    .ll_valid    (ll_valid),
    .ll_ready    (ll_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string run_name = "";
  int seed = 1;
  int first_align_seed;
  bit trace = 1'b0;
  realtime watchdog_time = 200us;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", run_name, message, $realtime);
    $error("BENCH FAIL %s: %s", run_name, message);
    $finish;
  endtask

  task automatic step(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endtask

  // clocks
  always #0.5 core_clk = ~core_clk;

  realtime pclk_phase = 0.0;
  realtime pclk_stretch = 0.0;
  bit clocks_go = 1'b0;
  bit scan_clock_on = 1'b0;

  // in test mode scan_clk runs in phase with pclk, so the APB master keeps its timing
  initial begin
    wait (clocks_go);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      if (scan_clock_on)
        scan_clk = 1'b1;
      #5.0;
      pclk = 1'b0;
      scan_clk = 1'b0;
      #(5.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // vectors
  logic [35:0] stream [0:LANES*STREAM_SYMBOLS-1];
  logic [63:0] fixed_sets [0:4*LANES-1];
  logic [63:0] limit_sets [0:4*LANES-1];
  logic [63:0] pinned_sets [0:4*LANES-1];

  function automatic int wrap_symbol(input longint position);
    return int'(((position % STREAM_SYMBOLS) + STREAM_SYMBOLS) % STREAM_SYMBOLS);
  endfunction

  function automatic int wrap_word(input int word);
    return ((word % STREAM_WORDS) + STREAM_WORDS) % STREAM_WORDS;
  endfunction

  function automatic logic [12:0] expected_lane_word(input int lane, input int word);
    logic [12:0] value;
    logic [35:0] entry;
    value = '0;
    for (int position = 0; position < 4; position++) begin
      entry = stream[lane * STREAM_SYMBOLS + wrap_symbol(4 * wrap_word(word) + position)];
      value[3*position +: 3] = entry[30:28];
      value[12] = value[12] | entry[31];
    end
    return value;
  endfunction

  function automatic logic [11:0] sent_lane_word(input int lane, input int word);
    logic [11:0] value;
    logic [35:0] entry;
    for (int position = 0; position < 4; position++) begin
      entry = stream[lane * STREAM_SYMBOLS + wrap_symbol(4 * wrap_word(word) + position)];
      value[3*position +: 3] = entry[34:32];
    end
    return value;
  endfunction

  // recovered clocks: every lane counts edges at its own rate from its own
  // phase whether or not its clock toggles, so a stopped clock loses the
  // words that pass meanwhile
  realtime lane_period [LANES];
  realtime lane_phase [LANES];
  bit lane_clock_on [LANES];
  int lane_skew [LANES];
  longint lane_edge [LANES];
  int corrupt_lane = -1;
  longint corrupt_symbol = -1;
  int corrupt_count = 1;
  bit corrupt_every_marker = 1'b0;
  realtime corrupt_time = 0.0;

  function automatic logic [27:0] clean_levels(input logic [2:0] symbol);
    logic [27:0] packed_levels;
    int level;
    int hadamard [4][4] = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
    for (int wire_index = 0; wire_index < 4; wire_index++) begin
      level = 0;
      for (int bit_index = 0; bit_index < 3; bit_index++)
        level += 16 * (symbol[bit_index] ? 1 : -1) * hadamard[bit_index + 1][wire_index];
      packed_levels[7*wire_index +: 7] = 7'(level);
    end
    return packed_levels;
  endfunction

  // Level probe. Every recovered-clock word votes one step up for the level
  // of one mode and one step down for the other, in turn (mode 0 up on even
  // words), and mode 2 votes zero. The levels then alternate between two
  // values whatever their phase, and sample 3 of every word sits at 33 on
  // modes 0 and 1, which the dead zone flags only while the level is 68.
  // Amplitudes on one sample have one parity, so that the wires are whole.
  bit level_probe = 1'b0;

  function automatic logic [27:0] probe_levels(input logic [2:0] symbol, input longint edge_number, input int position);
    int hadamard [4][4] = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
    int amplitude [3];
    int mode_value [3];
    int common;
    int level;
    bit even;
    logic [27:0] packed_levels;
    even = (edge_number % 2 == 0);
    amplitude[0] = position == 3 ? 33 : (even || position == 0) ? 70 : 48;
    amplitude[1] = position == 3 ? 33 : (!even || position == 0) ? 70 : 48;
    amplitude[2] = position == 3 ? 49 : position == 2 ? 48 : 80;
    for (int mode = 0; mode < 3; mode++)
      mode_value[mode] = symbol[mode] ? amplitude[mode] : -amplitude[mode];
    common = 0;
    for (int candidate = 3; candidate >= -3; candidate--)
      if ((((candidate + mode_value[0] + mode_value[1] + mode_value[2]) % 4) + 4) % 4 == 0)
        common = candidate;
    for (int wire_index = 0; wire_index < 4; wire_index++) begin
      level = common;
      for (int mode = 0; mode < 3; mode++)
        level += mode_value[mode] * hadamard[mode + 1][wire_index];
      packed_levels[7*wire_index +: 7] = 7'(level / 4);
    end
    return packed_levels;
  endfunction

  // corrupt_count markers in a row from corrupt_symbol on
  function automatic bit corrupted(input longint symbol);
    longint distance;
    distance = symbol - corrupt_symbol;
    return distance >= 0 && distance % (4 * MARKER_PERIOD) == 0 && distance < corrupt_count * 4 * MARKER_PERIOD;
  endfunction

  // Long marker periods. From far-end symbol long_start on, every lane sends
  // the marker every long_period words and random words between them, none
  // of which equals the marker.
  longint long_start = -1;
  int long_period = 0;

  function automatic logic [11:0] long_word(input int lane, input longint word);
    longint unsigned mixed;
    logic [11:0] value;
    if (word % long_period == 0)
      return MARKER;
    mixed = longint'(word) * 64'h9E37_79B9_7F4A_7C15 + longint'(lane + 1) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 31)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 29);
    value = mixed[11:0];
    if (value == MARKER)
      value[2:0] = 3'd6;
    return value;
  endfunction

  function automatic logic [111:0] lane_samples(input int lane, input longint edge_number);
    logic [111:0] word;
    longint symbol;
    logic [35:0] entry;
    logic [11:0] long_value;
    for (int position = 0; position < 4; position++) begin
      symbol = 4 * edge_number + lane_skew[lane] + position;
      if (long_start >= 0 && symbol >= long_start) begin
        long_value = long_word(lane, (symbol - long_start) / 4);
        word[28*position +: 28] = clean_levels(long_value[3*((symbol - long_start) % 4) +: 3]);
        continue;
      end
      entry = stream[lane * STREAM_SYMBOLS + wrap_symbol(symbol)];
      if (lane == corrupt_lane && (corrupt_every_marker ? symbol % (4 * MARKER_PERIOD) == 1 : corrupted(symbol))) begin
        word[28*position +: 28] = clean_levels(entry[34:32] ^ 3'b001);
        corrupt_time = $realtime;
      end
      else if (level_probe)
        word[28*position +: 28] = probe_levels(entry[34:32], edge_number, position);
      else
        word[28*position +: 28] = entry[27:0];
    end
    return word;
  endfunction

  bit drivers_go = 1'b0;

  // a burst runs a lane's clock four times fast for lane_fast periods, so the
  // lane gets ahead by three words a period, and it later gives the edges
  // back with its clock low from lane_repay_time on
  int lane_fast [LANES];
  int lane_owed [LANES];
  realtime lane_repay_time [LANES];

  // lane_retime moves a lane's next rising edge later, to lane_phase modulo its period
  bit lane_retime [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : driver
    realtime next_edge = 0.0;
    initial begin
      wait (drivers_go);
      next_edge = lane_phase[lane];
      lane_edge[lane] = 0;
      sample_bus[lane] = lane_samples(lane, 0);
      forever begin
        if (lane_retime[lane]) begin
          next_edge = next_edge + lane_period[lane] * (1.0 - ((next_edge - lane_phase[lane]) / lane_period[lane] -
                                                        $floor((next_edge - lane_phase[lane]) / lane_period[lane])));
          // the edge count follows the time of the edge, so that lanes at one
          // rate differ only by their skews and phases
          lane_edge[lane] = longint'($floor((next_edge - lane_phase[lane]) / lane_period[lane] + 0.5));
          lane_retime[lane] = 1'b0;
        end
        #(next_edge - $realtime);
        if (lane_fast[lane] > 0) begin
          lane_fast[lane] = lane_fast[lane] - 1;
          lane_owed[lane] = lane_owed[lane] + 3;
          repeat (4) begin
            rclk_bus[lane] = 1'b1;
            lane_edge[lane] = lane_edge[lane] + 1;
            #0.05;
            sample_bus[lane] = lane_samples(lane, lane_edge[lane]);
            #(lane_period[lane] / 8.0 - 0.05);
            rclk_bus[lane] = 1'b0;
            #(lane_period[lane] / 8.0);
          end
          next_edge = next_edge + lane_period[lane];
        end
        else if (lane_owed[lane] > 0 && $realtime >= lane_repay_time[lane]) begin
          lane_owed[lane] = lane_owed[lane] - 1;
          next_edge = next_edge + lane_period[lane];
        end
        else begin
          if (lane_clock_on[lane])
            rclk_bus[lane] = 1'b1;
          lane_edge[lane] = lane_edge[lane] + 1;
          // samples change 200 ps after the rising edge, inside the window of 40 to 430 ps
          #0.2;
          sample_bus[lane] = lane_samples(lane, lane_edge[lane]);
          next_edge = next_edge + lane_period[lane] / 2.0;
          #(next_edge - $realtime);
          rclk_bus[lane] = 1'b0;
          next_edge = next_edge + lane_period[lane] / 2.0;
        end
      end
    end
  end

  // core cycle: inputs are driven and outputs sampled 0.1 ns after the edge
  int cycle = 0;

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic wait_ns(input realtime duration);
    #(duration);
  endtask

  // stream check
  localparam int STREAM_WAIT_MARKER = 0;
  localparam int STREAM_PENDING = 1;
  localparam int STREAM_TRACK = 2;

  int ready_mode = 1;
  int stream_state = STREAM_WAIT_MARKER;
  int stream_word = 0;
  int stream_checked = 0;
  int stream_accepted = 0;
  int stream_alignments = 0;
  int stream_gaps = 0;
  int stream_gap_words = 0;
  bit stream_gap_allowed = 1'b0;
  // with gaps at markers only, a word out of order is bad, and it is counted
  // instead of failing the run when stream_count_bad is set
  bit stream_marker_gaps = 1'b0;
  bit stream_count_bad = 1'b0;
  int stream_bad_words = 0;
  bit stream_checking = 1'b1;
  bit reset_acted = 1'b0;
  int stream_gap_pending = -1;
  int designed_words = 0;
  int flagged_words [LANES];
  realtime last_alignment_time = 0.0;
  realtime pending_marker_time = 0.0;
  realtime track_time = 0.0;
  int last_alignment_marker = -1;
  realtime first_measure_time = 0.0;
  realtime last_accept_time = 0.0;
  int measure_words = 0;
  bit measuring = 1'b0;
  bit previous_stall = 1'b0;
  logic [103:0] previous_word = '0;
  int reset_low_cycles = 0;
  bit core_reset_seen = 1'b0;

  // probe monitor, per lane: while the level adapts the flags alternate word
  // by word, and once they repeat after a freeze they must not change again,
  // because one cycle after adaptation stops the set in use is the live set
  localparam int PROBE_OFF = 0;
  localparam int PROBE_ADAPTING = 1;
  localparam int PROBE_STOPPED = 2;

  int probe_state [LANES];
  bit probe_last [LANES];
  bit probe_seen [LANES];
  bit probe_settled [LANES];
  int probe_words [LANES];

  task automatic probe_word(input logic [7:0] flags);
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_state[lane] == PROBE_OFF)
        continue;
      if (probe_seen[lane] && probe_state[lane] == PROBE_ADAPTING && flags[lane] == probe_last[lane])
        fail($sformatf("lane %0d: probe flag %0b twice in a row while the level adapts (word %0d of the phase)", lane,
                       flags[lane], probe_words[lane]));
      if (probe_state[lane] == PROBE_STOPPED) begin
        if (probe_settled[lane] && flags[lane] != probe_last[lane])
          fail($sformatf("lane %0d: probe flag moved to %0b after the frozen levels had settled (word %0d of the phase)",
                         lane, flags[lane], probe_words[lane]));
        if (probe_seen[lane] && flags[lane] == probe_last[lane])
          probe_settled[lane] = 1'b1;
      end
      probe_last[lane] = flags[lane];
      probe_seen[lane] = 1'b1;
      probe_words[lane]++;
    end
  endtask

  function automatic bit word_matches(input int word, input logic [95:0] data, input logic [7:0] flags);
    logic [12:0] expected;
    for (int lane = 0; lane < LANES; lane++) begin
      expected = expected_lane_word(lane, word);
      if (expected[11:0] != data[12*lane +: 12] || expected[12] != flags[lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string mismatch_text(input int word, input logic [95:0] data, input logic [7:0] flags);
    string text;
    logic [12:0] expected;
    text = $sformatf("aligned word %0d:", word);
    for (int lane = 0; lane < LANES; lane++) begin
      expected = expected_lane_word(lane, word);
      if (expected[11:0] != data[12*lane +: 12] || expected[12] != flags[lane])
        text = {text, $sformatf(" lane %0d %0b/%03h model %0b/%03h sent %03h", lane, flags[lane], data[12*lane +: 12],
                               expected[12], expected[11:0], sent_lane_word(lane, word))};
    end
    return text;
  endfunction

  task automatic bad_word(input string message);
    if (!stream_count_bad)
      fail(message);
    stream_bad_words++;
    if (stream_bad_words <= 4)
      $display("%0.1f ns: bad word, %s", $realtime, message);
  endtask

  // stream check of the long-period far end: the marker word first, then
  // the words after one of the recent markers, in order
  bit long_checking = 1'b0;
  bit long_tracking = 1'b0;
  longint long_next = 0;

  function automatic logic [95:0] long_data(input longint word);
    logic [95:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[12*lane +: 12] = long_word(lane, word);
    return value;
  endfunction

  task automatic long_accept(input logic [95:0] data, input logic [7:0] flags);
    longint newest;
    if (flags != 8'h00)
      fail($sformatf("flags %02h on the clean channel of the long-period far end", flags));
    // at short periods the alignment can return before the bench sees the
    // drop, so the check starts at the next marker word
    if (!long_tracking && stream_state == STREAM_WAIT_MARKER) begin
      if (data != MARKER_WORD)
        return;
      stream_state = STREAM_PENDING;
      last_alignment_time = $realtime;
      return;
    end
    if (!long_tracking) begin
      newest = (4 * lane_edge[0] + lane_skew[0] - long_start) / 4 / long_period;
      for (longint marker = newest; marker >= 0 && marker > newest - 4; marker--)
        if (data == long_data(marker * long_period + 1))
          long_next = marker * long_period + 1;
      if (long_next == 0)
        fail($sformatf("word after the aligned marker %024h follows none of the last four markers", data));
      long_tracking = 1'b1;
      stream_state = STREAM_TRACK;
      stream_alignments++;
      $display("%0.1f ns: aligned on long-period marker %0d", last_alignment_time, long_next / long_period);
    end
    if (data != long_data(long_next))
      fail($sformatf("aligned word %0d of the long-period far end is %024h, %024h sent", long_next, data,
                     long_data(long_next)));
    long_next++;
    stream_checked++;
  endtask

  task automatic accept_word(input logic [95:0] data, input logic [7:0] flags);
    int found;
    stream_accepted++;
    if (long_checking) begin
      long_accept(data, flags);
      return;
    end
    probe_word(flags);
    if (level_probe)
      flags = 8'h00;
    if (!stream_checking)
      return;
    if (measuring) begin
      measure_words++;
      last_accept_time = $realtime;
    end
    case (stream_state)
      STREAM_WAIT_MARKER: begin
        if (data != MARKER_WORD || flags != 8'h00) begin
          bad_word($sformatf("first word after alignment is %024h/%02h, not the marker word", data, flags));
          return;
        end
        stream_state = STREAM_PENDING;
        stream_alignments++;
        last_alignment_time = $realtime;
        last_alignment_marker = -1;
      end
      STREAM_PENDING: begin
        // an alignment dropped right after a marker ends on that marker, and
        // the next alignment starts with its own marker word
        if (stream_gap_pending >= 0 && data == MARKER_WORD && flags == 8'h00) begin
          pending_marker_time = $realtime;
          return;
        end
        found = -1;
        for (int marker = 0; marker < STREAM_WORDS; marker += MARKER_PERIOD)
          if (word_matches(marker + 1, data, flags))
            found = marker + 1;
        if (found < 0) begin
          bad_word($sformatf("word after an aligned marker %024h/%02h matches no marker period", data, flags));
          stream_state = STREAM_WAIT_MARKER;
          stream_gap_pending = -1;
          return;
        end
        // a marker inside a gap-free stream is no new alignment; a gap of
        // whole stream lengths shows only in time
        if (stream_gap_pending >= 0 && (wrap_word(found - 1 - stream_gap_pending) != 0 ||
            pending_marker_time - track_time > real'(STREAM_WORDS) * NOMINAL_PERIOD / 2.0)) begin
          stream_gaps++;
          stream_gap_words += wrap_word(found - 1 - stream_gap_pending);
          stream_alignments++;
          last_alignment_time = pending_marker_time;
          last_alignment_marker = wrap_word(found - 1);
          if (trace)
            $display("%0t new alignment after word %0d", $realtime, stream_gap_pending);
        end
        stream_gap_pending = -1;
        if (last_alignment_marker < 0)
          last_alignment_marker = wrap_word(found - 1);
        stream_word = found + 1;
        stream_checked += 2;
        stream_state = STREAM_TRACK;
      end
      default: begin
        if (stream_gap_allowed && data == MARKER_WORD && flags == 8'h00) begin
          stream_gap_pending = stream_word;
          pending_marker_time = $realtime;
          stream_state = STREAM_PENDING;
        end
        else if (word_matches(stream_word, data, flags)) begin
          stream_word = wrap_word(stream_word + 1);
          stream_checked++;
          track_time = $realtime;
        end
        else if (stream_gap_allowed && !stream_marker_gaps) begin
          found = -1;
          for (int word = 0; word < STREAM_WORDS; word++)
            if (word_matches(word, data, flags))
              found = word;
          if (found < 0)
            fail({"word after a gap is not in the stream, ", mismatch_text(stream_word, data, flags)});
          stream_gaps++;
          stream_gap_words += wrap_word(found - stream_word);
          stream_word = wrap_word(found + 1);
          stream_checked++;
        end
        else begin
          bad_word(mismatch_text(stream_word, data, flags));
          stream_word = wrap_word(stream_word + 1);
        end
      end
    endcase
    for (int lane = 0; lane < LANES; lane++) begin
      if (flags[lane])
        flagged_words[lane]++;
    end
    if (stream_state == STREAM_TRACK && data != sent_data(wrap_word(stream_word - 1)))
      designed_words++;
  endtask

  function automatic logic [95:0] sent_data(input int word);
    logic [95:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[12*lane +: 12] = sent_lane_word(lane, word);
    return value;
  endfunction

  int ready_stall_cycles = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      cycle++;
      case (ready_mode)
        0: ll_ready = 1'b0;
        1: ll_ready = 1'b1;
        // a toggling ready a little faster than the stream keeps the buffer near empty
        3: ll_ready = ($urandom_range(15) != 0);
        default: begin
          // short stalls, few enough that the receive buffer never fills
          if (ready_stall_cycles > 0)
            ready_stall_cycles--;
          else if ($urandom_range(99) == 0)
            ready_stall_cycles = $urandom_range(8, 1);
          ll_ready = (ready_stall_cycles == 0);
        end
      endcase

      if (!rst_n) begin
        reset_low_cycles++;
        core_reset_seen = 1'b1;
        if (reset_low_cycles >= 44)
          reset_acted = 1'b1;
      end
      else begin
        reset_low_cycles = 0;
      end
      // the core enters reset 42 to 43 cycles after rst_n falls
      if (reset_low_cycles >= 44 && ll_valid)
        fail("ll_valid high while the core is in reset");
      if (core_reset_seen && rst_n) begin
        stream_state = STREAM_WAIT_MARKER;
        stream_gap_pending = -1;
        core_reset_seen = 1'b0;
        previous_stall = 1'b0;
      end

      if (previous_stall && reset_low_cycles < 40 && reset_acted) begin
        if (!ll_valid || {ll_flag, ll_data} != previous_word)
          fail("ll_valid or the word changed before the word moved");
      end
      // the outputs are judged only once the first core reset has acted,
      // since the flops start in any state at power-up
      if (ll_valid && ll_ready && reset_low_cycles < 42 && reset_acted)
        accept_word(ll_data, ll_flag);
      previous_stall = ll_valid && !ll_ready;
      previous_word = {ll_flag, ll_data};
      if (trace && ll_valid)
        $display("%0t ll %024h/%02h ready %0b next %0d", $realtime, ll_data, ll_flag, ll_ready, stream_word);
    end
  end

  task automatic show_state();
    logic [31:0] status;
    logic [31:0] overrun;
    logic [31:0] align_drops;
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_OVERRUN, overrun);
    apb_read(ADDR_ALIGN_DROPS, align_drops);
    $display("STATUS %08h OVERRUN %02h ALIGN_DROPS %0d", status, overrun[7:0], align_drops);
  endtask

  task automatic wait_stream_words(input int count, input realtime limit);
    realtime start;
    start = $realtime;
    while (stream_checked < count) begin
      core_cycles(1);
      if ($realtime - start > limit)
        fail($sformatf("only %0d of %0d stream words checked in %0.0f ns", stream_checked, count, limit));
    end
  endtask

  task automatic wait_realigned(input int alignments, input realtime limit);
    realtime start;
    start = $realtime;
    while (stream_alignments < alignments || stream_state != STREAM_TRACK) begin
      core_cycles(1);
      if ($realtime - start > limit) begin
        show_state();
        fail($sformatf("no alignment within %0.0f ns (%0d alignments, stream state %0d)", limit, stream_alignments,
                       stream_state));
      end
    end
  endtask

  // APB master
  realtime rst_fall_time = -1.0e9;
  realtime rst_rise_time = -1.0e9;
  realtime presetn_fall_time = -1.0e9;
  realtime presetn_rise_time = -1.0e9;
  realtime last_pready_time = 0.0;
  realtime access_end_time = 0.0;
  realtime access_start_time = 0.0;

  always @(negedge rst_n)
    rst_fall_time = $realtime;
  always @(posedge rst_n)
    rst_rise_time = $realtime;
  always @(negedge presetn)
    presetn_fall_time = $realtime;
  always @(posedge presetn)
    presetn_rise_time = $realtime;

  // pready checks, sampled mid-cycle
  initial begin
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        if (!rst_n && $realtime - rst_fall_time > 30.0)
          fail("apb_pready high while the core is in reset");
        if (!presetn && $realtime - presetn_fall_time > 10.0)
          fail("apb_pready high while presetn is low");
        if (!apb_psel || !apb_penable)
          fail($sformatf("apb_pready outside an access phase (psel %0b penable %0b, presetn rose %0.1f ns ago)",
                         apb_psel, apb_penable, $realtime - presetn_rise_time));
        last_pready_time = $realtime;
      end
    end
  end

  // A lane's coefficient load must not meet a rise of test_mode, which would
  // release the recovered-clock reset on scan_clk while the shadow is written.
  // A bring-up ends once RETRAIN has read 0 and then STATUS every lane up and
  // the store ready, after the last edge of rst_n and the last retrain request.
  bit retrain_clear_seen = 1'b0;
  bit lanes_settled = 1'b0;

  always @(rst_n) begin
    retrain_clear_seen = 1'b0;
    lanes_settled = 1'b0;
  end

  always @(posedge test_mode)
    if (!lanes_settled)
      fail("test_mode rose during a bring-up, before STATUS showed every lane up after it");

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    access_start_time = $realtime;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(negedge pclk);
      // presetn ends the transfer on both sides
      if (!presetn && !apb_pready)
        break;
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        access_end_time = $realtime;
        break;
      end
      waited++;
      if (waited > 3000)
        fail($sformatf("APB access to %03h never ended", address));
    end
    if (trace)
      $display("%0t apb %s %03h %08h -> %08h error %0b", $realtime, write ? "write" : "read", address, write_data,
               read_data, error);
    if (write && address == ADDR_RETRAIN && write_data[7:0] != 0) begin
      retrain_clear_seen = 1'b0;
      lanes_settled = 1'b0;
    end
    if (!write && !error && address == ADDR_RETRAIN && read_data[7:0] == 0)
      retrain_clear_seen = 1'b1;
    if (!write && !error && address == ADDR_STATUS && retrain_clear_seen && read_data[7:0] == 8'hFF && read_data[17])
      lanes_settled = 1'b1;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("apb_pslverr on a write to %03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("apb_pslverr on a read of %03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %08h, %08h expected", name, data, expected));
  endtask

  task automatic store_write(input logic [7:0] address, input logic [63:0] data);
    apb_write(ADDR_COEF_ADDR, {24'h0, address});
    apb_write(ADDR_COEF_DATA_LO, data[31:0]);
    apb_write(ADDR_COEF_DATA_HI, data[63:32]);
    apb_write(ADDR_COEF_CMD, 32'd1);
  endtask

  task automatic store_read(input logic [7:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDR_COEF_ADDR, {24'h0, address});
    apb_write(ADDR_COEF_CMD, 32'd2);
    apb_read(ADDR_COEF_DATA_LO, low);
    apb_read(ADDR_COEF_DATA_HI, high);
    data = {high, low};
  endtask

  function automatic logic [7:0] store_address(input int lane, input int set, input int word);
    return {3'(lane), 3'(set), 2'(word)};
  endfunction

  task automatic store_read_set(input int lane, input int set, output logic [255:0] vector);
    logic [63:0] word;
    for (int index = 0; index < 4; index++) begin
      store_read(store_address(lane, set, index), word);
      vector[64*index +: 64] = word;
    end
  endtask

  task automatic store_write_set(input int lane, input int set, input logic [255:0] vector);
    for (int index = 0; index < 4; index++)
      store_write(store_address(lane, set, index), vector[64*index +: 64]);
  endtask

  // bits of a set that the lane keeps: absent FFE taps and bits 255:240 left out
  function automatic logic [255:0] live_mask();
    logic [255:0] mask;
    mask = '0;
    for (int index = 0; index < 24; index++)
      if (!(index >= 6 && index < 15 && (index - 6) % 3 >= FFE_TAPS))
        mask[10*index +: 10] = 10'h3FF;
    return mask;
  endfunction

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime limit);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime - start > limit)
        fail($sformatf("STATUS %08h, %08h under mask %08h expected", status, value, mask));
    end
  endtask

  task automatic wait_register_zero(input logic [11:0] address, input logic [31:0] mask, input realtime limit,
                                    input string name, input bit inverted = 1'b0);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if (((inverted ? ~data : data) & mask) == 0)
        return;
      if ($realtime - start > limit)
        fail($sformatf("%s stays %08h", name, data));
    end
  endtask

  // resets
  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int pclk_cycles);
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic check_reset_values();
    expect_register(ADDR_ID, 32'h52584D44, "ID");
    expect_register(ADDR_MARKER_PERIOD, 32'd64, "MARKER_PERIOD");
    expect_register(ADDR_OVERRUN, 32'd0, "OVERRUN");
    expect_register(ADDR_RBUF_DROPS, 32'd0, "RBUF_DROPS");
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");
    expect_register(ADDR_SAVE, 32'd0, "SAVE");
    expect_register(ADDR_COEF_ADDR, 32'd0, "COEF_ADDR");
    expect_register(ADDR_COEF_DATA_LO, 32'd0, "COEF_DATA_LO");
    expect_register(ADDR_COEF_DATA_HI, 32'd0, "COEF_DATA_HI");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(ADDR_LANE_CFG + 12'(4 * lane), 32'h7C, $sformatf("LANE_CFG%0d", lane));
      expect_register(ADDR_INVALID + 12'(4 * lane), 32'd0, $sformatf("INVALID%0d", lane));
    end
  endtask

  task automatic expect_no_overrun(input logic [7:0] lanes);
    logic [31:0] data;
    apb_read(ADDR_OVERRUN, data);
    if ((data[7:0] & lanes) != 0) begin
      show_state();
      fail($sformatf("OVERRUN reads %02h", data[7:0]));
    end
  endtask

  // setup
  task automatic set_lane_clocks(input int ppm);
    int lane_ppm;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ppm = ppm;
      void'($value$plusargs($sformatf("ppm%0d=%%d", lane), lane_ppm));
      lane_period[lane] = NOMINAL_PERIOD / (1.0 + real'(lane_ppm) * 1.0e-6);
      lane_phase[lane] = lane_period[lane] * real'($urandom_range(999)) / 1000.0;
    end
  endtask

  task automatic load_case(input string name);
    for (int lane = 0; lane < LANES; lane++)
      $readmemh($sformatf("tests/cases/top_%s_lane%0d.hex", name, lane), stream, lane * STREAM_SYMBOLS,
                (lane + 1) * STREAM_SYMBOLS - 1);
  endtask

  int bench_skews [LANES] = '{0, 20, 7, 13, 2, 17, 11, 5};

  task automatic start_bench(input string name, input int ppm, input bit clocks_on = 1'b1);
    load_case(name);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = bench_skews[lane];
      lane_clock_on[lane] = clocks_on;
      flagged_words[lane] = 0;
    end
    set_lane_clocks(ppm);
    pclk_phase = real'($urandom_range(9999)) / 1000.0;
    clocks_go = 1'b1;
    drivers_go = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // adaptation off (or as given per lane) and the given load set on every
  // lane, then a retrain so that every lane starts from exactly that set
  task automatic restart_lanes_fixed(input int load_set, input int save_set, input logic [63:0] adapt_cfgs = '0);
    for (int lane = 0; lane < LANES; lane++)
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'(load_set << 8) | 32'(save_set << 12) | 32'(adapt_cfgs[8*lane +: 8]));
    stream_checking = 1'b0;
    apb_write(ADDR_RETRAIN, 32'hFF);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    // no lane has found its marker yet, so the next word out starts the new alignment
    stream_state = STREAM_WAIT_MARKER;
    stream_gap_pending = -1;
    stream_checking = 1'b1;
  endtask

  // words from an event at the lane pins (stream word event_word at time
  // event_time) to the marker word that starts the next alignment; the word
  // count modulo the stream length comes from the data, the wraps from time
  function automatic int relock_words(input longint event_word, input realtime event_time);
    int distance;
    real elapsed_words;
    distance = wrap_word(last_alignment_marker - int'(event_word % STREAM_WORDS));
    elapsed_words = (last_alignment_time - event_time) / NOMINAL_PERIOD;
    while (real'(distance) + real'(STREAM_WORDS) / 2.0 < elapsed_words)
      distance += STREAM_WORDS;
    return distance;
  endfunction

  // runs

  // the second limit follows a core reset, with every recovered clock moved to the new rate
  task automatic run_align(input int ppm, input bit first = 1'b1);
    logic [31:0] status;
    if (first)
      start_bench("isi", ppm);
    else begin
      step($sformatf("rst_n, then the lanes at %0d ppm", ppm));
      set_lane_clocks(ppm);
      pulse_rst_n(100.0);
    end
    wait_stream_words(stream_checked + 1500, 6000.0);
    apb_read(ADDR_STATUS, status);
    if (status[17:0] != 18'h3FFFF)
      fail($sformatf("STATUS %08h with the stream running", status));
    expect_no_overrun(8'hFF);
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");
    expect_register(ADDR_RBUF_DROPS, 32'd0, "RBUF_DROPS");
    wait_stream_words(stream_checked + 500, 2000.0);
    $display("%0d aligned words checked at %0d ppm, first alignment at %0.1f ns", stream_checked, ppm,
             last_alignment_time);
    peaks_in_traffic($sformatf("%0d ppm", ppm));
    if (ppm < 0)
      peak_writes();
    else
      peak_core_resets();
  endtask

  // First alignment at -300 ppm with up to 20 symbols of skew. The bench
  // moves data by whole symbols, so the skews of the reported bring-up
  // (12.98, 10.70, 16.82, 3.46, 19.44, 20.00, 5.62 and 0.00 symbols) are
  // rounded, and its clock phases are kept.
  int reported_skews [LANES] = '{13, 11, 17, 3, 19, 20, 6, 0};
  realtime reported_phases [LANES] = '{1.004, 0.221, 0.565, 0.789, 0.869, 0.691, 0.328, 0.406};

  // checks after a first alignment, which count a miss instead of failing
  task automatic first_alignment_checks(input string name, inout int misses, inout string missed);
    logic [31:0] status;
    logic [31:0] overrun;
    logic [31:0] drops;
    logic [4:0] peaks [LANES];
    string text;
    bit miss;
    realtime up_time;
    realtime lock_time;
    realtime lock_bound;
    wait_status(32'h0000_00FF, 32'h0000_00FF, 3000.0);
    up_time = $realtime;
    wait_stream_words(stream_checked + 600, 6000.0);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_OVERRUN, overrun);
    apb_read(ADDR_ALIGN_DROPS, drops);
    read_peaks(peaks);
    text = "";
    miss = status[17:0] != 18'h3FFFF || overrun[7:0] != 0 || drops != 0 || stream_bad_words != 0;

    // The case's data holds the marker's symbols only at the markers, so no
    // find is false. From any rotation the last lane to come up locks within
    // three periods and the alignment forms on the next marker. The bound adds
    // the deskew hold, the reset words and the output path. STATUS shows the
    // lanes up after they are, so the measured time is the shorter.
    lock_time = last_alignment_time - up_time;
    lock_bound = 4 * MARKER_PERIOD * lane_period[0] + 30.0;
    if (lock_time > lock_bound)
      miss = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" %0d", peaks[lane])};
      if (peaks[lane] > 13)
        miss = 1'b1;
    end
    $display("%s: STATUS %08h OVERRUN %02h ALIGN_DROPS %0d bad words %0d, aligned %0.1f ns after every lane up (at most %0.1f), peaks%s%s",
             name, status, overrun[7:0], drops, stream_bad_words, lock_time, lock_bound, text, miss ? ", missed" : "");
    if (miss) begin
      misses++;
      missed = {missed, missed == "" ? " " : ", ", name};
    end
  endtask

  // +bringups=N bring-ups by rst_n follow the reported one, each with random
  // skews (0 and 20 symbols on two lanes) and random clock phases
  task automatic run_first_align();
    int bringups;
    int misses;
    string missed;
    int early;
    int late;
    bringups = 8;
    void'($value$plusargs("bringups=%d", bringups));
    misses = 0;
    missed = "";
    stream_gap_allowed = 1'b1;
    stream_marker_gaps = 1'b1;
    stream_count_bad = 1'b1;

    step("reported bring-up from power-up: rst_n 120 ns, presetn 60 ns");
    load_case("clean");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = reported_skews[lane];
      lane_clock_on[lane] = 1'b1;
      lane_period[lane] = NOMINAL_PERIOD / (1.0 - 300.0e-6);
      lane_phase[lane] = reported_phases[lane];
    end
    pclk_phase = real'($urandom_range(9999)) / 1000.0;
    clocks_go = 1'b1;
    drivers_go = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    presetn = 1'b1;
    #(60.0);
    rst_n = 1'b1;
    first_alignment_checks("reported bring-up", misses, missed);

    for (int index = 0; index < bringups; index++) begin
      early = $urandom_range(LANES - 1);
      late = (early + 1 + $urandom_range(LANES - 2)) % LANES;
      // the skews move once the core is in reset, so that no aligned word slips
      rst_n = 1'b0;
      wait_ns(50.0);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_skew[lane] = lane == early ? 20 : lane == late ? 0 : $urandom_range(20);
        lane_phase[lane] = lane_period[lane] * real'($urandom_range(999)) / 1000.0;
        lane_retime[lane] = 1'b1;
      end
      step($sformatf("bring-up %0d: skews %0d %0d %0d %0d %0d %0d %0d %0d", index + 1, lane_skew[0], lane_skew[1],
                     lane_skew[2], lane_skew[3], lane_skew[4], lane_skew[5], lane_skew[6], lane_skew[7]));
      wait_ns(50.0);
      rst_n = 1'b1;
      stream_bad_words = 0;
      first_alignment_checks($sformatf("bring-up %0d", index + 1), misses, missed);
    end
    if (misses > 0)
      fail($sformatf("%0d of %0d first alignments missed:%s", misses, bringups + 1, missed));
  endtask

  // elastic-buffer peaks
  int peak_figure = 0;

  task automatic read_peaks(output logic [4:0] peaks [LANES]);
    logic [31:0] data [2];
    apb_read(ADDR_EB_PEAK_LO, data[0]);
    apb_read(ADDR_EB_PEAK_HI, data[1]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[lane / 4][8 * (lane % 4) + 5 +: 3] != 0)
        fail($sformatf("EB_PEAK_%s reads %08h, bits 7:5 of a byte set", lane < 4 ? "LO" : "HI", data[lane / 4]));
      peaks[lane] = data[lane / 4][8 * (lane % 4) +: 5];
    end
  endtask

  // aligned traffic leaves every buffer at 1 to 13 entries
  task automatic peaks_in_traffic(input string name);
    logic [4:0] peaks [LANES];
    string text;
    read_peaks(peaks);
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" %0d", peaks[lane])};
      if (peaks[lane] < 1 || peaks[lane] > 13)
        fail($sformatf("lane %0d peak %0d after traffic at %s, 1 to 13 expected", lane, peaks[lane], name));
      if (peaks[lane] > peak_figure)
        peak_figure = peaks[lane];
    end
    $display("peaks at %s:%s", name, text);
  endtask

  // a burst puts a lane three words ahead until it is repaid
  task automatic peak_burst(input int lane, output logic [4:0] raised);
    logic [4:0] earlier [LANES];
    logic [4:0] later [LANES];
    read_peaks(earlier);
    lane_repay_time[lane] = $realtime + 150.0;
    lane_fast[lane] = 1;
    wait_ns(100.0);
    read_peaks(later);
    if (later[lane] < earlier[lane] + 2)
      fail($sformatf("lane %0d peak %0d after a burst of three words, %0d before", lane, later[lane], earlier[lane]));
    raised = later[lane];
    wait (lane_owed[lane] == 0);
    wait_stream_words(stream_checked + 200, 1000.0);
  endtask

  // A write clears its own register alone, and no level from before it shows
  // again. Writes meet updates in mid-traffic at eight pclk phases, which the
  // pins cannot place to the cycle.
  task automatic peak_writes();
    logic [4:0] raised_low;
    logic [4:0] raised_high;
    logic [4:0] earlier [LANES];
    logic [4:0] later [LANES];
    step("EB_PEAK writes in mid-traffic");
    peak_burst(2, raised_low);
    peak_burst(6, raised_high);
    read_peaks(earlier);
    apb_write(ADDR_EB_PEAK_LO, 32'hFFFF_FFFF);
    read_peaks(later);
    for (int lane = 0; lane < LANES; lane++)
      if (lane < 4 ? later[lane] > earlier[lane] : later[lane] < earlier[lane])
        fail($sformatf("lane %0d peak %0d after a write of EB_PEAK_LO, %0d before", lane, later[lane], earlier[lane]));
    if (later[2] >= raised_low)
      fail($sformatf("lane 2 peak %0d after the write, its burst level %0d shows", later[2], raised_low));
    if (later[6] != earlier[6])
      fail($sformatf("lane 6 peak %0d after a write of EB_PEAK_LO, %0d before", later[6], earlier[6]));
    for (int index = 0; index < 8; index++) begin
      pclk_stretch = real'($urandom_range(9999)) / 1000.0;
      apb_write(ADDR_EB_PEAK_HI, 32'(index));
      read_peaks(later);
      if (later[6] >= raised_high)
        fail($sformatf("lane 6 peak %0d after write %0d of EB_PEAK_HI, its burst level %0d shows", later[6], index,
                       raised_high));
    end
    wait_stream_words(stream_checked + 200, 1000.0);
    peaks_in_traffic("-300 ppm after the writes");
  endtask

  // A core reset clears both registers, and an access that meets it is
  // carried out after the release, when no lane is up yet.
  task automatic peak_core_resets();
    logic [31:0] data;
    logic [4:0] peaks [LANES];
    bit error;
    realtime ended;
    int alignments;
    step("EB_PEAK against core resets");
    stream_gap_allowed = 1'b0;
    for (int offset = 0; offset < 48; offset += 16) begin
      alignments = stream_alignments;
      fork
        begin
          apb_access(1'b0, ADDR_EB_PEAK_LO, 32'h0, data, error);
          ended = access_end_time;
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge core_clk);
          #0.1;
          pulse_rst_n(100.0);
        end
      join
      if (error)
        fail("pslverr on a read of EB_PEAK_LO that met a core reset");
      wait (rst_n);
      if (ended >= rst_fall_time + 30.0 && data != 0)
        fail($sformatf("EB_PEAK_LO read carried out after the reset returned %08h", data));
      $display("EB_PEAK_LO read %0d core cycles into the access: %08h, ended %s the reset", offset, data,
               ended < rst_fall_time + 30.0 ? "before" : "after");
      // first access after the release
      apb_access(1'b0, ADDR_EB_PEAK_HI, 32'h0, data, error);
      if (error || data != 0)
        fail($sformatf("EB_PEAK_HI reads %08h (pslverr %0b) in the first access after rst_n", data, error));
      apb_access(1'b1, ADDR_EB_PEAK_LO, 32'h0, data, error);
      if (error)
        fail("pslverr on a write of EB_PEAK_LO right after rst_n");
      wait_realigned(alignments + 1, 4000.0);
      wait_stream_words(stream_checked + 300, 1000.0);
      peaks_in_traffic($sformatf("+300 ppm after rst_n %0d", offset));
    end
  endtask

  // presetn and a retrain leave the peaks alone
  task automatic peak_other_resets();
    logic [4:0] earlier [LANES];
    logic [4:0] later [LANES];
    logic [31:0] data;
    bit error;
    int alignments;
    step("EB_PEAK against presetn and a retrain");
    read_peaks(earlier);
    pulse_presetn(4);
    read_peaks(later);
    for (int lane = 0; lane < LANES; lane++)
      if (later[lane] < earlier[lane])
        fail($sformatf("lane %0d peak %0d after presetn, %0d before", lane, later[lane], earlier[lane]));

    stream_gap_allowed = 1'b1;
    alignments = stream_alignments;
    read_peaks(earlier);
    apb_write(ADDR_RETRAIN, 32'h08);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    apb_access(1'b0, ADDR_EB_PEAK_LO, 32'h0, data, error);
    if (error || data[28:24] < earlier[3])
      fail($sformatf("EB_PEAK_LO reads %08h (pslverr %0b) in the first access after a retrain of lane 3, lane 3 was %0d",
                     data, error, earlier[3]));
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    stream_gap_allowed = 1'b0;
    peaks_in_traffic("0 ppm after presetn and a retrain");
  endtask

  task automatic run_workload();
    realtime span;
    real gbps;
    start_bench("isi", 0);
    wait_stream_words(300, 6000.0);
    measure_words = 0;
    measuring = 1'b1;
    wait_stream_words(stream_checked + 1, 100.0);
    first_measure_time = last_accept_time;
    measure_words = 0;
    wait_ns(4000.0);
    measuring = 1'b0;
    span = last_accept_time - first_measure_time;
    gbps = 96.0 * real'(measure_words) / span;
    $display("FIGURE stream_gbps %0.2f", gbps);
    $display("%0d words in %0.1f ns", measure_words, span);
    expect_no_overrun(8'hFF);
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");
    if (gbps < 89.9)
      fail($sformatf("stream at %0.2f Gb/s, at least 89.9 required", gbps));

    frozen_sets_hold();
    peak_other_resets();
    $display("FIGURE eb_peak_level %0d", peak_figure);
  endtask

  // adapting lanes frozen by LANE_CFG, saved twice 1 us apart; a frozen set must not move
  task automatic frozen_sets_hold();
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] mask;
    logic [255:0] default_vector;
    step("lanes frozen by LANE_CFG, two saves");
    mask = live_mask();
    default_vector = '0;
    for (int mode = 0; mode < 3; mode++)
      default_vector[10 * (21 + mode) +: 10] = 10'd64;
    for (int lane = 0; lane < LANES; lane++)
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h0000_50FC);
    wait_register_zero(ADDR_FROZEN, 32'hFF, 2000.0, "FROZEN inverted", 1'b1);
    apb_write(ADDR_SAVE, 32'hFF);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    wait_ns(1000.0);
    for (int lane = 0; lane < LANES; lane++)
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h0000_60FC);
    apb_write(ADDR_SAVE, 32'hFF);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    expect_register(ADDR_FROZEN, 32'hFF, "FROZEN after the saves");
    for (int lane = 0; lane < LANES; lane++) begin
      store_read_set(lane, 5, first);
      store_read_set(lane, 6, second);
      if ((first & mask) != (second & mask))
        fail($sformatf("lane %0d frozen set moved from %064h to %064h", lane, first, second));
      if ((first & mask) == default_vector)
        fail($sformatf("lane %0d saved the default set after adapting", lane));
    end
    wait_stream_words(stream_checked + 200, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int alignments;
    int idle;
    start_bench("clean", 0, 1'b0);

    // a lane in reset is not frozen, whatever its recovered-clock flops hold
    step("no rclk edge since power-up");
    wait_ns(3000.0);
    apb_read(ADDR_STATUS, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("STATUS %08h with no rclk edge", data));
    expect_register(ADDR_FROZEN, 32'h0, "FROZEN with no rclk edge since power-up");
    idle = $urandom_range(LANES - 1);
    step($sformatf("every rclk but rclk%0d", idle));
    for (int lane = 0; lane < LANES; lane++)
      lane_clock_on[lane] = lane != idle;
    wait_status(32'hFF, 32'hFF & ~(32'h1 << idle), 3000.0);
    expect_register(ADDR_FROZEN, 32'h0, $sformatf("FROZEN with rclk%0d never run", idle));
    lane_clock_on[idle] = 1'b1;
    wait_stream_words(400, 6000.0);

    step("presetn alone");
    apb_write(ADDR_MARKER_PERIOD, 32'd64);
    pulse_presetn(4);
    apb_access(1'b0, ADDR_ID, 32'h0, data, error);
    if (data != 32'h52584D44 || error)
      fail($sformatf("ID reads %08h in the first access after presetn", data));
    expect_register(ADDR_LANE_CFG + 12'd4, 32'h7C, "LANE_CFG1 after presetn");
    wait_stream_words(stream_checked + 300, 1000.0);

    step("retrain of lane 3");
    stream_gap_allowed = 1'b1;
    alignments = stream_alignments;
    apb_write(ADDR_RETRAIN, 32'h08);
    apb_read(ADDR_RETRAIN, data);
    $display("RETRAIN reads %02h right after the request", data[7:0]);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
    if (data[3] != 1'b1 || error)
      fail($sformatf("STATUS %08h in the first access after the retrain", data));
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);

    step("rst_n alone, 100 ns");
    alignments = stream_alignments;
    apb_write(ADDR_MARKER_PERIOD, 32'd48);
    apb_write(ADDR_LANE_CFG, 32'h0000_3100);
    stream_gap_allowed = 1'b0;
    pulse_rst_n(100.0);
    apb_access(1'b0, ADDR_MARKER_PERIOD, 32'h0, data, error);
    if (data != 32'd64 || error)
      fail($sformatf("MARKER_PERIOD reads %08h in the first access after rst_n", data));
    if (last_pready_time < rst_rise_time)
      fail("the access ended before the core left reset");
    check_reset_values();
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);

    step("rst_n and presetn together");
    alignments = stream_alignments;
    fork
      pulse_rst_n(100.0);
      pulse_presetn(4);
    join
    wait (rst_n && presetn);
    apb_access(1'b1, ADDR_MARKER_PERIOD, 32'd80, data, error);
    if (error)
      fail("pslverr on the first access after both resets");
    expect_register(ADDR_MARKER_PERIOD, 32'd80, "MARKER_PERIOD after both resets");
    apb_write(ADDR_MARKER_PERIOD, 32'd64);
    check_reset_values_but_marker();
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  task automatic check_reset_values_but_marker();
    expect_register(ADDR_ID, 32'h52584D44, "ID");
    expect_register(ADDR_RBUF_DROPS, 32'd0, "RBUF_DROPS");
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");
    expect_register(ADDR_LANE_CFG, 32'h7C, "LANE_CFG0");
  endtask

  // DR-10: rst_n alone at every core cycle of an APB read, write and store access
  task automatic reset_during_access(input int kind, input int offset, inout int outcome_before,
                                     inout int outcome_after);
    logic [31:0] data;
    logic [63:0] word;
    bit error;
    realtime ended;
    logic [7:0] coef_address;
    coef_address = store_address(2, 5, 3);
    pclk_stretch = real'($urandom_range(9999)) / 1000.0;
    if (kind == 2) begin
      apb_write(ADDR_COEF_ADDR, {24'h0, coef_address});
      apb_write(ADDR_COEF_DATA_LO, 32'h1234_5678);
      apb_write(ADDR_COEF_DATA_HI, 32'h9ABC_DEF0);
      // the store is idle, past the default fill and the lanes' loads
      wait_status(32'h0002_0000, 32'h0002_0000, 2000.0);
      wait_ns(100.0);
    end
    if (kind == 0)
      apb_write(ADDR_MARKER_PERIOD, 32'd48);
    fork
      begin
        if (kind == 0)
          apb_access(1'b0, ADDR_MARKER_PERIOD, 32'h0, data, error);
        else if (kind == 1)
          apb_access(1'b1, ADDR_MARKER_PERIOD, 32'd40 + 32'(offset % 16), data, error);
        else
          apb_access(1'b1, ADDR_COEF_CMD, 32'd1, data, error);
        ended = access_end_time;
      end
      begin
        @(posedge apb_psel);
        @(posedge core_clk);
        repeat (offset) @(posedge core_clk);
        #0.1;
        pulse_rst_n(100.0);
      end
    join
    if (error)
      fail("pslverr on an access that met a core reset");
    wait (rst_n);
    if (ended < rst_fall_time + 30.0) begin
      outcome_before++;
      if (kind == 0 && data != 32'd48)
        fail($sformatf("read that ended before the reset returned %08h", data));
    end
    else begin
      outcome_after++;
      if (ended < rst_rise_time)
        fail("access ended while rst_n was low");
      if (kind == 0 && data != 32'd64)
        fail($sformatf("read carried out after the reset returned %08h", data));
    end
    // the register and store afterwards
    if (kind == 1) begin
      apb_read(ADDR_MARKER_PERIOD, data);
      if (ended < rst_fall_time + 30.0 ? data != 32'd64 : data != 32'd40 + 32'(offset % 16))
        fail($sformatf("MARKER_PERIOD reads %08h after a write that met a reset", data));
    end
    if (kind == 2) begin
      apb_read(ADDR_COEF_DATA_LO, data);
      if (data != 0)
        fail($sformatf("COEF_DATA_LO reads %08h after a core reset", data));
      if (offset % 8 == 0) begin
        store_read(coef_address, word);
        if (word != DEFAULT_WORD3)
          fail($sformatf("store word %02h reads %016h after the default fill", coef_address, word));
      end
    end
  endtask

  task automatic run_reset_transfer();
    int outcome_before;
    int outcome_after;
    logic [31:0] data;
    bit error;
    int span_cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = 0;
      lane_clock_on[lane] = 1'b0;
    end
    load_case("clean");
    set_lane_clocks(0);
    pclk_phase = real'($urandom_range(9999)) / 1000.0;
    clocks_go = 1'b1;
    drivers_go = 1'b1;
    #(100.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    expect_register(ADDR_ID, 32'h52584D44, "ID");

    for (int kind = 0; kind < 3; kind++) begin
      // length of the access in core cycles, from psel to apb_pready
      if (kind == 0)
        apb_read(ADDR_MARKER_PERIOD, data);
      else if (kind == 1)
        apb_write(ADDR_MARKER_PERIOD, 32'd64);
      else begin
        wait_status(32'h0002_0000, 32'h0002_0000, 2000.0);
        wait_ns(100.0);
        apb_write(ADDR_COEF_CMD, 32'd2);
      end
      span_cycles = int'(access_end_time - access_start_time) + 2;
      outcome_before = 0;
      outcome_after = 0;
      for (int offset = 0; offset < span_cycles; offset++)
        reset_during_access(kind, offset, outcome_before, outcome_after);
      $display("access kind %0d over %0d core cycles: %0d ended before the reset, %0d carried out after", kind,
               span_cycles, outcome_before, outcome_after);
      if (outcome_after == 0)
        fail("no access was carried out after a reset");
    end
    check_reset_values_but_marker();

    // presetn alone at every pclk cycle of an access, then an access at once
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(ADDR_COEF_DATA_LO, 32'hA5A5_0000);
      fork
        begin
          apb_access(1'b1, ADDR_COEF_DATA_LO, 32'h0000_5A5A + 32'(offset), data, error);
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge pclk);
          #2.0;
          if (trace)
            $display("%0t presetn at pclk cycle %0d of the access", $realtime, offset);
          pulse_presetn(4);
        end
      join
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_access(1'b0, ADDR_COEF_DATA_LO, 32'h0, data, error);
      if (error || (data != 32'hA5A5_0000 && data != 32'h0000_5A5A + 32'(offset)))
        fail($sformatf("COEF_DATA_LO reads %08h after presetn at pclk cycle %0d of a write", data, offset));
      expect_register(ADDR_ID, 32'h52584D44, "ID after presetn");
      pclk_stretch = real'($urandom_range(9999)) / 1000.0;
    end

    presetn_while_core_waits();
    resets_apart_during_access();
  endtask

  // A COEF_CMD write starts right after rst_n and waits in the core for the
  // default fill. presetn meets it, and the next access starts in the first
  // pclk cycle after the release: a read of ID, then a write of MARKER_PERIOD.
  task automatic presetn_while_core_waits();
    logic [31:0] data;
    bit error;
    for (int kind = 0; kind < 2; kind++) begin
      step($sformatf("presetn during a COEF_CMD write that waits for the fill, then a %s",
                     kind ? "MARKER_PERIOD write" : "ID read"));
      pulse_rst_n(100.0);
      fork
        apb_access(1'b1, ADDR_COEF_CMD, 32'd1, data, error);
        begin
          @(posedge apb_psel);
          wait_ns(100.0);
          pulse_presetn(4);
        end
      join
      if (kind == 0) begin
        apb_access(1'b0, ADDR_ID, 32'h0, data, error);
        if (data != 32'h52584D44 || error)
          fail($sformatf("ID reads %08h (pslverr %0b) in the first access after presetn met a waiting access", data,
                         error));
      end
      else begin
        apb_access(1'b1, ADDR_MARKER_PERIOD, 32'd72, data, error);
        if (error)
          fail("pslverr on a MARKER_PERIOD write in the first access after presetn met a waiting access");
        expect_register(ADDR_MARKER_PERIOD, 32'd72, "MARKER_PERIOD written in the first access after presetn");
        apb_write(ADDR_MARKER_PERIOD, 32'd64);
      end
    end
  endtask

  // rst_n and presetn at their minimum lengths during an access, presetn
  // from 300 ns before to 300 ns after rst_n, then ID in the first access
  // after both releases
  task automatic resets_apart_during_access();
    logic [31:0] data;
    bit error;
    int apart [7] = '{-300, -120, -40, 0, 40, 120, 300};
    foreach (apart[index]) begin
      step($sformatf("presetn %0d ns after rst_n during a %s", apart[index], index % 2 ? "COEF_CMD write" : "read"));
      fork
        if (index % 2)
          apb_access(1'b1, ADDR_COEF_CMD, 32'd1, data, error);
        else
          apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
        begin
          @(posedge apb_psel);
          wait_ns(15.0);
          fork
            begin
              wait_ns(apart[index] < 0 ? real'(-apart[index]) : 0.0);
              pulse_rst_n(100.0);
            end
            begin
              wait_ns(apart[index] > 0 ? real'(apart[index]) : 0.0);
              pulse_presetn(4);
            end
          join
        end
      join
      apb_access(1'b0, ADDR_ID, 32'h0, data, error);
      if (data != 32'h52584D44 || error)
        fail($sformatf("ID reads %08h (pslverr %0b) in the first access after rst_n and presetn %0d ns apart", data,
                       error, apart[index]));
    end
  endtask

  task automatic run_retrain();
    logic [31:0] status;
    int alignments;
    start_bench("clean", 300);
    step("rclk5 starts 200 ns late");
    lane_clock_on[5] = 1'b0;
    wait_ns(200.0);
    lane_clock_on[5] = 1'b1;
    wait_stream_words(400, 6000.0);
    expect_no_overrun(8'hFF);

    step("retrain of lane 2");
    stream_gap_allowed = 1'b1;
    alignments = stream_alignments;
    apb_write(ADDR_RETRAIN, 32'h04);
    apb_read(ADDR_STATUS, status);
    if (status[7:0] != 8'hFB && status[7:0] != 8'hFF)
      fail($sformatf("STATUS %08h during the retrain of lane 2", status));
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);

    step("rclk4 stopped during a retrain of lane 4");
    lane_clock_on[4] = 1'b0;
    alignments = stream_alignments;
    apb_write(ADDR_RETRAIN, 32'h10);
    wait_ns(500.0);
    apb_read(ADDR_STATUS, status);
    if (status[7:0] != 8'hEF)
      fail($sformatf("STATUS %08h with rclk4 stopped in a retrain", status));
    apb_read(ADDR_RETRAIN, status);
    if (status[7:0] != 8'h10)
      fail($sformatf("RETRAIN %08h with rclk4 stopped", status));
    expect_no_overrun(8'hEF);
    lane_clock_on[4] = 1'b1;
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);
    wait_status(32'h0003_FFFF, 32'h0003_FFFF, 2000.0);

    retrain_in_test_mode();
    retrain_during_bringup();
  endtask

  // with rclk6 and rclk7 stopped, lanes 6 and 7 cannot leave release, so a
  // save written during bring-up waits for its acknowledge, and the retrain
  // written just before it must cancel it once the lane reaches release and
  // start over
  task automatic retrain_during_bringup();
    logic [63:0] word;
    int alignments;
    step("retrain and save of lanes 6 and 7 during bring-up, their rclk stopped");
    stream_gap_allowed = 1'b0;
    alignments = stream_alignments;
    lane_clock_on[6] = 1'b0;
    lane_clock_on[7] = 1'b0;
    pulse_rst_n(100.0);
    apb_write(ADDR_RETRAIN, 32'hC0);
    apb_write(ADDR_SAVE, 32'hC0);
    for (int lane = 6; lane < 8; lane++) begin
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h0000_707C);
      store_write(store_address(lane, 7, 0), 64'h0123_4567_89AB_CDEF);
    end
    wait_ns(1000.0);
    expect_register(ADDR_SAVE, 32'h00, "SAVE after the retrains of lanes 6 and 7 reached release");
    expect_register(ADDR_RETRAIN, 32'hC0, "RETRAIN with rclk6 and rclk7 stopped");
    lane_clock_on[6] = 1'b1;
    lane_clock_on[7] = 1'b1;
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    expect_register(ADDR_SAVE, 32'h00, "SAVE after lanes 6 and 7 came up");
    for (int lane = 6; lane < 8; lane++) begin
      store_read(store_address(lane, 7, 0), word);
      if (word != 64'h0123_4567_89AB_CDEF)
        fail($sformatf("set 7 of lane %0d reads %016h, the cancelled save wrote it", lane, word));
    end
    wait_realigned(alignments + 1, 4000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
  endtask

  // in test mode every flop runs on scan_clk and no reset synchronizer is
  // cleared, so a retrain of lane 0 waits for the end of test mode: the shadow
  // is written only while the recovered-clock domain is in reset
  task automatic retrain_in_test_mode();
    logic [255:0] loaded;
    logic [255:0] saved;
    logic [255:0] mask;
    logic [255:0] default_vector;
    logic [31:0] status;
    int alignments;
    mask = live_mask();
    default_vector = '0;
    for (int mode = 0; mode < 3; mode++)
      default_vector[10 * (21 + mode) +: 10] = 10'd64;

    step("lane 0 on the default set, adaptation off");
    loaded = small_set();
    store_write_set(0, 1, loaded);
    stream_gap_allowed = 1'b1;
    apb_write(ADDR_LANE_CFG, 32'h0000_2000);
    apb_write(ADDR_RETRAIN, 32'h01);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    apb_write(ADDR_LANE_CFG, 32'h0000_2100);
    wait_status(32'h0002_00FF, 32'h0002_00FF, 2000.0);

    step("test mode on scan_clk");
    stream_checking = 1'b0;
    @(negedge pclk);
    @(negedge core_clk);
    #0.1;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_clock_on = 1'b1;
    expect_register(ADDR_ID, 32'h52584D44, "ID in test mode");
    apb_write(ADDR_SAVE, 32'h01);
    wait_register_zero(ADDR_SAVE, 32'hFF, 5000.0, "SAVE of lane 0 in test mode");
    store_read_set(0, 2, saved);
    if ((saved & mask) != default_vector)
      fail($sformatf("lane 0 saved %064h in test mode, not the default set", saved));

    step("retrain of lane 0 in test mode");
    apb_write(ADDR_LANE_CFG, 32'h0000_3100);
    apb_write(ADDR_RETRAIN, 32'h01);
    wait_ns(2000.0);
    expect_register(ADDR_RETRAIN, 32'h01, "RETRAIN in test mode");
    apb_read(ADDR_STATUS, status);
    if (status[0] != 1'b0)
      fail($sformatf("STATUS %08h, lane 0 up during its retrain in test mode", status));

    step("functional mode, the retrain of lane 0 completes");
    @(negedge pclk);
    scan_clock_on = 1'b0;
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b0;
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN after test mode");
    apb_write(ADDR_SAVE, 32'h01);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE of lane 0 after the retrain");
    store_read_set(0, 3, saved);
    if ((saved & mask) != (loaded & mask))
      fail($sformatf("lane 0 live set %064h after the retrain, %064h loaded", saved, loaded));

    step("core reset");
    stream_gap_allowed = 1'b0;
    alignments = stream_alignments;
    pulse_rst_n(100.0);
    stream_checking = 1'b1;
    wait_realigned(alignments + 1, 4000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  task automatic run_rbuf_drops();
    logic [31:0] drops;
    int gap_words;
    start_bench("clean", -300);
    wait_stream_words(400, 6000.0);
    step("ll_ready at random");
    ready_mode = 2;
    wait_stream_words(stream_checked + 600, 3000.0);
    step("ll_ready toggling");
    ready_mode = 3;
    wait_stream_words(stream_checked + 1500, 3000.0);
    ready_mode = 1;
    wait_stream_words(stream_checked + 100, 1000.0);
    expect_register(ADDR_RBUF_DROPS, 32'd0, "RBUF_DROPS");

    step("ll_ready low until RBUF_DROPS counts");
    ready_mode = 0;
    drops = 0;
    while (drops == 0)
      apb_read(ADDR_RBUF_DROPS, drops);
    stream_gap_allowed = 1'b1;
    gap_words = stream_gap_words;
    // the count stops as soon as the buffer takes words again
    ready_mode = 1;
    wait_ns(20.0);
    apb_read(ADDR_RBUF_DROPS, drops);
    // the backlog of 128 words drains at the difference of the two rates
    wait_ns(2500.0);
    wait_stream_words(stream_checked + 300, 2000.0);
    if (stream_gaps != 1)
      fail($sformatf("%0d gaps in the stream after the stall", stream_gaps));
    if (stream_gap_words - gap_words != int'(drops))
      fail($sformatf("%0d words missing from the stream, RBUF_DROPS %0d", stream_gap_words - gap_words, drops));
    $display("RBUF_DROPS %0d, the stream skips %0d words", drops, stream_gap_words - gap_words);
    apb_write(ADDR_RBUF_DROPS, 32'h0);
    expect_register(ADDR_RBUF_DROPS, 32'd0, "RBUF_DROPS after the clear");
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");
    stream_gap_allowed = 1'b0;
    wait_stream_words(stream_checked + 300, 1000.0);
  endtask

  // a set that keeps a clean channel clean, every field distinct from the default
  function automatic logic [255:0] small_set();
    logic [255:0] vector;
    vector = '0;
    for (int index = 0; index < 15; index++)
      vector[10*index +: 10] = 10'($signed($urandom_range(6)) - 3);
    for (int index = 15; index < 21; index++)
      vector[10*index +: 10] = 10'($signed($urandom_range(4)) - 2);
    for (int index = 21; index < 24; index++)
      vector[10*index +: 10] = 10'(60 + $urandom_range(8));
    vector[255:240] = 16'($urandom);
    return vector;
  endfunction

  task automatic run_apb_coef();
    logic [31:0] data;
    logic [63:0] word;
    bit error;
    logic [255:0] set_a;
    logic [255:0] set_b;
    logic [255:0] live;
    logic [255:0] saved;
    logic [255:0] mask;
    logic [11:0] unmapped [6] = '{12'h004, 12'h030, 12'h03C, 12'h0A0, 12'h090, 12'hFFC};
    start_bench("clean", 0);
    wait_stream_words(100, 6000.0);

    // registers
    check_reset_values_but_marker();
    expect_register(ADDR_MARKER_PERIOD + 12'd3, 32'd64, "MARKER_PERIOD at byte 3");
    apb_write(ADDR_MARKER_PERIOD, 32'hFFFF_FFFF);
    expect_register(ADDR_MARKER_PERIOD, 32'h0000_FFFF, "MARKER_PERIOD");
    apb_write(ADDR_MARKER_PERIOD, 32'd64);
    apb_write(ADDR_LANE_CFG + 12'd28, 32'hFFFF_FFFF);
    expect_register(ADDR_LANE_CFG + 12'd28, 32'h0000_77FF, "LANE_CFG7");
    apb_write(ADDR_LANE_CFG + 12'd28, 32'h0000_007C);
    apb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'h52584D44, "ID after a write");
    apb_write(ADDR_COEF_ADDR, 32'hFFFF_FFFF);
    expect_register(ADDR_COEF_ADDR, 32'h0000_00FF, "COEF_ADDR");
    apb_write(ADDR_COEF_DATA_HI, 32'hDEAD_BEEF);
    expect_register(ADDR_COEF_DATA_HI, 32'hDEAD_BEEF, "COEF_DATA_HI");
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], 32'h0, data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %03h: pslverr %0b data %08h", unmapped[index], error, data));
      apb_access(1'b1, unmapped[index], 32'hFFFF_FFFF, data, error);
      if (!error)
        fail($sformatf("write to unmapped %03h without pslverr", unmapped[index]));
    end
    expect_register(ADDR_MARKER_PERIOD, 32'd64, "MARKER_PERIOD after unmapped writes");
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS");

    // the store holds the default set after the fill
    store_read_set(6, 7, live);
    if (live != {16'h0, 30'(64) << 20 | 30'(64) << 10 | 30'(64), 210'h0})
      fail($sformatf("default set reads %064h", live));

    // store round trip over distinct addresses
    for (int index = 0; index < 6; index++) begin
      word = {$urandom, $urandom};
      store_write(8'(37 * index + 5), word);
      store_read(8'(37 * index + 5), set_b[63:0]);
      if (set_b[63:0] != word)
        fail($sformatf("store word %02h reads %016h, %016h written", 37 * index + 5, set_b[63:0], word));
    end

    // sets A and B, adaptation off so the live set is the loaded one
    set_a = small_set();
    set_b = small_set();
    mask = live_mask();
    for (int lane = 0; lane < LANES; lane++)
      store_write_set(lane, 2, set_a);
    restart_lanes_fixed(2, 3);
    wait_realigned(stream_alignments + 1, 3000.0);
    // every retrain below drops the alignment
    stream_gap_allowed = 1'b1;

    step("load of lane 1 against an APB write");
    apb_write(ADDR_COEF_ADDR, {24'h0, store_address(1, 2, 0)});
    apb_write(ADDR_COEF_DATA_LO, set_b[31:0]);
    apb_write(ADDR_COEF_DATA_HI, set_b[63:32]);
    apb_write(ADDR_RETRAIN, 32'h02);
    apb_write(ADDR_COEF_CMD, 32'd1);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    apb_write(ADDR_SAVE, 32'h02);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    store_read_set(1, 3, saved);
    if ((saved & mask) == (set_a & mask))
      $display("load before the APB write");
    else if ((saved & mask) == ({set_a[255:64], set_b[63:0]} & mask))
      $display("load after the APB write");
    else
      fail($sformatf("lane 1 loaded %064h, neither set A nor A with word 0 of B", saved));
    live = saved;

    step("save of lane 1 against an APB write");
    store_write_set(1, 3, set_b);
    apb_write(ADDR_COEF_ADDR, {24'h0, store_address(1, 3, 2)});
    apb_write(ADDR_COEF_DATA_LO, 32'h0BAD_F00D);
    apb_write(ADDR_COEF_DATA_HI, 32'h0BAD_F00D);
    apb_write(ADDR_SAVE, 32'h02);
    apb_write(ADDR_COEF_CMD, 32'd1);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    store_read_set(1, 3, saved);
    if (saved[191:128] == 64'h0BAD_F00D_0BAD_F00D)
      $display("save before the APB write");
    else if ((saved[191:128] & mask[191:128]) == (live[191:128] & mask[191:128]))
      $display("save after the APB write");
    else
      fail($sformatf("saved word 2 reads %016h", saved[191:128]));
    saved[191:128] = live[191:128];
    if ((saved & mask) != (live & mask))
      fail($sformatf("saved set %064h is not the live set %064h", saved, live));

    step("save of lane 4 against an APB read");
    store_write_set(4, 3, set_b);
    apb_write(ADDR_COEF_ADDR, {24'h0, store_address(4, 3, 1)});
    apb_write(ADDR_SAVE, 32'h10);
    apb_write(ADDR_COEF_CMD, 32'd2);
    apb_read(ADDR_COEF_DATA_LO, data);
    word[31:0] = data;
    apb_read(ADDR_COEF_DATA_HI, data);
    word[63:32] = data;
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    if (word != set_b[127:64] && (word & mask[127:64]) != (set_a[127:64] & mask[127:64]))
      fail($sformatf("read during a save returned %016h", word));

    step("save and retrain of lane 5");
    store_write_set(5, 3, set_b);
    apb_write(ADDR_SAVE, 32'h20);
    apb_write(ADDR_RETRAIN, 32'h20);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    store_read_set(5, 3, saved);
    if (saved == set_b)
      $display("save cancelled by the retrain");
    else if ((saved & mask) == (set_a & mask))
      $display("save completed before the retrain");
    else
      fail($sformatf("save met by a retrain left %064h", saved));

    save_cancelled_by_retrain(set_a);
    retrain_behind_save(set_a, set_b, mask);

    // W1S bits written while running are ignored, FROZEN falls after a save
    expect_register(ADDR_FROZEN, 32'h0, "FROZEN");
    wait_realigned(stream_alignments, 3000.0);
    wait_stream_words(stream_checked + 200, 2000.0);

    reset_against_save();
  endtask

  // rst_n at points of a save of lane 0. The core enters reset 42 cycles
  // after rst_n falls, so a reset after the SAVE write meets the save from
  // its readback on. With rclk0 stopped the save waits at its freeze
  // request, where the reset meets it too. After the reset the store holds
  // the default set, so a save that outlived the reset would show there as
  // an adapted level.
  task automatic reset_against_save();
    logic [63:0] word;
    int alignments;
    step("rst_n against a save of lane 0");
    stream_gap_allowed = 1'b0;
    alignments = stream_alignments;
    pulse_rst_n(100.0);

    // lane 0 adapts from the default set, which moves its reference levels
    wait_status(32'h0002_00FF, 32'h0002_00FF, 3000.0);
    wait_ns(1000.0);
    apb_write(ADDR_SAVE, 32'h01);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    store_read(store_address(0, 0, 3), word);
    if (word == DEFAULT_WORD3)
      fail("lane 0 saved the default levels after adapting, so a save after the reset could not be told apart");

    for (int offset = 0; offset <= 12; offset += 4)
      save_then_reset(offset, 1'b0);
    save_then_reset(0, 1'b1);
    wait_realigned(alignments + 1, 4000.0);
    wait_stream_words(stream_checked + 200, 2000.0);
  endtask

  task automatic save_then_reset(input int offset, input bit stopped);
    logic [63:0] word;
    logic [31:0] data;
    wait_status(32'h0002_00FF, 32'h0002_00FF, 3000.0);
    wait_ns(1000.0);
    lane_clock_on[0] = !stopped;
    apb_write(ADDR_SAVE, 32'h01);
    if (stopped) begin
      wait_ns(200.0);
      expect_register(ADDR_SAVE, 32'h01, "SAVE with rclk0 stopped");
    end
    repeat (offset) @(posedge core_clk);
    #0.1;
    pulse_rst_n(100.0);
    apb_read(ADDR_SAVE, data);
    if (data != 0)
      fail($sformatf("SAVE reads %08h in the first access after rst_n", data));
    lane_clock_on[0] = 1'b1;
    wait_status(32'h0002_00FF, 32'h0002_00FF, 3000.0);
    expect_register(ADDR_FROZEN, 32'h0, "FROZEN after rst_n during a save");
    store_read(store_address(0, 0, 3), word);
    if (word != DEFAULT_WORD3)
      fail($sformatf("rst_n %0d cycles after a save request: store word %02h reads %016h after the default fill",
                     offset, store_address(0, 0, 3), word));
  endtask

  // with rclk6 stopped the freeze is never acknowledged, so the save waits
  // until the retrain cancels it and the save set keeps its old contents
  task automatic save_cancelled_by_retrain(input logic [255:0] live);
    logic [255:0] saved;
    step("save of lane 6 with rclk6 stopped, then a retrain");
    store_write_set(6, 5, ~live);
    apb_write(ADDR_LANE_CFG + 12'd24, 32'h0000_5200);
    lane_clock_on[6] = 1'b0;
    apb_write(ADDR_SAVE, 32'h40);
    wait_ns(300.0);
    expect_register(ADDR_SAVE, 32'h40, "SAVE with rclk6 stopped");
    expect_register(ADDR_FROZEN, 32'h00, "FROZEN with rclk6 stopped");
    apb_write(ADDR_RETRAIN, 32'h40);
    wait_register_zero(ADDR_SAVE, 32'hFF, 1000.0, "SAVE after the retrain");
    expect_register(ADDR_RETRAIN, 32'h40, "RETRAIN with rclk6 stopped");
    lane_clock_on[6] = 1'b1;
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    store_read_set(6, 5, saved);
    if (saved != ~live)
      fail($sformatf("cancelled save of lane 6 left %064h", saved));
    apb_write(ADDR_LANE_CFG + 12'd24, 32'h0000_3200);
  endtask

  // lanes 0 to 6 are served first, so lane 7 holds its freeze acknowledge
  // for several hundred cycles, and the retrain written meanwhile must wait
  // for the whole save before the lane goes down and loads set B
  task automatic retrain_behind_save(input logic [255:0] live, input logic [255:0] next, input logic [255:0] mask);
    logic [255:0] saved;
    logic [31:0] status;
    logic [31:0] busy;
    step("retrain of lane 7 behind its acknowledged save");
    store_write_set(7, 4, next);
    store_write_set(7, 5, ~live);
    apb_write(ADDR_LANE_CFG + 12'd28, 32'h0000_5400);
    apb_write(ADDR_SAVE, 32'hFF);
    apb_write(ADDR_RETRAIN, 32'h80);
    apb_read(ADDR_STATUS, status);
    apb_read(ADDR_SAVE, busy);
    $display("SAVE %02h and STATUS %08h after the retrain request", busy[7:0], status);
    if (busy[7] && !status[7])
      fail($sformatf("lane 7 down (STATUS %08h) while its acknowledged save runs", status));
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    store_read_set(7, 5, saved);
    if ((saved & mask) != (live & mask))
      fail($sformatf("lane 7 saved %064h behind a retrain, its live set was %064h", saved, live));

    apb_write(ADDR_LANE_CFG + 12'd28, 32'h0000_6400);
    apb_write(ADDR_SAVE, 32'h80);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    store_read_set(7, 6, saved);
    if ((saved & mask) != (next & mask))
      fail($sformatf("lane 7 live set %064h after the retrain, %064h loaded", saved, next));
    apb_write(ADDR_LANE_CFG + 12'd28, 32'h0000_3200);
  endtask

  task automatic run_invalid();
    logic [31:0] data;
    int before_clear [LANES];
    int after_clear [LANES];
    int before_read;
    // lane 7 takes its marker at symbol 0, so the rotation uses the previous word's symbol 0 flag
    bench_skews[7] = 8;
    stream_checking = 1'b0;
    start_bench("invalid", 0);
    wait_status(32'hFF, 32'hFF, 3000.0);
    step("lanes up, adaptation off and a retrain");
    restart_lanes_fixed(0, 0);
    wait_realigned(stream_alignments + 1, 3000.0);
    stream_gap_allowed = 1'b0;
    designed_words = 0;
    for (int lane = 0; lane < LANES; lane++)
      flagged_words[lane] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      before_clear[lane] = flagged_words[lane];
      apb_write(ADDR_INVALID + 12'(4 * lane), 32'h0);
      after_clear[lane] = flagged_words[lane];
    end
    wait_stream_words(stream_checked + 2 * STREAM_WORDS + 50, 4000.0);
    // a few flagged words sit in the receive buffer, counted but not yet out
    for (int lane = 0; lane < LANES; lane++) begin
      before_read = flagged_words[lane];
      apb_read(ADDR_INVALID + 12'(4 * lane), data);
      if (int'(data) < before_read - after_clear[lane] - 3 || int'(data) > flagged_words[lane] - before_clear[lane] + 3)
        fail($sformatf("INVALID%0d reads %0d, %0d flagged words seen", lane, data,
                       flagged_words[lane] - after_clear[lane]));
    end
    $display("%0d aligned words checked, %0d of them differ from what was sent", stream_checked, designed_words);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d flagged words", lane, flagged_words[lane]);
    if (designed_words == 0)
      fail("no designed invalid word reached the stream");

    run_limit();
    run_pinned();
    level_freezes(3);
  endtask

  // every lane adapts its levels alone from the default set, with step 7,
  // and is frozen; a retrain before each freeze restarts the levels at 64
  task automatic level_freezes(input int count);
    step("level probe: levels adapt and are frozen");
    stream_checking = 1'b0;
    load_case("clean");
    level_probe = 1'b1;
    for (int index = 0; index < count; index++) begin
      restart_lanes_fixed(0, 0, {LANES{8'h47}});
      wait_realigned(stream_alignments + 1, 3000.0);
      wait_stream_words(stream_checked + 50, 1000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        probe_seen[lane] = 1'b0;
        probe_words[lane] = 0;
        probe_state[lane] = PROBE_ADAPTING;
      end
      wait_stream_words(stream_checked + 100, 1000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        probe_settled[lane] = 1'b0;
        probe_state[lane] = PROBE_STOPPED;
        apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h0000_00C7);
      end
      wait_register_zero(ADDR_FROZEN, 32'hFF, 2000.0, "FROZEN inverted", 1'b1);
      wait_stream_words(stream_checked + 100, 1000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!probe_settled[lane])
          fail($sformatf("lane %0d: probe flags never settled after the freeze", lane));
        probe_state[lane] = PROBE_OFF;
      end
    end
    // the probe channel stays on to the end of the run, because words still
    // in flight carry its flags
    $display("level probe: %0d freezes on every lane, each settled at once", count);
  endtask

  // lane 1 decouples into saturation, lane 6 compares off the 8-level grid
  task automatic run_limit();
    int flagged_before;
    int designed_before;
    int checked_before;
    step("limit case, sets of lanes 1 and 6 in set 3");
    stream_checking = 1'b0;
    load_case("limit");
    for (int index = 0; index < 4; index++) begin
      store_write(store_address(1, 3, index), limit_sets[4 + index]);
      store_write(store_address(6, 3, index), limit_sets[24 + index]);
    end
    restart_lanes_fixed(3, 4);
    wait_realigned(stream_alignments + 1, 3000.0);
    flagged_before = flagged_words[6];
    designed_before = designed_words;
    checked_before = stream_checked;
    wait_stream_words(stream_checked + STREAM_WORDS + 50, 2000.0);
    $display("limit case: %0d words checked, %0d differ from what was sent, %0d flagged on lane 6",
             stream_checked - checked_before, designed_words - designed_before, flagged_words[6] - flagged_before);
    if (designed_words == designed_before || flagged_words[6] == flagged_before)
      fail("no designed word of the limit case reached the stream");
    expect_no_overrun(8'hFF);
  endtask

  // lanes 2 and 6 adapt, and every vote either pushes a term past its limit
  // (c01 and c21 of lane 2) or cancels within the word (the levels of lane
  // 6, whose strong mode 0 symbols sit exactly on EP), so the live sets stay
  // as loaded
  task automatic run_pinned();
    logic [255:0] loaded;
    logic [255:0] saved;
    logic [255:0] mask;
    int lane;
    step("pinned case, lane 2 adapts its matrix and lane 6 its levels");
    stream_checking = 1'b0;
    load_case("clean");
    $readmemh("tests/cases/top_pinned_lane2.hex", stream, 2 * STREAM_SYMBOLS, 3 * STREAM_SYMBOLS - 1);
    $readmemh("tests/cases/top_pinned_lane6.hex", stream, 6 * STREAM_SYMBOLS, 7 * STREAM_SYMBOLS - 1);
    // set 5 of the other lanes still holds the default fill
    for (int index = 0; index < 4; index++) begin
      store_write(store_address(2, 5, index), pinned_sets[8 + index]);
      store_write(store_address(6, 5, index), pinned_sets[24 + index]);
    end
    restart_lanes_fixed(5, 6, 64'h0046_0000_0008_0000);
    wait_realigned(stream_alignments + 1, 3000.0);
    wait_stream_words(stream_checked + STREAM_WORDS + 50, 2000.0);

    step("lanes 2 and 6 frozen and saved");
    apb_write(ADDR_LANE_CFG + 12'd8, 32'h0000_6588);
    apb_write(ADDR_LANE_CFG + 12'd24, 32'h0000_65C6);
    wait_register_zero(ADDR_FROZEN, 32'h44, 2000.0, "FROZEN bits 2 and 6 inverted", 1'b1);
    apb_write(ADDR_SAVE, 32'h44);
    wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
    for (int side = 0; side < 2; side++) begin
      lane = side ? 6 : 2;
      for (int index = 0; index < 4; index++)
        loaded[64*index +: 64] = pinned_sets[4 * lane + index];
      store_read_set(lane, 6, saved);
      // c02, c10, c12 and c20 of lane 2 adapt from zero and may drift a few steps
      mask = '1;
      if (lane == 2)
        mask[10 +: 40] = '0;
      if ((saved & mask) != (loaded & mask))
        fail($sformatf("lane %0d saved %064h after adapting from %064h", lane, saved, loaded));
      if (lane == 2)
        $display("pinned case: lane 2 c02 c10 c12 c20 at %0d %0d %0d %0d", $signed(saved[10 +: 10]),
                 $signed(saved[20 +: 10]), $signed(saved[30 +: 10]), $signed(saved[40 +: 10]));
    end
    wait_stream_words(stream_checked + 100, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  task automatic run_fixed();
    logic [255:0] saved;
    logic [255:0] loaded;
    logic [255:0] mask;
    // the default set cannot open the eye, so the stream is checked only after the load
    stream_checking = 1'b0;
    start_bench("fixed", -150);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 4; index++)
        store_write(store_address(lane, 1, index), fixed_sets[4 * lane + index]);
    step("sets written, adaptation off and a retrain");
    restart_lanes_fixed(1, 2);
    wait_realigned(1, 3000.0);
    stream_gap_allowed = 1'b0;
    // the live sets are saved first, so a set that moved is told apart from a word that differs
    mask = live_mask();
    for (int lane = 0; lane < LANES; lane += 2) begin
      apb_write(ADDR_SAVE, 32'(1 << lane));
      wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
      store_read_set(lane, 2, saved);
      loaded = {fixed_sets[4*lane+3], fixed_sets[4*lane+2], fixed_sets[4*lane+1], fixed_sets[4*lane]};
      if ((saved & mask) != (loaded & mask))
        fail($sformatf("lane %0d saved %064h, loaded %064h", lane, saved, loaded));
    end
    // with adaptation off every bit reads back as loaded, spare bits and
    // absent taps too, and a second save must not differ from the first
    for (int lane = 0; lane < LANES; lane += 2) begin
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h0000_3100);
      apb_write(ADDR_SAVE, 32'(1 << lane));
      wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");
      loaded = {fixed_sets[4*lane+3], fixed_sets[4*lane+2], fixed_sets[4*lane+1], fixed_sets[4*lane]};
      for (int set = 2; set < 4; set++) begin
        store_read_set(lane, set, saved);
        if (saved != loaded)
          fail($sformatf("lane %0d set %0d reads %064h, loaded %064h", lane, set, saved, loaded));
      end
    end
    wait_stream_words(stream_checked + 2 * STREAM_WORDS + 50, 4000.0);
    $display("%0d aligned words checked, %0d of them differ from what was sent", stream_checked, designed_words);
    wait_stream_words(stream_checked + 200, 2000.0);

    adapt_groups();
  endtask

  // coefficient k of a set: its adaptation group (the bit of adapt_cfg) and
  // its value on the clean channel
  function automatic int coefficient_group(input int index);
    return index < 6 ? 3 : index < 15 ? 4 : index < 21 ? 5 : 6;
  endfunction

  function automatic int clean_value(input int index);
    return index >= 21 ? 64 : 0;
  endfunction

  function automatic bit coefficient_adapts(input int index);
    return !(index >= 6 && index < 15 && (index - 6) % 3 >= FFE_TAPS);
  endfunction

  // every adaptive coefficient of the given groups moved off its clean value
  // in a random direction, 16 to 23 steps for the matrix and the FFE and 14
  // to 17 for the DFE taps and the levels, which keeps every decision right
  function automatic logic [255:0] displaced_set(input logic [6:0] groups);
    logic [255:0] vector;
    int offset;
    vector = '0;
    for (int index = 0; index < 24; index++) begin
      if (!coefficient_adapts(index))
        vector[10*index +: 10] = 10'($urandom);
      else begin
        offset = 0;
        if (groups[coefficient_group(index)])
          offset = index < 15 ? 16 + $urandom_range(7) : 14 + $urandom_range(3);
        if ($urandom_range(1))
          offset = -offset;
        vector[10*index +: 10] = 10'(clean_value(index) + offset);
      end
    end
    vector[255:240] = 16'($urandom);
    return vector;
  endfunction

  // on the clean channel every coefficient of an enabled group must get at
  // least half way back to its clean value, and every other bit of the set
  // must stay as loaded
  task automatic adapt_groups();
    logic [6:0] groups [2][LANES];
    logic [255:0] loaded [LANES];
    logic [255:0] saved;
    logic [6:0] enabled;
    int alignments;
    int loaded_value;
    int adapted_value;
    int moved;
    int misses;
    int distance;
    int offset;
    int worst_percent = 0;
    stream_checking = 1'b0;
    load_case("clean");
    for (int lane = 0; lane < LANES; lane++) begin
      groups[0][lane] = lane % 2 ? 7'b1010000 : 7'b1101000;
      groups[1][lane] = lane % 2 ? 7'b0101000 : 7'b0010000;
    end
    for (int phase = 0; phase < 2; phase++) begin
      step($sformatf("adaptation groups, phase %0d", phase));
      for (int lane = 0; lane < LANES; lane++) begin
        loaded[lane] = displaced_set(groups[phase][lane]);
        store_write_set(lane, 4 + 2 * phase, loaded[lane]);
      end
      for (int lane = 0; lane < LANES; lane++)
        apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'((4 + 2 * phase) << 8) | 32'((5 + 2 * phase) << 12) |
                                                 32'(groups[phase][lane]) | 32'd4);
      apb_write(ADDR_RETRAIN, 32'hFF);
      wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
      wait_ns(1000.0);

      for (int lane = 0; lane < LANES; lane++)
        apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'((4 + 2 * phase) << 8) | 32'((5 + 2 * phase) << 12) |
                                                 32'(groups[phase][lane]) | 32'h84);
      wait_register_zero(ADDR_FROZEN, 32'hFF, 2000.0, "FROZEN inverted", 1'b1);
      apb_write(ADDR_SAVE, 32'hFF);
      wait_register_zero(ADDR_SAVE, 32'hFF, 2000.0, "SAVE");

      moved = 0;
      misses = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        store_read_set(lane, 5 + 2 * phase, saved);
        enabled = groups[phase][lane];
        if (saved[255:240] != loaded[lane][255:240]) begin
          $display("lane %0d spare bits read %04h, %04h loaded", lane, saved[255:240], loaded[lane][255:240]);
          misses++;
        end
        for (int index = 0; index < 24; index++) begin
          loaded_value = $signed(loaded[lane][10*index +: 10]);
          adapted_value = $signed(saved[10*index +: 10]);
          if (coefficient_adapts(index) && enabled[coefficient_group(index)]) begin
            moved++;
            distance = adapted_value > clean_value(index) ? adapted_value - clean_value(index) :
                                                          clean_value(index) - adapted_value;
            offset = loaded_value > clean_value(index) ? loaded_value - clean_value(index) :
                                                       clean_value(index) - loaded_value;
            if (100 * distance / offset > worst_percent)
              worst_percent = 100 * distance / offset;
            if (2 * distance > offset) begin
              $display("lane %0d coefficient %0d adapted from %0d to %0d, clean value %0d", lane, index, loaded_value,
                       adapted_value, clean_value(index));
              misses++;
            end
          end
          else if (adapted_value != loaded_value) begin
            $display("lane %0d coefficient %0d moved from %0d to %0d with group %0d off%s", lane, index, loaded_value,
                     adapted_value, coefficient_group(index), coefficient_adapts(index) ? "" : " and the tap absent");
            misses++;
          end
        end
      end
      $display("adaptation groups, phase %0d: %0d coefficients adapted, the farthest at %0d%% of its first offset", phase,
               moved, worst_percent);
      if (misses > 0)
        fail($sformatf("%0d coefficients of phase %0d missed", misses, phase));
    end

    step("default set, adaptation on");
    for (int lane = 0; lane < LANES; lane++)
      apb_write(ADDR_LANE_CFG + 12'(4 * lane), 32'h7C);
    apb_write(ADDR_RETRAIN, 32'hFF);
    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
    stream_state = STREAM_WAIT_MARKER;
    stream_gap_pending = -1;
    alignments = stream_alignments;
    stream_checking = 1'b1;
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  // Symbol 1 of lane 3's marker after next is corrupted, so the alignment
  // drops there. The lanes search at their rotations, verify on the next
  // marker and lock on the one after, and the alignment must form on the
  // third marker after the corrupted one.
  task automatic corrupted_marker_relock(input string name, output int relock);
    int alignments;
    alignments = stream_alignments;
    corrupt_symbol = (4 * lane_edge[3] + lane_skew[3]) / (4 * MARKER_PERIOD);
    corrupt_symbol = (corrupt_symbol + 2) * 4 * MARKER_PERIOD + 1;
    corrupt_lane = 3;
    wait_realigned(alignments + 1, 3000.0);
    relock = relock_words(corrupt_symbol / 4, corrupt_time);
    $display("%s: aligned again on the marker %0d words after the corrupted one", name, relock);
    if (relock > 3 * MARKER_PERIOD)
      fail($sformatf("%s: aligned again on the marker %0d words after the corrupted one, more than three periods",
                     name, relock));
  endtask

  task automatic run_marker_stop();
    logic [31:0] data;
    realtime restart_time;
    longint restart_word;
    int relock;
    int accepted;
    int alignments;
    start_bench("clean", 0);
    wait_stream_words(400, 6000.0);

    step("corrupted marker on lane 3");
    stream_gap_allowed = 1'b1;
    corrupted_marker_relock("bench skews", relock);
    $display("FIGURE relock_after_marker_words %0d", relock);
    $display("aligned marker out %0.1f ns after the corrupted marker reached the pins",
             last_alignment_time - corrupt_time);
    expect_register(ADDR_ALIGN_DROPS, 32'd1, "ALIGN_DROPS after a corrupted marker");
    wait_stream_words(stream_checked + 300, 1000.0);

    step("rclk6 stopped for 1 us");
    alignments = stream_alignments;
    lane_clock_on[6] = 1'b0;
    wait_ns(1000.0);
    lane_clock_on[6] = 1'b1;
    restart_time = $realtime;
    restart_word = (4 * lane_edge[6] + lane_skew[6]) / 4;
    expect_no_overrun(8'hBF);
    wait_realigned(alignments + 1, 3000.0);
    relock = relock_words(restart_word, restart_time);
    $display("FIGURE relock_after_clock_stop_words %0d", relock);
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hBF);
    apb_read(ADDR_OVERRUN, data);
    $display("OVERRUN %02h after the clock stop", data[7:0]);
    if (relock > 3 * MARKER_PERIOD)
      fail($sformatf("aligned again on the marker %0d words after rclk6 restarted, more than three periods", relock));

    step("every marker of lane 4 corrupted");
    alignments = stream_alignments;
    corrupt_lane = 4;
    corrupt_every_marker = 1'b1;
    wait_ns(1500.0);
    accepted = stream_accepted;
    wait_ns(1000.0);
    apb_read(ADDR_STATUS, data);
    if (data[12] || data[16])
      fail($sformatf("STATUS %08h with no marker on lane 4", data));
    if (stream_accepted != accepted)
      fail($sformatf("%0d words left without lane 4 locked", stream_accepted - accepted));
    corrupt_every_marker = 1'b0;
    corrupt_lane = -1;
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);

    stop_in_realignment();
    all_clocks_stop();
    skew_beyond_hold();
    early_lanes_relock();
  endtask

  // Every lane in turn loses its markers while the others stay locked, and
  // gets them back. No word may leave and no alignment may form while it is
  // unlocked, and the relock must not overrun a lane. The run goes on after
  // a miss and lists the misses at the end.
  task automatic run_relock();
    logic [31:0] data;
    int accepted;
    int misses;
    string missed;
    start_bench("clean", 0);
    wait_stream_words(400, 6000.0);
    // the gap of each relock is not measured, so the words after it are not checked
    misses = 0;
    missed = "";
    for (int lane = 0; lane < LANES; lane++) begin
      step($sformatf("every marker of lane %0d corrupted", lane));
      stream_checking = 1'b0;
      corrupt_lane = lane;
      corrupt_every_marker = 1'b1;
      wait_ns(400.0);
      accepted = stream_accepted;
      wait_ns(400.0);
      apb_read(ADDR_STATUS, data);
      if (data[15:8] != ~(8'h01 << lane) || data[16])
        fail($sformatf("STATUS %08h with no marker on lane %0d", data, lane));
      if (stream_accepted != accepted)
        fail($sformatf("%0d words left without lane %0d locked", stream_accepted - accepted, lane));
      corrupt_every_marker = 1'b0;
      corrupt_lane = -1;
      stream_state = STREAM_WAIT_MARKER;
      stream_gap_pending = -1;
      stream_checking = 1'b1;
      wait_status(32'h0001_0000, 32'h0001_0000, 3000.0);
      wait_stream_words(stream_checked + 100, 1000.0);
      apb_read(ADDR_OVERRUN, data);
      if (data[7:0] != 0) begin
        $display("lane %0d relocked: OVERRUN %02h, ALIGN_DROPS and the stream as follows", lane, data[7:0]);
        show_state();
        misses++;
        missed = {missed, $sformatf(" %0d", lane)};
        apb_write(ADDR_OVERRUN, 32'hFF);
      end
    end
    if (misses > 0)
      fail($sformatf("a lane overran in the relock of lanes%s", missed));
  endtask

  // Two markers of lane 2 corrupted in a row drop the alignment, and lane 2
  // searches for two periods. Halfway through the second, with every other
  // lane locked again, rclk4 stops for 1.5 us, so the deskew that starts with
  // the lock of lane 2 never gets the marker of lane 4. No running lane may
  // overrun, and the alignment must return after the restart.
  task automatic stop_in_realignment();
    logic [31:0] data;
    longint first_marker;
    int alignments;
    step("two markers of lane 2 corrupted, then rclk4 stopped for 1.5 us");
    apb_write(ADDR_OVERRUN, 32'hFF);
    alignments = stream_alignments;
    first_marker = ((4 * lane_edge[2] + lane_skew[2]) / (4 * MARKER_PERIOD) + 2) * 4 * MARKER_PERIOD;
    corrupt_symbol = first_marker + 1;
    corrupt_count = 2;
    corrupt_lane = 2;
    wait (4 * lane_edge[2] + lane_skew[2] >= first_marker + 10 * MARKER_PERIOD);
    lane_clock_on[4] = 1'b0;
    apb_read(ADDR_STATUS, data);
    $display("STATUS %08h as rclk4 stopped", data);
    wait_ns(1500.0);
    lane_clock_on[4] = 1'b1;
    corrupt_lane = -1;
    corrupt_count = 1;
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);
    apb_read(ADDR_OVERRUN, data);
    $display("OVERRUN %02h after rclk4 stopped in the realignment", data[7:0]);
    expect_no_overrun(8'hEF);
  endtask

  // no lane has a word for 12 cycles, so the idle timer alone drops the alignment
  task automatic all_clocks_stop();
    logic [31:0] drops;
    int alignments;
    step("every rclk stopped for 200 ns");
    apb_read(ADDR_ALIGN_DROPS, drops);
    alignments = stream_alignments;
    for (int lane = 0; lane < LANES; lane++)
      lane_clock_on[lane] = 1'b0;
    wait_ns(200.0);
    for (int lane = 0; lane < LANES; lane++)
      lane_clock_on[lane] = 1'b1;
    wait_realigned(alignments + 1, 3000.0);
    expect_register(ADDR_ALIGN_DROPS, drops + 1, "ALIGN_DROPS after every rclk stopped");
    expect_no_overrun(8'hFF);
    wait_stream_words(stream_checked + 300, 1000.0);

    apb_write(ADDR_ALIGN_DROPS, 32'hFFFF_FFFF);
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS after the clear");
  endtask

  // lane 5 about twelve words behind lane 1: every hold runs out and no word
  // may leave. A hold that runs out drains every lane, so no lane overruns.
  // A burst on lane 5 then overruns it for the clear bits of OVERRUN.
  task automatic skew_beyond_hold();
    logic [31:0] data;
    logic [31:0] overrun;
    int accepted;
    int alignments;
    step("lane 5 skewed beyond the hold bound");
    // the slip itself shows only at the next marker, so the words up to
    // there are not checked
    stream_checking = 1'b0;
    lane_skew[5] = bench_skews[5] - 44;
    wait_ns(1500.0);
    accepted = stream_accepted;
    for (int index = 0; index < 10; index++) begin
      apb_read(ADDR_STATUS, data);
      if (data[16])
        fail($sformatf("STATUS %08h with lane 5 skewed beyond the hold bound", data));
      wait_ns(200.0);
    end
    if (stream_accepted != accepted)
      fail($sformatf("%0d words left with lane 5 skewed beyond the hold bound", stream_accepted - accepted));
    apb_read(ADDR_OVERRUN, overrun);
    $display("OVERRUN %02h with lane 5 skewed beyond the hold bound", overrun[7:0]);
    if (overrun[7:0] != 8'h00)
      fail($sformatf("OVERRUN %02h while the holds ran out", overrun[7:0]));

    step("lane 5 back in skew");
    stream_state = STREAM_WAIT_MARKER;
    stream_gap_pending = -1;
    stream_checking = 1'b1;
    alignments = stream_alignments;
    lane_skew[5] = bench_skews[5];
    wait_realigned(alignments + 1, 3000.0);
    wait_stream_words(stream_checked + 300, 1000.0);

    step("burst of 24 words on lane 5");
    alignments = stream_alignments;
    lane_repay_time[5] = $realtime + 50.0;
    lane_fast[5] = 8;
    wait (lane_fast[5] == 0);
    wait_ns(100.0);
    apb_read(ADDR_OVERRUN, overrun);
    if (overrun[7:0] == 8'h00)
      fail("no lane overran after a burst of 24 words on lane 5");
    wait_realigned(alignments + 1, 3000.0);
    apb_write(ADDR_OVERRUN, {24'h0, ~overrun[7:0]});
    expect_register(ADDR_OVERRUN, overrun, "OVERRUN after a write of the clear bits");
    apb_write(ADDR_OVERRUN, overrun);
    expect_register(ADDR_OVERRUN, 32'd0, "OVERRUN after the clear");
    wait_stream_words(stream_checked + 300, 1000.0);
    expect_no_overrun(8'hFF);
  endtask

  // The held markers leave as one aligned word. Here seven lanes lead the
  // eighth by 20 symbols, so each of them stops and gets its marker back
  // before the last lane stops. The late lane is lane 0 and then lane 1, so
  // every lane is an early one once. A corrupted marker on lane 3 must then
  // realign as at the bench's skews. A held marker that is lost shows as an
  // alignment a period later.
  task automatic early_lanes_relock();
    int alignments;
    int relock;
    int accepted;
    bit quiet;
    for (int late = 0; late < 2; late++) begin
      step($sformatf("lanes 20 symbols ahead of lane %0d, then a corrupted marker on lane 3", late));
      // the skews move at once, so the words up to the drop at the next
      // marker are not checked; the search after the drop takes a period at
      // least, and the next word out is the marker of the new alignment
      stream_checking = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        lane_skew[lane] = lane == late ? 0 : 20;
      quiet = 0;
      for (int index = 0; index < 100 && !quiet; index++) begin
        accepted = stream_accepted;
        wait_ns(20.0);
        quiet = stream_accepted == accepted;
      end
      if (!quiet)
        fail($sformatf("the alignment did not drop after the skews moved ahead of lane %0d", late));
      stream_state = STREAM_WAIT_MARKER;
      stream_gap_pending = -1;
      stream_checking = 1'b1;
      alignments = stream_alignments;
      wait_realigned(alignments + 1, 3000.0);
      wait_stream_words(stream_checked + 300, 1000.0);

      corrupted_marker_relock($sformatf("lanes ahead of lane %0d", late), relock);
      wait_stream_words(stream_checked + 300, 1000.0);
    end
    expect_no_overrun(8'hFF);
  endtask

  // Aligned at period 64, then MARKER_PERIOD and the far end move to
  // +period=N (4095 unless given). The alignment must drop and return within
  // +bound=B periods of the switch, with every lane rotated.
  real long_bound = 10.0;

  task automatic run_long_period();
    logic [31:0] data;
    longint position;
    realtime switch_time;
    realtime limit;
    real periods;
    int ppm;
    int skews [LANES] = '{1, 21, 6, 11, 15, 2, 19, 7};
    long_period = 4095;
    void'($value$plusargs("period=%d", long_period));
    ppm = 0;
    void'($value$plusargs("ppm=%d", ppm));
    void'($value$plusargs("bound=%f", long_bound));
    // skews between 1 and 21 symbols, none a whole word, so that every lane
    // needs a rotation; lanes 0 and 1 keep the 20 symbols between them
    for (int lane = 2; lane < LANES; lane++) begin
      skews[lane] = 1 + $urandom_range(20);
      if (skews[lane] % 4 == 0)
        skews[lane]++;
    end
    bench_skews = skews;
    watchdog_time = 200us + 1.2 * (long_bound + 2.0) * real'(long_period) * NOMINAL_PERIOD * 1ns;
    start_bench("clean", ppm);
    wait_stream_words(400, 6000.0);
    expect_register(ADDR_ALIGN_DROPS, 32'd0, "ALIGN_DROPS at period 64");

    step($sformatf("MARKER_PERIOD %0d and the far end with it", long_period));
    stream_checking = 1'b0;
    apb_write(ADDR_MARKER_PERIOD, 32'(long_period));
    position = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (4 * lane_edge[lane] + lane_skew[lane] > position)
        position = 4 * lane_edge[lane] + lane_skew[lane];
    long_start = 4 * (position / 4 + 8);
    switch_time = $realtime + 8.0 * NOMINAL_PERIOD;
    wait_status(32'h0001_0000, 32'h0000_0000, 2000.0);
    expect_register(ADDR_ALIGN_DROPS, 32'd1, "ALIGN_DROPS after the far end changed");
    stream_state = STREAM_WAIT_MARKER;
    long_checking = 1'b1;
    stream_checking = 1'b1;

    limit = long_bound * real'(long_period) * NOMINAL_PERIOD + 500.0;
    while (!long_tracking) begin
      wait_ns(100.0);
      if ($realtime - switch_time > limit) begin
        show_state();
        fail($sformatf("no alignment within %0.1f periods of %0d words", long_bound, long_period));
      end
    end
    periods = (last_alignment_time - switch_time) / (real'(long_period) * NOMINAL_PERIOD);
    $display("FIGURE long_period_alignment_periods %0.2f", periods);
    $display("aligned %0.2f periods of %0d words after the switch", periods, long_period);

    // the next marker must be checked too
    wait_stream_words(stream_checked + long_period + 100, real'(long_period + 400) * NOMINAL_PERIOD * 1.2);
    apb_read(ADDR_STATUS, data);
    if (data[17:0] != 18'h3FFFF)
      fail($sformatf("STATUS %08h after a marker period at %0d", data, long_period));
    expect_no_overrun(8'hFF);
    expect_register(ADDR_ALIGN_DROPS, 32'd1, "ALIGN_DROPS after the long-period alignment");
  endtask

  // drains: a case that misses is reported and the next one still runs
  int drain_misses = 0;
  string drain_missed = "";
  string drain_missed_last = "";

  task automatic drain_miss(input string name, input string message);
    $display("%s missed: %s", name, message);
    drain_misses++;
    if (drain_missed_last != name)
      drain_missed = {drain_missed, drain_missed == "" ? " " : ", ", name};
    drain_missed_last = name;
  endtask

  task automatic realigned_within(input int alignments, input realtime limit, output bit realigned);
    realtime start;
    start = $realtime;
    realigned = 1'b1;
    while (stream_alignments < alignments || stream_state != STREAM_TRACK) begin
      core_cycles(1);
      if ($realtime - start > limit) begin
        realigned = 1'b0;
        return;
      end
    end
  endtask

  // the checks after each drain: no bad word, one dropped alignment, aligned
  // again within three marker periods of the restart without a retrain, and
  // no overrun from then on
  task automatic drain_checks(input string name, input int bad_before, input logic [31:0] drops_before,
                              input int alignments, input longint restart_word, input realtime restart_time);
    logic [31:0] data;
    bit realigned;
    int relock;
    int misses;
    misses = drain_misses;
    realigned_within(alignments + 1, 3000.0, realigned);
    if (!realigned) begin
      show_state();
      drain_miss(name, "no alignment within 3000 ns");
      recover_after_miss();
      return;
    end
    relock = relock_words(restart_word, restart_time);
    $display("%s: aligned again on the marker %0d words after the restart", name, relock);
    if (relock > 3 * MARKER_PERIOD)
      drain_miss(name, $sformatf("aligned again %0d words after the restart, more than three periods", relock));
    apb_read(ADDR_RETRAIN, data);
    if (data[7:0] != 8'h00)
      drain_miss(name, $sformatf("RETRAIN reads %02h", data[7:0]));
    apb_read(ADDR_STATUS, data);
    if (data[7:0] != 8'hFF)
      drain_miss(name, $sformatf("STATUS %08h, a lane went down", data));
    apb_write(ADDR_OVERRUN, 32'hFF);
    wait_stream_words(stream_checked + 300, 1000.0);
    apb_read(ADDR_OVERRUN, data);
    if (data[7:0] != 8'h00)
      drain_miss(name, $sformatf("OVERRUN %02h after the drain", data[7:0]));
    apb_read(ADDR_ALIGN_DROPS, data);
    if (data != drops_before + 1)
      drain_miss(name, $sformatf("%0d alignments dropped, one expected", data - drops_before));
    $display("%s: %0d bad words", name, stream_bad_words - bad_before);
    if (stream_bad_words != bad_before)
      drain_miss(name, $sformatf("%0d words left with ll_valid that are not the model's", stream_bad_words - bad_before));
    if (drain_misses != misses)
      recover_after_miss();
  endtask

  // a core reset, so that a miss does not carry over into the next case
  task automatic recover_after_miss();
    int alignments;
    step("core reset after a miss");
    alignments = stream_alignments;
    pulse_rst_n(100.0);
    wait_realigned(alignments + 1, 4000.0);
    wait_stream_words(stream_checked + 100, 1000.0);
  endtask

  // lane 6 stops while aligned, the aligner drops and drains all lanes with
  // rclk6 stopped, and the clock returns 1 us later
  task automatic drain_stop();
    logic [31:0] drops;
    logic [31:0] data;
    int alignments;
    int bad_before;
    realtime stop_time;
    step("drain_stop: rclk6 stopped for 1 us while aligned");
    apb_read(ADDR_ALIGN_DROPS, drops);
    alignments = stream_alignments;
    bad_before = stream_bad_words;
    lane_clock_on[6] = 1'b0;
    stop_time = $realtime;
    wait_ns(500.0);
    apb_read(ADDR_STATUS, data);
    if (data[7:0] != 8'hFF || data[16])
      drain_miss("drain_stop", $sformatf("STATUS %08h with rclk6 stopped", data));
    wait_ns(stop_time + 1000.0 - $realtime);
    lane_clock_on[6] = 1'b1;
    drain_checks("drain_stop", bad_before, drops, alignments, (4 * lane_edge[6] + lane_skew[6]) / 4, $realtime);
  endtask

  // lane 2 gets ahead by 24 words while aligned and overruns. Its writer
  // either runs through the drain or stops for 1 us right after the burst.
  task automatic drain_overrun();
    logic [31:0] drops;
    logic [31:0] data;
    int alignments;
    int bad_before;
    string name;
    for (int stopped = 0; stopped < 2; stopped++) begin
      name = stopped ? "drain_overrun (rclk2 stopped)" : "drain_overrun (rclk2 running)";
      step({name, ": burst of 24 words on lane 2 while aligned"});
      apb_read(ADDR_ALIGN_DROPS, drops);
      alignments = stream_alignments;
      bad_before = stream_bad_words;
      lane_repay_time[2] = $realtime + (stopped ? 0.0 : 50.0);
      lane_fast[2] = 8;
      wait (lane_fast[2] == 0);
      if (stopped) begin
        lane_clock_on[2] = 1'b0;
        wait_ns(1000.0);
        lane_clock_on[2] = 1'b1;
      end
      else
        wait_ns(100.0);
      apb_read(ADDR_OVERRUN, data);
      if (data[7:0] != 8'h04)
        fail($sformatf("OVERRUN %02h after the burst on lane 2, the burst did not overrun lane 2 alone", data[7:0]));
      drain_checks(name, bad_before, drops, alignments, (4 * lane_edge[2] + lane_skew[2]) / 4, $realtime);
    end
  endtask

  // lane 6 stops and the aligner drains, and a burst on lane 2 overruns it
  // in the search that follows, which drains again. The drains cannot be seen
  // at the pins, so the burst starts at several times after the stop.
  task automatic drain_twice();
    logic [31:0] drops;
    logic [31:0] data;
    int alignments;
    int bad_before;
    int overruns;
    string name;
    realtime stop_time;
    overruns = 0;
    for (int offset = 12; offset <= 36; offset += 8) begin
      name = $sformatf("drain_twice (burst %0d ns after the stop)", offset);
      step({name, ": rclk6 stopped for 500 ns"});
      apb_read(ADDR_ALIGN_DROPS, drops);
      alignments = stream_alignments;
      bad_before = stream_bad_words;
      lane_clock_on[6] = 1'b0;
      stop_time = $realtime;
      wait_ns(real'(offset));
      lane_repay_time[2] = $realtime + 60.0;
      lane_fast[2] = 8;
      wait_ns(200.0);
      apb_read(ADDR_OVERRUN, data);
      $display("%s: OVERRUN %02h", name, data[7:0]);
      if (data[2])
        overruns++;
      wait_ns(stop_time + 500.0 - $realtime);
      lane_clock_on[6] = 1'b1;
      drain_checks(name, bad_before, drops, alignments, (4 * lane_edge[6] + lane_skew[6]) / 4, $realtime);
    end
    if (overruns == 0)
      fail("no burst overran lane 2 after the first drain");
  endtask

  task automatic run_drain(input string cases);
    start_bench("clean", 0);
    wait_stream_words(400, 6000.0);
    stream_gap_allowed = 1'b1;
    stream_marker_gaps = 1'b1;
    stream_count_bad = 1'b1;
    if (cases == "drain" || cases == "drain_stop")
      drain_stop();
    if (cases == "drain" || cases == "drain_overrun")
      drain_overrun();
    if (cases == "drain" || cases == "drain_twice")
      drain_twice();
    $display("%0d aligned words checked, %0d bad words", stream_checked, stream_bad_words);
    if (drain_misses > 0)
      fail($sformatf("%0d misses in drain cases:%s", drain_misses, drain_missed));
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_bus[lane] = '0;
      lane_period[lane] = NOMINAL_PERIOD;
      lane_phase[lane] = 0.0;
      lane_clock_on[lane] = 1'b0;
      lane_skew[lane] = 0;
      lane_edge[lane] = 0;
      flagged_words[lane] = 0;
      lane_fast[lane] = 0;
      lane_owed[lane] = 0;
      lane_repay_time[lane] = 0.0;
      lane_retime[lane] = 1'b0;
      probe_state[lane] = PROBE_OFF;
      probe_seen[lane] = 1'b0;
      probe_settled[lane] = 1'b0;
      probe_words[lane] = 0;
    end
    $readmemh("tests/cases/top_fixed_sets.hex", fixed_sets);
    $readmemh("tests/cases/top_limit_sets.hex", limit_sets);
    $readmemh("tests/cases/top_pinned_sets.hex", pinned_sets);
    if (!$value$plusargs("run=%s", run_name))
      run_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("run %s seed %0d", run_name, seed);

    case (run_name)
      "align_m300": run_align(-300);
      "align_p300": begin
        run_align(300);
        // the sign-off list holds twelve runs, so first_align can follow
        // here with a seed of its own
        if ($value$plusargs("first_align_seed=%d", first_align_seed)) begin
          // the core goes into reset before the far end's words change, so
          // that no word of this run meets the next case's model
          rst_n = 1'b0;
          wait_ns(100.0);
          void'($urandom(first_align_seed));
          step($sformatf("first_align seed %0d", first_align_seed));
          run_first_align();
        end
      end
      "align": begin
        run_align(-300);
        run_align(300, 1'b0);
      end
      "workload": run_workload();
      "resets": run_resets();
      "reset_transfer": run_reset_transfer();
      "retrain": run_retrain();
      "rbuf_drops": run_rbuf_drops();
      "apb_coef": run_apb_coef();
      "invalid": run_invalid();
      "fixed": run_fixed();
      "marker_stop": run_marker_stop();
      "relock": run_relock();
      "long_period": run_long_period();
      "first_align": run_first_align();
      "drain", "drain_stop", "drain_overrun", "drain_twice": run_drain(run_name);
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(200us);
    while ($realtime < watchdog_time)
      #(10us);
    fail("watchdog");
  end

endmodule
