`timescale 1ns/1ps

module hornby_cdr_tb;

  localparam int LANE_WORDS = 7376;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESCAN = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_GWRITE = 5;
  localparam int OP_GREAD = 6;

  localparam int PKT_READ_DATA = 1;
  localparam int PKT_RESCAN_DONE = 2;
  localparam int PKT_STATUS = 3;
  localparam int PKT_RESET = 4;

  localparam int REG_CTRL = 0;
  localparam int REG_BIN_SHIFT = 1;
  localparam int REG_LOOP_GAIN = 2;
  localparam int REG_PERIOD = 3;
  localparam int REG_PHASE = 4;
  localparam int REG_LOCK_THRESHOLD = 5;
  localparam int REG_LOCK_TIMEOUT = 6;
  localparam int REG_STATUS = 7;
  localparam int REG_LIMITS = 8;

  localparam int TOP_SEARCH_THRESHOLD = 0;
  localparam int TOP_SEARCH_MIN_COUNT = 1;
  localparam int TOP_SEARCH_TOLERANCE = 2;
  localparam int TOP_RESCAN_RESULT = 3;
  localparam int TOP_DROPPED = 5;

  localparam logic [31:0] PERIOD_RESET = 32'h0001_0000;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_0a03;
  localparam logic [31:0] PERIOD_MIN = 32'h0000_4000;

  // clocks
  real core_period;
  real ctrl_period;
  logic clk_core;
  logic clk_ctrl;
  bit core_clock_stopped = 1'b0;

  initial begin
    core_period = 7.518;
    ctrl_period = 10.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.518;
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    fork
      // a stopped clock stays low, and restarts at its own phase
      forever begin
        #(core_period / 2.0);
        if (clk_core || !core_clock_stopped)
          clk_core = ~clk_core;
      end
      begin
        #3.3;
        forever #(ctrl_period / 2.0) clk_ctrl = ~clk_ctrl;
      end
    join_none
  end

  // design under test
  logic rst_core_n;
  logic rst_ctrl_n;
  logic [255:0] smp_data;
  wire [63:0] rec_bits;
  wire [47:0] rec_count;
  wire [15:0] rec_lock;
  logic [31:0] cmd_data;
  logic cmd_valid;
  wire cmd_ready;
  wire [31:0] sts_data;
  wire sts_valid;
  logic sts_ready;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  hornby_cdr dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .smp_data(smp_data),
    .rec_bits(rec_bits),
    .rec_count(rec_count),
    .rec_lock(rec_lock),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .sts_data(sts_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // result
  bit finished = 1'b0;
  bit powered = 1'b0;
  // clk_core edges into rst_core_n after which rec_* must read 0: the core reset acts once the
  // stream ports have closed, four clk_ctrl cycles (40 ns, under six clk_core edges) after the pin falls
  int reset_output_edges = 6;
  string test_name;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.1f ns, test %s: %s", $realtime, test_name, reason);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("%s", text);
  endfunction

  function automatic void pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // sample generators, one per lane
  real gen_period [16];
  real gen_jitter [16];
  real gen_ideal [16];
  real gen_next [16];
  logic gen_level [16];
  int gen_mode [16];
  bit gen_alternate [16];
  logic [31:0] gen_random [16];
  real gen_interval [16][4096];
  int gen_intervals [16];
  int gen_step [16];

  localparam int GEN_IDLE = 0;
  localparam int GEN_RUN = 1;
  localparam int GEN_HIGH = 2;

  function automatic logic [31:0] lane_random(int lane);
    logic [31:0] x;
    x = gen_random[lane];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    gen_random[lane] = x;
    return x;
  endfunction

  function automatic real lane_uniform(int lane);
    logic [31:0] x;
    x = lane_random(lane);
    return real'(x[31:8]) / 8388608.0 - 1.0;
  endfunction

  function automatic logic [15:0] gen_word(int lane);
    logic [15:0] word;
    logic [31:0] x;
    for (int i = 0; i < 16; i++) begin
      while (gen_next[lane] <= real'(i)) begin
        if (gen_alternate[lane]) begin
          gen_level[lane] = ~gen_level[lane];
        end else begin
          x = lane_random(lane);
          gen_level[lane] = x[7];
        end
        if (gen_intervals[lane] > 0) begin
          gen_ideal[lane] = gen_ideal[lane] + gen_interval[lane][gen_step[lane]];
          gen_step[lane] = (gen_step[lane] + 1) % gen_intervals[lane];
        end else begin
          gen_ideal[lane] = gen_ideal[lane] + gen_period[lane];
        end
        gen_next[lane] = gen_ideal[lane] + gen_jitter[lane] * lane_uniform(lane);
      end
      word[i] = gen_level[lane];
    end
    gen_ideal[lane] = gen_ideal[lane] - 16.0;
    gen_next[lane] = gen_next[lane] - 16.0;
    return word;
  endfunction

  // the jitter is uniform within +-jitter samples, the first boundary is at phase
  task automatic gen_set(int lane, real period, real jitter, bit alternate, real phase);
    gen_period[lane] = period;
    gen_jitter[lane] = jitter;
    gen_alternate[lane] = alternate;
    gen_ideal[lane] = phase;
    gen_next[lane] = phase;
    gen_level[lane] = 1'b0;
    gen_intervals[lane] = 0;
    gen_step[lane] = 0;
    gen_random[lane] = 32'h9e37_79b9 ^ (32'(lane) * 32'h0101_0101) ^ random32();
    if (gen_random[lane] == 0)
      gen_random[lane] = 1;
  endtask

  // lane vectors
  logic [255:0] lanes_stim [0:LANE_WORDS-1];
  logic [131:0] lanes_expect [0:LANE_WORDS-1];
  logic [31:0] lanes_setup [0:511];
  bit stream_on = 1'b0;
  bit stream_done = 1'b0;
  int stream_index = 0;
  int stream_mismatches = 0;

  // output checks and sample driver on clk_core
  longint core_cycle = 0;
  int core_reset_edges = 0;
  bit must_zero [16];
  bit must_unlock [16];
  bit must_lock [16];
  longint last_edge_cycle [16];
  logic prev_sample [16];
  bit latency_on = 1'b0;
  int latency_lane = 0;
  logic [15:0] latency_history [0:15];
  int latency_hits [0:15];
  int latency_misses [0:15];

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic void check_outputs(longint cycle);
    logic [3:0] bits;
    logic [2:0] count;
    logic lock;
    logic [15:0] word;
    bit match;
    for (int lane = 0; lane < 16; lane++) begin
      bits = rec_bits[4*lane +: 4];
      count = rec_count[3*lane +: 3];
      lock = rec_lock[lane];
      if (count > 4)
        fail($sformatf("lane %0d rec_count %0d in cycle %0d", lane, count, cycle));
      if ((bits >> count) != 0)
        fail($sformatf("lane %0d rec_bits %b has bits beyond rec_count %0d in cycle %0d", lane, bits, count, cycle));
      if (must_zero[lane] && (bits != 0 || count != 0 || lock))
        fail($sformatf("lane %0d outputs bits %b count %0d lock %0d, expected all 0 in cycle %0d", lane, bits, count, lock, cycle));
      if (must_unlock[lane] && lock)
        fail($sformatf("lane %0d rec_lock 1, expected 0 in cycle %0d", lane, cycle));
      if (must_lock[lane] && !lock)
        fail($sformatf("lane %0d rec_lock 0, expected 1 in cycle %0d", lane, cycle));
    end
    if (core_reset_edges >= reset_output_edges && (rec_bits != 0 || rec_count != 0 || rec_lock != 0))
      fail($sformatf("rec_bits %h rec_count %h rec_lock %h in clk_core edge %0d of rst_core_n", rec_bits, rec_count,
                     rec_lock, core_reset_edges));

    // output latency: bits of a word with a 4-sample unit interval equal the middle samples of its groups
    if (latency_on && rec_count[3*latency_lane +: 3] == 4) begin
      for (int delay = 1; delay < 13; delay++) begin
        word = latency_history[(cycle - delay) & 15];
        match = 1'b1;
        for (int j = 0; j < 4; j++)
          if (rec_bits[4*latency_lane + j] != word[4*j + 1] || word[4*j + 1] != word[4*j + 2])
            match = 1'b0;
        if (match)
          latency_hits[delay]++;
        else
          latency_misses[delay]++;
      end
    end
  endfunction

  function automatic void check_stream();
    int word;
    logic [131:0] expected;
    logic [127:0] actual;
    word = stream_index - 7;
    actual = {rec_lock, rec_count, rec_bits};
    if (word < 0 && stream_index > 0 && actual != 0)
      fail($sformatf("outputs not 0 before the first vector word reached them (%0d cycles after start)", stream_index - 1));
    if (word >= 0 && word < LANE_WORDS) begin
      expected = lanes_expect[word];
      if (expected[128] && actual != expected[127:0]) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (actual[lane + 112] != expected[lane + 112] || actual[3*lane + 64 +: 3] != expected[3*lane + 64 +: 3]
              || actual[4*lane +: 4] != expected[4*lane +: 4]) begin
            if (stream_mismatches < 8)
              note($sformatf("mismatch word %0d lane %0d: bits %b count %0d lock %0d, model bits %b count %0d lock %0d",
                       word, lane, actual[4*lane +: 4], actual[3*lane + 64 +: 3], actual[lane + 112],
                       expected[4*lane +: 4], expected[3*lane + 64 +: 3], expected[lane + 112]));
            stream_mismatches++;
          end
        end
      end
      if (word == LANE_WORDS - 1)
        stream_done = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    logic [255:0] next;
    logic [15:0] word;
    longint cycle;
    cycle = core_cycle;
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (powered)
      check_outputs(cycle);
    if (stream_on)
      check_stream();

    next = '0;
    if (stream_on) begin
      if (stream_index < LANE_WORDS)
        next = lanes_stim[stream_index];
      stream_index++;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        if (gen_mode[lane] == GEN_RUN)
          next[16*lane +: 16] = gen_word(lane);
        else if (gen_mode[lane] == GEN_HIGH)
          next[16*lane +: 16] = 16'hffff;
      end
    end

    for (int lane = 0; lane < 16; lane++) begin
      word = next[16*lane +: 16];
      if ((word ^ {word[14:0], prev_sample[lane]}) != 0)
        last_edge_cycle[lane] = cycle + 1;
      prev_sample[lane] = word[15];
    end
    latency_history[(cycle + 1) & 15] = next[16*latency_lane +: 16];
    smp_data <= next;
  end

  // command stream driver
  logic [31:0] cmd_queue [$];
  int cmd_pushed = 0;
  int cmd_taken = 0;
  int cmd_mark_index = -1;
  real cmd_mark_time = 0.0;
  int cmd_stalls = 0;
  int cmd_gap_percent = 0;

  // a held word stays until taken, idle cycles carry junk on cmd_data
  always @(posedge clk_ctrl) begin
    if (cmd_valid && cmd_ready) begin
      if (cmd_queue.size() == 0 || cmd_queue[0] != cmd_data)
        fail("command driver lost its word");
      else
        void'(cmd_queue.pop_front());
      if (cmd_taken == cmd_mark_index)
        cmd_mark_time = $realtime;
      cmd_taken++;
    end else if (cmd_valid) begin
      cmd_stalls++;
    end
    if (cmd_queue.size() == 0 || (!(cmd_valid && !cmd_ready) && random_below(100) < cmd_gap_percent)) begin
      cmd_valid <= 1'b0;
      cmd_data <= random32();
    end else begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end
  end

  // status stream monitor
  class packet;
    int kind;
    int lane;
    int address;
    int count;
    int number;
    real stamp;
    logic [31:0] data [$];
  endclass

  packet received [$];
  packet current;
  int sts_ready_percent = 100;
  int sequence_expect = 0;
  int data_words_left = 0;
  bit in_packet = 1'b0;
  bit reset_seen = 1'b0;
  bit need_reset_packet = 1'b0;
  int epochs = 0;
  int reset_packets = 0;
  int core_low_edges = 0;
  int ready_wait = -1;
  bit held = 1'b0;
  logic [31:0] held_data;
  int packets_total = 0;

  function automatic string packet_name(int kind);
    case (kind)
      PKT_READ_DATA: return "READ_DATA";
      PKT_RESCAN_DONE: return "RESCAN_DONE";
      PKT_STATUS: return "STATUS";
      PKT_RESET: return "RESET";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  // the status port changes only at clk_ctrl edges, also while rst_core_n falls at any phase: a core reset
  // must not clear sts_valid or sts_data between edges, where the controller could take a torn word
  realtime ctrl_edge_time = 0.0;

  always @(posedge clk_ctrl)
    ctrl_edge_time = $realtime;

  always @(sts_valid, sts_data) begin
    if (powered && rst_ctrl_n && $realtime != ctrl_edge_time)
      fail($sformatf("sts_valid %b sts_data %h changed between clk_ctrl edges", sts_valid, sts_data));
  end

  function automatic void packet_done();
    packets_total++;
    if (current.kind != PKT_RESET)
      received.push_back(current);
    in_packet = 1'b0;
  endfunction

  always @(posedge clk_ctrl) begin
    logic reset_now;
    reset_now = !rst_ctrl_n || !rst_core_n;

    if (!rst_core_n)
      core_low_edges++;
    else
      core_low_edges = 0;

    // no transfer while in reset, the ports close within four clk_ctrl cycles of a core reset
    if (powered && !rst_ctrl_n && (cmd_ready || sts_valid))
      fail($sformatf("cmd_ready %0d sts_valid %0d while rst_ctrl_n is asserted", cmd_ready, sts_valid));
    if (powered && core_low_edges > 4 && (cmd_ready || sts_valid))
      fail($sformatf("cmd_ready %0d sts_valid %0d while rst_core_n is asserted", cmd_ready, sts_valid));

    if (reset_now) begin
      reset_seen = 1'b1;
      held = 1'b0;
    end else if (reset_seen) begin
      reset_seen = 1'b0;
      in_packet = 1'b0;
      sequence_expect = 0;
      need_reset_packet = 1'b1;
      received.delete();
      epochs++;
      ready_wait = 0;
    end

    // cmd_ready rises within 16 clk_ctrl cycles of the last release. It cannot rise within six: the handshake
    // takes four synchronizer crossings, two into clk_ctrl of two edges each and two into clk_core.
    if (ready_wait >= 0 && !reset_now) begin
      if (cmd_ready) begin
        if (ready_wait < 6)
          fail($sformatf("cmd_ready 1 %0d clk_ctrl cycles after reset, before the handshake can have completed",
                         ready_wait));
        note($sformatf("cmd_ready back %0d clk_ctrl cycles after the last release", ready_wait));
        ready_wait = -1;
      end
      else if (++ready_wait > 16)
        fail("cmd_ready still 0 16 clk_ctrl cycles after reset");
    end

    // a held status word stays until taken
    if (held && !reset_now && (!sts_valid || sts_data != held_data))
      fail($sformatf("status word %h withdrawn or changed while sts_ready was 0", held_data));
    held = sts_valid && !sts_ready && !reset_now;
    held_data = sts_data;

    if (sts_valid && sts_ready && !reset_now) begin
      if (!in_packet) begin
        current = new;
        current.kind = int'(sts_data[23:20]);
        current.lane = int'(sts_data[19:16]);
        current.address = int'(sts_data[15:12]);
        current.count = int'(sts_data[11:8]) + 1;
        current.number = int'(sts_data[7:0]);
        current.stamp = $realtime;
        if (sts_data[31:24] != 8'h5a)
          fail($sformatf("status header %h without marker 0x5A", sts_data));
        if (current.number != sequence_expect)
          fail($sformatf("status header %h has sequence %0d, expected %0d", sts_data, current.number, sequence_expect));
        sequence_expect = (sequence_expect + 1) & 255;
        if (need_reset_packet && current.kind != PKT_RESET)
          fail($sformatf("first status packet after reset is %s, expected RESET", packet_name(current.kind)));
        case (current.kind)
          PKT_READ_DATA: data_words_left = current.count;
          PKT_RESCAN_DONE, PKT_STATUS: begin
            data_words_left = 1;
            if (current.count != 1)
              fail($sformatf("%s header %h has a count other than one word", packet_name(current.kind), sts_data));
          end
          PKT_RESET: begin
            data_words_left = 0;
            if (!need_reset_packet)
              fail($sformatf("RESET packet %h without a reset", sts_data));
            need_reset_packet = 1'b0;
            reset_packets++;
          end
          default: fail($sformatf("status header %h has unknown type", sts_data));
        endcase
        in_packet = 1'b1;
        if (data_words_left == 0)
          packet_done();
      end else begin
        current.data.push_back(sts_data);
        data_words_left--;
        if (data_words_left == 0)
          packet_done();
      end
    end
  end

  int sts_ready_cycles = 0;

  always @(posedge clk_ctrl) begin
    sts_ready <= random_below(100) < sts_ready_percent || sts_ready_cycles > 0;
    if (sts_ready_cycles > 0)
      sts_ready_cycles--;
  end

  // packet helpers
  function automatic logic [31:0] header(int opcode, int lane, int address, int count);
    logic [3:0] size;
    size = 4'(count - 1);
    return {8'ha5, 4'(opcode), 4'(lane), 4'(address), size, 8'h00};
  endfunction

  task automatic push(logic [31:0] word);
    cmd_queue.push_back(word);
    cmd_pushed++;
  endtask

  task automatic lane_write(int lane, int address, logic [31:0] value);
    push(header(OP_WRITE, lane, address, 1));
    push(value);
  endtask

  task automatic lane_write_pair(int lane, int address, logic [31:0] first, logic [31:0] second);
    push(header(OP_WRITE, lane, address, 2));
    push(first);
    push(second);
  endtask

  task automatic top_write(int address, logic [31:0] value);
    push(header(OP_GWRITE, 0, address, 1));
    push(value);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ctrl(int cycles);
    repeat (cycles) @(posedge clk_ctrl);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (cmd_taken < cmd_pushed) begin
      @(posedge clk_ctrl);
      waited++;
      if (waited > 100000)
        fail("command stream stalled");
    end
  endtask

  task automatic get_packet(int kind, int limit, output packet found);
    int waited = 0;
    found = null;
    while (found == null) begin
      for (int i = 0; i < received.size(); i++) begin
        if (received[i].kind == kind) begin
          found = received[i];
          received.delete(i);
          break;
        end
      end
      if (found == null) begin
        @(posedge clk_ctrl);
        waited++;
        if (waited > limit)
          fail($sformatf("no %s packet within %0d clk_ctrl cycles", packet_name(kind), limit));
      end
    end
  endtask

  logic [31:0] read_data [0:15];

  task automatic collect_read(int lane, int address, int count, bit global, int limit);
    packet p;
    get_packet(PKT_READ_DATA, limit, p);
    if ((!global && p.lane != lane) || p.address != address || p.count != count)
      fail($sformatf("READ_DATA lane %0d reg %0d count %0d, expected lane %0d reg %0d count %0d",
                     p.lane, p.address, p.count, lane, address, count));
    for (int i = 0; i < count; i++)
      read_data[i] = p.data[i];
  endtask

  task automatic lane_read(int lane, int address, int count);
    push(header(OP_READ, lane, address, count));
    collect_read(lane, address, count, 1'b0, 20000);
  endtask

  task automatic top_read(int address, int count);
    push(header(OP_GREAD, 0, address, count));
    collect_read(0, address, count, 1'b1, 20000);
  endtask

  task automatic expect_lane_register(int lane, int address, logic [31:0] value);
    lane_read(lane, address, 1);
    if (read_data[0] != value)
      fail($sformatf("lane %0d reg %0d reads %h, expected %h", lane, address, read_data[0], value));
  endtask

  task automatic expect_top_register(int address, logic [31:0] value);
    top_read(address, 1);
    if (read_data[0] != value)
      fail($sformatf("top reg %0d reads %h, expected %h", address, read_data[0], value));
  endtask

  logic [31:0] status_word;
  int status_sequence;

  task automatic status();
    packet p;
    push(header(OP_STATUS, 0, 0, 1));
    get_packet(PKT_STATUS, 20000, p);
    status_word = p.data[0];
    status_sequence = p.number;
  endtask

  task automatic rescan_send(logic [15:0] mask);
    push(header(OP_RESCAN, 0, 0, 1));
    push({16'h0, mask});
    cmd_mark_index = cmd_pushed - 1;
  endtask

  logic [15:0] rescan_seeded;
  logic [15:0] rescan_missing;
  real rescan_stamp;
  int rescan_sequence;

  task automatic rescan_wait();
    packet p;
    get_packet(PKT_RESCAN_DONE, 40000, p);
    rescan_seeded = p.data[0][15:0];
    rescan_missing = p.data[0][31:16];
    rescan_stamp = p.stamp;
    rescan_sequence = p.number;
  endtask

  task automatic expect_rescan(logic [15:0] seeded, logic [15:0] missing);
    rescan_wait();
    if (rescan_seeded != seeded || rescan_missing != missing)
      fail($sformatf("RESCAN_DONE seeded %h no estimate %h, expected %h and %h",
                     rescan_seeded, rescan_missing, seeded, missing));
  endtask

  task automatic wait_reset_packet();
    int waited = 0;
    while (epochs == 0 || reset_packets < epochs) begin
      @(posedge clk_ctrl);
      waited++;
      if (waited > 2000)
        fail("no RESET packet after reset");
    end
  endtask

  // period in samples, u15.12
  function automatic logic [31:0] period_code(real samples);
    return 32'(longint'(samples * 4096.0));
  endfunction

  task automatic expect_period_near(int lane, real samples, real percent);
    real seen;
    lane_read(lane, REG_PERIOD, 1);
    seen = real'(read_data[0]) / 4096.0;
    note($sformatf("lane %0d period %0.4f samples, true unit interval %0.4f", lane, seen, samples));
    if (seen < samples * (1.0 - percent / 100.0) || seen > samples * (1.0 + percent / 100.0))
      fail($sformatf("lane %0d period %0.4f samples, not within %0.1f%% of %0.4f", lane, seen, percent, samples));
  endtask

  task automatic setup_lane(int lane, int shift, logic [31:0] gain, logic [31:0] period,
                            logic [31:0] threshold, logic [31:0] timeout);
    lane_write_pair(lane, REG_BIN_SHIFT, shift, gain);
    lane_write_pair(lane, REG_LOCK_THRESHOLD, threshold, timeout);
    if (period != 0)
      lane_write(lane, REG_PERIOD, period);
    lane_write(lane, REG_CTRL, 1);
  endtask

  task automatic wait_lock(logic [15:0] lanes, int limit);
    int waited = 0;
    while ((rec_lock & lanes) != lanes) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("lanes %h not all locked after %0d cycles (rec_lock %h)", lanes, limit, rec_lock));
    end
  endtask

  task automatic finish_checks();
    wait_sent();
    wait_ctrl(200);
    if (need_reset_packet)
      fail("RESET packet missing");
    if (received.size() != 0)
      fail($sformatf("unexpected %s packet, sequence %0d", packet_name(received[0].kind), received[0].number));
    if (stream_mismatches != 0)
      fail($sformatf("%0d lane outputs differ from the model", stream_mismatches));
  endtask

  task automatic report_latency();
    int found = -1;
    int candidates = 0;
    for (int delay = 1; delay < 13; delay++) begin
      if (latency_misses[delay] == 0 && latency_hits[delay] >= 64) begin
        found = delay;
        candidates++;
      end
    end
    if (candidates != 1)
      fail($sformatf("output latency not measured (%0d candidates)", candidates));
    note($sformatf("FIGURE output_latency_cycles %0d", found));
    if (found != 6)
      fail($sformatf("output latency %0d cycles, specified 6", found));
  endtask

  // no output is judged before the reset has acted
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    wait_ctrl(3);
    wait_core(8);
    powered = 1'b1;
    wait_ctrl(4);
    #2.1;
    rst_ctrl_n = 1'b1;
    wait_core(3);
    #1.7;
    rst_core_n = 1'b1;
    wait_reset_packet();
  endtask

  // scan inputs toggle through the test_mode run with scan_en low, so a chain that shifts corrupts the lanes
  logic [63:0] scan_state = 64'h9e37_79b9_7f4a_7c15;

  always @(negedge clk_core)
    if (test_name == "test_mode") begin
      scan_state = scan_state ^ (scan_state << 13);
      scan_state = scan_state ^ (scan_state >> 7);
      scan_state = scan_state ^ (scan_state << 17);
      scan_in <= scan_state[35:0];
    end

  // watchdog
  longint watchdog_cycles = 60000;

  initial begin
    wait (test_name != "");
    #1;
    while (core_cycle < watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog after %0d clk_core cycles", watchdog_cycles));
  end

  // runs
  initial begin
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    smp_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < 16; lane++) begin
      gen_mode[lane] = GEN_IDLE;
      gen_set(lane, 8.0, 0.0, 1'b0, 0.0);
      must_zero[lane] = 1'b0;
      must_unlock[lane] = 1'b0;
      must_lock[lane] = 1'b0;
      last_edge_cycle[lane] = 0;
      prev_sample[lane] = 1'b0;
    end
    for (int delay = 0; delay < 16; delay++) begin
      latency_hits[delay] = 0;
      latency_misses[delay] = 0;
      latency_history[delay] = '0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "lanes": watchdog_cycles = 16000;
      "reset_core": watchdog_cycles = 12000;
      "reset_ctrl": watchdog_cycles = 45000;
      "backpressure": watchdog_cycles = 70000;
      "saturate": watchdog_cycles = 110000;
      "disable": watchdog_cycles = 16000;
      "idle": watchdog_cycles = 50000;
      "freeze": watchdog_cycles = 26000;
      "lock": watchdog_cycles = 40000;
      "test_mode": watchdog_cycles = 6000;
      "search": watchdog_cycles = 1100000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("test %s, clk_core %0.3f ns, clk_ctrl %0.3f ns", test_name, core_period, ctrl_period));

    case (test_name)
      "backpressure": cmd_gap_percent = 30;
      "lanes", "idle", "search": cmd_gap_percent = 20;
      "workload", "disable", "saturate", "freeze": cmd_gap_percent = 10;
      default: cmd_gap_percent = 0;
    endcase

    // raw reset pins drive every flop in test mode, so outputs must clear at the first edge
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      reset_output_edges = 1;
    end

    power_up();
    case (test_name)
      "workload": run_workload();
      "lanes": run_lanes();
      "reset_core": run_reset_core();
      "reset_ctrl": run_reset_ctrl();
      "backpressure": run_backpressure();
      "saturate": run_saturate();
      "disable": run_disable();
      "idle": run_idle();
      "freeze": run_freeze();
      "lock": run_lock();
      "test_mode": run_test_mode();
      "search": run_search();
      default: ;
    endcase
    finish_checks();
    note($sformatf("test %s done in %0d clk_core cycles", test_name, core_cycle));
    pass();
  end

  // sixteen rates from 4 to 100 samples a bit, counted, rescanned and tracked
  real workload_period [16] = '{4.0, 4.0, 4.7, 5.3, 6.7, 8.3, 10.3, 13.1, 16.7, 21.3, 27.3, 33.3, 45.3, 60.7, 80.3, 100.0};
  real workload_jitter [16] = '{0.0, 0.2, 0.25, 0.25, 0.3, 0.4, 0.6, 0.8, 1.0, 1.2, 1.5, 2.0, 4.0, 4.0, 8.0, 8.0};
  int workload_shift [16] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 4};

  function automatic logic [31:0] gain_for(real period);
    if (period < 10.0)
      return 32'h0000_0904;
    if (period < 40.0)
      return 32'h0000_0803;
    return 32'h0000_0702;
  endfunction

  function automatic logic [31:0] threshold_for(real period, real jitter);
    return period_code(0.5 + jitter + period / 64.0);
  endfunction

  task automatic run_workload();
    real cycles;
    // lane 0 has its boundaries on sample 0 mod 4 for the latency measurement
    for (int lane = 0; lane < 16; lane++) begin
      gen_set(lane, workload_period[lane], workload_jitter[lane], 1'b0, lane == 0 ? 0.0 : 0.5);
      setup_lane(lane, workload_shift[lane], gain_for(workload_period[lane]), 0,
                 threshold_for(workload_period[lane], workload_jitter[lane]), 64);
    end
    wait_sent();
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_RUN;

    // counting
    wait_core(12000);

    // signals stop so that the periods read back are the seeds
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_IDLE;
    wait_core(20);
    rescan_send(16'hffff);
    status();
    if (!status_word[16])
      fail($sformatf("STATUS %h during a rescan without the busy bit", status_word));

    // register traffic shares the cfg bus with the seeding writes
    for (int lane = 0; lane < 16; lane++) begin
      lane_write(lane, REG_LOCK_THRESHOLD, threshold_for(workload_period[lane], workload_jitter[lane]));
      push(header(OP_READ, lane, REG_LOOP_GAIN, 1));
    end
    for (int lane = 0; lane < 16; lane++) begin
      collect_read(lane, REG_LOOP_GAIN, 1, 1'b0, 20000);
      if (read_data[0] != gain_for(workload_period[lane]))
        fail($sformatf("lane %0d LOOP_GAIN %h during the rescan", lane, read_data[0]));
    end
    expect_rescan(16'hffff, 16'h0000);
    cycles = (rescan_stamp - cmd_mark_time) / core_period;
    note($sformatf("FIGURE rescan_cycles %0d", longint'(cycles + 0.5)));
    if (cycles > 8000.0)
      fail($sformatf("rescan took %0.0f clk_core cycles, the limit is 8000", cycles));
    status();
    if (status_word[16])
      fail($sformatf("STATUS %h after RESCAN_DONE still busy", status_word));
    expect_top_register(TOP_RESCAN_RESULT, 32'h0000_ffff);
    for (int lane = 0; lane < 16; lane++)
      expect_period_near(lane, workload_period[lane], 1.0);

    // tracking after the seeds
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_lock(16'hffff, 12000);
    status();
    if (status_word[15:0] != 16'hffff)
      fail($sformatf("STATUS lock bits %h after all lanes showed rec_lock", status_word[15:0]));
    latency_lane = 0;
    latency_on = 1'b1;
    wait_core(300);
    latency_on = 1'b0;
    report_latency();
  endtask

  // bit-exact comparison with the model
  task automatic run_lanes();
    logic [31:0] period;
    int pause_start;
    int first_write;
    int last_write;
    $readmemh("tests/cases/lanes_setup.hex", lanes_setup);
    $readmemh("tests/cases/lanes_stim.hex", lanes_stim);
    $readmemh("tests/cases/lanes_expect.hex", lanes_expect);
    if (lanes_setup[128] != LANE_WORDS)
      fail($sformatf("vector files hold %0d words, the bench expects %0d", lanes_setup[128], LANE_WORDS));

    // every histogram is cleared for 256 cycles after the core reset
    lane_read(15, REG_CTRL, 1);
    if (read_data[0] != 2)
      fail($sformatf("lane 15 CTRL %h right after reset, expected clearing", read_data[0]));
    lane_read(0, REG_STATUS, 1);
    if (read_data[0] != 32'hc)
      fail($sformatf("lane 0 STATUS %h right after reset, expected align and clearing", read_data[0]));

    for (int lane = 0; lane < 16; lane++) begin
      lane_write_pair(lane, REG_BIN_SHIFT, lanes_setup[8*lane + 1], lanes_setup[8*lane + 2]);
      lane_write_pair(lane, REG_LOCK_THRESHOLD, lanes_setup[8*lane + 4], lanes_setup[8*lane + 5]);
      lane_write(lane, REG_CTRL, lanes_setup[8*lane]);
      lane_write(lane, REG_PERIOD, lanes_setup[8*lane + 3]);
    end
    wait_sent();
    wait_core(400);
    for (int lane = 0; lane < 16; lane++) begin
      lane_read(lane, REG_CTRL, 9);
      period = lanes_setup[8*lane + 3] < PERIOD_MIN ? PERIOD_MIN : lanes_setup[8*lane + 3];
      if (read_data[REG_CTRL] != lanes_setup[8*lane] || read_data[REG_BIN_SHIFT] != lanes_setup[8*lane + 1]
          || read_data[REG_LOOP_GAIN] != lanes_setup[8*lane + 2] || read_data[REG_PERIOD] != period
          || read_data[REG_LOCK_THRESHOLD] != lanes_setup[8*lane + 4]
          || read_data[REG_LOCK_TIMEOUT] != lanes_setup[8*lane + 5]
          || read_data[REG_STATUS] != {27'h0, lanes_setup[8*lane][0], 4'b1000} || read_data[REG_LIMITS] != 0)
        fail($sformatf("lane %0d registers %h %h %h %h . %h %h %h %h after setup", lane, read_data[0], read_data[1],
                       read_data[2], read_data[3], read_data[5], read_data[6], read_data[7], read_data[8]));
    end

    latency_lane = int'(lanes_setup[129]);
    latency_on = 1'b1;
    @(posedge clk_core);
    stream_on = 1'b1;

    // register writes while the samples pause, once the lanes written have settled (see the generator)
    for (int pause = 0; pause < 3; pause++) begin
      pause_start = lanes_setup[130 + 3*pause];
      first_write = pause == 0 ? 0 : lanes_setup[129 + 3*pause];
      last_write = lanes_setup[132 + 3*pause];
      while (stream_index < pause_start + 40)
        @(posedge clk_core);
      for (int i = first_write; i < last_write; i++)
        lane_write(lanes_setup[140 + 3*i], lanes_setup[141 + 3*i], lanes_setup[142 + 3*i]);
      lane_read(0, REG_CTRL, 1);
      if (stream_index > pause_start + lanes_setup[131 + 3*pause] - 20)
        fail($sformatf("register writes not done within pause %0d (word %0d)", pause, stream_index));
    end

    while (!stream_done)
      @(posedge clk_core);
    latency_on = 1'b0;
    stream_on = 1'b0;
    if (stream_mismatches != 0)
      fail($sformatf("%0d lane outputs differ from the model", stream_mismatches));
    report_latency();

    // period and limit count after the stream, exact
    wait_core(100);
    for (int lane = 0; lane < 16; lane++) begin
      lane_read(lane, REG_PERIOD, 1);
      if (read_data[0] != lanes_setup[8*lane + 6])
        fail($sformatf("lane %0d PERIOD %h after the vectors, model %h", lane, read_data[0], lanes_setup[8*lane + 6]));
      lane_read(lane, REG_LIMITS, 1);
      if (read_data[0] != lanes_setup[8*lane + 7])
        fail($sformatf("lane %0d LIMITS %0d after the vectors, model %0d", lane, read_data[0], lanes_setup[8*lane + 7]));
      lane_write(lane, REG_LIMITS, 32'h1234);
      expect_lane_register(lane, REG_LIMITS, 0);
    end
  endtask

  // four locked lanes carry traffic while resets hit
  task automatic start_quad(real period);
    for (int lane = 0; lane < 4; lane++) begin
      gen_set(lane, period + 0.5 * lane, 0.2, 1'b0, 3.0 * lane);
      setup_lane(lane, 0, 32'h0000_0904, period_code(period + 0.5 * lane), 32'h0000_0c00, 64);
    end
    wait_sent();
    for (int lane = 0; lane < 4; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_lock(16'h000f, 6000);
    wait_core(300);
  endtask

  task automatic queue_reads(int reads);
    for (int i = 0; i < reads; i++)
      push(header(OP_READ, i & 3, 0, 9));
  endtask

  // lanes 4 to 15 away from every reset value, no signal
  function automatic logic [31:0] moved_value(int lane, int address);
    case (address)
      REG_CTRL: return 1;
      REG_BIN_SHIFT: return 1 + lane % 7;
      REG_LOOP_GAIN: return 32'h0000_0803 + ((lane & 3) << 8);
      REG_PERIOD: return 32'h0002_0000 + lane * 32'h0000_1357;
      REG_LOCK_THRESHOLD: return 32'h0000_0a00 + lane;
      REG_LOCK_TIMEOUT: return 32'd40 + lane;
      default: return 0;
    endcase
  endfunction

  task automatic move_lanes();
    for (int lane = 4; lane < 16; lane++) begin
      setup_lane(lane, moved_value(lane, REG_BIN_SHIFT), moved_value(lane, REG_LOOP_GAIN),
                 moved_value(lane, REG_PERIOD), moved_value(lane, REG_LOCK_THRESHOLD),
                 moved_value(lane, REG_LOCK_TIMEOUT));
    end
    push(header(OP_GWRITE, 0, TOP_SEARCH_THRESHOLD, 3));
    push(32'h20);
    push(32'h100);
    push(32'h300);
  endtask

  task automatic expect_reset_values();
    wait_core(300);
    for (int lane = 0; lane < 16; lane++) begin
      lane_read(lane, REG_CTRL, 9);
      if (read_data[REG_CTRL] != 0 || read_data[REG_BIN_SHIFT] != 0 || read_data[REG_LOOP_GAIN] != LOOP_GAIN_RESET
          || read_data[REG_PERIOD] != PERIOD_RESET || read_data[REG_PHASE] != 0
          || read_data[REG_LOCK_THRESHOLD] != 32'h0800 || read_data[REG_LOCK_TIMEOUT] != 64
          || read_data[REG_STATUS] != 32'h8 || read_data[REG_LIMITS] != 0)
        fail($sformatf("lane %0d registers %h %h %h %h %h %h %h %h %h after core reset", lane, read_data[0],
                       read_data[1], read_data[2], read_data[3], read_data[4], read_data[5], read_data[6],
                       read_data[7], read_data[8]));
    end
    top_read(TOP_SEARCH_THRESHOLD, 4);
    if (read_data[0] != 16 || read_data[1] != 64 || read_data[2] != 32'h200 || read_data[3] != 0)
      fail($sformatf("top registers %h %h %h %h after core reset", read_data[0], read_data[1], read_data[2],
                     read_data[3]));
  endtask

  task automatic run_reset_core();
    int taken;
    real delay;
    move_lanes();
    for (int lane = 4; lane < 16; lane++) begin
      gen_set(lane, 5.0 + lane, 0.2, 1'b0, 0.5);
      gen_mode[lane] = GEN_RUN;
    end
    start_quad(8.0);
    push(32'h0000_1111);
    rescan_send(16'h00f0);
    rescan_wait();
    top_read(TOP_RESCAN_RESULT, 1);
    if (read_data[0] == 0)
      fail("RESCAN_RESULT empty after a rescan");

    // reads in flight, then a write whose second data word looks like a READ header
    sts_ready_percent = 50;
    queue_reads(6);
    push(header(OP_WRITE, 2, REG_LOCK_THRESHOLD, 3));
    push(32'h0000_0300);
    push(header(OP_READ, 2, REG_CTRL, 1));
    taken = cmd_pushed;
    while (cmd_taken < taken)
      @(posedge clk_ctrl);
    delay = 0.3 + 0.7 * real'(random_below(10));
    #(delay);
    rst_core_n = 1'b0;

    // the controller does not know, so it keeps offering the rest of the packet once cmd_ready is low
    @(posedge clk_ctrl);
    while (cmd_ready)
      @(posedge clk_ctrl);
    push(32'h0000_0077);
    wait_core(6);
    for (int lane = 0; lane < 16; lane++)
      must_zero[lane] = 1'b1;
    wait_core(14);
    #(1.9);
    rst_core_n = 1'b1;
    push(header(OP_READ, 2, REG_LOCK_THRESHOLD, 2));
    wait_reset_packet();
    sts_ready_percent = 100;

    // the cut packet executes nothing after the reset and its last word is dropped
    collect_read(2, REG_LOCK_THRESHOLD, 2, 1'b0, 2000);
    if (read_data[0] != 32'h0800 || read_data[1] != 32'd64)
      fail($sformatf("lane 2 LOCK_THRESHOLD %h LOCK_TIMEOUT %h after core reset, expected reset values 800 and 40",
                     read_data[0], read_data[1]));
    expect_top_register(TOP_DROPPED, 1);
    status();
    if (status_word[31:24] != 1 || status_word[17:0] != 0)
      fail($sformatf("STATUS %h after core reset, expected DROPPED 1, not busy, no lock", status_word));
    expect_reset_values();
    top_write(TOP_DROPPED, 0);
    expect_top_register(TOP_DROPPED, 0);

    // a second core reset with a command offered from its start, taken in the first cycle with cmd_ready
    #(3.3);
    rst_core_n = 1'b0;
    @(posedge clk_ctrl);
    while (cmd_ready)
      @(posedge clk_ctrl);
    push(header(OP_READ, 7, REG_LOOP_GAIN, 1));
    wait_core(10);
    #(0.7);
    rst_core_n = 1'b1;
    wait_reset_packet();
    collect_read(7, REG_LOOP_GAIN, 1, 1'b0, 2000);
    if (read_data[0] != LOOP_GAIN_RESET)
      fail($sformatf("lane 7 LOOP_GAIN %h after the second core reset", read_data[0]));

    // lanes restart only when enabled again
    wait_core(200);
    for (int lane = 0; lane < 16; lane++)
      must_zero[lane] = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      setup_lane(lane, 0, 32'h0000_0904, period_code(8.0 + 0.5 * lane), 32'h0000_0c00, 64);
    wait_sent();
    wait_lock(16'h000f, 6000);
  endtask

  task automatic expect_moved_values();
    for (int lane = 4; lane < 16; lane++) begin
      lane_read(lane, REG_CTRL, 9);
      for (int address = 0; address < 9; address++) begin
        if (address == REG_PHASE)
          continue;
        if (read_data[address] != (address == REG_STATUS ? 32'h18 : moved_value(lane, address)))
          fail($sformatf("lane %0d reg %0d reads %h after control reset", lane, address, read_data[address]));
      end
    end
    top_read(TOP_SEARCH_THRESHOLD, 3);
    if (read_data[0] != 32'h20 || read_data[1] != 32'h100 || read_data[2] != 32'h300)
      fail($sformatf("top registers %h %h %h after control reset", read_data[0], read_data[1], read_data[2]));
  endtask

  task automatic run_reset_ctrl();
    int taken;
    real delay;
    move_lanes();
    start_quad(8.0);
    lane_read(2, REG_LOCK_THRESHOLD, 2);
    if (read_data[0] != 32'h0c00 || read_data[1] != 64)
      fail("lane 2 lock registers not as written");

    // the lanes keep running through a control reset
    for (int lane = 0; lane < 4; lane++)
      must_lock[lane] = 1'b1;
    sts_ready_percent = 50;
    queue_reads(6);
    push(header(OP_WRITE, 2, REG_LOCK_THRESHOLD, 2));
    push(32'h0000_0900);
    taken = cmd_pushed;
    while (cmd_taken < taken)
      @(posedge clk_ctrl);
    delay = 0.2 + 0.9 * real'(random_below(10));
    #(delay);
    rst_ctrl_n = 1'b0;
    cmd_queue.delete();
    cmd_pushed = cmd_taken;
    wait_ctrl(8);

    // offered during the reset, taken in the first cycle with cmd_ready
    push(header(OP_READ, 2, REG_LOCK_THRESHOLD, 2));
    wait_ctrl(2);
    #(2.3);
    rst_ctrl_n = 1'b1;
    wait_reset_packet();
    sts_ready_percent = 100;

    // the first data word may have been written, the second never arrived
    collect_read(2, REG_LOCK_THRESHOLD, 2, 1'b0, 2000);
    if ((read_data[0] != 32'h0c00 && read_data[0] != 32'h0900) || read_data[1] != 64)
      fail($sformatf("lane 2 LOCK_THRESHOLD %h LOCK_TIMEOUT %h after control reset", read_data[0], read_data[1]));
    expect_moved_values();
    for (int lane = 0; lane < 4; lane++) begin
      lane_read(lane, REG_CTRL, 3);
      if (read_data[REG_CTRL] != 1 || read_data[REG_LOOP_GAIN] != 32'h0904)
        fail($sformatf("lane %0d CTRL %h LOOP_GAIN %h after control reset", lane, read_data[0], read_data[2]));
    end
    status();
    if (status_word[3:0] != 4'hf)
      fail($sformatf("STATUS %h after control reset, lanes 0 to 3 should stay locked", status_word));

    // a second control reset in the middle of a held status packet
    sts_ready_percent = 5;
    queue_reads(3);
    wait_ctrl(40);
    #(4.4);
    rst_ctrl_n = 1'b0;
    cmd_queue.delete();
    cmd_pushed = cmd_taken;
    wait_ctrl(5);
    push(header(OP_READ, 3, REG_LOOP_GAIN, 1));
    #(3.1);
    rst_ctrl_n = 1'b1;
    wait_reset_packet();
    sts_ready_percent = 100;
    collect_read(3, REG_LOOP_GAIN, 1, 1'b0, 2000);
    if (read_data[0] != 32'h0904)
      fail($sformatf("lane 3 LOOP_GAIN %h after the second control reset", read_data[0]));
    for (int lane = 0; lane < 4; lane++)
      must_lock[lane] = 1'b0;

    // lanes 4 to 7 have no signal, so each rescan reports them without estimate
    owed_rescan_done(16'h0030, 16'h0000, 0, 0, 300, 3.0);
    owed_rescan_done(16'h0030, 16'h0000, 2, 0, 300, 8.0);
    owed_rescan_done(16'h0030, 16'h0000, 0, 1, 300, 13.0);
    owed_rescan_done(16'h0030, 16'h00c0, 0, 0, 300, 18.0);
    owed_rescan_done(16'h0030, 16'h00c0, 0, 0, 900, 23.0);
    sent_rescan_done(16'h0030, 5.0);
    run_reopen_cut();
  endtask

  // called just after a clk_ctrl edge, the pulse spans the next one, so that the status monitor sees it
  task automatic ctrl_reset_pulse(real width);
    #(width < ctrl_period ? ctrl_period - width / 2.0 : 1.0);
    rst_ctrl_n = 1'b0;
    #(width);
    rst_ctrl_n = 1'b1;
  endtask

  // nothing but the RESET packet and the owed RESCAN_DONE packets may follow a control reset
  task automatic expect_nothing_more(string what);
    wait_ctrl(300);
    if (in_packet || received.size() != 0)
      fail($sformatf("%s packet after the RESET packet and %s", in_packet ? packet_name(current.kind)
                     : packet_name(received[0].kind), what));
  endtask

  // A RESCAN_DONE still owed when rst_ctrl_n falls follows the RESET packet in full. The rescan of two lanes
  // ends about 540 clk_core cycles after its command and is held at the status port by sts_ready at 0, behind
  // the responses of some STATUS commands, or with the first few of its words taken. A second rescan held
  // behind the first still runs at the reset (settle 300) or has ended too (settle 900).
  task automatic owed_rescan_done(logic [15:0] first, logic [15:0] second, int statuses, int words, int settle,
                                  real width);
    packet p;
    int waited = 0;
    sts_ready_percent = 0;
    wait_ctrl(2);
    rescan_send(first);
    if (second != 0)
      rescan_send(second);
    for (int i = 0; i < statuses; i++)
      push(header(OP_STATUS, 0, 0, 1));
    wait_sent();

    if (statuses == 0) begin
      while (!sts_valid) begin
        @(posedge clk_core);
        if (++waited > 2000)
          fail($sformatf("no RESCAN_DONE offered within 2,000 clk_core cycles of a rescan of %h", first));
      end
      if (sts_data[31:20] != 12'h5a2)
        fail($sformatf("status header %h offered after a rescan, expected RESCAN_DONE", sts_data));
      wait_core(settle);
    end else begin
      wait_core(540 + settle);
    end
    if (words > 0) begin
      sts_ready_cycles = words;
      wait_ctrl(words + 2);
      if (!in_packet || current.kind != PKT_RESCAN_DONE || current.data.size() != words - 1)
        fail($sformatf("%0d words of the RESCAN_DONE not taken before the control reset", words));
    end

    @(posedge clk_ctrl);
    ctrl_reset_pulse(width);
    sts_ready_percent = 100;
    wait_reset_packet();
    get_packet(PKT_RESCAN_DONE, 200, p);
    if (p.number != 1 || p.data[0] != {first, 16'h0000})
      fail($sformatf("RESCAN_DONE sequence %0d data %h after a control reset, expected sequence 1 data %h",
                     p.number, p.data[0], {first, 16'h0000}));
    if (second != 0) begin
      get_packet(PKT_RESCAN_DONE, 2000, p);
      if (p.number != 2 || p.data[0] != {second, 16'h0000})
        fail($sformatf("second RESCAN_DONE sequence %0d data %h after a control reset, expected sequence 2 data %h",
                       p.number, p.data[0], {second, 16'h0000}));
    end
    expect_nothing_more("the owed RESCAN_DONE");
  endtask

  // a RESCAN_DONE taken in full just before a control reset is not sent again
  task automatic sent_rescan_done(logic [15:0] mask, real width);
    packet p;
    rescan_send(mask);
    get_packet(PKT_RESCAN_DONE, 2000, p);
    ctrl_reset_pulse(width);
    wait_reset_packet();
    expect_nothing_more("a RESCAN_DONE sent before the reset");
  endtask

  // The lanes show when the core reset acts: lane 0 at 8 samples a bit gives bits in every word until its
  // reset clears the output. From then until rst_core_n rises, neither stream port may be open.
  bit cut_watch = 1'b0;
  bit cut_acted = 1'b0;
  realtime cut_acted_time;
  int cut_open_edges;

  always @(posedge clk_core) begin
    if (cut_watch && !rst_core_n && !cut_acted && rec_count[2:0] == 0) begin
      cut_acted = 1'b1;
      cut_acted_time = $realtime;
    end
  end

  always @(posedge clk_ctrl) begin
    if (cut_watch && !rst_core_n && cmd_ready)
      cut_open_edges++;
    if (cut_watch && !rst_core_n && sts_valid && sts_ready && sts_data != 32'h5a40_0000)
      fail($sformatf("status word %h taken while rst_core_n cut a reopening", sts_data));
    if (cut_watch && !rst_core_n && cut_acted && $realtime > cut_acted_time && (cmd_ready || sts_valid))
      fail($sformatf("cmd_ready %0d sts_valid %0d after the core reset reached the lanes", cmd_ready, sts_valid));
  end

  // A control reset is repeated at the same phase of both clocks, 5,000 clk_core cycles apart, so its ports
  // reopen at the same time after each release. rst_core_n then falls 5 to 35 ns before that time.
  task automatic run_reopen_cut();
    real start;
    real opened;
    real fell;
    int taken;
    bit discarded;
    real early [4] = '{5.0, 15.0, 25.0, 35.0};
    real repeat_ns;
    repeat_ns = 5000.0 * core_period;
    wait_sent();
    wait_ctrl(20);
    @(posedge clk_ctrl);
    #(2.3);
    start = $realtime;
    rst_ctrl_n = 1'b0;
    #(30.0);
    rst_ctrl_n = 1'b1;
    @(negedge clk_ctrl);
    while (!cmd_ready)
      @(negedge clk_ctrl);
    opened = $realtime - ctrl_period / 2.0;
    wait_reset_packet();
    note($sformatf("ports reopen %0.1f ns after the control reset's release", opened - start - 30.0));

    for (int trial = 0; trial < 4; trial++) begin
      if (start + (trial + 1) * repeat_ns < $realtime + 1.0)
        fail("control reset trial not ready within 5,000 clk_core cycles");
      #(start + (trial + 1) * repeat_ns - $realtime);
      rst_ctrl_n = 1'b0;
      #(30.0);
      rst_ctrl_n = 1'b1;
      #(opened + (trial + 1) * repeat_ns - early[trial] - $realtime);
      if (rec_count[2:0] == 0)
        fail("lane 0 gives no bits before the core reset");

      // a read is offered from the fall on, and is discarded if the ports take it before the reset acts
      push(header(OP_READ, 0, REG_LOOP_GAIN, 1));
      taken = cmd_taken;
      cut_acted = 1'b0;
      cut_open_edges = 0;
      cut_watch = 1'b1;
      rst_core_n = 1'b0;
      fell = $realtime;

      // the control reset's own RESET packet is never sent, one follows the core reset
      epochs = reset_packets;
      wait_ctrl(10);
      #(1.3);
      rst_core_n = 1'b1;
      discarded = cmd_taken > taken;
      wait_reset_packet();
      cut_watch = 1'b0;
      if (!cut_acted)
        fail($sformatf("lane 0 kept its bits through a core reset %0.0f ns before the ports reopened", early[trial]));
      if (early[trial] >= 2.0 * ctrl_period && cut_open_edges != 0)
        fail($sformatf("cmd_ready 1 after a core reset %0.0f ns before the ports reopened", early[trial]));
      note($sformatf("rst_core_n %0.0f ns before the ports reopen: cmd_ready 1 at %0d clk_ctrl edges, read %s, lane 0 cleared by %0.1f ns",
                     early[trial], cut_open_edges, discarded ? "taken and discarded" : "taken after the release",
                     cut_acted_time - fell));
      if (!discarded) begin
        collect_read(0, REG_LOOP_GAIN, 1, 1'b0, 2000);
        if (read_data[0] != LOOP_GAIN_RESET)
          fail($sformatf("lane 0 LOOP_GAIN %h after a core reset", read_data[0]));
      end

      // the core reset acted in full, and the lanes start again
      lane_read(0, REG_CTRL, 1);
      if (read_data[0][0])
        fail($sformatf("lane 0 CTRL %h after a core reset", read_data[0]));
      expect_top_register(TOP_SEARCH_THRESHOLD, 16);
      for (int lane = 0; lane < 4; lane++)
        setup_lane(lane, 0, 32'h0000_0904, period_code(8.0 + 0.5 * lane), 32'h0000_0c00, 64);
      wait_sent();
      wait_core(400);
    end
  endtask

  // many reads with sts_ready mostly low
  function automatic logic [31:0] backpressure_lane_value(int lane, int address);
    case (address)
      REG_BIN_SHIFT: return lane & 7;
      REG_LOOP_GAIN: return (lane & 15) | ((15 - lane) << 8);
      REG_PERIOD: return 32'h0000_8000 + lane * 32'h1234;
      REG_LOCK_THRESHOLD: return 32'h1000 + lane * 32'h111;
      REG_LOCK_TIMEOUT: return 32'h20 + lane;
      REG_STATUS: return 32'h8;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] backpressure_top_value(int address);
    case (address)
      TOP_SEARCH_THRESHOLD: return 32'h0000_0123;
      TOP_SEARCH_MIN_COUNT: return 32'h000a_bcde;
      TOP_SEARCH_TOLERANCE: return 32'h0000_0345;
      default: return 0;
    endcase
  endfunction

  task automatic run_backpressure();
    int request_lane [$];
    int request_address [$];
    int request_count [$];
    bit request_global [$];
    int lane;
    int address;
    int count;
    sts_ready_percent = 10;

    // every lane stays disabled while its samples toggle
    for (lane = 0; lane < 16; lane++) begin
      gen_set(lane, 5.0 + 0.3 * lane, 0.3, 1'b0, 0.5);
      gen_mode[lane] = GEN_RUN;
      must_zero[lane] = 1'b1;
    end

    // every bit of every read-write field is written as 1 and must read 1, with the bits outside the fields
    // read as 0. CTRL and LIMITS are left out: a 1 in CTRL enables the lane, and any write of LIMITS clears it.
    push(header(OP_GWRITE, 0, TOP_SEARCH_THRESHOLD, 3));
    for (address = 0; address < 3; address++)
      push(32'hffff_ffff);
    top_read(TOP_SEARCH_THRESHOLD, 3);
    if (read_data[0] != 32'h0000_ffff || read_data[1] != 32'h000f_ffff || read_data[2] != 32'h0000_0fff)
      fail($sformatf("top settings %h %h %h after writes of all ones, expected 0000ffff 000fffff 00000fff",
                     read_data[0], read_data[1], read_data[2]));
    for (lane = 0; lane < 16; lane++) begin
      lane_write_pair(lane, REG_BIN_SHIFT, 32'hffff_ffff, 32'hffff_ffff);
      lane_write(lane, REG_PERIOD, 32'hffff_ffff);
      lane_write_pair(lane, REG_LOCK_THRESHOLD, 32'hffff_ffff, 32'hffff_ffff);
      lane_read(lane, REG_BIN_SHIFT, 6);
      if (read_data[0] != 32'h0000_0007 || read_data[1] != 32'h0000_0f0f || read_data[2] != 32'h07ff_ffff
          || read_data[4] != 32'h0000_ffff || read_data[5] != 32'h0000_ffff)
        fail($sformatf("lane %0d BIN_SHIFT %h LOOP_GAIN %h PERIOD %h LOCK_THRESHOLD %h LOCK_TIMEOUT %h after writes of all ones",
                       lane, read_data[0], read_data[1], read_data[2], read_data[4], read_data[5]));
    end

    // bits outside the fields are written as ones and must read 0
    for (lane = 0; lane < 16; lane++) begin
      lane_write_pair(lane, REG_BIN_SHIFT, 32'hffff_fff8 | backpressure_lane_value(lane, REG_BIN_SHIFT),
                      32'hffff_f0f0 | backpressure_lane_value(lane, REG_LOOP_GAIN));
      lane_write_pair(lane, REG_LOCK_THRESHOLD, 32'hffff_0000 | backpressure_lane_value(lane, REG_LOCK_THRESHOLD),
                      32'hffff_0000 | backpressure_lane_value(lane, REG_LOCK_TIMEOUT));
      lane_write(lane, REG_PERIOD, 32'hf800_0000 | backpressure_lane_value(lane, REG_PERIOD));
    end
    push(header(OP_GWRITE, 0, TOP_SEARCH_THRESHOLD, 3));
    push(32'hffff_0000 | backpressure_top_value(TOP_SEARCH_THRESHOLD));
    push(32'hfff0_0000 | backpressure_top_value(TOP_SEARCH_MIN_COUNT));
    push(32'hffff_f000 | backpressure_top_value(TOP_SEARCH_TOLERANCE));
    push(header(OP_GWRITE, 0, TOP_RESCAN_RESULT, 2));
    push(32'h1234_5678);
    push(32'h9abc_def0);
    push(header(OP_GWRITE, 0, 6, 10));
    for (address = 6; address < 16; address++)
      push(32'hcafe_0000 + address);

    // read-only registers ignore writes, and a write wraps from reg 15 to reg 0
    for (lane = 0; lane < 16; lane += 5) begin
      push(header(OP_WRITE, lane, 9, 7));
      for (address = 9; address < 16; address++)
        push(32'hdead_0000 + address);
      lane_write(lane, REG_PHASE, 32'h0123_4567);
      lane_write(lane, REG_STATUS, 32'hffff_ffff);
      push(header(OP_WRITE, lane, 14, 4));
      push(32'hbeef_000e);
      push(32'hbeef_000f);
      push(backpressure_lane_value(lane, REG_CTRL));
      push(backpressure_lane_value(lane, REG_BIN_SHIFT));
    end

    // words that are not valid headers are dropped and counted
    push(32'h1234_5678);
    push(32'ha570_0000);
    push(32'ha520_0001);
    push(32'h5a10_0000);
    push(32'ha530_0100);
    status();
    if (status_word[31:24] != 5 || status_word[23:16] != 0)
      fail($sformatf("STATUS %h, expected 5 dropped words", status_word));
    expect_top_register(TOP_DROPPED, 5);
    top_write(TOP_DROPPED, 0);
    expect_top_register(TOP_DROPPED, 0);
    wait_core(400);

    for (int i = 0; i < 300; i++) begin
      if (random_below(8) == 0) begin
        address = random_below(16);
        count = 1 + random_below(16);
        request_global.push_back(1'b1);
        request_lane.push_back(0);
        push(header(OP_GREAD, 0, address, count));
      end else begin
        lane = random_below(16);
        address = random_below(16);
        count = 1 + random_below(16);
        request_global.push_back(1'b0);
        request_lane.push_back(lane);
        push(header(OP_READ, lane, address, count));
      end
      request_address.push_back(address);
      request_count.push_back(count);
    end

    for (int i = 0; i < 300; i++) begin
      collect_read(request_lane[i], request_address[i], request_count[i], request_global[i], 40000);
      for (int word = 0; word < request_count[i]; word++) begin
        logic [31:0] expected;
        address = (request_address[i] + word) & 15;
        expected = request_global[i] ? backpressure_top_value(address)
                                     : backpressure_lane_value(request_lane[i], address);
        if (read_data[word] != expected)
          fail($sformatf("read %0d word %0d (lane %0d reg %0d global %0d) is %h, expected %h", i, word,
                         request_lane[i], address, request_global[i], read_data[word], expected));
      end
    end
    if (cmd_stalls == 0)
      fail("back-pressure never reached cmd_ready");
    note($sformatf("%0d status packets, %0d clk_ctrl cycles with cmd_valid held", packets_total, cmd_stalls));
  endtask

  // a saturated bin stops its lane's counting, a cleared histogram forgets the old signal
  task automatic run_saturate();
    int waited;
    gen_set(3, 4.05, 0.0, 1'b1, 0.0);
    gen_set(9, 10.0, 0.5, 1'b0, 0.5);
    gen_set(10, 12.0, 0.5, 1'b0, 0.5);
    setup_lane(3, 0, 32'h0000_0904, period_code(4.05), 32'h0000_0c00, 64);
    setup_lane(9, 0, 32'h0000_0803, period_code(10.0), 32'h0000_0c00, 64);
    setup_lane(10, 1, 32'h0000_0803, period_code(12.0), 32'h0000_0c00, 64);
    wait_sent();
    gen_mode[3] = GEN_RUN;
    gen_mode[9] = GEN_RUN;
    gen_mode[10] = GEN_RUN;
    wait_core(15000);

    // new signals, histograms cleared by CTRL.clear and by a BIN_SHIFT write
    gen_set(9, 6.0, 0.3, 1'b0, 0.5);
    gen_set(10, 7.0, 0.3, 1'b0, 0.5);
    lane_write(9, REG_CTRL, 3);
    lane_write(10, REG_BIN_SHIFT, 0);
    lane_read(9, REG_CTRL, 1);
    if (read_data[0] != 3)
      fail($sformatf("lane 9 CTRL %h right after a clear, expected 3 (enable, clearing)", read_data[0]));
    lane_read(10, REG_STATUS, 1);
    if (read_data[0][2] != 1)
      fail($sformatf("lane 10 STATUS %h right after a BIN_SHIFT write, expected clearing", read_data[0]));

    // lane 3 fills bin 4 once a word
    waited = 0;
    forever begin
      wait_core(4000);
      waited += 4000;
      lane_read(3, REG_STATUS, 1);
      if (read_data[0][1])
        break;
      if (waited > 80000)
        fail("lane 3 histogram never saturated");
    end
    note($sformatf("lane 3 saturated within %0d cycles", waited + 15000));

    // counting on would put a peak at 6 samples, which no unit interval of 4.05 explains
    gen_set(3, 6.0, 0.0, 1'b1, 0.0);
    wait_core(8000);
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_IDLE;
    wait_core(20);
    rescan_send(16'h0608);
    expect_rescan(16'h0608, 16'h0000);
    expect_period_near(3, 4.05, 1.0);
    expect_period_near(9, 6.0, 1.0);
    expect_period_near(10, 7.0, 1.0);
    lane_read(3, REG_STATUS, 1);
    if (read_data[0][1])
      fail($sformatf("lane 3 STATUS %h, hist_sat not cleared by the scan", read_data[0]));
  endtask

  // disabled lanes answer, are skipped by a rescan and show nothing
  task automatic run_disable();
    longint first_count;
    real rates [4] = '{6.0, 4.0, 9.0, 12.0};
    for (int lane = 4; lane < 8; lane++) begin
      gen_set(lane, rates[lane - 4], 0.2, 1'b0, 0.5);
      setup_lane(lane, 0, gain_for(rates[lane - 4]), period_code(rates[lane - 4]), 32'h0000_0c00, 64);
    end
    wait_sent();
    for (int lane = 4; lane < 8; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_lock(16'h00f0, 6000);
    wait_core(4000);

    lane_write(5, REG_CTRL, 0);
    lane_read(5, REG_CTRL, 9);
    if (read_data[REG_CTRL] != 0 || read_data[REG_STATUS][4] != 0)
      fail($sformatf("lane 5 CTRL %h STATUS %h after disable", read_data[REG_CTRL], read_data[REG_STATUS]));
    must_zero[5] = 1'b1;
    gen_mode[5] = GEN_IDLE;

    // registers of a disabled lane
    lane_write(5, REG_PERIOD, 32'h0005_0000);
    lane_write(5, REG_LOOP_GAIN, 32'h0000_0a05);
    lane_read(5, REG_LOOP_GAIN, 2);
    if (read_data[0] != 32'h0a05 || read_data[1] != 32'h0005_0000)
      fail($sformatf("lane 5 LOOP_GAIN %h PERIOD %h written while disabled", read_data[0], read_data[1]));

    // the lock state of a disabled lane is kept until enable rises
    lane_read(5, REG_STATUS, 1);
    if (read_data[0][31:1] != 31'h4)
      fail($sformatf("lane 5 STATUS %h while disabled, expected align and no enable", read_data[0]));

    rescan_send(16'h00f0);
    expect_rescan(16'h00d0, 16'h0000);
    expect_lane_register(5, REG_PERIOD, 32'h0005_0000);
    expect_top_register(TOP_RESCAN_RESULT, 32'h0000_00d0);

    // enabled again with no signal, so nothing may come out
    must_zero[5] = 1'b0;
    must_unlock[5] = 1'b1;
    lane_write(5, REG_LOOP_GAIN, 32'h0000_0904);
    lane_write(5, REG_PERIOD, period_code(4.0));
    lane_write(5, REG_CTRL, 1);
    lane_read(5, REG_CTRL, 1);
    for (int i = 0; i < 300; i++) begin
      @(negedge clk_core);
      if (rec_count[15 +: 3] != 0 || rec_bits[20 +: 4] != 0)
        fail("lane 5 shows bits after enable with no signal");
    end

    // the lane aligns to the new signal and must collect a full window before lock
    gen_set(5, 4.0, 0.2, 1'b0, 0.5);
    gen_mode[5] = GEN_RUN;
    first_count = 0;
    for (int i = 0; i < 6000 && !rec_lock[5]; i++) begin
      @(negedge clk_core);
      if (first_count == 0 && rec_count[15 +: 3] != 0)
        first_count = core_cycle;
      if (first_count != 0 && core_cycle >= first_count + 15)
        must_unlock[5] = 1'b0;
    end
    if (first_count == 0)
      fail("lane 5 gave no bits after enable");
    wait_lock(16'h0020, 6000);
    note($sformatf("lane 5 bits from cycle %0d, locked in cycle %0d", first_count, core_cycle));
  endtask

  // idle lane, k = 7 with a long unit interval, estimates near the 4.0 limit
  task automatic run_idle();
    logic [31:0] period_before [16];
    int first_sequence;
    top_write(TOP_SEARCH_THRESHOLD, 8);
    top_write(TOP_SEARCH_MIN_COUNT, 32);
    setup_lane(8, 0, 32'h0000_0904, 32'h000c_8000, 32'h0000_0c00, 64);
    setup_lane(9, 0, 32'h0000_0904, period_code(6.0), 32'h0000_0c00, 64);
    setup_lane(10, 7, 32'h0000_0702, 0, 32'h0000_0c00, 64);
    setup_lane(11, 0, 32'h0000_0904, 0, 32'h0000_0c00, 64);
    setup_lane(12, 0, 32'h0000_0904, 0, 32'h0000_0c00, 64);
    setup_lane(13, 0, 32'h0000_0904, 0, 32'h0000_0c00, 64);
    setup_lane(14, 0, 32'h0000_0904, 0, 32'h0000_0c00, 64);
    gen_set(9, 6.0, 0.3, 1'b0, 0.5);
    gen_set(10, 4300.0, 100.0, 1'b1, 10.0);
    gen_set(11, 3.96, 0.2, 1'b0, 0.5);
    gen_set(12, 3.80, 0.2, 1'b0, 0.5);
    wait_sent();
    for (int lane = 9; lane < 13; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_core(1000);

    // about 20 and 60 updates of bin 8, below and above SEARCH_MIN_COUNT
    gen_set(13, 8.0, 0.0, 1'b1, 0.5);
    gen_set(14, 8.0, 0.0, 1'b1, 0.5);
    gen_mode[13] = GEN_RUN;
    gen_mode[14] = GEN_RUN;
    wait_core(20);
    gen_mode[13] = GEN_IDLE;
    wait_core(40);
    gen_mode[14] = GEN_IDLE;
    wait_core(18940);

    // lane 9 stops and is cleared, so its histogram is empty at the scan
    gen_mode[9] = GEN_IDLE;
    wait_core(20);
    lane_write(9, REG_CTRL, 3);
    wait_core(4000);
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_IDLE;
    wait_core(20);
    lane_read(9, REG_CTRL, 1);
    if (read_data[0] != 1)
      fail($sformatf("lane 9 CTRL %h, clear not finished", read_data[0]));
    for (int lane = 8; lane < 14; lane++) begin
      lane_read(lane, REG_PERIOD, 1);
      period_before[lane] = read_data[0];
    end

    rescan_send(16'h0000);
    expect_rescan(16'h0000, 16'h0000);

    // a second rescan waits for the first, and STATUS runs after it starts
    rescan_send(16'h0100);
    rescan_send(16'h7e00);
    status();
    if (!status_word[16])
      fail($sformatf("STATUS %h behind a held rescan without the busy bit", status_word));
    expect_rescan(16'h0000, 16'h0100);
    first_sequence = rescan_sequence;
    expect_rescan(16'h4c00, 16'h3200);
    if (!(first_sequence < status_sequence && status_sequence < rescan_sequence))
      fail($sformatf("packet order RESCAN_DONE %0d, STATUS %0d, RESCAN_DONE %0d", first_sequence, status_sequence,
                     rescan_sequence));
    expect_top_register(TOP_RESCAN_RESULT, 32'h3200_4c00);

    expect_lane_register(8, REG_PERIOD, 32'h000c_8000);
    expect_lane_register(9, REG_PERIOD, period_before[9]);
    expect_lane_register(12, REG_PERIOD, period_before[12]);
    expect_period_near(10, 4300.0, 1.0);
    expect_lane_register(11, REG_PERIOD, PERIOD_MIN);
    expect_lane_register(13, REG_PERIOD, period_before[13]);
    expect_period_near(14, 8.0, 1.0);
  endtask

  // back-to-back updates of one bin while the lane is frozen and read
  task automatic run_freeze();
    top_write(TOP_SEARCH_THRESHOLD, 500);
    gen_set(0, 5.0, 0.0, 1'b1, 0.0);
    setup_lane(0, 0, 32'h0000_0904, period_code(5.0), 32'h0000_0c00, 64);
    wait_sent();
    gen_mode[0] = GEN_RUN;
    wait_core(5000);

    // every word updates bin 5, also during the scan, with register reads alongside
    rescan_send(16'h0001);
    for (int i = 0; i < 8; i++) begin
      lane_read(0, REG_STATUS, 1);
      wait_core(30);
    end
    expect_rescan(16'h0001, 16'h0000);
    expect_period_near(0, 5.0, 1.0);

    // bin 5 must restart from 0 and stay below the peak threshold, so the 8-sample signal alone is found
    wait_core(50);
    gen_set(0, 8.0, 0.0, 1'b0, 0.0);
    wait_core(6000);
    gen_mode[0] = GEN_IDLE;
    wait_core(20);
    rescan_send(16'h0001);
    expect_rescan(16'h0001, 16'h0000);
    expect_period_near(0, 8.0, 1.0);
  endtask

  // lock drops after LOCK_TIMEOUT bits without an edge, and never rises without a signal
  task automatic check_lock_loss(int lane, int timeout, real period);
    longint last;
    longint keep_until;
    longint lost_by;
    last = last_edge_cycle[lane];
    keep_until = last + 6 + longint'(0.8 * real'(timeout) * period / 16.0);
    lost_by = last + 6 + longint'(1.2 * real'(timeout + 1) * period / 16.0) + 3;
    while (core_cycle <= keep_until) begin
      @(negedge clk_core);
      if (!rec_lock[lane])
        fail($sformatf("lane %0d lock dropped %0d cycles after the last edge, timeout %0d bits", lane,
                       core_cycle - last, timeout));
    end
    while (core_cycle < lost_by && rec_lock[lane])
      @(negedge clk_core);
    if (rec_lock[lane])
      fail($sformatf("lane %0d still locked %0d cycles after the last edge, timeout %0d bits", lane,
                     core_cycle - last, timeout));
    note($sformatf("lane %0d lock dropped %0d cycles after the last edge", lane, core_cycle - last));
    must_unlock[lane] = 1'b1;
  endtask

  task automatic run_lock();
    must_unlock[2] = 1'b1;
    must_unlock[3] = 1'b1;
    gen_set(0, 8.0, 0.3, 1'b0, 0.5);
    gen_set(1, 8.0, 0.3, 1'b0, 2.5);
    setup_lane(0, 0, 32'h0000_0904, period_code(8.0), 32'h0000_0c00, 64);
    setup_lane(1, 0, 32'h0000_0904, period_code(8.0), 32'h0000_0c00, 20);
    setup_lane(2, 0, 32'h0000_0904, period_code(8.0), 32'h0000_ffff, 64);
    setup_lane(3, 0, 32'h0000_0904, period_code(8.0), 32'h0000_ffff, 64);
    wait_sent();
    gen_mode[0] = GEN_RUN;
    gen_mode[1] = GEN_RUN;
    gen_mode[3] = GEN_HIGH;
    wait_lock(16'h0003, 6000);
    wait_core(200);
    must_lock[0] = 1'b1;
    must_lock[1] = 1'b1;
    wait_core(300);

    // signals disappear
    must_lock[0] = 1'b0;
    must_lock[1] = 1'b0;
    gen_mode[0] = GEN_IDLE;
    gen_mode[1] = GEN_IDLE;
    @(negedge clk_core);
    fork
      check_lock_loss(0, 64, 8.0);
      check_lock_loss(1, 20, 8.0);
    join
    wait_core(500);
    status();
    if (status_word[3:0] != 0)
      fail($sformatf("STATUS lock bits %h with no signal", status_word[15:0]));

    // the signal returns
    must_unlock[0] = 1'b0;
    gen_mode[0] = GEN_RUN;
    wait_lock(16'h0001, 6000);

    must_unlock[1] = 1'b0;
    setup_lane(1, 0, 32'h0000_0904, period_code(8.0), 32'h0000_3000, 32'h0000_ffff);
    wait_sent();
    wait_core(300);
    align_reads();
    align_disable();
  endtask

  // Lane 1 locks on an 8-sample channel, which then pauses at its low level. The lane keeps its lock through
  // the pause, since no edge reaches the lock window and the timeout is 65,535 bits. A lane left with align
  // set aligns on the first edges and loses its lock, so the wait for lock starts after them.
  task automatic lock_and_pause();
    gen_set(1, 8.0, 0.3, 1'b0, 0.5);
    gen_mode[1] = GEN_RUN;
    wait_core(40);
    wait_lock(16'h0002, 3000);
    wait_core(40);
    stop_low(1);
    wait_core(20);
  endtask

  // one rising edge at sample 5 of the word sent after the given cycle, then no edge for 30,000 samples. At
  // P = 8.0 the alignment loads C = 4.5 + 4.0 + 8.0 - 16.0 = 0.5, which holds while no edge follows.
  task automatic edge_after(longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
    gen_set(1, 30000.0, 0.0, 1'b1, 4.5);
    gen_mode[1] = GEN_RUN;
  endtask

  // A PERIOD write sets align, and the alignment clears align and lock in one cycle, so STATUS never reads
  // 0x11 around it. Six STATUS reads follow the write, and the edge that aligns the lane moves by one cycle
  // in each trial over 24 cycles, so that the alignment falls in each cycle between the first reads. An edge
  // that comes before the write aligns nothing. The command crossing moves the write by a cycle from trial to
  // trial, so the sweep runs twice.
  task automatic align_reads();
    logic [31:0] value;
    int written;
    bit unaligned;
    bit aligned;
    int spanned = 0;
    for (int trial = 0; trial < 48; trial++) begin
      lock_and_pause();
      lane_write(1, REG_PERIOD, period_code(8.0));
      written = cmd_pushed;
      for (int i = 0; i < 6; i++)
        push(header(OP_READ, 1, REG_STATUS, 1));
      while (cmd_taken < written)
        @(posedge clk_ctrl);
      edge_after(core_cycle + trial % 24);
      unaligned = 1'b0;
      aligned = 1'b0;
      for (int i = 0; i < 6; i++) begin
        collect_read(1, REG_STATUS, 1, 1'b0, 2000);
        value = read_data[0];
        if (value == 32'h19 && !aligned)
          unaligned = 1'b1;
        else if (value == 32'h10)
          aligned = 1'b1;
        else
          fail($sformatf("lane 1 STATUS %h in read %0d after a PERIOD write (trial %0d), expected 19 before the alignment and 10 after it",
                         value, i, trial));
      end
      if (unaligned && aligned)
        spanned++;
    end
    if (spanned < 8)
      fail($sformatf("the alignment fell between two STATUS reads in %0d of 48 trials", spanned));
  endtask

  // A PERIOD write followed by a disable, with the edge swept three times over 16 cycles. Where the lane
  // aligns before its clock gate closes, lock is cleared with align (STATUS 0x00, PHASE 0.5), also when the
  // gate closes in the next cycle. Where the gate closes first, the lane keeps align and lock (0x09).
  task automatic align_disable();
    int written;
    int cleared = 0;
    int kept = 0;
    for (int trial = 0; trial < 48; trial++) begin
      lock_and_pause();
      lane_write(1, REG_PERIOD, period_code(8.0));
      written = cmd_pushed;
      lane_write(1, REG_CTRL, 0);
      while (cmd_taken < written)
        @(posedge clk_ctrl);
      edge_after(core_cycle + trial % 16);
      wait_core(60);
      lane_read(1, REG_PHASE, 4);
      if (read_data[3] == 32'h00 && read_data[0] == 32'h800)
        cleared++;
      else if (read_data[3] == 32'h09)
        kept++;
      else
        fail($sformatf("lane 1 STATUS %h PHASE %h after a PERIOD write and a disable (trial %0d), expected 00 with PHASE 800, or 09",
                       read_data[3], read_data[0], trial));
      lane_write(1, REG_CTRL, 1);
    end
    if (cleared == 0 || kept == 0)
      fail($sformatf("the disable came after the alignment in %0d of 48 trials, expected some but not all", cleared));
    note($sformatf("lane 1 aligned before the disable in %0d of 48 trials", cleared));
  endtask

  // raw resets in test mode, scan_en low
  // scan_out is left unchecked. Once the chains are stitched it shows the last flop of each chain, whose
  // value outside shift is not specified, and only the RTL and the synthesized netlist hold it at 0.
  task automatic run_test_mode();
    start_quad(8.0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_read(lane, REG_CTRL, 3);
      if (read_data[REG_CTRL] != 1 || read_data[REG_LOOP_GAIN] != 32'h0904)
        fail($sformatf("lane %0d CTRL %h LOOP_GAIN %h in test mode", lane, read_data[0], read_data[2]));
    end

    #(1.3);
    rst_core_n = 1'b0;
    @(posedge clk_ctrl);
    while (cmd_ready)
      @(posedge clk_ctrl);
    push(header(OP_READ, 1, REG_CTRL, 1));
    wait_core(5);
    #(2.9);
    rst_core_n = 1'b1;
    wait_reset_packet();
    collect_read(1, REG_CTRL, 1, 1'b0, 2000);
    if (read_data[0][0] != 0)
      fail($sformatf("lane 1 CTRL %h after core reset in test mode", read_data[0]));

    #(4.1);
    rst_ctrl_n = 1'b0;
    cmd_queue.delete();
    cmd_pushed = cmd_taken;
    push(header(OP_GREAD, 0, TOP_SEARCH_THRESHOLD, 1));
    wait_ctrl(3);
    #(1.1);
    rst_ctrl_n = 1'b1;
    wait_reset_packet();
    collect_read(0, TOP_SEARCH_THRESHOLD, 1, 1'b1, 2000);
    if (read_data[0] != 16)
      fail($sformatf("SEARCH_THRESHOLD %h in test mode", read_data[0]));
    start_quad(8.0);

    // Lane 7 tracks a channel 3% slower than its period with almost no integral gain, so every word carries a
    // correction of about half a sample. The core reset below comes while clk_core is stopped, so no lane sees
    // a clock edge in reset. Once enabled again with no signal, each lane must still hold C = 0 and count no
    // limited word while it waits for an edge.
    gen_set(7, 8.25, 0.0, 1'b1, 0.5);
    setup_lane(7, 0, 32'h0000_0f02, period_code(8.0), 32'h0000_0c00, 64);
    wait_sent();
    gen_mode[7] = GEN_RUN;
    wait_core(600);
    @(negedge clk_core);
    core_clock_stopped = 1'b1;
    for (int lane = 0; lane < 8; lane++)
      gen_mode[lane] = GEN_IDLE;
    #(1.1);
    rst_core_n = 1'b0;
    wait_ctrl(6);
    #(1.7);
    rst_core_n = 1'b1;
    #(2.2);
    core_clock_stopped = 1'b0;
    wait_reset_packet();

    // read once the histogram clear after the reset has ended
    for (int lane = 0; lane < 8; lane++)
      lane_write(lane, REG_CTRL, 1);
    wait_sent();
    wait_core(300);
    for (int lane = 0; lane < 8; lane++) begin
      lane_read(lane, REG_PERIOD, 6);
      if (read_data[0] != PERIOD_RESET || read_data[1] != 0 || read_data[4] != 32'h18 || read_data[5] != 0)
        fail($sformatf("lane %0d PERIOD %h PHASE %h STATUS %h LIMITS %h after a core reset with clk_core stopped",
                       lane, read_data[0], read_data[1], read_data[4], read_data[5]));
    end
  endtask

  // unit intervals that the shortest peak does not give, bins of 2 to 8 samples, and a tolerance that
  // decides the outcome
  real search_period [4] = '{10.3, 21.3, 45.3, 13.1};
  real search_jitter [4] = '{0.6, 1.2, 4.0, 0.8};
  int search_shift [4] = '{1, 2, 3, 1};

  // intervals repeat in the order given
  task automatic gen_cycle(int lane, real intervals [$]);
    gen_set(lane, intervals[0], 0.0, 1'b1, 0.5);
    gen_intervals[lane] = intervals.size();
    foreach (intervals[i])
      gen_interval[lane][i] = intervals[i];
  endtask

  // an alternating signal stops at its low level, so that no edge is made as it stops
  task automatic stop_low(int lane);
    @(negedge clk_core);
    while (gen_level[lane])
      @(negedge clk_core);
    gen_mode[lane] = GEN_IDLE;
  endtask

  // a cycled signal stops at its low level once the interval before entry next has ended
  task automatic stop_after(int lane, int next);
    @(negedge clk_core);
    while (gen_level[lane] || gen_step[lane] != next)
      @(negedge clk_core);
    gen_mode[lane] = GEN_IDLE;
  endtask

  // the same for every lane of a mask, each on its own
  task automatic stop_all_after(logic [15:0] lanes, int next);
    logic [15:0] running;
    running = lanes;
    while (running != 0) begin
      @(negedge clk_core);
      for (int lane = 0; lane < 16; lane++)
        if (running[lane] && !gen_level[lane] && gen_step[lane] == next) begin
          gen_mode[lane] = GEN_IDLE;
          running[lane] = 1'b0;
        end
    end
  endtask

  // centroids 34, 76.5, 110.5, 195 7/15 and 235 1/9 samples. At a tolerance of 0x7F8 the first spacing fails
  // the second candidate (1.25 of 34) and the third fails the first (2.499), so the third candidate is taken.
  // The last spacing lies 0.498 of 11.33 above a multiple, just short of rounding up.
  real third_intervals [$] = '{34.0, 76.0, 77.0, 110.0, 111.0, 195.0, 195.0, 195.0, 195.0, 195.0, 195.0, 195.0,
                                195.0, 196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 235.0, 235.0, 235.0,
                                235.0, 235.0, 235.0, 235.0, 235.0, 236.0};


  // slow channels at k = 7, one list of 47 intervals each from model/slow_cases.py, in which the five-bin
  // window of release 1.3 misses 1%, and a sixth at the top of the histogram, a lone run whose window ends at
  // bin 256
  real slow_period [6];
  logic [31:0] slow_expected [6];
  real slow_intervals [6][$];

  initial begin
    // 17000.0 samples a bit, draw 162: release 1.3 -1.75%, runs +0.002%, PERIOD 0x04268600
    slow_period[0] = 17000.0;
    slow_expected[0] = 32'h0426_8600;
    slow_intervals[0] = '{17664.0, 16454.0, 16998.0, 17232.0, 17087.0, 17298.0, 16455.0, 17129.0, 16784.0, 17186.0,
                          16919.0, 17462.0, 16338.0, 17401.0, 17058.0, 17094.0, 16613.0, 16900.0, 17246.0, 17416.0,
                          16905.0, 17034.0, 17032.0, 16828.0, 16819.0, 17352.0, 16742.0, 16863.0, 16848.0, 17240.0,
                          17295.0, 16581.0, 17267.0, 16612.0, 17014.0, 16940.0, 17491.0, 16902.0, 16734.0, 17394.0,
                          16860.0, 16956.0, 16535.0, 17597.0, 17131.0, 16275.0, 17018.0};
    // 18476.512 samples a bit, draw 1095: release 1.3 -1.57%, runs -0.000%, PERIOD 0x0482c700
    slow_period[1] = 18476.512;
    slow_expected[1] = 32'h0482_c700;
    slow_intervals[1] = '{18477.0, 18398.0, 18892.0, 18443.0, 18427.0, 18379.0, 18647.0, 18731.0, 18087.0, 18501.0,
                          18345.0, 18387.0, 18938.0, 18367.0, 18718.0, 18407.0, 18622.0, 17821.0, 19126.0, 18005.0,
                          18637.0, 18765.0, 18068.0, 18884.0, 17954.0, 18445.0, 18725.0, 18448.0, 18456.0, 18349.0,
                          18664.0, 18074.0, 19054.0, 18611.0, 17874.0, 18828.0, 17895.0, 18916.0, 18184.0, 18783.0,
                          18348.0, 18263.0, 18765.0, 18079.0, 18643.0, 19043.0, 17918.0};
    // 21336.343 samples a bit, draw 2164: release 1.3 -2.15%, runs +0.024%, PERIOD 0x0535d780
    slow_period[2] = 21336.343;
    slow_expected[2] = 32'h0535_d780;
    slow_intervals[2] = '{21725.0, 21512.0, 21092.0, 20929.0, 21152.0, 21525.0, 21639.0, 21324.0, 21581.0, 20751.0,
                          22076.0, 21257.0, 20813.0, 21396.0, 21145.0, 21470.0, 21550.0, 21804.0, 21120.0, 20972.0,
                          21282.0, 21229.0, 21505.0, 21842.0, 20472.0, 21562.0, 21287.0, 21308.0, 21380.0, 21275.0,
                          21392.0, 22011.0, 21188.0, 21087.0, 21752.0, 21085.0, 21174.0, 21318.0, 21555.0, 21417.0,
                          21465.0, 20953.0, 21003.0, 21329.0, 21163.0, 21454.0, 21487.0};
    // 24638.824 samples a bit, draw 3128: release 1.3 +1.68%, runs +0.014%, PERIOD 0x06042400
    slow_period[3] = 24638.824;
    slow_expected[3] = 32'h0604_2400;
    slow_intervals[3] = '{25175.0, 24607.0, 24813.0, 24231.0, 24588.0, 24397.0, 25737.0, 24607.0, 24600.0, 24319.0,
                          24174.0, 24911.0, 24656.0, 25196.0, 24000.0, 24425.0, 24673.0, 24725.0, 24391.0, 24682.0,
                          24613.0, 24579.0, 24664.0, 25516.0, 24269.0, 24217.0, 25510.0, 24138.0, 24567.0, 25154.0,
                          24193.0, 24739.0, 24653.0, 24570.0, 24428.0, 24357.0, 25144.0, 24716.0, 24812.0, 24215.0,
                          24219.0, 25098.0, 24477.0, 24411.0, 25114.0, 24451.0, 24295.0};
    // 28452.471 samples a bit, draw 4199: release 1.3 -1.41%, runs +0.018%, PERIOD 0x06f29b80
    slow_period[4] = 28452.471;
    slow_expected[4] = 32'h06f2_9b80;
    slow_intervals[4] = '{27961.0, 28855.0, 28865.0, 28095.0, 28951.0, 28506.0, 27638.0, 28164.0, 29353.0, 28479.0,
                          27486.0, 28497.0, 28975.0, 28558.0, 27707.0, 28481.0, 29219.0, 27875.0, 29076.0, 27898.0,
                          28828.0, 28976.0, 28047.0, 28847.0, 27634.0, 28764.0, 28630.0, 28881.0, 27228.0, 29408.0,
                          27424.0, 29278.0, 28053.0, 29097.0, 28497.0, 27448.0, 28780.0, 28557.0, 28440.0, 28718.0,
                          27912.0, 28933.0, 28454.0, 27918.0, 28427.0, 28776.0, 28671.0};
    // 31000.0 samples a bit, draw 5010: the run's window ends at bin 256, runs -0.022%, PERIOD 0x07911380
    slow_period[5] = 31000.0;
    slow_expected[5] = 32'h0791_1380;
    slow_intervals[5] = '{29652.0, 32399.0, 30512.0, 31320.0, 30571.0, 31300.0, 30816.0, 30698.0, 30472.0, 31679.0,
                          30749.0, 31049.0, 31696.0, 29913.0, 31724.0, 31433.0, 30569.0, 30416.0, 31276.0, 31167.0,
                          30451.0, 31225.0, 31627.0, 29931.0, 31557.0, 30856.0, 31264.0, 30506.0, 31039.0, 31663.0,
                          30582.0, 31114.0, 31327.0, 31339.0, 31039.0, 29850.0, 32059.0, 31104.0, 29927.0, 31700.0,
                          30322.0, 30769.0, 31349.0, 31479.0, 30423.0, 30822.0, 32265.0};
  end

  // A channel at 26,000 samples a bit with Gaussian jitter of 2.5% of the period, counted at k = 7. Its
  // histogram of about 1,000 intervals holds 17 in bin 191, 7 to 13 in bins 192 to 195 and its body from bin
  // 196 to 223, all in one run at the threshold of 16. The list holds a twentieth of that count: one interval
  // in bin 191, none in bins 192 to 195, 40 in bins 196 to 210, and four gaps of two unit intervals, which fall
  // in bin 255. At its threshold of 0 the four empty bins end a run, so bin 191 forms a run of its own on the
  // body's multiple, and the fit takes the body alone.
  real flank_intervals [$] = '{25520.0, 26576.0, 25808.0, 26032.0, 25904.0, 25744.0, 51968.0, 26384.0, 26096.0,
                               25648.0, 25776.0, 26896.0, 25104.0, 26320.0, 25872.0, 26768.0, 26000.0, 26128.0,
                               24500.0, 52190.0, 26416.0, 26288.0, 26192.0, 25968.0, 26448.0, 25616.0, 26256.0,
                               26672.0, 25840.0, 25360.0, 51850.0, 25232.0, 26512.0, 25936.0, 26352.0, 26640.0,
                               26160.0, 25552.0, 26544.0, 25488.0, 52075.0, 25392.0, 26224.0, 25680.0, 26064.0};

  // A channel at 139.2 samples a bit with uniform jitter within 1% of the period, 999 intervals counted at
  // k = 4. The one-interval gaps fill bin 8 alone, and the fifth and seventh multiples stay at or below the
  // threshold of 16. Each interval is the nearest multiple of the period that lies in its bin.
  int narrow_bins [11] = '{8, 17, 25, 26, 34, 43, 52, 60, 61, 69, 78};
  int narrow_counts [11] = '{523, 233, 10, 114, 67, 15, 22, 8, 1, 2, 4};
  real narrow_intervals [$];

  task automatic make_narrow_intervals();
    real sorted [$];
    real value;
    for (int i = 0; i < 11; i++) begin
      value = 139.2 * real'(int'((16.0 * real'(narrow_bins[i]) + 8.0) / 139.2));
      if (value < 16.0 * real'(narrow_bins[i]))
        value = 16.0 * real'(narrow_bins[i]);
      if (value > 16.0 * real'(narrow_bins[i]) + 15.0)
        value = 16.0 * real'(narrow_bins[i]) + 15.0;
      for (int j = 0; j < narrow_counts[i]; j++)
        sorted.push_back(real'(int'(value)));
    end

    // 373 and the list's 999 entries have no common factor, so the stride visits each entry once
    narrow_intervals.delete();
    for (int i = 0; i < sorted.size(); i++)
      narrow_intervals.push_back(sorted[(i * 373) % sorted.size()]);
  endtask

  // channels at k = 4 with 1% uniform jitter, given by their bin counts. The intervals of a bin are spread
  // evenly over its 16 samples.
  int fit_bins [3][$];
  int fit_counts [3][$];
  real fit_period [3] = '{128.8, 128.8, 143.2};
  logic [31:0] fit_expected [3];
  real fit_intervals [3][$];

  initial begin
    // seed 559 of model/rate_sweep.py at 128.8 samples a bit, 1,034 intervals, PERIOD 0x00081c49
    fit_bins[0] = '{7, 8, 15, 16, 24, 32, 40, 42, 48, 56, 64, 80};
    fit_counts[0] = '{70, 455, 3, 269, 110, 76, 27, 1, 10, 10, 2, 1};
    fit_expected[0] = 32'h0008_1c49;
    // another draw at 128.8 samples a bit, 1,000 intervals, PERIOD 0x00081fa5
    fit_bins[1] = '{7, 8, 15, 16, 24, 32, 40, 48, 56, 64, 72};
    fit_counts[1] = '{59, 446, 4, 258, 108, 83, 16, 16, 6, 3, 1};
    fit_expected[1] = 32'h0008_1fa5;
    // a draw at 143.2 samples a bit, 1,000 intervals, PERIOD 0x0008de2c
    fit_bins[2] = '{8, 9, 17, 18, 26, 27, 35, 36, 44, 53, 62, 71, 80, 89, 98};
    fit_counts[2] = '{310, 195, 198, 54, 123, 10, 64, 1, 16, 15, 8, 2, 2, 1, 1};
    fit_expected[2] = 32'h0008_de2c;
  end

  // The list is built in a local queue and assigned whole, because in Verilator 5.046 a push_back to an element
  // of an array of queues, after a loop that filled it, leaves that element with the new entry alone.
  task automatic make_fit_intervals(int channel);
    real sorted [$];
    real shuffled [$];
    for (int i = 0; i < fit_bins[channel].size(); i++)
      for (int j = 0; j < fit_counts[channel][i]; j++)
        sorted.push_back(real'(16 * fit_bins[channel][i] + (2 * j + 1) * 8 / fit_counts[channel][i]));

    // 373 divides neither 1,034 nor 1,000, so the stride visits each entry once
    for (int i = 0; i < sorted.size(); i++)
      shuffled.push_back(sorted[(i * 373) % sorted.size()]);

    // an even count ends high, so a gap beyond bin 254 brings it low, and bin 255 keeps that interval
    if (shuffled.size() % 2 == 0)
      shuffled.push_back(4200.0);
    fit_intervals[channel] = shuffled;
  endtask

  // Channels given by their bin counts and scanned together at the reset settings, each PERIOD from
  // search_lane of model/search.py on the same bins. Lanes 0 to 6 hold peaks wider than five bins: at k = 7 a
  // one-interval peak with sparse flanks, and the lower part of the next multiple below bin 255, and at k = 0
  // to 2 peaks with bumps on their flanks or flat tops. Lanes 7 to 15 hold cases at the limits of the peak
  // rules, lane 11 as a list of interval pairs. A channel outside the rule for k has a period of 0 and is
  // checked against the model alone.
  int wide_shift [16] = '{7, 7, 7, 7, 0, 2, 1, 7, 2, 0, 3, 0, 2, 0, 7, 0};
  real wide_period [16] = '{16550.0, 16650.0, 11000.0, 27160.0, 24.63, 92.5, 49.42, 0.0, 0.0, 0.0, 0.0, 8.0, 60.0,
                            0.0, 10816.0, 0.0};
  logic [31:0] wide_expected [16];
  int wide_bins [16][$];
  int wide_counts [16][$];
  real wide_intervals [16][$];

  initial begin
    // 16,550 samples a bit at k = 7, 565 intervals, PERIOD 0x040a5f80 (16549.97 samples)
    wide_bins[0] = '{123, 124, 125, 126, 127, 128, 129, 130, 131, 132, 133, 134, 252, 253, 254};
    wide_counts[0] = '{8, 12, 34, 54, 56, 75, 85, 69, 63, 42, 25, 13, 2, 8, 19};
    wide_expected[0] = 32'h040a_5f80;
    // 16,650 samples a bit at k = 7, 556 intervals, PERIOD 0x0412b500 (16683.31 samples)
    wide_bins[1] = '{113, 115, 116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 126, 127, 128, 129, 130, 131, 132,
                     133, 134, 135, 136, 137, 138, 139, 140, 141, 142, 146, 246, 248, 249, 250, 251, 252, 253, 254};
    wide_counts[1] = '{1, 2, 1, 1, 3, 1, 4, 8, 15, 18, 20, 35, 21, 35, 39, 46, 37, 41, 31, 31, 32, 29, 24, 12, 7, 8,
                       4, 4, 2, 1, 1, 1, 3, 1, 4, 6, 9, 18};
    wide_expected[1] = 32'h0412_b500;
    // 11,000 samples a bit at k = 7, 794 intervals, PERIOD 0x02afd80f (11005.50 samples)
    wide_bins[2] = '{78, 79, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 164, 165, 166, 167, 168, 169,
                     170, 171, 172, 173, 174, 175, 176, 177, 178, 179, 251, 252, 253, 254};
    wide_counts[2] = '{3, 9, 11, 17, 36, 47, 59, 67, 78, 60, 31, 40, 28, 9, 6, 4, 1, 2, 4, 5, 13, 20, 24, 31, 26, 27,
                       41, 24, 16, 12, 5, 4, 1, 1, 7, 7, 18};
    wide_expected[2] = 32'h02af_d80f;
    // 27,160 samples a bit at k = 7, 499 intervals, PERIOD 0x069f2300 (27122.19 samples)
    wide_bins[3] = '{193, 194, 195, 196, 197, 198, 199, 200, 201, 202, 203, 204, 205, 206, 207, 208, 209, 210, 211,
                     212, 213, 214, 215, 216, 217, 218, 219, 220, 221, 222, 223, 224, 225, 226, 227, 228, 229, 232};
    wide_counts[3] = '{1, 1, 2, 2, 3, 5, 5, 8, 10, 21, 15, 13, 22, 20, 32, 16, 24, 27, 28, 32, 31, 23, 30, 16, 16, 7,
                       15, 14, 12, 10, 9, 9, 3, 6, 1, 5, 3, 2};
    wide_expected[3] = 32'h069f_2300;
    // 24.63 samples a bit at k = 0, 3,234 intervals, PERIOD 0x00018ab9 (24.67 samples)
    wide_bins[4] = '{18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 42, 43, 44, 45, 46, 47, 48, 49, 50,
                     51, 52, 53, 54, 55, 56, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80, 82, 93, 94, 95,
                     96, 97, 98, 99, 100, 101, 102, 103, 104, 119, 120, 121, 122, 123, 124, 125, 126, 127, 128, 129,
                     142, 144, 145, 146, 147, 148, 149, 150, 151, 154, 169, 170, 171, 172, 173, 174, 175, 176, 192,
                     194, 196, 197, 198, 199, 201, 217, 219, 220, 221, 222, 223, 247};
    wide_counts[4] = '{4, 8, 29, 58, 132, 232, 289, 307, 243, 156, 98, 31, 11, 4, 1, 1, 2, 7, 27, 46, 100, 113, 167,
                       134, 120, 69, 38, 16, 6, 3, 1, 6, 7, 16, 35, 51, 60, 68, 66, 36, 18, 21, 1, 2, 1, 1, 4, 13, 14,
                       32, 37, 37, 23, 15, 8, 4, 3, 2, 6, 7, 14, 26, 20, 7, 9, 3, 2, 2, 1, 2, 8, 2, 7, 4, 4, 6, 6, 1,
                       2, 3, 9, 7, 4, 3, 1, 2, 2, 1, 4, 2, 2, 4, 1, 1, 1, 3, 3, 3, 3, 2};
    wide_expected[4] = 32'h0001_8ab9;
    // 92.5 samples a bit at k = 2, 998 intervals, PERIOD 0x0005c478 (92.28 samples)
    wide_bins[5] = '{19, 20, 21, 22, 23, 24, 25, 26, 42, 43, 44, 45, 46, 47, 48, 49, 66, 67, 68, 69, 70, 71, 72, 89,
                     90, 91, 92, 93, 94, 95, 112, 113, 114, 115, 116, 117, 118, 136, 138, 139, 140, 141, 142, 160,
                     161, 162, 163, 164, 183, 207, 209};
    wide_counts[5] = '{1, 32, 72, 99, 113, 101, 52, 17, 1, 17, 36, 61, 49, 50, 35, 8, 8, 17, 31, 27, 17, 19, 4, 7, 11,
                       14, 15, 13, 8, 5, 2, 2, 4, 6, 7, 7, 2, 2, 1, 8, 2, 1, 1, 1, 4, 3, 1, 1, 1, 1, 1};
    wide_expected[5] = 32'h0005_c478;
    // 49.42 samples a bit at k = 1, 1,618 intervals, PERIOD 0x0003198c (49.60 samples)
    wide_bins[6] = '{21, 22, 23, 24, 25, 26, 27, 28, 45, 46, 47, 48, 49, 50, 51, 52, 71, 72, 73, 74, 75, 76, 77, 96,
                     97, 98, 99, 100, 101, 102, 120, 121, 122, 123, 124, 125, 126, 127, 145, 146, 147, 148, 149, 150,
                     172, 174, 196, 197, 198, 199, 200, 222, 225, 247, 249};
    wide_counts[6] = '{23, 66, 134, 200, 187, 135, 63, 13, 1, 12, 48, 78, 115, 69, 53, 26, 9, 34, 40, 41, 38, 27, 7,
                       9, 13, 11, 17, 24, 11, 6, 2, 5, 8, 16, 13, 8, 6, 2, 2, 2, 7, 6, 5, 2, 8, 4, 2, 1, 1, 1, 2, 2,
                       1, 1, 1};
    wide_expected[6] = 32'h0003_198c;
  end

  initial begin
    // first window peak at bin 7, so the lane takes windows. Runs would join bins 5 to 16 (0x001428cb).
    wide_bins[7] = '{5, 6, 7, 8, 9, 10, 13, 14, 15, 16, 21, 22, 23, 24};
    wide_counts[7] = '{10, 60, 150, 90, 20, 6, 30, 80, 60, 15, 20, 40, 25, 5};
    wide_expected[7] = 32'h003c_52de;
    // first window peak at bin 8, so the lane takes runs, whose first holds the flank at bins 11 and 12
    // (windows give 0x00022381)
    wide_bins[8] = '{6, 7, 8, 9, 10, 11, 12, 15, 16, 17, 18, 19, 20, 24, 25, 26, 27};
    wide_counts[8] = '{20, 80, 200, 120, 40, 14, 3, 8, 40, 90, 50, 15, 4, 20, 40, 25, 8};
    wide_expected[8] = 32'h0002_23bb;
    // a lone run at bins 248 to 254, whose window ends at bin 257
    wide_bins[9] = '{248, 249, 250, 251, 252, 253, 254};
    wide_counts[9] = '{5, 20, 60, 100, 90, 50, 20};
    wide_expected[9] = 32'h000f_b643;
    // a run at bins 120 to 124 with no bin above 16, then a lone run whose window ends at bin 256
    wide_bins[10] = '{120, 121, 122, 123, 124, 247, 248, 249, 250, 251, 252, 253, 254};
    wide_counts[10] = '{6, 10, 14, 10, 6, 10, 40, 80, 120, 100, 60, 30, 5};
    wide_expected[10] = 32'h007d_6048;
    // 8.0 samples a bit, the pair list below
    wide_expected[11] = 32'h0000_7f82;
    // 60 samples a bit, with a run at bins 21 to 24 that has no bin above 16, four empty bins beyond the
    // first multiple
    wide_bins[12] = '{13, 14, 15, 16, 17, 21, 22, 23, 24, 29, 30, 31, 32, 44, 45, 46, 59, 60, 61};
    wide_counts[12] = '{20, 90, 160, 70, 10, 6, 12, 15, 8, 50, 80, 40, 8, 30, 50, 25, 15, 25, 10};
    wide_expected[12] = 32'h0003_c4d7;
    // a run from bin 40 whose only bin above 16 is bin 100, where its window reaches 64 bins. The run that
    // follows at bins 101 and 102 has no bin above 16.
    wide_bins[13] = '{40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63,
                      64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 87,
                      88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 199, 200, 201};
    wide_counts[13] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6,
                        6, 6, 6, 6, 6, 6, 6, 6, 6, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 1500,
                        12, 6, 20, 400, 20};
    wide_expected[13] = 32'h0006_3ad9;
    // 10,816 samples a bit: a sparse flank at bins 173 and 177 in the second multiple's run, and the lower
    // part of the third at bins 249 to 252, whose window ends at bin 255 after a run
    wide_bins[14] = '{81, 82, 83, 84, 85, 86, 87, 164, 165, 166, 167, 168, 169, 170, 171, 173, 177, 249, 250, 251,
                      252, 253, 254};
    wide_counts[14] = '{10, 30, 70, 100, 70, 30, 10, 5, 12, 20, 30, 35, 30, 20, 12, 5, 5, 5, 10, 20, 30, 1, 1};
    wide_expected[14] = 32'h02a3_2f0f;
    // a run from bin 40 that reaches 64 bins at bin 100, before the first window peak, at bin 101, is found.
    // It holds more than the run that follows, so the fit takes it.
    wide_bins[15] = '{40, 44, 48, 52, 56, 60, 64, 68, 72, 76, 80, 84, 88, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100,
                      101, 102, 199, 200, 201};
    wide_counts[15] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 150, 160, 5,
                        20, 100, 20};
    wide_expected[15] = 32'h0006_37eb;
  end

  // 8.0 samples a bit at k = 0: a tall narrow peak at bin 8 whose tail at bin 10 lies three empty bins below
  // the second multiple's tail at bin 14. Both tails lie above a quarter of the threshold and at or below a
  // sixteenth of the peak, so the first run ends before bin 14.
  int pair_first [10] = '{8, 8, 7, 9, 10, 14, 15, 16, 16, 22};
  int pair_second [10] = '{24, 40, 25, 23, 38, 18, 17, 16, 32, 26};
  int pair_count [10] = '{600, 400, 60, 70, 40, 20, 60, 150, 150, 20};

  // The lane counts only the first interval that ends in a word. From the first edge at sample 1, a lead of 267
  // samples (bin 255) puts the next edge at sample 12 of its word, and pairs of 32 or 48 samples keep every
  // edge there, so each interval ends in a word of its own.
  task automatic make_pair_intervals(int channel);
    real intervals [$];
    intervals.push_back(267.0);
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < pair_count[i]; j++) begin
        intervals.push_back(real'(pair_first[i]));
        intervals.push_back(real'(pair_second[i]));
      end
    wide_intervals[channel] = intervals;
  endtask

  // the intervals of a bin are spread evenly over its 2^k samples
  task automatic make_wide_intervals(int channel);
    real sorted [$];
    real shuffled [$];
    int shift;
    int count;
    shift = wide_shift[channel];
    for (int i = 0; i < wide_bins[channel].size(); i++) begin
      count = wide_counts[channel][i];
      for (int j = 0; j < count; j++)
        sorted.push_back(real'((wide_bins[channel][i] << shift) + ((2 * j + 1) << shift) / (2 * count)));
    end

    // 373 is prime and divides none of the lengths, so the stride visits each entry once
    for (int i = 0; i < sorted.size(); i++)
      shuffled.push_back(sorted[(i * 373) % sorted.size()]);

    // an even count ends high, and a gap in bin 255 brings it low
    if (shuffled.size() % 2 == 0)
      shuffled.push_back(real'(256 << shift));
    wide_intervals[channel] = shuffled;
  endtask

  // each list runs once after its lane's clear, and the lanes stop on their own entry 1
  task automatic run_search_wide();
    for (int lane = 0; lane < 16; lane++) begin
      if (lane == 11)
        make_pair_intervals(lane);
      else
        make_wide_intervals(lane);
      gen_cycle(lane, wide_intervals[lane]);
      lane_write(lane, REG_CTRL, 0);
      lane_write(lane, REG_BIN_SHIFT, wide_shift[lane]);
      lane_write(lane, REG_CTRL, 3);
    end
    wait_sent();
    wait_core(300);
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_RUN;
    stop_all_after(16'hffff, 1);
    wait_core(20);

    rescan_send(16'hffff);
    expect_rescan(16'hffff, 16'h0000);
    for (int lane = 0; lane < 16; lane++) begin
      expect_lane_register(lane, REG_PERIOD, wide_expected[lane]);
      if (wide_period[lane] > 0.0)
        expect_period_near(lane, wide_period[lane], 1.0);
    end
  endtask

  task automatic run_search_slow();
    real seen;
    real error;
    real worst = 0.0;
    top_write(TOP_SEARCH_THRESHOLD, 32'h0000_0000);
    top_write(TOP_SEARCH_MIN_COUNT, 32'h0000_0010);
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_0200);
    for (int lane = 0; lane < 6; lane++) begin
      gen_cycle(lane, slow_intervals[lane]);
      setup_lane(lane, 7, gain_for(slow_period[lane]), 0, 32'h0000_0c00, 64);
    end
    gen_cycle(6, flank_intervals);
    setup_lane(6, 7, gain_for(26000.0), 0, 32'h0000_0c00, 64);
    make_narrow_intervals();
    gen_cycle(7, narrow_intervals);
    setup_lane(7, 4, gain_for(139.2), 0, 32'h0000_0c00, 64);

    // lanes 12 to 14 enabled with a clear
    for (int lane = 12; lane < 15; lane++) begin
      make_fit_intervals(lane - 12);
      gen_cycle(lane, fit_intervals[lane - 12]);
      lane_write(lane, REG_CTRL, 0);
      lane_write(lane, REG_BIN_SHIFT, 4);
      lane_write(lane, REG_CTRL, 3);
    end
    wait_sent();

    // each list runs once after the clear: its first boundary is the first edge, and the signal stops at its
    // low level on the boundary after the last interval, which the odd length of the list puts at entry 1
    wait_core(300);
    for (int lane = 0; lane < 8; lane++)
      gen_mode[lane] = GEN_RUN;

    // lanes 12 to 14 start once their clear has ended
    for (int lane = 12; lane < 15; lane++)
      expect_lane_register(lane, REG_CTRL, 1);
    for (int lane = 12; lane < 15; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_core(100);
    fork
      for (int lane = 0; lane < 6; lane++)
        stop_after(lane, 1);
      stop_after(6, 1);
      stop_after(7, 1);
      stop_after(12, 1);
      stop_after(13, 1);
      stop_after(14, 1);
    join
    wait_core(20);

    rescan_send(16'h007f);
    expect_rescan(16'h007f, 16'h0000);
    for (int lane = 0; lane < 6; lane++) begin
      expect_lane_register(lane, REG_PERIOD, slow_expected[lane]);
      expect_period_near(lane, slow_period[lane], 1.0);
      lane_read(lane, REG_PERIOD, 1);
      seen = real'(read_data[0]) / 4096.0;
      error = 100.0 * (seen / slow_period[lane] - 1.0);
      if (error < 0.0)
        error = -error;
      if (error > worst)
        worst = error;
    end
    note($sformatf("FIGURE slow_seed_error_pct %0.3f", worst));
    expect_period_near(6, 26000.0, 1.0);

    // lane 7 at the reset settings
    top_write(TOP_SEARCH_THRESHOLD, 32'h0000_0010);
    top_write(TOP_SEARCH_MIN_COUNT, 32'h0000_0040);
    rescan_send(16'h0080);
    expect_rescan(16'h0080, 16'h0000);
    expect_period_near(7, 139.2, 1.0);

    // lanes 12 to 14 at the reset settings
    rescan_send(16'h7000);
    expect_rescan(16'h7000, 16'h0000);
    for (int lane = 12; lane < 15; lane++) begin
      expect_lane_register(lane, REG_PERIOD, fit_expected[lane - 12]);
      expect_period_near(lane, fit_period[lane - 12], 1.0);
    end
  endtask

  // peaks at 40 (twice a list), 45 and 80 (four times) samples, so the peak at 45 shares the first multiple
  // and is smaller than the one at 40, and the peak at 80 is larger than both. Four empty bins keep 40 and 45
  // in runs of their own.
  real shared_intervals [$] = '{40.0, 40.0, 45.0, 80.0, 80.0, 80.0, 80.0};

  // nine peaks, of which only the ninth reaches a minimum count of 64
  real ninth_intervals [$] = '{20.0, 40.0, 60.0, 80.0, 100.0, 120.0, 140.0, 160.0, 180.0, 180.0, 180.0, 180.0,
                               180.0, 180.0};

  // The third candidate with four peaks, centroids 34, 76.5, 195 7/15 and 235 1/9. Three times the last
  // spacing lies 2040/4096 above a multiple, 8/4096 short of rounding up. Its buffer entry stands still for
  // a cycle, halfway along the bank, while the first peak is rounded. Lanes 10 and 11 put it in both banks.
  real third_four_intervals [$] = '{34.0, 76.0, 77.0, 195.0, 195.0, 195.0, 195.0, 195.0, 195.0, 195.0, 195.0,
                                    196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 235.0, 235.0, 235.0, 235.0,
                                    235.0, 235.0, 235.0, 235.0, 236.0};

  task automatic run_search_peaks();
    logic [31:0] period_before;
    gen_cycle(8, shared_intervals);
    gen_cycle(9, ninth_intervals);
    gen_cycle(10, third_four_intervals);
    gen_cycle(11, third_four_intervals);
    for (int lane = 8; lane < 12; lane++)
      setup_lane(lane, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);
    wait_sent();
    wait_core(300);
    for (int lane = 8; lane < 12; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_core(4000);
    stop_low(8);
    stop_low(9);
    stop_after(10, 1);
    stop_after(11, 1);
    wait_core(20);

    // lane 8: UI = (40 + 4 x 2 x 80) / (1 + 4 x 4) = 40.0, from the peak at 40 alone. Lanes 10 and 11:
    // weighted UI from the reference model.
    lane_read(9, REG_PERIOD, 1);
    period_before = read_data[0];
    top_write(TOP_SEARCH_THRESHOLD, 32'h0000_0000);
    top_write(TOP_SEARCH_MIN_COUNT, 32'h0000_0040);
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_07f8);
    rescan_send(16'h0f00);
    expect_rescan(16'h0d00, 16'h0200);
    expect_lane_register(8, REG_PERIOD, 32'h0002_8000);
    expect_lane_register(9, REG_PERIOD, period_before);
    expect_lane_register(10, REG_PERIOD, 32'h0000_bb60);
    expect_lane_register(11, REG_PERIOD, 32'h0000_bb60);
  endtask

  task automatic run_search();
    logic [31:0] period_before;
    run_search_wide();

    for (int lane = 0; lane < 4; lane++) begin
      gen_set(lane, search_period[lane], search_jitter[lane], 1'b0, 0.5);
      setup_lane(lane, search_shift[lane], gain_for(search_period[lane]), 0,
                 threshold_for(search_period[lane], search_jitter[lane]), 64);
    end

    // intervals of 100 and 201 samples, counted in bins of 2 samples on lane 4 and of 1 sample on lane 7:
    // centroids 100.5 and 200.5 (ratio 0x1feb) and 100 and 201 (ratio 0x2028)
    gen_cycle(4, {100.0, 201.0});
    gen_cycle(7, {100.0, 201.0});
    setup_lane(4, 1, 32'h0000_0803, 0, 32'h0000_0c00, 64);
    setup_lane(7, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);

    // intervals of 12 samples, an edge in every word
    gen_cycle(5, {12.0});
    setup_lane(5, 0, 32'h0000_0904, 0, 32'h0000_0c00, 64);

    // intervals of 40, 60 and 80 samples, whose unit interval is half the shortest
    gen_cycle(6, {40.0, 60.0, 80.0});
    setup_lane(6, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);

    // intervals of 60 and 80 samples, a third of the shortest
    gen_cycle(8, {60.0, 80.0});
    setup_lane(8, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);

    // centroids 21.5 and 709.5 in bins of 4 samples, 32 unit intervals apart
    gen_cycle(9, {21.0, 709.0});
    setup_lane(9, 2, 32'h0000_0803, 0, 32'h0000_0c00, 64);

    // a first peak 2% long: intervals of 25 and 26 samples, then every multiple of 25 up to 200. Taken
    // against the first centroid (25.5), the seventh and eighth multiples miss by 563/4096 and 643/4096.
    gen_cycle(10, {25.0, 26.0, 50.0, 75.0, 100.0, 125.0, 150.0, 175.0, 200.0});
    setup_lane(10, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);

    // channels at 6.4 samples a bit, whose first centroid lies long
    for (int lane = 11; lane < 14; lane++) begin
      gen_set(lane, 6.4, 0.5, 1'b0, 0.5);
      setup_lane(lane, 0, gain_for(6.4), 0, threshold_for(6.4, 0.5), 64);
    end

    // the third candidate on two lanes, so that both banks of the engine's peak buffer hold it
    for (int lane = 14; lane < 16; lane++) begin
      gen_cycle(lane, third_intervals);
      setup_lane(lane, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);
    end
    wait_sent();
    for (int lane = 0; lane < 10; lane++)
      gen_mode[lane] = GEN_RUN;
    for (int lane = 11; lane < 14; lane++)
      gen_mode[lane] = GEN_RUN;

    // lanes 10, 14 and 15 start once their clear has ended, so that their first interval is counted
    wait_core(300);
    gen_mode[10] = GEN_RUN;
    gen_mode[14] = GEN_RUN;
    gen_mode[15] = GEN_RUN;
    wait_core(9700);
    stop_after(10, 3);
    stop_after(14, 1);
    stop_after(15, 1);
    stop_low(4);
    stop_low(5);
    stop_low(6);
    stop_low(7);
    stop_low(8);
    stop_low(9);
    for (int lane = 0; lane < 16; lane++)
      gen_mode[lane] = GEN_IDLE;
    wait_core(20);

    // each fitted peak weighs four times the one before. Divisor 2 for lane 6:
    // UI = (2 x 40 + 4 x 3 x 60 + 16 x 4 x 80) / (4 + 4 x 9 + 16 x 16) = 20.0 exactly, and divisor 3 for
    // lane 8: UI = (3 x 60 + 4 x 4 x 80) / (9 + 4 x 16) = 20.0
    rescan_send(16'h016f);
    expect_rescan(16'h016f, 16'h0000);
    for (int lane = 0; lane < 4; lane++)
      expect_period_near(lane, search_period[lane], 1.0);
    expect_lane_register(5, REG_PERIOD, 32'h0000_c000);
    expect_lane_register(6, REG_PERIOD, 32'h0001_4000);
    expect_lane_register(8, REG_PERIOD, 32'h0001_4000);

    // lane 9: UI = (21.5 + 4 x 33 x 709.5) / (1 + 4 x 1089) = 21.5. Lane 10 holds as many intervals of 25 as
    // of 26 samples: UI = floor((25.5 + 25 x (S - 1)) x 4096 / S), with S = sum of m^2 x 4^(m-1) for m = 1 to 8
    // = 1293729, which truncates to 25.0.
    rescan_send(16'h3e00);
    expect_rescan(16'h3e00, 16'h0000);
    expect_lane_register(9, REG_PERIOD, 32'h0001_5800);
    expect_lane_register(10, REG_PERIOD, 32'h0001_9000);
    for (int lane = 11; lane < 14; lane++)
      expect_period_near(lane, 6.4, 1.0);

    // multiples 3, 7, 10, 17 and 20 of the third candidate, weighted UI from the reference model
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_07f8);
    rescan_send(16'hc000);
    expect_rescan(16'hc000, 16'h0000);
    expect_lane_register(14, REG_PERIOD, 32'h0000_bb4c);
    expect_lane_register(15, REG_PERIOD, 32'h0000_bb4c);

    // lane 4 misses every multiple by 21/4096 or more, beyond a tolerance of 16/4096
    lane_read(4, REG_PERIOD, 1);
    period_before = read_data[0];
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_0010);
    rescan_send(16'h0010);
    expect_rescan(16'h0000, 16'h0010);
    expect_lane_register(4, REG_PERIOD, period_before);
    expect_top_register(TOP_RESCAN_RESULT, 32'h0010_0000);

    // lane 7 misses by 40/4096, within 48/4096: UI = floor((100 + 4 x 2 x 201) / (1 + 4 x 4)) = 0x64787
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_0030);
    rescan_send(16'h0080);
    expect_rescan(16'h0080, 16'h0000);
    expect_lane_register(7, REG_PERIOD, 32'h0006_4787);
    expect_top_register(TOP_RESCAN_RESULT, 32'h0000_0080);

    run_search_slow();
    run_search_peaks();
    run_search_held();
  endtask

  // A GWRITE of a search setting while a rescan runs leaves that rescan at the settings it captured at its
  // start, and the new value applies from the next rescan (interface specification, Shared resources). Every
  // lane here holds intervals of 100 and 201 samples at k = 0, which a threshold of 16, a minimum count of 64
  // and a tolerance of 48/4096 seed at UI = 0x64787, as lane 7 above. Each setting is written, to a value at
  // which no lane would be seeded, right behind a RESCAN of three lanes, and a STATUS command behind the write
  // must show the rescan busy. The three lanes must be seeded, the register must read the new value, and a
  // rescan of a fourth lane must then find no estimate.
  task automatic held_setting(int address, logic [31:0] value, logic [31:0] restore, int first);
    rescan_send(16'h0007 << first);
    top_write(address, value);
    status();
    if (!status_word[16])
      fail($sformatf("top reg %0d written after the rescan of lanes %0d to %0d ended", address, first, first + 2));
    expect_rescan(16'h0007 << first, 16'h0000);
    for (int lane = first; lane < first + 3; lane++)
      expect_lane_register(lane, REG_PERIOD, 32'h0006_4787);
    expect_top_register(address, value);
    rescan_send(16'h0008 << first);
    expect_rescan(16'h0000, 16'h0008 << first);
    top_write(address, restore);
  endtask

  task automatic run_search_held();
    top_write(TOP_SEARCH_THRESHOLD, 32'h0000_0010);
    top_write(TOP_SEARCH_MIN_COUNT, 32'h0000_0040);
    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_0030);
    for (int lane = 0; lane < 12; lane++) begin
      gen_cycle(lane, {100.0, 201.0});
      setup_lane(lane, 0, 32'h0000_0803, 0, 32'h0000_0c00, 64);
    end
    wait_sent();
    wait_core(300);
    for (int lane = 0; lane < 12; lane++)
      gen_mode[lane] = GEN_RUN;
    wait_core(2500);
    for (int lane = 0; lane < 12; lane++)
      stop_low(lane);
    wait_core(20);

    // a threshold of 0x8000: no bin exceeds a quarter of it, so bit 15 alone leaves the lane without estimate
    held_setting(TOP_SEARCH_THRESHOLD, 32'h0000_8000, 32'h0000_0010, 0);
    // a minimum count of 0xFFFFF, more than the intervals counted
    held_setting(TOP_SEARCH_MIN_COUNT, 32'h000f_ffff, 32'h0000_0040, 4);
    // a tolerance of 16/4096, which lane 7 above misses by 40/4096
    held_setting(TOP_SEARCH_TOLERANCE, 32'h0000_0010, 32'h0000_0030, 8);
  endtask

endmodule
