`timescale 1ns/1ps

module rxmd_lane_tb;

  localparam int STREAM_SYMBOLS = 2048;
  localparam int ADAPT_WORDS = 1600;
  localparam int ADAPT_COEF_FIRST = 1200;
  localparam int ADAPT_COEF_LINES = 400;
  localparam int ADAPT_ROTATION = 1;
  localparam logic [7:0] ADAPT_CFG = 8'h7B;
  localparam int FIXED_WORDS = 600;
  localparam int FIXED_ROTATION = 3;
  localparam int LIMITS_WORDS = 400;
  localparam int LIMITS_ROTATION = 2;
  localparam logic [7:0] LIMITS_CFG = 8'h4C;
  localparam real NOMINAL_PERIOD = 1.066;
  localparam real SCAN_PERIOD = 10.0;
  localparam int EDGE_SETS = 10;
  localparam int EDGE_WORDS = 75;
  localparam int EDGE_PROBE_FIRST = 33;
  localparam int ACK_WAIT = 20;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_CLEAN = 1;
  localparam int CHECK_VECTOR = 2;

  localparam int SAMPLES_ZERO = 0;
  localparam int SAMPLES_CLEAN = 1;
  localparam int SAMPLES_VECTOR = 2;

  logic core_clk = 1'b0;
  logic rclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [111:0] fe_sample = '0;
  logic core_rst_n = 1'b0;
  logic rclk_rst_req_n = 1'b0;
  logic eb_rd_rst_n = 1'b0;
  logic eb_pop = 1'b0;
  logic [1:0] sym_rot = 2'd0;
  logic [4:0] coef_addr = '0;
  logic coef_we = 1'b0;
  logic [7:0] coef_wdata = '0;
  logic [7:0] adapt_cfg = 8'h7C;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  wire rclk_rst_ack;
  wire eb_overrun;
  wire [11:0] eb_data;
  wire eb_flag;
  wire eb_valid;
  wire [4:0] eb_level;
  wire [7:0] coef_rdata;
  wire adapt_frozen;
  wire [3:0] scan_out;

  rxmd_lane dut (
    .rclk           (rclk),
    .fe_sample      (fe_sample),
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .rclk_rst_req_n (rclk_rst_req_n),
    .eb_rd_rst_n    (eb_rd_rst_n),
    .rclk_rst_ack   (rclk_rst_ack),
    .eb_overrun     (eb_overrun),
    .eb_data        (eb_data),
    .eb_flag        (eb_flag),
    .eb_valid       (eb_valid),
    .eb_level       (eb_level),
    .eb_pop         (eb_pop),
    .sym_rot        (sym_rot),
    .coef_addr      (coef_addr),
    .coef_we        (coef_we),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .adapt_cfg      (adapt_cfg),
    .adapt_frozen   (adapt_frozen),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // vectors
  logic [35:0] clean_symbols [0:STREAM_SYMBOLS-1];
  logic [111:0] vector_samples [0:ADAPT_WORDS];
  logic [12:0] vector_expect [0:ADAPT_WORDS];
  logic [12:0] vector_expect_minus [0:ADAPT_WORDS];
  logic [12:0] vector_expect_none [0:ADAPT_WORDS];
  logic [255:0] vector_shadow [0:0];
  logic [239:0] coef_plus [0:ADAPT_COEF_LINES-1];
  logic [239:0] coef_minus [0:ADAPT_COEF_LINES-1];
  logic [239:0] coef_none [0:ADAPT_COEF_LINES-1];
  logic [111:0] edge_samples [0:EDGE_SETS*EDGE_WORDS-1];
  logic [12:0] edge_expect [0:EDGE_SETS*EDGE_WORDS-1];
  logic [255:0] edge_shadow [0:EDGE_SETS-1];
  int vector_words = 0;

  string run_name;
  int seed = 1;
  int ppm = 0;
  bit trace = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", run_name, message, $realtime);
    $error("BENCH FAIL %s: %s", run_name, message);
    $finish;
  endtask

  // recovered clock and samples
  realtime rclk_period = NOMINAL_PERIOD;
  realtime rclk_next = 0.0;
  realtime rclk_start_delay = 0.0;
  bit rclk_free = 1'b0;
  bit rclk_busy = 1'b0;
  int rclk_edges = 0;
  int sample_mode = SAMPLES_ZERO;
  int stream_offset = 0;
  int vector_first_edge = 1 << 30;
  bit recovered_on_scan = 1'b0;
  bit rclk_stray = 1'b0;

  function automatic logic [111:0] sample_word(input int edge_number);
    logic [111:0] word;
    int index;
    word = '0;
    if (sample_mode == SAMPLES_CLEAN) begin
      for (int position = 0; position < 4; position++) begin
        index = (4 * edge_number + stream_offset + position) % STREAM_SYMBOLS;
        word[28*position +: 28] = clean_symbols[index][27:0];
      end
    end
    else if (sample_mode == SAMPLES_VECTOR && edge_number >= vector_first_edge) begin
      index = edge_number - vector_first_edge;
      if (index < vector_words)
        word = vector_samples[index];
    end
    return word;
  endfunction

  // the front end changes the samples 200 ps after its rising edge, inside
  // the window of 40 to 430 ps that the lane allows
  task automatic rclk_rise();
    int edge_number;
    if (recovered_on_scan)
      scan_clk = 1'b1;
    else
      rclk = 1'b1;
    rclk_edges++;
    edge_number = rclk_edges;
    fork
      begin
        #0.2;
        fe_sample = sample_word(edge_number + 1);
      end
    join_none
  endtask

  task automatic rclk_fall();
    if (recovered_on_scan)
      scan_clk = 1'b0;
    else
      rclk = 1'b0;
  endtask

  initial begin
    forever begin
      wait (rclk_free);
      rclk_busy = 1'b1;
      rclk_next = $realtime + rclk_start_delay;
      while (rclk_free) begin
        #(rclk_next - $realtime);
        rclk_rise();
        rclk_next = rclk_next + rclk_period / 2.0;
        #(rclk_next - $realtime);
        rclk_fall();
        rclk_next = rclk_next + rclk_period / 2.0;
      end
      rclk_busy = 1'b0;
    end
  end

  // rclk keeps toggling while test_mode selects scan_clk, and must not be seen
  initial begin
    forever begin
      wait (rclk_stray);
      while (rclk_stray) begin
        #(NOMINAL_PERIOD / 2.0);
        rclk = ~rclk;
      end
      rclk = 1'b0;
    end
  end

  task automatic start_rclk(input realtime delay);
    rclk_start_delay = delay;
    rclk_free = 1'b1;
    wait (rclk_busy);
  endtask

  task automatic stop_rclk();
    rclk_free = 1'b0;
    wait (!rclk_busy);
  endtask

  task automatic step_rclk();
    rclk_rise();
    #(rclk_period / 2.0);
    rclk_fall();
    #(rclk_period / 2.0);
  endtask

  function automatic realtime random_phase();
    return rclk_period * real'($urandom_range(999)) / 1000.0;
  endfunction

  // core side timing: every drive and sample happens 0.1 ns after a core edge
  int cycle = 0;

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // reader: pops by the top's rule and checks the returned words
  bit pop_enable = 1'b0;
  bit pop_hold = 1'b0;
  bit pop_single = 1'b0;
  int pop_margin = 0;
  int quiet_edges = 0;
  int quiet_cycles = 0;
  int quiet_level = 0;
  bit [2:0] pops = '0;
  int peak_level = 0;
  int level_limit = 16;
  int read_reset_age = 0;
  bit read_reset_seen = 1'b0;
  int words_read = 0;
  int check_mode = CHECK_NONE;
  bit allow_underflow = 1'b0;
  bit drain_counting = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      cycle++;
      pops = {pops[1:0], 1'b0};
      if (eb_rd_rst_n)
        read_reset_age = 0;
      else
        read_reset_age++;

      if (read_reset_age >= 3 && (eb_valid || eb_level != 0))
        fail($sformatf("eb_valid %0b eb_level %0d while the read side is in reset", eb_valid, eb_level));

      // the read side holds its power-up state until the first eb_rd_rst_n
      // has passed the boundary register, so the output checks start there
      if (read_reset_age >= 3)
        read_reset_seen = 1'b1;
      if (read_reset_seen) begin
        if (eb_valid && !pops[2])
          fail("eb_valid without a request two cycles before");
        if (!eb_valid && pops[2] && !allow_underflow)
          fail("request returned nothing (underflow)");
        if (eb_level > 16 && drain_counting) begin
          if (!drain_level_missed)
            drain_miss(drain_name, $sformatf("eb_level %0d above 16", eb_level));
          drain_level_missed = 1'b1;
        end
        else if (eb_level > 16)
          fail($sformatf("eb_level %0d above 16", eb_level));
        if (eb_level > level_limit && !drain_counting)
          fail($sformatf("eb_level %0d above the limit %0d", eb_level, level_limit));
        if (eb_level > peak_level)
          peak_level = eb_level;
      end

      if (rclk_edges == quiet_edges)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      quiet_edges = rclk_edges;
      if (quiet_cycles > 16 && eb_rd_rst_n && read_reset_age == 0 && int'(eb_level) != quiet_level - int'(pops[2]) &&
          !drain_counting)
        fail($sformatf("eb_level %0d with the clock stopped, %0d less %0d requests expected", eb_level, quiet_level,
                       pops[2]));
      quiet_level = eb_level;

      if (trace)
        $display("%0t cycle %0d level %0d pop %0b valid %0b data %03h flag %0b rclk edge %0d overrun %0b", $realtime,
                 cycle, eb_level, pops[1], eb_valid, eb_data, eb_flag, rclk_edges, eb_overrun);
      if (eb_valid) begin
        words_read++;
        if (check_mode == CHECK_CLEAN)
          clean_word(eb_data, eb_flag);
        else if (check_mode == CHECK_VECTOR)
          vector_word(eb_data, eb_flag);
      end

      if (pop_single) begin
        eb_pop = 1'b1;
        pop_single = 1'b0;
      end
      else if (pop_enable && !pop_hold && int'(eb_level) > int'(pops[1]) + 1 + pop_margin)
        eb_pop = 1'b1;
      else
        eb_pop = 1'b0;
      pops[0] = eb_pop;
    end
  end

  // clean stream check
  int clean_position = -1;
  int clean_shift = 0;
  int clean_gap_limit = 0;
  int clean_gaps = 0;
  int clean_gap_words = 0;
  int clean_words = 0;
  int clean_phase = -1;
  int clean_first_position = -1;
  int clean_skip_limit = 0;
  int clean_skipped = 0;
  logic [11:0] clean_pending [$];

  function automatic int wrap_symbol(input int position);
    return ((position % STREAM_SYMBOLS) + STREAM_SYMBOLS) % STREAM_SYMBOLS;
  endfunction

  function automatic logic [11:0] tx_word(input int position);
    logic [11:0] word;
    for (int offset = 0; offset < 4; offset++)
      word[3*offset +: 3] = clean_symbols[wrap_symbol(position + offset)][34:32];
    return word;
  endfunction

  function automatic int find_clean(input logic [11:0] first, input logic [11:0] second, input logic [11:0] third);
    int found;
    found = -1;
    for (int position = 0; position < STREAM_SYMBOLS; position++) begin
      if (tx_word(position) == first && tx_word(position + 4) == second && tx_word(position + 8) == third) begin
        if (found >= 0)
          return -2;
        found = position;
      end
    end
    return found;
  endfunction

  task automatic clean_reset();
    clean_position = -1;
    clean_shift = 0;
    clean_gap_limit = 0;
    clean_gaps = 0;
    clean_gap_words = 0;
    clean_words = 0;
    clean_phase = -1;
    clean_first_position = -1;
    clean_skip_limit = 16;
    clean_skipped = 0;
    clean_pending.delete();
  endtask

  task automatic clean_word(input logic [11:0] data, input logic flag);
    int size;
    int next;
    int found;
    int distance;
    if (flag)
      fail($sformatf("flag set on a clean word %03h", data));
    if (clean_position < 0) begin
      clean_pending.push_back(data);
      size = clean_pending.size();
      if (size < 3)
        return;
      found = find_clean(clean_pending[size-3], clean_pending[size-2], clean_pending[size-1]);
      if (found < 0 && size - 3 < clean_skip_limit)
        return;
      if (found < 0)
        fail($sformatf("words %03h %03h %03h are not in the stream (%0d)", clean_pending[size-3],
                       clean_pending[size-2], clean_pending[size-1], found));
      // words from before the first word carry +1 decisions, the last of
      // them partly rotated in
      for (int index = 0; index + 4 < size; index++)
        if (clean_pending[index] != 12'hFFF)
          fail($sformatf("word %03h ahead of the stream", clean_pending[index]));
      clean_skipped += size - 3;
      if (clean_first_position >= 0) begin
        distance = wrap_symbol(found - clean_first_position);
        if (distance % 4 != 0 || distance / 4 > clean_gap_limit)
          fail($sformatf("stream resumed %0d symbols on", distance));
        clean_gaps++;
        clean_gap_words += distance / 4;
      end
      clean_position = wrap_symbol(found + 8);
      clean_words += 3;
      clean_pending.delete();
    end
    else begin
      next = wrap_symbol(clean_position + 4);
      if (tx_word(next) == data) begin
        clean_position = next;
        clean_words++;
      end
      else if (clean_shift != 0 && tx_word(next + clean_shift) == data) begin
        clean_position = wrap_symbol(next + clean_shift);
        clean_shift = 0;
        clean_words++;
      end
      else if (clean_gap_limit > 0) begin
        // a gap: place the stream again from three words
        clean_first_position = next;
        clean_position = -1;
        clean_skip_limit = 0;
        clean_pending.push_back(data);
        return;
      end
      else
        fail($sformatf("word %03h where %03h was due (symbol %0d)", data, tx_word(next), next));
    end
    if (clean_phase >= 0 && clean_position % 4 != clean_phase)
      fail($sformatf("word at symbol %0d, rotation phase %0d expected", clean_position, clean_phase));
  endtask

  task automatic wait_clean_words(input int count, input int limit_cycles);
    int start;
    start = cycle;
    while (clean_words < count) begin
      core_cycles(1);
      if (cycle - start > limit_cycles)
        fail($sformatf("only %0d of %0d words in %0d cycles", clean_words, count, limit_cycles));
    end
  endtask

  // vector check
  int vector_index = -1;
  int vector_first = -1;
  int vector_checked = 0;
  int vector_flags = 0;
  bit [2:0] readings_alive = 3'b111;
  logic [12:0] vector_pending [$];

  task automatic vector_reset();
    vector_index = -1;
    vector_first = -1;
    vector_checked = 0;
    vector_flags = 0;
    readings_alive = 3'b111;
    vector_pending.delete();
  endtask

  task automatic vector_word(input logic [11:0] data, input logic flag);
    int found;
    bit same;
    if (vector_index < 0) begin
      vector_pending.push_back({flag, data});
      if (vector_pending.size() < 6)
        return;
      found = -1;
      for (int start = 1; start < 120; start++) begin
        same = 1'b1;
        for (int offset = 0; offset < 6; offset++)
          if (vector_expect[start + offset] != vector_pending[offset])
            same = 1'b0;
        if (same && found < 0)
          found = start;
      end
      if (found < 0)
        fail($sformatf("first words %04h %04h %04h are not among the model's first words", vector_pending[0],
                       vector_pending[1], vector_pending[2]));
      vector_first = found;
      vector_index = found + 5;
      vector_checked = 6;
      vector_pending.delete();
      return;
    end
    vector_index++;
    if (vector_index >= vector_words - 1)
      return;
    // the readings of the error before the first word drop out as they miss
    if (vector_expect[vector_index] != {flag, data})
      readings_alive[0] = 1'b0;
    if (vector_expect_minus[vector_index] != {flag, data})
      readings_alive[1] = 1'b0;
    if (vector_expect_none[vector_index] != {flag, data})
      readings_alive[2] = 1'b0;
    if (readings_alive == 3'b000)
      fail($sformatf("word %0d is %0b/%03h, the model has %0b/%03h", vector_index, flag, data,
                     vector_expect[vector_index][12], vector_expect[vector_index][11:0]));
    vector_checked++;
    if (flag)
      vector_flags++;
  endtask

  // lane control
  task automatic core_reset();
    pop_enable = 1'b0;
    core_cycles(3);
    core_rst_n = 1'b0;
    rclk_rst_req_n = 1'b0;
    eb_rd_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(4);
  endtask

  task automatic wait_ack(input int limit_cycles);
    int start;
    start = cycle;
    while (!rclk_rst_ack) begin
      core_cycles(1);
      if (cycle - start > limit_cycles)
        fail("rclk_rst_ack never rose");
    end
  endtask

  task automatic lane_down();
    pop_enable = 1'b0;
    core_cycles(3);
    rclk_rst_req_n = 1'b0;
    eb_rd_rst_n = 1'b0;
    core_cycles(20);
    if (rclk_rst_ack)
      fail("rclk_rst_ack high in reset");
  endtask

  task automatic release_read_side();
    eb_rd_rst_n = 1'b1;
    for (int count = 0; count < 4; count++) begin
      core_cycles(1);
      if (eb_level != 0 || eb_valid)
        fail($sformatf("eb_level %0d in cycle %0d after the read side's release", eb_level, count));
    end
  endtask

  task automatic lane_up();
    rclk_rst_req_n = 1'b1;
    wait_ack(200);
    core_cycles(2);
    release_read_side();
    pop_enable = 1'b1;
  endtask

  // the rclk domain is released with rclk stepped, so the edge that
  // captures the first word is known
  task automatic stepped_release(output int release_edge);
    stop_rclk();
    rclk_rst_req_n = 1'b1;
    core_cycles(6);
    // the release edge is left with the clock high, so that the caller can
    // set the first word before the falling edge captures it
    for (int step = 0; step < 40; step++) begin
      rclk_rise();
      #(rclk_period / 2.0);
      core_cycles(ACK_WAIT);
      if (rclk_rst_ack) begin
        release_edge = rclk_edges;
        return;
      end
      rclk_fall();
      #(rclk_period / 2.0);
    end
    fail("rclk_rst_ack never rose while stepping");
  endtask

  task automatic release_vector(output int release_edge);
    stepped_release(release_edge);
    vector_first_edge = release_edge + 1;
    fe_sample = sample_word(release_edge + 1);
    rclk_fall();
    #(rclk_period / 2.0);
    start_rclk(0.3);
    check_mode = CHECK_VECTOR;
    core_cycles(30);
    release_read_side();
    pop_enable = 1'b1;
  endtask

  task automatic write_shadow(input logic [255:0] set);
    for (int address = 0; address < 32; address++) begin
      coef_we = 1'b1;
      coef_addr = 5'(address);
      coef_wdata = set[8*address +: 8];
      core_cycles(1);
    end
    coef_we = 1'b0;
    core_cycles(1);
  endtask

  task automatic read_live_set(output logic [255:0] set);
    set = '0;
    for (int address = 0; address < 34; address++) begin
      if (address < 32)
        coef_addr = 5'(address);
      if (address >= 2)
        set[8*(address-2) +: 8] = coef_rdata;
      if (!adapt_frozen)
        fail("adapt_frozen fell during the readback");
      core_cycles(1);
    end
  endtask

  task automatic freeze(input int limit_cycles);
    int start;
    adapt_cfg[7] = 1'b1;
    start = cycle;
    while (!adapt_frozen) begin
      core_cycles(1);
      if (cycle - start > limit_cycles)
        fail("adapt_frozen never rose");
    end
  endtask

  // bring the lane up, freeze it and compare the live set
  task automatic expect_live_set(input logic [255:0] expected, input string message);
    logic [255:0] live;
    lane_up();
    core_cycles(50);
    freeze(40);
    core_cycles(5);
    read_live_set(live);
    if (live != expected) begin
      show_set("live set:", live);
      fail(message);
    end
  endtask

  task automatic show_set(input string label, input logic [255:0] set);
    string text;
    text = "";
    for (int index = 0; index < 24; index++)
      text = {text, $sformatf(" %0d", $signed(set[10*index +: 10]))};
    $display("%s%s spare %04h", label, text, set[255:240]);
  endtask

  task automatic set_ppm(input int value);
    ppm = value;
    rclk_period = NOMINAL_PERIOD / (1.0 + real'(ppm) * 1.0e-6);
  endtask

  // runs

  task automatic run_dr2();
    int release_edge;
    int first_symbol;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = $urandom_range(STREAM_SYMBOLS - 1);
    core_reset();
    start_rclk(random_phase());
    for (int delay = 1; delay <= 40; delay++) begin
      lane_down();
      stop_rclk();
      #(random_phase());
      start_rclk(random_phase());
      core_cycles(2);
      rclk_rst_req_n = 1'b1;
      wait_ack(200);
      core_cycles(delay - 1);
      release_edge = rclk_edges;
      release_read_side();
      clean_reset();
      check_mode = CHECK_CLEAN;
      pop_enable = 1'b1;
      wait_clean_words(24, 200);
      // a word written during the read reset would be older than the pipeline allows
      first_symbol = wrap_symbol(clean_position - 4 * (clean_words - 1));
      if (wrap_symbol(first_symbol - (4 * (release_edge - 20) + stream_offset)) > 4 * 50)
        fail($sformatf("first word after the release is from symbol %0d, release at symbol %0d", first_symbol,
                       wrap_symbol(4 * release_edge + stream_offset)));
      pop_enable = 1'b0;
      core_cycles(4);
      check_mode = CHECK_NONE;
    end
    if (eb_overrun)
      fail("eb_overrun set");
  endtask

  task automatic run_dr7();
    int start_edge;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 20;
    level_limit = 13;
    peak_level = 0;
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    for (int phase = 0; phase < 4; phase++) begin
      // a lane that is six words ahead is read only when the lagging lane
      // has a word, which keeps six more words in its buffer
      pop_margin = (phase % 2 == 0) ? 6 : 0;
      start_edge = rclk_edges;
      while (rclk_edges - start_edge < 700)
        core_cycles(1);
    end
    pop_margin = 0;
    core_cycles(40);
    if (eb_overrun)
      fail("eb_overrun set");
    if (clean_gaps != 0)
      fail("words lost");
    $display("FIGURE eb_peak_level %0d", peak_level);
    $display("%0d words in order, peak level %0d of 16", clean_words, peak_level);
    if (peak_level < 6)
      fail($sformatf("peak level %0d: the six-word advance did not build up the buffer", peak_level));
  endtask

  // with the clock stopped the reader checks that eb_level takes off each
  // request two cycles after it
  task automatic check_level_accounting();
    stop_rclk();
    pop_enable = 1'b0;
    core_cycles(20);
    if (eb_level < 4)
      fail($sformatf("eb_level %0d with the clock stopped, too few words for the check", eb_level));
    for (int request = 0; request < 2; request++) begin
      pop_single = 1'b1;
      core_cycles(6);
    end
    pop_enable = 1'b1;
    core_cycles(20);
    // the rule leaves the last word, a lone request takes it
    pop_enable = 1'b0;
    while (eb_level != 0) begin
      pop_single = 1'b1;
      core_cycles(4);
    end
    core_cycles(4);
    pop_enable = 1'b1;
    start_rclk(random_phase());
  endtask

  task automatic run_symrot();
    int rotation_order [12] = '{3, 1, 0, 2, 1, 3, 0, 3, 2, 0, 1, 2};
    int stepped_order [4] = '{1, 3, 0, 2};
    int latency;
    int first_latency = -1;
    int previous;
    int target;
    int words_at_change;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 5;
    set_ppm(150);
    core_reset();
    start_rclk(random_phase());
    // the rclk side takes sym_rot every cycle while in reset
    sym_rot = 2'd2;
    core_cycles(30);
    clean_reset();
    clean_phase = (stream_offset + 2) % 4;
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(100, 400);
    previous = 2;
    foreach (rotation_order[step]) begin
      target = rotation_order[step];
      clean_phase = -1;
      clean_shift = target - previous;
      words_at_change = clean_words;
      sym_rot = 2'(target);
      core_cycles(16);
      wait_clean_words(words_at_change + 32, 200);
      // the first 32 words may be rotated either way
      if (clean_position % 4 != (stream_offset + target) % 4)
        fail($sformatf("rotation %0d not taken after 32 words", target));
      clean_phase = (stream_offset + target) % 4;
      clean_shift = 0;
      wait_clean_words(clean_words + 40, 200);
      previous = target;
    end
    $display("%0d words over %0d rotation changes", clean_words, $size(rotation_order));

    // stepped changes, two with each direction of the strobe
    foreach (stepped_order[step]) begin
      stepped_rotation(stepped_order[step], previous, latency);
      if (latency > 0 && latency < 3)
        fail($sformatf("rotation %0d in the word of edge %0d, before the strobe passed its synchronizer",
                       stepped_order[step], latency));
      if (latency > 0 && first_latency < 0)
        first_latency = latency;
      else if (latency > 0 && latency != first_latency)
        fail($sformatf("rotation %0d starts in the word of edge %0d, rotation %0d started at edge %0d",
                       stepped_order[step], latency, stepped_order[0], first_latency));
      wait_clean_words(clean_words + 40, 200);
      previous = stepped_order[step];
    end
    if (first_latency < 0)
      fail("no stepped rotation change could be placed");
  endtask

  // One word is read after each stepped rclk edge. latency is the edge whose
  // word first has the new rotation, or 0 where the words fit several edges.
  task automatic stepped_rotation(input int target, input int previous, output int latency);
    localparam int STEPS = 8;
    logic [11:0] words [STEPS];
    int shift;
    int fits;
    int start;
    bit same;
    stop_rclk();
    pop_enable = 1'b0;
    while (eb_level != 0) begin
      pop_single = 1'b1;
      core_cycles(4);
    end
    core_cycles(4);
    check_mode = CHECK_NONE;
    sym_rot = 2'(target);
    core_cycles(20);

    for (int step = 0; step < STEPS; step++) begin
      step_rclk();
      core_cycles(ACK_WAIT);
      pop_single = 1'b1;
      start = cycle;
      do begin
        core_cycles(1);
        if (cycle - start > 6)
          fail("no word after a stepped rclk edge");
      end while (!eb_valid);
      words[step] = eb_data;
    end

    shift = target - previous;
    fits = 0;
    latency = 0;
    for (int first = 0; first <= STEPS; first++) begin
      same = 1'b1;
      for (int step = 0; step < STEPS; step++)
        if (words[step] != tx_word(clean_position + 4 * (step + 1) + (step >= first ? shift : 0)))
          same = 1'b0;
      if (same) begin
        fits++;
        latency = first + 1;
      end
    end
    if (fits == 0)
      fail($sformatf("words of the %0d edges after rotation %0d follow neither rotation", STEPS, target));
    if (fits == 1 && latency > STEPS)
      fail($sformatf("rotation %0d not taken in %0d edges", target, STEPS));
    if (fits > 1)
      latency = 0;
    $display("rotation %0d to %0d: new rotation from the word of edge %0d", previous, target, latency);

    clean_position = wrap_symbol(clean_position + 4 * STEPS + shift);
    clean_phase = (stream_offset + target) % 4;
    check_mode = CHECK_CLEAN;
    pop_enable = 1'b1;
    start_rclk(random_phase());
  endtask

  task automatic run_overrun();
    int cycles_waited;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 11;
    set_ppm(300);
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(100, 400);
    pop_enable = 1'b0;
    core_cycles(8);
    check_level_accounting();
    wait_clean_words(clean_words + 100, 400);
    if (eb_overrun)
      fail("eb_overrun level_before the buffer filled");
    pop_enable = 1'b0;
    cycles_waited = 0;
    while (!eb_overrun) begin
      core_cycles(1);
      cycles_waited++;
      if (cycles_waited > 100)
        fail("eb_overrun never rose with the reader stopped");
    end
    if (eb_level != 16)
      fail($sformatf("eb_level %0d with the buffer full", eb_level));
    core_cycles(50);
    clean_gap_limit = 200;
    pop_enable = 1'b1;
    wait_clean_words(clean_words + 60, 300);
    if (clean_gaps != 1)
      fail($sformatf("%0d gaps after the overrun, one expected", clean_gaps));
    $display("overrun dropped %0d words after %0d cycles, level 16", clean_gap_words, cycles_waited);
    if (!eb_overrun)
      fail("eb_overrun not sticky");
    pop_enable = 1'b0;
    core_cycles(3);
    eb_rd_rst_n = 1'b0;
    core_cycles(16);
    release_read_side();
    core_cycles(10);
    if (eb_overrun)
      fail("eb_overrun not cleared by the read side's reset");
    clean_reset();
    pop_enable = 1'b1;
    wait_clean_words(200, 400);
    if (eb_overrun)
      fail("eb_overrun set again");
  endtask

  // case "adapt" carries one reading per pre-release error sign, the
  // others one reading, and "fixed" no coefficient trace
  task automatic run_vector(input string name, input logic [7:0] cfg, input int rotation, input int words,
                            input int coef_first);
    int release_edge;
    int stop_edge;
    int steps;
    int window_low;
    int window_high;
    int match_count;
    bit adapting;
    string prefix;
    logic [255:0] live;
    logic [255:0] default_set;
    string readings [3] = '{"plus", "minus", "none"};
    logic [239:0] model;
    adapting = cfg[6:3] != 4'd0;
    prefix = {"tests/cases/lane_", name};
    $readmemh({prefix, "_samples.hex"}, vector_samples);
    $readmemh({prefix, "_shadow.hex"}, vector_shadow);
    if (name == "adapt") begin
      $readmemh({prefix, "_expect_plus.hex"}, vector_expect);
      $readmemh({prefix, "_expect_minus.hex"}, vector_expect_minus);
      $readmemh({prefix, "_expect_none.hex"}, vector_expect_none);
      $readmemh({prefix, "_coef_plus.hex"}, coef_plus);
      $readmemh({prefix, "_coef_minus.hex"}, coef_minus);
      $readmemh({prefix, "_coef_none.hex"}, coef_none);
    end
    else begin
      $readmemh({prefix, "_expect.hex"}, vector_expect);
      $readmemh({prefix, "_expect.hex"}, vector_expect_minus);
      $readmemh({prefix, "_expect.hex"}, vector_expect_none);
      if (adapting) begin
        $readmemh({prefix, "_coef.hex"}, coef_plus);
        $readmemh({prefix, "_coef.hex"}, coef_minus);
        $readmemh({prefix, "_coef.hex"}, coef_none);
      end
    end
    if (name != "adapt")
      readings_alive = 3'b001;
    vector_words = words;
    sample_mode = SAMPLES_VECTOR;
    core_reset();
    adapt_cfg = cfg;
    sym_rot = 2'(rotation);
    start_rclk(random_phase());
    core_cycles(10);
    write_shadow(vector_shadow[0]);
    core_cycles(10);
    release_vector(release_edge);

    // stop the clock with the last captured word well inside the model's range
    while (rclk_edges - vector_first_edge < vector_words - 150)
      core_cycles(1);
    stop_rclk();
    stop_edge = rclk_edges;
    core_cycles(30);
    // words after the freeze may be decided with other coefficients than the model's
    check_mode = CHECK_NONE;
    adapt_cfg[7] = 1'b1;
    core_cycles(10);
    steps = 0;
    while (!adapt_frozen) begin
      step_rclk();
      steps++;
      core_cycles(ACK_WAIT);
      if (steps > 20)
        fail("adapt_frozen never rose while stepping");
    end
    core_cycles(20);
    read_live_set(live);
    show_set("live set:", live);
    $display("%0d words compared with the model from word %0d, %0d flagged, readings left %03b", vector_checked,
             vector_first, vector_flags, readings_alive);
    if (vector_checked < vector_words - 300)
      fail($sformatf("only %0d words compared", vector_checked));

    if (!adapting) begin
      if (live != vector_shadow[0]) begin
        show_set("loaded:  ", vector_shadow[0]);
        fail("live set differs from the loaded set with adaptation off");
      end
    end
    else begin
      // votes of word n reach the accumulators on edge release_edge + n + 11
      window_low = stop_edge - release_edge - 11;
      window_high = stop_edge + steps - release_edge - 11;
      match_count = 0;
      for (int reading = 0; reading < 3; reading++) begin
        if (!readings_alive[reading])
          continue;
        for (int word = window_low; word <= window_high; word++) begin
          if (reading == 0)
            model = coef_plus[word - coef_first];
          else if (reading == 1)
            model = coef_minus[word - coef_first];
          else
            model = coef_none[word - coef_first];
          if (live == {vector_shadow[0][255:240], model}) begin
            $display("live set equals the model after word %0d (pre-release error %s, window %0d to %0d)", word,
                     readings[reading], window_low, window_high);
            match_count++;
          end
        end
      end
      if (match_count == 0) begin
        show_set("model:   ", {vector_shadow[0][255:240], coef_plus[window_low - coef_first]});
        fail($sformatf("live set matches no model set of words %0d to %0d", window_low, window_high));
      end
    end

    // c01 and c21 are held at the ends of their range
    if (name == "limits" && (live[0 +: 10] != 10'h200 || live[50 +: 10] != 10'h1FF))
      fail($sformatf("c01 %0d and c21 %0d off their limits", $signed(live[0 +: 10]), $signed(live[50 +: 10])));

    start_rclk(random_phase());
    adapt_cfg[7] = 1'b0;
    core_cycles(30);
    if (adapt_frozen)
      fail("adapt_frozen stayed high after the freeze was lifted");

    // a second load, the default set with adaptation off
    lane_down();
    adapt_cfg = 8'h00;
    default_set = '0;
    default_set[210 +: 10] = 10'd64;
    default_set[220 +: 10] = 10'd64;
    default_set[230 +: 10] = 10'd64;
    write_shadow(default_set);
    start_rclk(random_phase());
    expect_live_set(default_set, "live set differs from the reloaded default set");

    // bytes offered with coef_we low must leave the shadow as it is
    lane_down();
    for (int address = 0; address < 32; address++) begin
      coef_addr = 5'(address);
      coef_wdata = 8'($urandom);
      core_cycles(1);
    end
    expect_live_set(default_set, "shadow changed by bytes without coef_we");
  endtask

  // directed samples on and just below the D, GP and GN thresholds of every
  // outcome and mode, one coefficient set after another
  task automatic run_dfe_edges();
    int release_edge;
    int start;
    logic [255:0] live;
    $readmemh("tests/cases/lane_edges_samples.hex", edge_samples);
    $readmemh("tests/cases/lane_edges_expect.hex", edge_expect);
    $readmemh("tests/cases/lane_edges_shadow.hex", edge_shadow);
    sample_mode = SAMPLES_VECTOR;
    core_reset();
    adapt_cfg = 8'h00;
    sym_rot = 2'd0;
    start_rclk(random_phase());
    for (int set = 0; set < EDGE_SETS; set++) begin
      if (set > 0)
        lane_down();
      for (int word = 0; word < EDGE_WORDS; word++) begin
        vector_samples[word] = edge_samples[EDGE_WORDS*set + word];
        vector_expect[word] = edge_expect[EDGE_WORDS*set + word];
        vector_expect_minus[word] = edge_expect[EDGE_WORDS*set + word];
        vector_expect_none[word] = edge_expect[EDGE_WORDS*set + word];
      end
      vector_words = EDGE_WORDS;
      vector_reset();
      core_cycles(10);
      write_shadow(edge_shadow[set]);
      core_cycles(10);
      release_vector(release_edge);

      start = cycle;
      while (vector_index < vector_words - 1) begin
        core_cycles(1);
        if (cycle - start > 400)
          fail($sformatf("set %0d: only %0d words compared", set, vector_checked));
      end
      check_mode = CHECK_NONE;
      if (vector_first > EDGE_PROBE_FIRST)
        fail($sformatf("set %0d: first word read is word %0d, after the first probe", set, vector_first));

      freeze(40);
      core_cycles(5);
      read_live_set(live);
      if (live != edge_shadow[set]) begin
        show_set("live set:", live);
        show_set("loaded:  ", edge_shadow[set]);
        fail($sformatf("set %0d: live set differs from the loaded set", set));
      end
      adapt_cfg[7] = 1'b0;
      core_cycles(30);
      $display("set %0d: %0d words equal the model from word %0d, %0d flagged", set, vector_checked, vector_first,
               vector_flags);
    end
  endtask

  task automatic run_resets();
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 3;
    set_ppm(-300);
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(200, 400);

    // read side alone (a drain)
    pop_enable = 1'b0;
    core_cycles(2);
    eb_rd_rst_n = 1'b0;
    core_cycles(16);
    release_read_side();
    clean_reset();
    clean_gap_limit = 0;
    pop_enable = 1'b1;
    wait_clean_words(100, 300);
    if (eb_overrun)
      fail("eb_overrun after a drain");

    // recovered-clock domain with the read side (a retrain)
    lane_down();
    core_cycles(5);
    clean_reset();
    lane_up();
    wait_clean_words(100, 300);

    // all resets at once
    core_reset();
    clean_reset();
    lane_up();
    wait_clean_words(100, 300);

    // rclk stopped during a retrain: no acknowledge until it runs
    lane_down();
    stop_rclk();
    rclk_rst_req_n = 1'b1;
    core_cycles(200);
    if (rclk_rst_ack)
      fail("rclk_rst_ack rose without rclk");
    start_rclk(random_phase());
    wait_ack(200);
    core_cycles(2);
    clean_reset();
    release_read_side();
    pop_enable = 1'b1;
    wait_clean_words(100, 300);

    // rclk stopped while running, then restarted
    stop_rclk();
    core_cycles(100);
    if (eb_valid)
      fail("eb_valid with rclk stopped and the buffer drained");
    // the samples pause with the clock, so the stream goes on without a gap
    start_rclk(random_phase());
    wait_clean_words(clean_words + 100, 300);
    if (eb_overrun)
      fail("eb_overrun after a clock stop");
  endtask

  // test_mode puts the recovered-clock domain on scan_clk, with rclk still
  // toggling, and the stream must go on at the scan_clk rate
  task automatic run_scan_clock();
    int start_edge;
    logic [255:0] live_before;
    logic [255:0] live_after;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 17;
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(60, 300);

    // the domain is reset with test_mode low, because the clear of a reset
    // synchronizer is held off while test_mode is high
    lane_down();
    stop_rclk();
    core_cycles(2);
    test_mode = 1'b1;
    core_cycles(2);
    rclk_stray = 1'b1;
    recovered_on_scan = 1'b1;
    rclk_period = SCAN_PERIOD;
    start_rclk(random_phase());
    clean_reset();
    rclk_rst_req_n = 1'b1;
    wait_ack(400);
    core_cycles(2);
    release_read_side();
    pop_enable = 1'b1;
    wait_clean_words(20, 600);
    start_edge = rclk_edges;
    wait_clean_words(clean_words + 150, 2000);
    if (rclk_edges - start_edge < 150 || rclk_edges - start_edge > 152)
      fail($sformatf("150 words over %0d scan_clk edges", rclk_edges - start_edge));
    if (eb_overrun)
      fail("eb_overrun set on scan_clk");
    $display("%0d words on scan_clk, %0d scan_clk edges for the last 150", clean_words, rclk_edges - start_edge);

    // A core reset in test mode does not reach the recovered-clock domain. The
    // lane enters it frozen with every enable low, so no coefficient may move.
    adapt_cfg = 8'h80;
    freeze(100);
    core_cycles(5);
    read_live_set(live_before);
    pop_enable = 1'b0;
    core_cycles(3);
    adapt_cfg = 8'h00;
    core_rst_n = 1'b0;
    rclk_rst_req_n = 1'b0;
    eb_rd_rst_n = 1'b0;
    core_cycles(50);
    core_rst_n = 1'b1;
    core_cycles(4);
    clean_reset();
    lane_up();
    wait_clean_words(300, 4000);
    adapt_cfg = 8'h80;
    freeze(100);
    core_cycles(5);
    read_live_set(live_after);
    if (live_after != live_before) begin
      show_set("before:  ", live_before);
      show_set("after:   ", live_after);
      fail("coefficients moved after a frozen core reset in test mode, with every enable low");
    end
    adapt_cfg = 8'h00;
    core_cycles(50);

    // back to rclk
    pop_enable = 1'b0;
    check_mode = CHECK_NONE;
    stop_rclk();
    rclk_stray = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    recovered_on_scan = 1'b0;
    set_ppm(0);
    core_cycles(2);
    lane_down();
    start_rclk(random_phase());
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(100, 400);
    if (eb_overrun)
      fail("eb_overrun set after test_mode");
  endtask

  // drains: eb_rd_rst_n low for 16 cycles, as the top's sequencer drives it.
  // A case that misses is reported and the next one still runs.
  int drain_misses = 0;
  string drain_missed = "";
  string drain_missed_last = "";
  string drain_name = "";
  bit drain_level_missed = 1'b0;

  task automatic drain_miss(input string name, input string message);
    $display("%s missed: %s", name, message);
    drain_misses++;
    if (drain_missed_last != name)
      drain_missed = {drain_missed, drain_missed == "" ? " " : ", ", name};
    drain_missed_last = name;
  endtask

  // With the clock stopped nothing is written, so after the drains the
  // buffer must stay empty and return nothing. Its overrun must be clear, and
  // the first word after the drains must follow the last word read before
  // them, behind at most the words that the drains and a full buffer dropped.
  task automatic drain_case(input string name, input int drains, input bit overrun_first, input bit stop_clock,
                            input bit restart_between);
    int last_position;
    int returned;
    int peak;
    int overrun_cycles;
    int first_symbol;
    int distance;
    int limit;
    int start;
    int reference_edge;
    $display("%0.1f ns: %s", $realtime, name);
    drain_name = name;
    drain_level_missed = 1'b0;
    if (overrun_first) begin
      pop_enable = 1'b0;
      start = cycle;
      while (!eb_overrun) begin
        core_cycles(1);
        if (cycle - start > 100)
          fail("eb_overrun never rose with the reader stopped");
      end
    end
    if (stop_clock)
      stop_rclk();
    pop_enable = 1'b0;
    core_cycles(4);
    last_position = clean_position;
    // words dropped at the full buffer pass from about eight edges before the flag is seen
    reference_edge = overrun_first ? rclk_edges - 8 : rclk_edges;
    check_mode = CHECK_NONE;
    drain_counting = 1'b1;

    for (int drain = 0; drain < drains; drain++) begin
      if (drain > 0) begin
        if (restart_between)
          start_rclk(random_phase());
        core_cycles(16);
      end
      eb_rd_rst_n = 1'b0;
      core_cycles(16);
      eb_rd_rst_n = 1'b1;
    end

    clean_reset();
    if (stop_clock && !restart_between) begin
      returned = 0;
      peak = 0;
      overrun_cycles = 0;
      pop_enable = 1'b1;
      repeat (60) begin
        core_cycles(1);
        if (eb_valid)
          returned++;
        if (int'(eb_level) > peak)
          peak = eb_level;
        if (eb_overrun)
          overrun_cycles++;
      end
      $display("%s: %0d words returned and eb_level up to %0d with rclk stopped after the drain", name, returned, peak);
      if (returned != 0 || peak != 0)
        drain_miss(name, $sformatf("%0d stale words returned, eb_level up to %0d after the drain", returned, peak));
      if (overrun_cycles != 0)
        drain_miss(name, $sformatf("eb_overrun high in %0d of 60 cycles after the drain", overrun_cycles));
      core_cycles(1000);
      start_rclk(random_phase());
    end
    else
      clean_skip_limit = 0;

    check_mode = CHECK_CLEAN;
    pop_enable = 1'b1;
    wait_clean_words(3, 400);
    limit = 17 + rclk_edges - reference_edge;
    wait_clean_words(30, 400);
    first_symbol = wrap_symbol(clean_position - 4 * (clean_words - 1));
    distance = wrap_symbol(first_symbol - last_position) / 4;
    $display("%s: first word after the drain is %0d words after the last one read before it", name, distance);
    if (distance < 1 || distance > limit)
      drain_miss(name, $sformatf("first word after the drain is %0d words after the last one read before it, 1 to %0d expected",
                                 distance, limit));
    if (eb_overrun)
      drain_miss(name, "eb_overrun high after the restart");
    drain_counting = 1'b0;
    wait_clean_words(clean_words + 100, 300);

    // a retrain, so that a miss does not carry over into the next case
    check_mode = CHECK_NONE;
    lane_down();
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(50, 300);
  endtask

  task automatic run_drain();
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 7;
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(100, 400);

    drain_case("drain_stop", 1, 1'b0, 1'b1, 1'b0);
    drain_case("drain_overrun", 1, 1'b1, 1'b1, 1'b0);
    drain_case("drain_twice (rclk stopped)", 2, 1'b0, 1'b1, 1'b0);
    drain_case("drain_twice (rclk running)", 2, 1'b0, 1'b0, 1'b0);
    drain_case("drain_twice (rclk back between)", 2, 1'b0, 1'b1, 1'b1);
    if (drain_misses > 0)
      fail($sformatf("%0d misses in drain cases:%s", drain_misses, drain_missed));
  endtask

  // resets against transfers between the clocks. A case that misses is
  // reported and the next one still runs.
  localparam int READ_RESET_CYCLES = 16;

  task automatic case_miss(input string name, input string message);
    $display("%s missed: %s", name, message);
    drain_misses++;
    if (drain_missed_last != name)
      drain_missed = {drain_missed, drain_missed == "" ? " " : ", ", name};
    drain_missed_last = name;
  endtask

  // the cycle before a request reaches the boundary register
  task automatic wait_request();
    do begin
      core_cycles(1);
      #0.05;
    end while (!eb_pop);
  endtask

  // mid-traffic, the read side's reset (with the recovered-clock domain's
  // for a retrain) starts offset cycles after a request. A request in the
  // first cycle after the release returns nothing, and the words that follow
  // continue the stream behind the words that the reset dropped.
  task automatic reset_against_read(input string name, input int offset, input bit retrain);
    int last_position;
    int reference_edge;
    int first_symbol;
    int distance;
    int limit;
    int returned;
    $display("%0.1f ns: %s", $realtime, name);
    wait_request();
    repeat (offset) core_cycles(1);
    allow_underflow = 1'b1;
    eb_rd_rst_n = 1'b0;
    if (retrain)
      rclk_rst_req_n = 1'b0;
    core_cycles(3);
    last_position = clean_position;
    reference_edge = rclk_edges;
    check_mode = CHECK_NONE;
    if (retrain) begin
      core_cycles(20);
      rclk_rst_req_n = 1'b1;
      wait_ack(200);
      core_cycles(2);
    end
    else
      core_cycles(READ_RESET_CYCLES - 3);

    pop_enable = 1'b0;
    eb_rd_rst_n = 1'b1;
    eb_pop = 1'b1;
    returned = 0;
    for (int count = 0; count < 4; count++) begin
      core_cycles(1);
      eb_pop = 1'b0;
      if (eb_valid)
        returned++;
      if (eb_level != 0)
        case_miss(name, $sformatf("eb_level %0d in cycle %0d after the release", eb_level, count));
    end
    if (returned != 0)
      case_miss(name, "a request in the first cycle after the release returned a word");
    allow_underflow = 1'b0;

    clean_reset();
    if (!retrain)
      clean_skip_limit = 0;
    check_mode = CHECK_CLEAN;
    pop_enable = 1'b1;
    wait_clean_words(3, 400);
    limit = 17 + rclk_edges - reference_edge;
    wait_clean_words(20, 400);
    first_symbol = wrap_symbol(clean_position - 4 * (clean_words - 1));
    distance = wrap_symbol(first_symbol - last_position) / 4;
    if (distance < 1 || distance > limit)
      case_miss(name, $sformatf("first word after the release is %0d words after the last one before the reset, 1 to %0d expected",
                                distance, limit));
  endtask

  // eb_rd_rst_n low for one cycle; core cycle 0 is the cycle in which its
  // boundary register is low
  // The acknowledge crosses two rclk and two core stages, so the buffer reads
  // empty to cycle 5 at least. The read side is back by cycle 10, and its first
  // word needs up to four rclk edges and four core edges more.
  localparam int SHORT_RESET_EMPTY = 5;
  localparam int SHORT_RESET_BACK = 20;

  task automatic short_read_reset(input string name, input int offset, input int held, input bit request_after);
    int level_before;
    int read_before;
    int dropped;
    int last_position;
    int reference_edge;
    int first_symbol;
    int distance;
    int limit;
    int back;
    $display("%0.1f ns: %s", $realtime, name);
    if (held > 0) begin
      pop_hold = 1'b1;
      core_cycles(held);
    end
    else begin
      wait_request();
      repeat (offset) core_cycles(1);
    end

    // after the reader's turn in this cycle, so that its request meets the drain
    #0.05;
    allow_underflow = 1'b1;
    eb_rd_rst_n = 1'b0;
    level_before = eb_level;
    read_before = words_read;
    reference_edge = rclk_edges;
    // taken by the reader in the next cycle, the first after the reset
    if (request_after)
      pop_single = 1'b1;
    core_cycles(1);
    #0.05;
    eb_rd_rst_n = 1'b1;
    pop_hold = 1'b0;

    // empty buffer; cycle 0 may still return a word
    for (int count = 1; count <= SHORT_RESET_EMPTY; count++) begin
      core_cycles(1);
      if (eb_level != 0 || eb_valid || eb_overrun)
        case_miss(name, $sformatf("eb_level %0d, eb_valid %0b, eb_overrun %0b in cycle %0d of the drain", eb_level,
                                  eb_valid, eb_overrun, count));
      // requests up to the cycle after the release are dropped
      if (count == 3)
        allow_underflow = 1'b0;
    end
    dropped = level_before - (words_read - read_before);
    last_position = clean_position;

    // words back once the writer has acknowledged
    back = SHORT_RESET_EMPTY;
    while (eb_level == 0 && back < SHORT_RESET_BACK) begin
      core_cycles(1);
      back++;
    end
    if (eb_level == 0)
      case_miss(name, $sformatf("eb_level still 0 in cycle %0d: the drain was not acknowledged", SHORT_RESET_BACK));

    // none of the words that the buffer held comes out
    clean_reset();
    clean_skip_limit = 0;
    wait_clean_words(3, 400);
    limit = 17 + rclk_edges - reference_edge;
    wait_clean_words(20, 400);
    first_symbol = wrap_symbol(clean_position - 4 * (clean_words - 1));
    distance = wrap_symbol(first_symbol - last_position) / 4;
    $display("%s: %0d words dropped at least, first word after the drain %0d words on, words back in cycle %0d", name,
             dropped, distance, back);
    if (distance <= dropped || distance > limit)
      case_miss(name, $sformatf("first word after the drain is %0d words after the last one read, %0d to %0d expected",
                                distance, dropped + 1, limit));
    if (eb_overrun)
      case_miss(name, "eb_overrun set");
  endtask

  // The read side is released while the recovered-clock domain is in reset,
  // and the domain is then released with rclk stepped. The writer acknowledges
  // on the first edge out of reset and the read side's release passes two
  // synchronizer stages, so the first word is written on the fourth edge.
  task automatic read_release_before_domain(input string name);
    int release_edge;
    int expected;
    $display("%0.1f ns: %s", $realtime, name);
    lane_down();
    eb_rd_rst_n = 1'b1;
    core_cycles(20);
    stepped_release(release_edge);
    rclk_fall();
    #(rclk_period / 2.0);
    for (int step = 1; step <= 6; step++) begin
      step_rclk();
      core_cycles(ACK_WAIT);
      expected = step > 3 ? step - 3 : 0;
      if (eb_level != expected)
        case_miss(name, $sformatf("eb_level %0d after edge %0d of the released domain, %0d expected", eb_level, step,
                                  expected));
    end
    start_rclk(random_phase());
    clean_reset();
    pop_enable = 1'b1;
    wait_clean_words(20, 300);
  endtask

  // the shadow's last byte against the release of the recovered-clock
  // domain, which loads the coefficients: the release comes offset cycles
  // after that byte, and the live set must be the whole written set
  task automatic release_against_load(input string name, input int offset);
    logic [255:0] set;
    logic [255:0] live;
    $display("%0.1f ns: %s", $realtime, name);
    for (int index = 0; index < 8; index++)
      set[32*index +: 32] = $urandom;
    lane_down();
    for (int address = 0; address < 32; address++) begin
      coef_we = 1'b1;
      coef_addr = 5'(address);
      coef_wdata = set[8*address +: 8];
      if (address == 31 && offset == 0)
        rclk_rst_req_n = 1'b1;
      core_cycles(1);
    end
    coef_we = 1'b0;
    if (offset > 0) begin
      core_cycles(offset - 1);
      rclk_rst_req_n = 1'b1;
    end
    wait_ack(200);
    core_cycles(2);
    release_read_side();
    pop_enable = 1'b1;
    freeze(40);
    core_cycles(5);
    read_live_set(live);
    if (live != set) begin
      show_set("live set:", live);
      show_set("written: ", set);
      case_miss(name, "live set differs from the written set");
    end
    adapt_cfg[7] = 1'b0;
    core_cycles(30);
  endtask

  // a retrain or a core reset offset cycles after a freeze request, which
  // crosses into rclk and is acknowledged back. Once the lane is up again
  // the freeze, still requested, is acknowledged and the live set is the
  // loaded one, and lifting the freeze lowers the acknowledge.
  task automatic reset_against_freeze(input string name, input int offset, input bit core, input logic [255:0] set);
    logic [255:0] live;
    int start;
    $display("%0.1f ns: %s", $realtime, name);
    adapt_cfg[7] = 1'b1;
    repeat (offset) core_cycles(1);
    pop_enable = 1'b0;
    allow_underflow = 1'b1;
    if (core)
      core_rst_n = 1'b0;
    rclk_rst_req_n = 1'b0;
    eb_rd_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    if (core) begin
      core_cycles(4);
      write_shadow(set);
    end
    lane_up();
    allow_underflow = 1'b0;
    start = cycle;
    while (!adapt_frozen && cycle - start < 60)
      core_cycles(1);
    if (!adapt_frozen)
      case_miss(name, "adapt_frozen did not rise after the reset with the freeze requested");
    else begin
      core_cycles(5);
      read_live_set(live);
      if (live != set)
        case_miss(name, "live set differs from the loaded set");
    end
    adapt_cfg[7] = 1'b0;
    start = cycle;
    while (adapt_frozen && cycle - start < 60)
      core_cycles(1);
    if (adapt_frozen)
      case_miss(name, "adapt_frozen stayed high after the freeze was lifted");
  endtask

  task automatic run_reset_cycles();
    logic [255:0] set;
    sample_mode = SAMPLES_CLEAN;
    stream_offset = 9;
    set_ppm(300);
    adapt_cfg = 8'h00;
    core_reset();
    start_rclk(random_phase());
    core_cycles(5);
    clean_reset();
    check_mode = CHECK_CLEAN;
    lane_up();
    wait_clean_words(60, 300);

    for (int offset = 0; offset < 4; offset++) begin
      reset_against_read($sformatf("read side %0d cycles after a request", offset), offset, 1'b0);
      wait_clean_words(clean_words + 20, 200);
    end
    for (int offset = 0; offset < 4; offset++) begin
      reset_against_read($sformatf("retrain %0d cycles after a request", offset), offset, 1'b1);
      wait_clean_words(clean_words + 20, 200);
    end

    for (int offset = 0; offset < 4; offset++) begin
      short_read_reset($sformatf("one-cycle read reset %0d cycles after a request", offset), offset, 0, 1'b0);
      wait_clean_words(clean_words + 20, 200);
    end
    short_read_reset("one-cycle read reset, request in the first cycle after", 1, 0, 1'b1);
    wait_clean_words(clean_words + 20, 200);
    short_read_reset("one-cycle read reset with the reader held for 8 cycles", 0, 8, 1'b0);
    wait_clean_words(clean_words + 20, 200);
    short_read_reset("one-cycle read reset with the reader held, request in the first cycle after", 0, 8, 1'b1);
    wait_clean_words(clean_words + 20, 200);
    read_release_before_domain("read side released before the recovered-clock domain");
    wait_clean_words(clean_words + 20, 200);

    // random sets garble the words from here on, which are not checked
    check_mode = CHECK_NONE;
    set_ppm(-300);
    for (int offset = 0; offset < 4; offset++)
      release_against_load($sformatf("rclk release %0d cycles after the last shadow byte", offset), offset);

    // the shadow now holds the set of the last load
    for (int index = 0; index < 8; index++)
      set[32*index +: 32] = $urandom;
    lane_down();
    write_shadow(set);
    lane_up();
    for (int offset = 0; offset < 12; offset++)
      reset_against_freeze($sformatf("retrain %0d cycles after a freeze request", offset), offset, 1'b0, set);
    for (int offset = 0; offset < 12; offset += 3)
      reset_against_freeze($sformatf("core reset %0d cycles after a freeze request", offset), offset, 1'b1, set);

    // a shadow write in the first cycle after the core reset ends
    $display("%0.1f ns: shadow write in the first cycle after core_rst_n", $realtime);
    pop_enable = 1'b0;
    allow_underflow = 1'b1;
    core_rst_n = 1'b0;
    rclk_rst_req_n = 1'b0;
    eb_rd_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    for (int index = 0; index < 8; index++)
      set[32*index +: 32] = $urandom;
    write_shadow(set);
    expect_live_set_counted("shadow write in the first cycle after core_rst_n", set);
    allow_underflow = 1'b0;

    if (drain_misses > 0)
      fail($sformatf("%0d misses:%s", drain_misses, drain_missed));
  endtask

  task automatic expect_live_set_counted(input string name, input logic [255:0] expected);
    logic [255:0] live;
    lane_up();
    core_cycles(50);
    freeze(40);
    core_cycles(5);
    read_live_set(live);
    if (live != expected) begin
      show_set("live set:", live);
      show_set("written: ", expected);
      case_miss(name, "live set differs from the written set");
    end
    adapt_cfg[7] = 1'b0;
  endtask

  initial begin
    $readmemh("tests/cases/top_clean_lane0.hex", clean_symbols);
    if (!$value$plusargs("run=%s", run_name))
      run_name = "adapt_exact";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if ($value$plusargs("ppm=%d", ppm))
      set_ppm(ppm);
    $display("run %s seed %0d", run_name, seed);

    case (run_name)
      "dr2_m300": begin
        set_ppm(-300);
        run_dr2();
      end
      "dr2_p300": begin
        set_ppm(300);
        run_dr2();
      end
      "dr7_m300": begin
        set_ppm(-300);
        run_dr7();
      end
      "dr7_p300": begin
        set_ppm(300);
        run_dr7();
      end
      // both limits in one run, each from a core reset
      "dr2": begin
        set_ppm(-300);
        run_dr2();
        set_ppm(300);
        run_dr2();
      end
      "dr7": begin
        set_ppm(-300);
        run_dr7();
        set_ppm(300);
        run_dr7();
      end
      "symrot": run_symrot();
      "overrun": run_overrun();
      "coef_fixed": run_vector("fixed", 8'h00, FIXED_ROTATION, FIXED_WORDS, 0);
      "adapt_exact": run_vector("adapt", ADAPT_CFG, ADAPT_ROTATION, ADAPT_WORDS, ADAPT_COEF_FIRST);
      "adapt_limits": run_vector("limits", LIMITS_CFG, LIMITS_ROTATION, LIMITS_WORDS, 0);
      "resets": run_resets();
      "dfe_edges": run_dfe_edges();
      "scan_clock": run_scan_clock();
      "drain": run_drain();
      "reset_cycles": run_reset_cycles();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(60us);
    fail("watchdog");
  end

endmodule
