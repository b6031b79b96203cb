module rze_tb;

  import rze_tb_pkg::*;

  // CLOCKS
  real core_period_ns = 0.941;
  real core_high_ns = 0.471;
  localparam real RING_PERIOD_NS = 10.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // The ring clock starts at an odd phase, and its period is no multiple of the core's.
  initial begin
    #3.7;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [27:0] in_data = '0;
  logic        in_eol = 1'b0;
  logic        in_eos = 1'b0;
  logic        in_eof = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [27:0] out_data;
  logic        out_eol;
  logic        out_eos;
  logic        out_eof;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rze dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_eol         (in_eol),
    .in_eos         (in_eos),
    .in_eof         (in_eof),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_eol        (out_eol),
    .out_eos        (out_eos),
    .out_eof        (out_eof),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // In test mode the ring node runs on clk_core, and the bench serves the ring on the same edges.
  logic ring_clock;
  assign ring_clock = test_mode ? clk_core : clk_ring;

  function automatic real ring_period_ns();
    return test_mode ? core_period_ns : RING_PERIOD_NS;
  endfunction

  // VERDICT
  string test_name = "workload";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 40) $display("further errors are counted, not printed");
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 100000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish();
      end
    end
  end

  // RANDOM STIMULUS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = xorshift(random_state);
    return random_state % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // CASE FILES
  string case_folder = "tests/cases";
  logic [8:0] file_config [4096];
  logic [31:0] file_beats [65536];

  config_t stripe_config [$];
  string stripe_case [$];
  int stripe_in_first [$];
  int stripe_in_count [$];
  int stripe_out_first [$];
  int stripe_out_count [$];
  logic [31:0] in_pool [$];
  logic [31:0] out_pool [$];

  // stripes end at eos
  task automatic read_beats(string path, ref logic [31:0] pool [$], ref int first [$], ref int count [$], output int stripes);
    int start = pool.size();
    stripes = 0;
    for (int i = 0; i < 65536; i++) file_beats[i] = BEAT_END;
    $readmemh(path, file_beats);
    for (int i = 0; i < 65536 && file_beats[i] != BEAT_END; i++) begin
      pool.push_back(file_beats[i]);
      if (file_beats[i][BEAT_EOS]) begin
        first.push_back(start);
        count.push_back(pool.size() - start);
        start = pool.size();
        stripes++;
      end
    end
    if (start != pool.size()) fail($sformatf("%s: beats after the last eos", path));
  endtask

  // CORE RESET WINDOW
  // in_ready and out_valid are judged low from the fourth rising edge after the pin falls, which leaves
  // the synchronizer and the output register their cycles, through the second edge after it rises.
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint core_reset_end_cycle = -1;
  bit core_judged = 1'b0;
  bit core_unknown_seen = 1'b0;  // reported once

  function automatic bit core_in_reset();
    return core_low_edges >= 4 && core_high_edges <= 2;
  endfunction

  // INPUT STREAM
  logic [31:0] in_queue [$];
  int in_queue_index [$];         // pool index of each queued beat
  int in_taken = 0;
  int in_limit = 1 << 30;
  int in_gap_percent = 0;
  bit in_bursts = 1'b0;
  int in_stall = 0;
  bit in_flush = 1'b0;
  int in_watch_index = -1;
  longint in_watch_cycle = -1;
  real in_watch_ns = -1.0;
  longint in_first_take_after_reset = -1;

  // OUTPUT STREAM
  logic [31:0] out_expect [$];
  int out_expect_index [$];
  int out_taken = 0;
  int out_limit = 1 << 30;
  int out_gap_percent = 0;
  bit out_bursts = 1'b0;
  int out_stall = 0;
  bit out_quiet = 1'b0;          // out_valid must stay low until the next input beat is taken
  int out_watch_index = -1;
  longint out_watch_cycle = -1;
  real out_first_ns = -1.0;
  real out_last_ns = -1.0;
  int out_measured = 0;
  logic [31:0] out_previous = '0;
  bit out_previous_waiting = 1'b0;

  function automatic string where_in_output(int index);
    for (int s = 0; s < stripe_out_first.size(); s++) begin
      if (index >= stripe_out_first[s] && index < stripe_out_first[s] + stripe_out_count[s]) begin
        int beats = out_width(stripe_config[s]) / 2;
        int offset = index - stripe_out_first[s];
        return $sformatf("%s stripe %0d line %0d beat %0d", stripe_case[s], s, offset / beats, offset % beats);
      end
    end
    return "a beat the test added";
  endfunction

  function automatic bit stall(int percent, bit bursts, ref int left);
    if (left > 0) begin
      left--;
      return 1'b1;
    end
    if (bursts && chance(1)) begin
      left = 16 + int'(random_below(64));
      return 1'b1;
    end
    return percent > 0 && chance(percent);
  endfunction

  // BUFFER RELEASE WATCH
  // While a stripe is output, the rows of the stripe after it take the buffers that its lines free,
  // and from its eighth row on a stripe takes those that its own lines free. The writer takes the
  // first two beats of a row before it waits for a buffer. in_ready must be high again by the second
  // edge after the later of the second beat and the last beat of the line that frees a buffer for
  // the row.
  localparam int RELEASE_EDGES = 2;
  bit release_on = 1'b0;
  int release_first = 0;
  int release_last = -1;
  int release_last_row [int];           // last stored row, by stripe
  int release_stripe_of [int];          // stripe, row and beat in the row, by pool index
  int release_row_of [int];
  int release_beat_of [int];
  longint release_line_end [longint];   // cycle of the last beat of a line, by stripe * 65536 + line
  bit release_waiting = 1'b0;
  int release_stripe = 0;
  int release_row = 0;
  longint release_second_beat = 0;
  int release_stalled = 0;
  int release_checked = 0;
  longint release_worst = 0;

  function automatic void watch_release(int first, int stripes);
    release_last_row.delete();
    release_stripe_of.delete();
    release_row_of.delete();
    release_beat_of.delete();
    release_line_end.delete();
    for (int s = first; s < first + stripes; s++) begin
      int row = 0;
      int beat = 0;
      for (int i = stripe_in_first[s]; i < stripe_in_first[s] + stripe_in_count[s]; i++) begin
        release_stripe_of[i] = s;
        release_row_of[i] = row;
        release_beat_of[i] = beat;
        beat++;
        if (in_pool[i][BEAT_EOL] || in_pool[i][BEAT_EOS]) begin
          row++;
          beat = 0;
        end
      end
      release_last_row[s] = (row < in_height(stripe_config[s]) ? row : in_height(stripe_config[s])) - 1;
    end
    release_first = first;
    release_last = first + stripes - 1;
    release_waiting = 1'b0;
    release_stalled = 0;
    release_checked = 0;
    release_worst = 0;
    release_on = 1'b1;
  endfunction

  function automatic void release_report(string what, int least_stalled);
    release_on = 1'b0;
    release_waiting = 1'b0;
    note($sformatf("%s: %0d rows waited for a buffer, %0d needed one that a line frees, in_ready high again within %0d edges",
                   what, release_stalled, release_checked, release_worst));
    if (release_stalled < least_stalled)
      fail($sformatf("%s: %0d rows waited for a buffer, at least %0d expected", what, release_stalled, least_stalled));
  endfunction

  function automatic void release_input(int index);
    if (!release_on || !release_beat_of.exists(index)) return;
    if (release_beat_of[index] != 1) return;
    if (release_stripe_of[index] == release_first && release_row_of[index] < BUFFERS) return;
    release_waiting = 1'b1;
    release_stripe = release_stripe_of[index];
    release_row = release_row_of[index];
    release_second_beat = core_cycle;
  endfunction

  function automatic void release_output(int index);
    if (!release_on) return;
    for (int s = release_first; s <= release_last; s++) begin
      int offset = index - stripe_out_first[s];
      int beats = out_width(stripe_config[s]) / 2;
      if (offset >= 0 && offset < stripe_out_count[s]) begin
        if (offset % beats == beats - 1) release_line_end[longint'(s) * 65536 + offset / beats] = core_cycle;
        return;
      end
    end
  endfunction

  // rows that stay in buffers after output line `line` of the stripe that frees them
  function automatic int rows_left(int freeing, int line);
    config_t c = stripe_config[freeing];
    int held;
    if (freeing != release_stripe) return rows_held(c, release_last_row[freeing], line) + release_row;
    if (line >= out_height(c) - 1) return 0;
    held = release_row - lowest_row(c, release_last_row[freeing], line + 1);
    return held > 0 ? held : 0;
  endfunction

  // Judged in the first cycle after the second beat in which in_ready is high.
  function automatic void release_ready();
    int earlier;
    int line;
    longint key;
    longint late;
    if (!release_waiting || core_cycle <= release_second_beat || in_ready !== 1'b1) return;
    release_waiting = 1'b0;
    if (core_cycle > release_second_beat + 1) release_stalled++;
    earlier = release_row < BUFFERS ? release_stripe - 1 : release_stripe;
    line = -1;
    while (line < out_height(stripe_config[earlier]) - 1 && rows_left(earlier, line) + 1 > BUFFERS) line++;
    if (line < 0) return;
    release_checked++;
    key = longint'(earlier) * 65536 + line;
    if (!release_line_end.exists(key)) return;
    late = core_cycle - (release_line_end[key] > release_second_beat ? release_line_end[key] : release_second_beat);
    if (late > release_worst) release_worst = late;
    if (late > RELEASE_EDGES)
      fail($sformatf("in_ready rose %0d edges after the last beat of line %0d of stripe %0d, which frees a buffer for row %0d of stripe %0d",
                     late, line, earlier, release_row, release_stripe));
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] beat;
    logic [31:0] wanted;
    int index;
    core_cycle++;

    // reset window
    if (!rst_core_n) begin
      if (core_high_edges != 0) core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 2 && core_low_edges >= 4) begin
        core_reset_end_cycle = core_cycle;
        core_judged = 1'b1;
        in_first_take_after_reset = -1;
      end
    end
    if (core_in_reset()) begin
      if (in_ready !== 1'b0) fail("in_ready is not low while the core is in reset");
      if (out_valid !== 1'b0) fail("out_valid is not low while the core is in reset");
    end
    if (core_judged && !core_unknown_seen && $isunknown({in_ready, out_valid, out_eol, out_eos, out_eof})) begin
      core_unknown_seen = 1'b1;
      fail($sformatf("unknown stream control after reset: in_ready %b out_valid %b out_eol %b out_eos %b out_eof %b",
                     in_ready, out_valid, out_eol, out_eos, out_eof));
    end

    // input beats
    release_ready();
    if (in_valid && in_ready) begin
      if (in_queue.size() == 0) begin
        fail("bench error: a beat was taken from an empty queue");
      end else begin
        void'(in_queue.pop_front());
        release_input(in_queue_index.pop_front());
      end
      if (in_taken == in_watch_index) begin
        in_watch_cycle = core_cycle;
        in_watch_ns = $realtime;
      end
      if (in_first_take_after_reset < 0) in_first_take_after_reset = core_cycle;
      in_taken++;
      out_quiet = 1'b0;
    end
    if (in_flush) begin
      in_queue.delete();
      in_queue_index.delete();
      in_flush = 1'b0;
      in_valid <= 1'b0;
    end else if (!(in_valid && !in_ready)) begin
      if (in_queue.size() > 0 && in_taken < in_limit && !stall(in_gap_percent, in_bursts, in_stall)) begin
        in_valid <= 1'b1;
        in_data <= in_queue[0][27:0];
        in_eol <= in_queue[0][BEAT_EOL];
        in_eos <= in_queue[0][BEAT_EOS];
        in_eof <= in_queue[0][BEAT_EOF];
      end else begin
        in_valid <= 1'b0;
      end
    end

    // output beats
    beat = {out_eof, out_eos, out_eol, 1'b0, out_data};
    if (core_judged && rst_core_n && core_high_edges > 2) begin
      if (out_previous_waiting && (out_valid !== 1'b1 || beat !== out_previous))
        fail($sformatf("output beat %08h changed or was withdrawn before it was taken", out_previous));
      if (out_quiet && out_valid) fail("out_valid is high while the memory test runs");
    end
    out_previous_waiting = core_judged && rst_core_n && out_valid === 1'b1 && !out_ready;
    out_previous = beat;
    if (core_judged && out_valid && out_ready) begin
      if (out_expect.size() == 0) begin
        fail($sformatf("unexpected output beat %08h", beat));
      end else begin
        wanted = out_expect.pop_front();
        index = out_expect_index.pop_front();
        if (beat !== wanted) fail($sformatf("output %s: expected %08h, seen %08h", where_in_output(index), wanted, beat));
        if (index >= 0) release_output(index);
      end
      if (out_taken == out_watch_index) out_watch_cycle = core_cycle;
      if (out_first_ns < 0.0) out_first_ns = $realtime;
      out_last_ns = $realtime;
      out_measured++;
      out_taken++;
    end
    out_ready <= core_judged && out_taken < out_limit && !stall(out_gap_percent, out_bursts, out_stall);
  end

  // RING RESET WINDOW
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_judged = 1'b0;
  bit ring_unknown_seen = 1'b0;  // reported once

  // RING MONITOR
  // Every byte leaves one cycle after it arrives. The bench predicts it, except the result byte of a
  // request that this node executes, which the access tasks check.
  logic [7:0] ring_rx_data [$];
  bit ring_rx_sop [$];
  real ring_in_last_ns = 0.0;
  int ring_packet_index = -1;
  bit ring_packet_here = 1'b0;
  bit ring_predicted = 1'b0;
  bit ring_predicted_valid = 1'b0;
  bit ring_predicted_sop = 1'b0;
  logic [7:0] ring_predicted_data = '0;
  bit ring_predicted_data_known = 1'b0;
  bit ring_must_be_quiet = 1'b0;

  always @(posedge ring_clock) begin
    bit in_reset;
    ring_cycle++;

    if (!rst_ring_n) begin
      if (ring_high_edges != 0) ring_low_edges = 0;
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end
    in_reset = ring_low_edges >= 3 && ring_high_edges <= 2;

    // this edge's output
    if (rst_ring_n && ring_high_edges >= 3) ring_judged = 1'b1;
    if (ring_judged && !ring_unknown_seen && $isunknown({ring_out_valid, ring_out_sop})) begin
      ring_unknown_seen = 1'b1;
      fail($sformatf("unknown ring control after reset: ring_out_valid %b ring_out_sop %b", ring_out_valid, ring_out_sop));
    end
    if (ring_must_be_quiet && ring_out_valid !== 1'b0) fail("ring_out_valid is not low while the ring node is in reset");
    if (ring_predicted) begin
      if (ring_out_valid !== ring_predicted_valid) begin
        fail($sformatf("ring_out_valid is %b one cycle after ring_in_valid %b", ring_out_valid, ring_predicted_valid));
      end else if (ring_predicted_valid) begin
        if (ring_out_sop !== ring_predicted_sop) fail($sformatf("ring_out_sop is %b, expected %b", ring_out_sop, ring_predicted_sop));
        if (ring_predicted_data_known && ring_out_data !== ring_predicted_data)
          fail($sformatf("ring_out_data is %02h, expected %02h", ring_out_data, ring_predicted_data));
      end
    end
    if (ring_out_valid === 1'b1) begin
      ring_rx_data.push_back(ring_out_data);
      ring_rx_sop.push_back(ring_out_sop);
    end

    // next edge's output
    ring_must_be_quiet = in_reset;
    ring_predicted = rst_ring_n && ring_high_edges >= 3;
    if (!ring_predicted) ring_packet_index = -1;
    ring_predicted_valid = ring_in_valid;
    ring_predicted_sop = ring_in_sop;
    ring_predicted_data = ring_in_data;
    ring_predicted_data_known = 1'b1;
    if (ring_in_valid) ring_in_last_ns = $realtime;
    if (ring_predicted && ring_in_valid) begin
      if (ring_in_sop) ring_packet_index = 0;
      else if (ring_packet_index >= 0) ring_packet_index++;
      if (ring_packet_index == 0) begin
        ring_packet_here = ring_in_data[7:6] < 2 && ring_in_data[5:0] == 0;
        if (ring_in_data[7:6] < 2 && ring_in_data[5:0] != 0) ring_predicted_data = ring_in_data - 8'd1;
        if (ring_packet_here) ring_predicted_data = {1'b1, ring_in_data[6], 6'd0};
      end
      if (ring_packet_index == 2 && ring_packet_here) ring_predicted_data_known = 1'b0;
    end
  end

  // RING ACCESS
  // The test drives the ring on falling edges of its clock and reads what the monitor gathered there.
  logic [7:0] pending [CONFIG_BYTES];

  task automatic ring_byte(logic [7:0] data, bit sop);
    ring_in_data = data;
    ring_in_valid = 1'b1;
    ring_in_sop = sop;
    @(negedge ring_clock);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clock);
  endtask

  task automatic ring_clear();
    ring_rx_data.delete();
    ring_rx_sop.delete();
  endtask

  task automatic ring_collect(int bytes);
    for (int i = 0; i < 4 && ring_rx_data.size() < bytes; i++) @(negedge ring_clock);
  endtask

  // One process serves every request, and the register service below does the same for register
  // work. Tasks called from many places are inlined by the simulator, and the bench would take
  // minutes to compile.
  bit ring_job = 1'b0;
  logic [1:0] ring_job_op;
  logic [7:0] ring_job_address;
  logic [7:0] ring_job_data;
  logic [7:0] ring_job_result;
  int ring_job_gap = 0;
  bit ring_log = 1'b0;

  initial begin
    forever begin
      wait (ring_job);
      @(negedge ring_clock);
      ring_clear();
      ring_byte({ring_job_op, 6'd0}, 1'b1);
      ring_idle(ring_job_gap);
      ring_byte(ring_job_address, 1'b0);
      ring_idle(ring_job_gap);
      ring_byte(ring_job_data, 1'b0);
      ring_collect(3);
      ring_job_result = 8'hxx;
      if (ring_rx_data.size() != 3) begin
        fail($sformatf("%0d response bytes for request %0d at %02h", ring_rx_data.size(), ring_job_op, ring_job_address));
      end else begin
        if (!ring_rx_sop[0] || ring_rx_sop[1] || ring_rx_sop[2]) fail($sformatf("response to %02h: sop flags wrong", ring_job_address));
        if (ring_rx_data[0] !== {1'b1, ring_job_op[0], 6'd0}) fail($sformatf("response to %02h: header %02h", ring_job_address, ring_rx_data[0]));
        if (ring_rx_data[1] !== ring_job_address) fail($sformatf("response to %02h: address byte %02h", ring_job_address, ring_rx_data[1]));
        ring_job_result = ring_rx_data[2];
      end
      if (ring_log) note($sformatf("ring %s %02h data %02h result %02h", ring_job_op == OP_READ ? "read" : "write",
                                   ring_job_address, ring_job_data, ring_job_result));
      ring_job = 1'b0;
    end
  end

  task automatic ring_request(logic [1:0] op, logic [7:0] address, logic [7:0] data, output logic [7:0] result, input int gap = 0);
    ring_job_op = op;
    ring_job_address = address;
    ring_job_data = data;
    ring_job_gap = gap;
    ring_job = 1'b1;
    wait (!ring_job);
    result = ring_job_result;
  endtask

  // REGISTER SERVICE
  typedef enum int {JOB_IDLE, JOB_WRITE, JOB_READ, JOB_AWAIT, JOB_CONFIG, JOB_CHECK, JOB_COMMIT, JOB_LOAD} job_kind_t;
  job_kind_t job = JOB_IDLE;
  logic [7:0] job_address;
  logic [7:0] job_data;
  logic [7:0] job_mask;
  logic [7:0] job_status;
  logic [7:0] job_result;
  config_t job_config;
  bit job_flag;
  int job_gap;
  real job_timeout_ns;
  string job_text;
  int job_first;
  int job_stripes;

  task automatic write_now(logic [7:0] address, logic [7:0] data, logic [7:0] status, int gap);
    logic [7:0] seen;
    ring_request(OP_WRITE, address, data, seen, gap);
    if (seen !== status) fail($sformatf("write %02h to %02h: status %02h, expected %02h", data, address, seen, status));
    if (seen === STATUS_DONE && address < CONFIG_BYTES) pending[address] = data & CONFIG_MASK[address];
  endtask

  // Status copies refresh every few ring cycles, so a value is awaited rather than read once.
  task automatic await_now(logic [7:0] address, logic [7:0] mask, logic [7:0] value, real timeout_ns, string what);
    logic [7:0] seen;
    real start = $realtime;
    forever begin
      ring_request(OP_READ, address, 8'h00, seen);
      if ((seen & mask) === (value & mask)) break;
      if ($realtime - start >= timeout_ns) begin
        fail($sformatf("%s: register %02h reads %02h, expected %02h under mask %02h", what, address, seen, value, mask));
        break;
      end
    end
  endtask

  task automatic load_now(string name, output int first, output int stripes);
    string base = {case_folder, "/", name};
    int configs = 0;
    int input_stripes;
    int output_stripes;
    first = stripe_config.size();
    for (int i = 0; i < 4096; i++) file_config[i] = 9'h100;
    $readmemh({base, ".cfg.hex"}, file_config);
    while (configs * CONFIG_BYTES < 4096 && file_config[configs * CONFIG_BYTES] != 9'h100) begin
      config_t c;
      for (int b = 0; b < CONFIG_BYTES; b++) begin
        if (file_config[configs * CONFIG_BYTES + b][8]) fail($sformatf("%s.cfg.hex: stripe %0d is cut short", base, configs));
        c[b] = file_config[configs * CONFIG_BYTES + b][7:0];
      end
      stripe_config.push_back(c);
      stripe_case.push_back(name);
      configs++;
    end
    read_beats({base, ".in.hex"}, in_pool, stripe_in_first, stripe_in_count, input_stripes);
    read_beats({base, ".out.hex"}, out_pool, stripe_out_first, stripe_out_count, output_stripes);
    stripes = configs;
    if (configs == 0) fail($sformatf("%s: no configuration", base));
    if (input_stripes != configs || output_stripes != configs)
      fail($sformatf("%s: %0d configurations, %0d input and %0d output stripes", base, configs, input_stripes, output_stripes));
    for (int s = first; s < first + configs && s < stripe_out_count.size(); s++) begin
      if (stripe_out_count[s] != out_width(stripe_config[s]) / 2 * out_height(stripe_config[s]))
        fail($sformatf("%s stripe %0d: %0d output beats for %s", base, s - first, stripe_out_count[s], describe(stripe_config[s])));
      if (!geometry_legal(stripe_config[s])) fail($sformatf("%s stripe %0d: illegal %s", base, s - first, describe(stripe_config[s])));
      note($sformatf("%s stripe %0d: %s, %0d input and %0d output beats", name, s - first, describe(stripe_config[s]),
                     s < stripe_in_count.size() ? stripe_in_count[s] : 0, stripe_out_count[s]));
    end
  endtask

  initial begin
    forever begin
      logic [7:0] status;
      real start;
      wait (job != JOB_IDLE);
      case (job)
        JOB_WRITE: write_now(job_address, job_data, job_status, job_gap);
        JOB_READ: ring_request(OP_READ, job_address, 8'h00, job_result, job_gap);
        JOB_AWAIT: await_now(job_address, job_mask, job_data, job_timeout_ns, job_text);
        JOB_CONFIG: begin
          for (int a = 0; a < CONFIG_BYTES; a++)
            if (!job_flag || pending[a] !== (job_config[a] & CONFIG_MASK[a])) write_now(8'(a), job_config[a], STATUS_DONE, 0);
        end
        JOB_CHECK: begin
          for (int a = 0; a < CONFIG_BYTES; a++) await_now(8'(a), 8'hFF, pending[a], 0.0, job_text);
        end
        JOB_COMMIT: begin
          start = $realtime;
          while (job_flag) begin
            ring_request(OP_READ, REG_STATUS, 8'h00, status);
            if (status[5:4] < 2) break;
            if ($realtime - start > 400000.0) begin
              fail("the stripe queue stays full");
              break;
            end
          end
          for (int a = 0; a < CONFIG_BYTES; a++) write_now(8'(a), job_config[a], STATUS_DONE, 0);
          write_now(REG_COMMAND, COMMAND_COMMIT, STATUS_DONE, 0);
          await_now(REG_STATUS, 8'h01, 8'h00, 400000.0, "commit: command still open");
          await_now(REG_RING_ERRORS, GEOMETRY, 8'h00, 0.0, {"commit refused: ", describe(job_config)});
        end
        JOB_LOAD: load_now(job_text, job_first, job_stripes);
        default: ;
      endcase
      job = JOB_IDLE;
    end
  end

  task automatic run_job(job_kind_t kind);
    job = kind;
    wait (job == JOB_IDLE);
  endtask

  task automatic reg_write(logic [7:0] address, logic [7:0] data, logic [7:0] status = STATUS_DONE);
    job_address = address;
    job_data = data;
    job_status = status;
    job_gap = 0;
    run_job(JOB_WRITE);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [7:0] value);
    job_address = address;
    job_gap = 0;
    run_job(JOB_READ);
    value = job_result;
  endtask

  task automatic await_reg(logic [7:0] address, logic [7:0] mask, logic [7:0] value, real timeout_ns, string what);
    job_address = address;
    job_mask = mask;
    job_data = value;
    job_timeout_ns = timeout_ns;
    job_text = what;
    run_job(JOB_AWAIT);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [7:0] value, logic [7:0] mask = 8'hFF);
    await_reg(address, mask, value, 0.0, "read");
  endtask

  task automatic read_status(output logic [7:0] status);
    reg_read(REG_STATUS, status);
  endtask

  function automatic int queued(logic [7:0] status);
    return int'(status[5:4]);
  endfunction

  task automatic await_closed(real timeout_ns, string what);
    await_reg(REG_STATUS, 8'h01, 8'h00, timeout_ns, {what, ": command still open"});
  endtask

  task automatic write_config(config_t c, bit changed_only = 1'b0);
    job_config = c;
    job_flag = changed_only;
    run_job(JOB_CONFIG);
  endtask

  task automatic check_pending(string what);
    job_text = what;
    run_job(JOB_CHECK);
  endtask

  task automatic command(logic [7:0] value, logic [7:0] status = STATUS_DONE);
    reg_write(REG_COMMAND, value, status);
  endtask

  // commit flow
  task automatic commit(config_t c, bit wait_room = 1'b1);
    job_config = c;
    job_flag = wait_room;
    run_job(JOB_COMMIT);
  endtask

  task automatic load_case(string name, output int first, output int stripes);
    job_text = name;
    run_job(JOB_LOAD);
    first = job_first;
    stripes = job_stripes;
  endtask

  // CORE SIDE
  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic send_stripe(int s);
    for (int i = 0; i < stripe_in_count[s]; i++) begin
      in_queue.push_back(in_pool[stripe_in_first[s] + i]);
      in_queue_index.push_back(stripe_in_first[s] + i);
    end
  endtask

  task automatic expect_stripe(int s, int beats = -1);
    int count = beats < 0 ? stripe_out_count[s] : beats;
    for (int i = 0; i < count; i++) begin
      out_expect.push_back(out_pool[stripe_out_first[s] + i]);
      out_expect_index.push_back(stripe_out_first[s] + i);
    end
  endtask

  task automatic expect_beat(logic [31:0] beat);
    out_expect.push_back(beat);
    out_expect_index.push_back(-1);
  endtask

  task automatic flush_input();
    @(negedge clk_core);
    in_flush = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic await_streams(int timeout_cycles, string what);
    int waited = 0;
    while ((in_queue.size() != 0 || out_expect.size() != 0) && waited < timeout_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (in_queue.size() != 0 || out_expect.size() != 0)
      fail($sformatf("%s: %0d input beats not taken and %0d output beats not seen after %0d cycles",
                     what, in_queue.size(), out_expect.size(), timeout_cycles));
  endtask

  task automatic await_count(ref int counter, input int value, input int timeout_cycles, input string what);
    int waited = 0;
    while (counter < value && waited < timeout_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (counter < value) fail($sformatf("%s: count %0d of %0d after %0d cycles", what, counter, value, timeout_cycles));
  endtask

  function automatic int stream_cycles();
    return 4 * (in_queue.size() + out_expect.size()) + 40000;
  endfunction

  // idle engine and error flags
  task automatic check_idle(logic [7:0] core_errors, string what);
    core_idle(64);
    await_reg(REG_STATUS, 8'h71, 8'h00, 2000, {what, ": engine not idle"});
    await_reg(REG_CORE_ERRORS, 8'hFF, core_errors, 2000, {what, ": CORE_ERRORS"});
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles = 12);
    @(negedge clk_core);
    #(core_period_ns / 5.0);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns / 3.0);
    rst_core_n = 1'b1;
  endtask

  task automatic await_core_reset_end();
    while (!(rst_core_n && core_high_edges >= 3)) @(negedge clk_core);
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clock);
    #(ring_period_ns() / 7.0);
    rst_ring_n = 1'b0;
    for (int a = 0; a < CONFIG_BYTES; a++) pending[a] = 8'h00;
  endtask

  // Returns at the falling edge after the second rising edge after the pin rises, so that a byte
  // driven now is sampled in the first cycle after the reset.
  task automatic ring_reset_release();
    @(negedge ring_clock);
    #(ring_period_ns() / 3.0);
    rst_ring_n = 1'b1;
    @(posedge ring_clock);
    @(posedge ring_clock);
    @(negedge ring_clock);
  endtask

  task automatic power_up(int ring_cycles);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int a = 0; a < CONFIG_BYTES; a++) pending[a] = 8'h00;
    ring_idle(ring_cycles);
    #1.3;
    rst_ring_n = 1'b1;
    #2.9;
    rst_core_n = 1'b1;
    ring_idle(4);
  endtask

  // INPUT ERRORS
  // The flags that a stripe's input raises. Line lengths beyond IN_HEIGHT lines are left unjudged.
  function automatic void input_errors(int s, output logic [7:0] value, output logic [7:0] care);
    config_t c = stripe_config[s];
    int half_width = in_width(c) / 2;
    int height = in_height(c);
    int beats = 0;
    int lines = 0;
    value = 8'h00;
    care = SHORT_LINE | LONG_LINE | SHORT_STRIPE | LONG_STRIPE | FRAME_MARKER | RESYNC | ABORTED;
    for (int i = 0; i < stripe_in_count[s]; i++) begin
      logic [31:0] beat = in_pool[stripe_in_first[s] + i];
      beats++;
      if (beat[BEAT_EOF] && !beat[BEAT_EOS]) care &= ~FRAME_MARKER;
      if (beat[BEAT_EOL] || beat[BEAT_EOS]) begin
        if (lines < height) begin
          if (beats < half_width) value |= SHORT_LINE;
          if (beats > half_width) value |= LONG_LINE;
        end else if (beats != half_width) begin
          care &= ~(SHORT_LINE | LONG_LINE);
        end
        lines++;
        beats = 0;
      end
      if (beat[BEAT_EOS] && beat[BEAT_EOF] != flags(c)[6]) value |= FRAME_MARKER;
    end
    if (lines < height) value |= SHORT_STRIPE;
    if (lines > height) value |= LONG_STRIPE;
    value &= care;
  endfunction

  // STREAM SETTINGS
  task automatic stream_settings(int in_gap, int out_gap, bit bursts);
    in_gap_percent = in_gap;
    out_gap_percent = out_gap;
    in_bursts = bursts;
    out_bursts = bursts;
  endtask

  // TESTS

  // whole case with both streams running
  task automatic run_case(string name, int in_gap, int out_gap, bit bursts);
    int first;
    int stripes;
    load_case(name, first, stripes);
    stream_settings(in_gap, out_gap, bursts);
    watch_release(first, stripes);
    for (int s = first; s < first + stripes; s++) begin
      expect_stripe(s);
      send_stripe(s);
    end
    for (int s = first; s < first + stripes; s++) begin
      note($sformatf("commit stripe %0d: %s", s - first, describe(stripe_config[s])));
      commit(stripe_config[s]);
    end
    await_streams(stream_cycles(), name);
    release_report(name, 0);
    check_idle(8'h00, name);
  endtask

  // A short stripe with wide output lines, then narrower stripes whose rows wait for its buffers.
  task automatic test_release();
    int first;
    int stripes;
    load_case("release", first, stripes);
    stream_settings(0, 0, 1'b0);
    watch_release(first, stripes);
    for (int s = first; s < first + stripes; s++) begin
      expect_stripe(s);
      send_stripe(s);
    end
    for (int s = first; s < first + stripes; s++) commit(stripe_config[s]);
    await_streams(stream_cycles(), "release");
    release_report("release", 5);
    await_reg(REG_CORE_ERRORS, 8'hFF, SHORT_STRIPE, 2000, "release");
    command(COMMAND_CLEAR);
    await_closed(2000, "clear");
    check_idle(8'h00, "release");
  endtask

  // A stripe that ends after 4 of its 18 rows, while its first line waits for rows beyond them.
  task automatic test_short_end();
    int first;
    int stripes;
    load_case("shortend", first, stripes);
    stream_settings(20, 60, 1'b0);
    for (int s = first; s < first + stripes; s++) begin
      expect_stripe(s);
      send_stripe(s);
    end
    for (int s = first; s < first + stripes; s++) commit(stripe_config[s]);
    await_streams(stream_cycles(), "shortend");
    await_reg(REG_CORE_ERRORS, 8'hFF, SHORT_STRIPE, 2000, "shortend");
    command(COMMAND_CLEAR);
    await_closed(2000, "clear");
    check_idle(8'h00, "shortend");
  endtask

  task automatic test_workload();
    int first;
    int stripes;
    real mpps;
    load_case("workload", first, stripes);
    stream_settings(0, 0, 1'b0);
    expect_stripe(first);
    send_stripe(first);
    out_first_ns = -1.0;
    out_measured = 0;
    commit(stripe_config[first]);
    await_streams(stream_cycles(), "workload");
    if (out_measured > 1) begin
      mpps = 2.0 * out_measured / (out_last_ns - out_first_ns + core_period_ns) * 1000.0;
      note($sformatf("%0d output beats from %0.3f ns to %0.3f ns", out_measured, out_first_ns, out_last_ns));
      $display("FIGURE throughput_mpps %0.1f", mpps);
    end
    check_idle(8'h00, "workload");
  endtask

  // commit duration in ring cycles
  task automatic timed_commit(int s, output int cycles);
    logic [7:0] status;
    longint start;
    write_config(stripe_config[s]);
    command(COMMAND_COMMIT);
    start = ring_cycle;
    do read_status(status); while (status[STATUS_OPEN] && ring_cycle - start < 2000);
    cycles = int'(ring_cycle - start);
    note($sformatf("a commit closes %0d ring cycles after its COMMAND write", cycles));
  endtask

  // Commits the stripes x, y, x, ... until a commit stays open for 3 us with a full queue. The number
  // committed is returned, and the open commit is of the stripe that comes next in that order.
  task automatic fill_queue(int x, int y, output int committed);
    logic [7:0] status;
    committed = 0;
    while (committed < 4) begin
      write_config(stripe_config[committed % 2 == 0 ? x : y]);
      command(COMMAND_COMMIT);
      ring_idle(300);
      read_status(status);
      if (status[STATUS_OPEN]) break;
      committed++;
    end
    if (!status[STATUS_OPEN]) fail($sformatf("no commit waited after %0d stripes were committed", committed));
    else if (queued(status) != 2) fail($sformatf("STATUS %02h while a commit waits", status));
    note($sformatf("commit %0d waits with STATUS %02h", committed + 1, status));
  endtask

  // mid-stripe commit and a waiting commit
  task automatic test_backtoback();
    int first;
    int stripes;
    int a;
    int b;
    int next;
    bit waited = 1'b0;
    logic [7:0] status;
    load_case("backtoback", first, stripes);
    if (stripes < 2) begin
      fail("backtoback needs two stripes");
      return;
    end
    a = first;
    b = first + 1;
    stream_settings(0, 0, 1'b0);
    for (int s = 0; s < 4; s++) begin
      expect_stripe(s % 2 == 0 ? a : b);
      send_stripe(s % 2 == 0 ? a : b);
    end

    in_limit = in_taken + in_width(stripe_config[a]) * 3 / 4;
    commit(stripe_config[a]);
    await_count(in_taken, in_limit, 20000, "first lines of stripe A");

    note("commit stripe B in the middle of stripe A");
    commit(stripe_config[b]);
    read_status(status);
    if (in_taken >= stripe_in_count[a]) fail("stripe A was complete before B was committed");
    if (queued(status) < 1 || status[STATUS_OPEN]) fail($sformatf("STATUS %02h after B was committed", status));

    for (int s = 2; s < 4; s++) begin
      next = s % 2 == 0 ? a : b;
      if (waited) begin
        commit(stripe_config[next]);
        continue;
      end
      write_config(stripe_config[next]);
      command(COMMAND_COMMIT);
      ring_idle(300);
      read_status(status);
      if (status[STATUS_OPEN]) begin
        note($sformatf("commit %0d waits with STATUS %02h", s + 1, status));
        if (queued(status) != 2) fail($sformatf("STATUS %02h while a commit waits", status));
        waited = 1'b1;
        in_limit = 1 << 30;
        await_closed(200000.0, "commit after a full queue");
      end
    end
    if (!waited) fail("no commit waited for a free queue entry");

    in_limit = 1 << 30;
    await_streams(stream_cycles(), "backtoback");
    check_idle(8'h00, "backtoback");

    note("tall stripes, input at full rate and output held back");
    run_case("tall", 0, 50, 1'b0);

    note("short stripes that change STEP and X_START");
    run_case("switch", 0, 20, 1'b0);

    note("rows of the next stripe waiting for the buffers of a short stripe");
    test_release();
  endtask

  task automatic test_malformed(string name);
    int first;
    int stripes;
    logic [7:0] value;
    logic [7:0] care;
    load_case(name, first, stripes);
    stream_settings(5, 10, 1'b0);
    for (int s = first; s < first + stripes; s++) begin
      input_errors(s, value, care);
      note($sformatf("stripe %0d: %s, expecting CORE_ERRORS %02h under %02h", s - first, describe(stripe_config[s]), value, care));
      expect_stripe(s);
      send_stripe(s);
      commit(stripe_config[s]);
      await_streams(stream_cycles(), $sformatf("malformed stripe %0d", s - first));
      await_reg(REG_CORE_ERRORS, care, value, 2000, $sformatf("malformed stripe %0d", s - first));
      ring_idle(20);
      expect_reg(REG_CORE_ERRORS, value, care);
      command(COMMAND_CLEAR);
      await_closed(2000, "clear");
      await_reg(REG_CORE_ERRORS, 8'hFF, 8'h00, 2000, "CORE_ERRORS after CLEAR");
    end
    check_idle(8'h00, name);
  endtask

  task automatic test_core_reset();
    int x;
    int y;
    int stripes;
    int half_width;
    int taken;
    logic [7:0] status;
    int hold_row;
    int duration;
    int committed;
    int held;
    config_t last_x;
    config_t plain_x;
    load_case("small", x, stripes);
    load_case("small2", y, stripes);
    half_width = in_width(stripe_config[x]) / 2;
    last_x = with_flags(stripe_config[x], flags(stripe_config[x]) | FLAG_LAST);
    plain_x = with_flags(stripe_config[x], flags(stripe_config[x]) & ~FLAG_LAST);
    hold_row = int'(y_start(stripe_config[x]) >> 16) + 4;
    if (hold_row > in_height(stripe_config[x]) - 1) hold_row = in_height(stripe_config[x]) - 1;
    stream_settings(0, 0, 1'b0);

    note("core reset with the input stripe and the output stripe open, LAST set");
    for (int i = 0; i < 3; i++) if (out_pool[stripe_out_first[x] + i][BEAT_EOS]) fail("small: stripe too short for this test");
    expect_stripe(x, 3);
    out_limit = out_taken + 3;
    send_stripe(x);
    in_limit = in_taken + hold_row * half_width + half_width / 2;
    commit(last_x);
    await_count(in_taken, in_limit, 20000, "input of stripe X into the middle of a line");
    await_count(out_taken, out_limit, 20000, "three output beats of stripe X");
    core_reset_pulse();
    in_limit = 1 << 30;
    out_limit = 1 << 30;
    expect_beat(32'hE000_0000);
    await_core_reset_end();
    await_streams(2000, "resync through in_eos and the closing beat");
    if (in_first_take_after_reset < 0) fail("no beat was taken after the reset");
    else note($sformatf("the first beat after the reset was taken %0d cycles after the reset ended",
                        in_first_take_after_reset - core_reset_end_cycle));
    if (in_first_take_after_reset > core_reset_end_cycle + 4) fail("the resync did not take the waiting beat within 4 cycles");
    taken = in_taken;
    send_stripe(y);
    core_idle(200);
    if (in_taken != taken) fail("a beat was taken after the resync with no configuration committed");
    await_reg(REG_CORE_ERRORS, 8'hFF, RESYNC | ABORTED, 2000, "after the reset with both stripes open");
    read_status(status);
    if (queued(status) != 0) fail($sformatf("QUEUED is %0d after a core reset", queued(status)));
    check_pending("pending registers after a core reset");
    expect_stripe(y);
    commit(stripe_config[y]);
    await_streams(stream_cycles(), "stripe after the resync");
    command(COMMAND_CLEAR);
    await_closed(2000, "clear");

    note("core reset with the output stripe open, and a beat offered as it ends");
    expect_stripe(x, stripe_out_count[x] - 3);
    out_limit = out_taken + stripe_out_count[x] - 3;
    send_stripe(x);
    commit(plain_x);
    await_count(out_taken, out_limit, 20000, "output of stripe X but its last three beats");
    await_streams(20000, "input of stripe X");
    core_reset_pulse();
    send_stripe(y);
    out_limit = 1 << 30;
    expect_beat(32'h6000_0000);
    await_core_reset_end();
    taken = in_taken;
    core_idle(200);
    if (in_taken != taken) fail("a beat was taken after the reset with no configuration committed");
    await_reg(REG_CORE_ERRORS, 8'hFF, ABORTED, 2000, "after the reset with the output stripe open");
    expect_stripe(y);
    commit(stripe_config[y]);
    await_streams(stream_cycles(), "stripe after the aborted output");
    command(COMMAND_CLEAR);
    await_closed(2000, "clear");

    note("core reset while a commit waits for a full queue");
    fill_queue(x, y, committed);
    held = committed % 2 == 0 ? x : y;
    core_reset_pulse();
    await_core_reset_end();
    await_closed(2000.0, "commit held across the core reset");
    await_reg(REG_STATUS, 8'h30, 8'h10, 2000.0, "the held commit executed once");
    expect_stripe(held);
    send_stripe(held);
    await_streams(stream_cycles(), "stripe of the held commit");
    taken = in_taken;
    send_stripe(held == x ? y : x);
    core_idle(300);
    if (in_taken != taken) fail("a second stripe was taken: the held commit executed twice, or the queue survived the reset");
    flush_input();

    timed_commit(y, duration);
    expect_stripe(y);
    send_stripe(y);
    await_streams(stream_cycles(), "stripe after a timed commit");
    for (int step = 1; step <= 3; step++) begin
      int delay = step < 3 ? duration * step / 3 : duration - 2;
      note($sformatf("core reset %0d ring cycles after a COMMAND write", delay));
      write_config(stripe_config[y]);
      command(COMMAND_COMMIT);
      ring_idle(delay);
      core_reset_pulse();
      await_core_reset_end();
      await_closed(2000.0, "commit across the core reset");
      ring_idle(40);
      read_status(status);
      note($sformatf("QUEUED %0d after the reset", queued(status)));
      if (queued(status) > 1) fail($sformatf("QUEUED is %0d after one commit and a core reset", queued(status)));
      if (queued(status) == 0) commit(stripe_config[y]);
      expect_stripe(y);
      send_stripe(y);
      await_streams(stream_cycles(), "stripe after a commit across the reset");
    end

    note("both resets together with the input stripe and the output stripe open");
    expect_stripe(x, 3);
    out_limit = out_taken + 3;
    send_stripe(x);
    in_limit = in_taken + hold_row * half_width + half_width / 2;
    commit(stripe_config[x]);
    await_count(in_taken, in_limit, 20000, "input of stripe X into the middle of a line");
    await_count(out_taken, out_limit, 20000, "three output beats of stripe X");
    ring_reset_assert();
    rst_core_n = 1'b0;
    ring_idle(10);
    rst_core_n = 1'b1;
    ring_reset_release();
    await_core_reset_end();
    in_limit = 1 << 30;
    out_limit = 1 << 30;
    taken = in_taken;
    core_idle(300);
    if (in_taken != taken) fail("beats were taken after both resets with no configuration committed");
    await_reg(REG_CORE_ERRORS, 8'hFF, 8'h00, 2000.0, "after both resets");
    flush_input();
    expect_stripe(y);
    send_stripe(y);
    commit(stripe_config[y]);
    await_streams(stream_cycles(), "stripe after both resets");
    check_idle(8'h00, "core_reset");

    test_handover();
  endtask

  // Stripes of other widths and zooms follow each other with no gap. A core reset in the middle of
  // a line of the third meets a commit that waits for a full queue, so the next stripe starts as
  // soon as the reset ends.
  task automatic test_handover();
    int first;
    int stripes;
    int c;
    int d;
    int beats;
    int committed;
    load_case("handover", first, stripes);
    c = first + 2;
    d = first + 3;
    beats = out_width(stripe_config[c]) + out_width(stripe_config[c]) / 4;
    stream_settings(0, 0, 1'b0);

    note("three stripes back to back, the output held in the third line of the third");
    expect_stripe(first);
    expect_stripe(first + 1);
    expect_stripe(c, beats);
    out_limit = out_taken + stripe_out_count[first] + stripe_out_count[first + 1] + beats;
    for (int s = first; s <= c; s++) send_stripe(s);
    for (int s = first; s <= c; s++) commit(stripe_config[s]);
    await_count(out_taken, out_limit, 40000, "output into the third line of the third stripe");
    fill_queue(d, d, committed);
    if (in_queue.size() == 0) fail("the third stripe's input was complete before the reset");

    note("core reset in mid-line, the waiting commit executes after it");
    core_reset_pulse();
    out_limit = 1 << 30;
    expect_beat(flags(stripe_config[c])[6] ? 32'hE000_0000 : 32'h6000_0000);
    expect_stripe(d);
    send_stripe(d);
    await_core_reset_end();
    await_closed(2000.0, "commit held across the reset in mid-line");
    await_streams(stream_cycles(), "stripe after the reset in mid-line");
    await_reg(REG_CORE_ERRORS, 8'hFF, RESYNC | ABORTED, 2000, "after the reset in mid-line");
    command(COMMAND_CLEAR);
    await_closed(2000, "clear");
    check_idle(8'h00, "handover");
  endtask

  task automatic test_ring_reset();
    int x;
    int y;
    int stripes;
    int taken;
    int duration;
    int committed;
    logic [7:0] status;
    load_case("small", x, stripes);
    load_case("small2", y, stripes);

    note("ring reset in mid-traffic");
    stream_settings(10, 10, 1'b0);
    expect_stripe(x);
    expect_stripe(y);
    send_stripe(x);
    send_stripe(y);
    commit(stripe_config[x]);
    commit(stripe_config[y]);
    await_count(in_taken, stripe_in_count[x] + stripe_in_count[y] / 2, 20000, "half of stripe Y");
    note($sformatf("ring reset with %0d input beats taken and %0d output beats seen", in_taken, out_taken));
    ring_reset_assert();
    ring_idle(4);
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h5A, 1'b0);
    ring_idle(3);
    ring_reset_release();
    ring_clear();
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_byte(REG_IN_HEIGHT, 1'b0);
    ring_byte(8'h21, 1'b0);
    ring_collect(3);
    if (ring_rx_data.size() != 3 || ring_rx_data[2] !== STATUS_DONE) fail("the write in the first cycle after the ring reset got no done status");
    else pending[REG_IN_HEIGHT] = 8'h21;
    check_pending("pending registers after a ring reset");
    reg_write(REG_IN_HEIGHT, 8'h00);
    await_streams(stream_cycles(), "stripes across the ring reset");
    check_idle(8'h00, "after the ring reset in mid-traffic");

    note("ring reset while a commit waits for a full queue");
    stream_settings(0, 0, 1'b0);
    fill_queue(x, y, committed);
    ring_reset_assert();
    ring_idle(10);
    ring_reset_release();
    check_pending("pending registers after a ring reset in mid-handshake");
    await_reg(REG_STATUS, 8'h31, 8'h20, 2000.0, "queue after the ring reset");
    for (int s = 0; s < committed; s++) begin
      expect_stripe(s % 2 == 0 ? x : y);
      send_stripe(s % 2 == 0 ? x : y);
    end
    await_streams(stream_cycles(), "queued stripes after the ring reset");
    taken = in_taken;
    send_stripe(committed % 2 == 0 ? x : y);
    core_idle(300);
    if (in_taken != taken) fail("a stripe was taken for the commit that the ring reset dropped");
    flush_input();

    timed_commit(x, duration);
    expect_stripe(x);
    send_stripe(x);
    await_streams(stream_cycles(), "stripe after a timed commit");
    for (int step = 1; step <= 4; step++) begin
      int delay = step < 4 ? duration * step / 4 : duration - 2;
      note($sformatf("ring reset %0d ring cycles after a COMMAND write", delay));
      write_config(stripe_config[x]);
      command(COMMAND_COMMIT);
      ring_idle(delay);
      ring_reset_assert();
      ring_idle(9);
      ring_reset_release();
      ring_idle(40);
      read_status(status);
      note($sformatf("STATUS %02h after the reset", status));
      if (queued(status) > 1) fail($sformatf("QUEUED is %0d after one commit and a ring reset", queued(status)));
      if (queued(status) == 0) commit(stripe_config[x]);
      commit(stripe_config[y]);
      expect_stripe(x);
      expect_stripe(y);
      send_stripe(x);
      send_stripe(y);
      await_streams(stream_cycles(), "stripes after a ring reset in mid-handshake");
    end
    check_idle(8'h00, "ring_reset");
  endtask

  localparam int FAULT_BITS [14] = '{0, 63, 13, 56, 27, 40, 5, 60, 33, 18, 50, 9, 58, 44};

  task automatic run_bist(string what, output real start_ns, output real done_ns, output logic [7:0] status);
    command(COMMAND_BIST_START);
    start_ns = ring_in_last_ns;
    await_reg(REG_STATUS, 8'h06, 8'h02, 4000, {what, ": BIST_BUSY"});
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) break;
      if ($realtime - start_ns > 40000.0) begin
        fail($sformatf("%s: STATUS %02h, no BIST_DONE after 40 us", what, status));
        break;
      end
    end
    done_ns = ring_in_last_ns;
  endtask

  // one test with at most one failing macro
  task automatic bist_check(string what, int macro);
    real start_ns;
    real done_ns;
    logic [7:0] status;
    logic [7:0] low;
    logic [7:0] high;
    run_bist(what, start_ns, done_ns, status);
    reg_read(REG_BIST_FAIL_LOW, low);
    reg_read(REG_BIST_FAIL_HIGH, high);
    if (status[STATUS_BIST_PASS] !== (macro < 0)) fail($sformatf("%s: STATUS %02h", what, status));
    if ({high, low} !== (macro < 0 ? 16'h0000 : 16'(1 << macro))) fail($sformatf("%s: BIST_FAIL %02h%02h", what, high, low));
  endtask

  task automatic bist_cleared(string what);
    await_reg(REG_STATUS, 8'h0E, 8'h00, 2000.0, {what, ": BIST flags"});
    expect_reg(REG_BIST_FAIL_LOW, 8'h00);
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);
  endtask

  // Status while a test runs, a start request that it ignores, a ring reset that it outlives, and a
  // core reset that ends it. idle_cycles is the length of a test on an idle engine.
  task automatic test_bist_status(int idle_cycles);
    real start_ns;
    real done_ns;
    logic [7:0] status;
    int cycles;

    note("status while the test runs, a second BIST_START and a ring reset in mid-test");
    fault_macro = 3;
    fault_bit = 21;
    fault_value = 1'b1;
    fault_address = -1;
    command(COMMAND_BIST_START);
    start_ns = ring_in_last_ns;
    await_reg(REG_BIST_FAIL_LOW, 8'hFF, 8'h08, 4000, "macro 3 failing in mid-test");
    read_status(status);
    if (status[3:1] !== 3'b001) fail($sformatf("STATUS %02h in mid-test", status));
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);
    command(COMMAND_BIST_START);
    ring_reset_assert();
    ring_idle(10);
    ring_reset_release();
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) break;
      if ($realtime - start_ns > 40000.0) begin
        fail("no BIST_DONE after 40 us");
        break;
      end
    end
    done_ns = ring_in_last_ns;
    cycles = int'((done_ns - start_ns) / core_period_ns + 0.5);
    note($sformatf("BIST_DONE %0d cycles after the first request", cycles));
    if (cycles > idle_cycles + 400) fail("the second BIST_START or the ring reset lengthened the test");
    if (status[STATUS_BIST_PASS]) fail($sformatf("STATUS %02h with a stuck bit in macro 3", status));
    expect_reg(REG_BIST_FAIL_LOW, 8'h08);
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);

    note("core reset in mid-test");
    fault_macro = 12;
    fault_bit = 2;
    fault_value = 1'b0;
    command(COMMAND_BIST_START);
    await_reg(REG_BIST_FAIL_HIGH, 8'hFF, 8'h10, 4000, "macro 12 failing in mid-test");
    expect_reg(REG_BIST_FAIL_LOW, 8'h00);
    expect_reg(REG_STATUS, 8'h02, 8'h0E);
    core_reset_pulse();
    await_core_reset_end();
    bist_cleared("after a core reset in mid-test");
    fault_macro = -1;
    bist_check("clean test after the aborted one", -1);
  endtask

  task automatic test_mbist();
    int x;
    int y;
    int stripes;
    int cycles;
    int mark;
    real start_ns;
    real done_ns;
    logic [7:0] status;
    logic [7:0] low;
    logic [7:0] high;
    load_case("small", x, stripes);
    load_case("small2", y, stripes);
    stream_settings(0, 0, 1'b0);
    if (macro_models != 14 || macros_seen != 32'h3FFF)
      fail($sformatf("%0d macro models found, index mask %04h", macro_models, macros_seen));

    note("memory test results after power-up");
    bist_cleared("after power-up");

    // A test that started in a later March element would pass some faulty macros.
    note("first memory test after power-up, with a stuck bit in macro 5");
    fault_macro = 5;
    fault_bit = 17;
    fault_value = 1'b1;
    fault_address = -1;
    bist_check("first test after power-up", 5);

    note("first memory test after a core reset, with a stuck bit in macro 10");
    core_reset_pulse();
    await_core_reset_end();
    bist_cleared("after a core reset");
    fault_macro = 10;
    fault_bit = 42;
    fault_value = 1'b0;
    fault_address = 200;
    bist_check("first test after a core reset", 10);
    fault_macro = -1;
    core_reset_pulse();
    await_core_reset_end();
    bist_cleared("after a second core reset");

    note("memory test on an idle engine with a stripe queued");
    commit(stripe_config[x]);
    expect_reg(REG_STATUS, 8'h0E, 8'h00);
    command(COMMAND_BIST_START);
    start_ns = ring_in_last_ns;
    await_closed(2000, "BIST_START");
    in_watch_index = in_taken;
    expect_stripe(x);
    send_stripe(x);
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE]) break;
      if ($realtime - start_ns > 40000.0) begin
        fail("no BIST_DONE after 40 us");
        break;
      end
    end
    done_ns = ring_in_last_ns;
    cycles = int'((done_ns - start_ns) / core_period_ns + 0.5);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > 12000) fail("the memory test on an idle engine took over 12,000 cycles");
    if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_PASS]) fail($sformatf("STATUS %02h after a clean memory test", status));
    expect_reg(REG_BIST_FAIL_LOW, 8'h00);
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);
    await_streams(stream_cycles(), "stripe queued across the memory test");
    if (in_watch_ns < 0.0) fail("stripe X was never taken");
    else if (in_watch_ns < start_ns + 5120.0 * core_period_ns)
      fail($sformatf("the first beat was taken %0.0f ns after BIST_START, before the test can have finished", in_watch_ns - start_ns));
    in_watch_index = -1;

    for (int m = 0; m < 14; m++) begin
      fault_macro = m;
      fault_bit = FAULT_BITS[m];
      fault_value = m % 2;
      fault_address = (37 * m + 11) % 256;
      run_bist($sformatf("fault in macro %0d", m), start_ns, done_ns, status);
      if (status[STATUS_BIST_PASS]) fail($sformatf("BIST_PASS with a stuck bit %0d in macro %0d", fault_bit, m));
      reg_read(REG_BIST_FAIL_LOW, low);
      reg_read(REG_BIST_FAIL_HIGH, high);
      if ({high, low} !== 16'(1 << m)) fail($sformatf("BIST_FAIL %02h%02h with a fault in macro %0d", high, low, m));
    end
    fault_macro = -1;

    test_bist_status(cycles);

    note("memory test requested in the middle of a stripe");
    expect_stripe(x);
    expect_stripe(y);
    send_stripe(x);
    send_stripe(y);
    mark = in_taken + stripe_in_count[x];
    in_watch_index = mark;
    out_watch_index = out_taken + stripe_out_count[x] - 1;
    in_limit = in_taken + stripe_in_count[x] / 2;
    commit(stripe_config[x]);
    commit(stripe_config[y]);
    await_count(in_taken, in_limit, 20000, "half of stripe X");
    command(COMMAND_BIST_START);
    start_ns = ring_in_last_ns;
    in_limit = 1 << 30;
    await_count(out_taken, out_watch_index + 1, 20000, "output of stripe X");
    out_quiet = 1'b1;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) break;
      if ($realtime - start_ns > 40000.0) begin
        fail("no BIST_DONE after 40 us");
        break;
      end
    end
    if (!status[STATUS_BIST_PASS]) fail($sformatf("STATUS %02h after a memory test in mid-stripe", status));
    if (in_watch_cycle >= 0 && out_watch_cycle >= 0 && in_watch_cycle < out_watch_cycle + 5120)
      fail($sformatf("stripe Y began %0d cycles after stripe X's last output beat, within the memory test",
                     in_watch_cycle - out_watch_cycle));
    await_streams(stream_cycles(), "stripes around the memory test");
    if (in_watch_cycle < 0) fail("stripe Y was never taken");

    note("memory test right after a core reset, with image rows in the macros");
    core_reset_pulse();
    await_core_reset_end();
    bist_cleared("after a core reset");
    bist_check("clean test after a core reset", -1);
    check_idle(8'h00, "mbist");
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] status;
    config_t c;
    int x;
    int y;
    int stripes;
    int committed;
    int hops [4] = '{1, 2, 33, 63};
    logic [7:0] unused [6] = '{8'h14, 8'h1F, 8'h26, 8'h7F, 8'h80, 8'hFF};

    note("register reset values");
    check_pending("pending registers after power-up");
    await_reg(REG_STATUS, 8'hFF, 8'h00, 2000, "STATUS after power-up");
    expect_reg(REG_RING_ERRORS, 8'h00);
    expect_reg(REG_CORE_ERRORS, 8'h00);
    expect_reg(REG_BIST_FAIL_LOW, 8'h00);
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);
    foreach (unused[i]) expect_reg(unused[i], 8'h00);

    note("read-back of the pending registers");
    for (int p = 0; p < 3; p++) begin
      logic [7:0] pattern = p == 0 ? 8'hFF : p == 1 ? 8'hA5 : 8'h5A;
      for (int a = 0; a < CONFIG_BYTES; a++) reg_write(8'(a), pattern);
      check_pending("read-back");
    end
    for (int a = 0; a < CONFIG_BYTES; a++) reg_write(8'(a), 8'h00);

    note("packets for other nodes and responses");
    foreach (hops[i]) begin
      @(negedge ring_clock);
      ring_byte({OP_WRITE, 6'(hops[i])}, 1'b1);
      ring_byte(REG_IN_WIDTH, 1'b0);
      ring_byte(8'h77, 1'b0);
      ring_byte({OP_READ, 6'(hops[i])}, 1'b1);
      ring_byte(REG_STATUS, 1'b0);
      ring_byte(8'h99, 1'b0);
    end
    for (int op = 2; op < 4; op++) begin
      ring_byte({2'(op), 6'd0}, 1'b1);
      ring_byte(REG_IN_WIDTH, 1'b0);
      ring_byte(8'h3C, 1'b0);
      ring_byte({2'(op), 6'd5}, 1'b1);
      ring_byte(REG_FLAGS, 1'b0);
      ring_byte(8'hC3, 1'b0);
    end
    ring_idle(2);
    expect_reg(REG_IN_WIDTH, 8'h00);
    expect_reg(REG_FLAGS, 8'h00);

    note("long packets, gaps and packets cut short");
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h10, 1'b0);
    ring_byte(8'hDE, 1'b0);
    ring_byte(8'hAD, 1'b0);
    ring_byte({OP_WRITE, 6'd2}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h20, 1'b0);
    ring_byte(8'hBE, 1'b0);
    ring_idle(2);
    pending[REG_IN_WIDTH] = 8'h10;
    expect_reg(REG_IN_WIDTH, 8'h10);
    ring_request(OP_WRITE, REG_OUT_WIDTH, 8'h44, status, 2);
    if (status !== STATUS_DONE) fail($sformatf("write with gaps: status %02h", status));
    pending[REG_OUT_WIDTH] = 8'h44;
    ring_request(OP_READ, REG_OUT_WIDTH, 8'h00, value, 3);
    if (value !== 8'h44) fail($sformatf("read with gaps: %02h", value));
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_idle(1);
    ring_byte({OP_WRITE, 6'd0}, 1'b1);
    ring_byte(REG_OUT_WIDTH, 1'b0);
    ring_idle(2);
    ring_byte({OP_READ, 6'd0}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h00, 1'b0);
    ring_idle(2);
    check_pending("registers after packets cut short");

    note("writes to read-only and unused addresses");
    reg_write(REG_STATUS, 8'hFF, STATUS_BAD_ADDRESS);
    reg_write(REG_CORE_ERRORS, 8'hFF, STATUS_BAD_ADDRESS);
    reg_write(REG_BIST_FAIL_LOW, 8'hFF, STATUS_BAD_ADDRESS);
    reg_write(REG_BIST_FAIL_HIGH, 8'hFF, STATUS_BAD_ADDRESS);
    foreach (unused[i]) reg_write(unused[i], 8'hFF, STATUS_BAD_ADDRESS);
    expect_reg(REG_RING_ERRORS, BAD_ADDRESS);
    expect_reg(REG_STATUS, 8'h00);
    expect_reg(REG_CORE_ERRORS, 8'h00);

    note("COMMAND values other than one known bit");
    for (int v = 0; v < 9; v++) begin
      if (v == 1 || v == 2 || v == 4) continue;
      command(8'(v), STATUS_BAD_COMMAND);
    end
    expect_reg(REG_RING_ERRORS, BAD_ADDRESS | BAD_COMMAND);
    expect_reg(REG_STATUS, 8'h00);
    reg_write(REG_RING_ERRORS, BAD_COMMAND);
    expect_reg(REG_RING_ERRORS, BAD_ADDRESS);
    reg_write(REG_RING_ERRORS, 8'hF0);
    expect_reg(REG_RING_ERRORS, BAD_ADDRESS);
    reg_write(REG_RING_ERRORS, BAD_ADDRESS);
    expect_reg(REG_RING_ERRORS, 8'h00);

    note("geometry check");
    for (int g = 0; g < 22; g++) begin
      bit legal;
      case (g)
        0:  c = make_config(64, 16, 64, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        1:  c = make_config(64, 16, 66, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        2:  c = make_config(64, 16, 64, 17, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        3:  c = make_config(66, 16, 64, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        4:  c = make_config(65, 16, 64, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        5:  c = make_config(14, 16, 14, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        6:  c = make_config(2050, 16, 64, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        7:  c = make_config(64, 7, 64, 7, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        8:  c = make_config(64, 16, 0, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        9:  c = make_config(64, 16, 63, 16, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        10: c = make_config(64, 16, 64, 0, 'h10000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        11: c = make_config(64, 16, 64, 16, 'h07FFF, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        12: c = make_config(64, 16, 32, 8, 'h10001, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        13: c = make_config(64, 16, 40, 16, 'h10000, 'h2FFFF, 'h0, FLAG_RIGHT);
        14: c = make_config(64, 16, 40, 16, 'h10000, 'h30000, 'h0, FLAG_RIGHT);
        15: c = make_config(64, 16, 60, 16, 'h10000, 'h0, 'h0, FLAG_LEFT);
        16: c = make_config(64, 16, 62, 16, 'h10000, 'h0, 'h0, FLAG_LEFT);
        17: c = make_config(64, 16, 84, 20, 'h0C000, 'h18000, 'h4000, FLAG_LEFT | FLAG_RIGHT);
        18: c = make_config(64, 16, 86, 20, 'h0C000, 'h18000, 'h4000, FLAG_LEFT | FLAG_RIGHT);
        19: c = make_config(64, 16, 84, 21, 'h0C000, 'h18000, 'h4000, FLAG_LEFT | FLAG_RIGHT);
        20: c = make_config(2048, 16383, 4096, 32765, 'h08000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
        default: c = make_config(2048, 16383, 4096, 32767, 'h08000, 'h0, 'h0, FLAG_LEFT | FLAG_RIGHT);
      endcase
      legal = geometry_legal(c);
      write_config(c, 1'b1);
      command(COMMAND_COMMIT);
      await_closed(4000.0, $sformatf("commit of %s", describe(c)));
      expect_reg(REG_RING_ERRORS, legal ? 8'h00 : GEOMETRY);
      await_reg(REG_STATUS, 8'h31, legal ? 8'h10 : 8'h00, 2000.0, $sformatf("queue after the commit of %s", describe(c)));
      if (legal) begin
        core_reset_pulse();
        await_core_reset_end();
        await_reg(REG_STATUS, 8'h30, 8'h00, 2000.0, "queue after a core reset");
      end else begin
        reg_write(REG_RING_ERRORS, GEOMETRY);
        expect_reg(REG_RING_ERRORS, 8'h00);
      end
    end

    note("writes while a command is open");
    load_case("small", x, stripes);
    load_case("small2", y, stripes);
    fill_queue(x, y, committed);
    reg_write(REG_IN_WIDTH, 8'h42, STATUS_COMMAND_OPEN);
    reg_write(REG_FLAGS, 8'h7F, STATUS_COMMAND_OPEN);
    command(COMMAND_CLEAR, STATUS_COMMAND_OPEN);
    command(COMMAND_BIST_START, STATUS_COMMAND_OPEN);
    check_pending("pending registers after refused writes");
    expect_reg(REG_RING_ERRORS, WRITE_REFUSED);
    reg_write(REG_RING_ERRORS, WRITE_REFUSED);
    expect_reg(REG_RING_ERRORS, 8'h00);
    core_reset_pulse();
    await_core_reset_end();
    await_closed(2000, "commit held across the core reset");
    await_reg(REG_STATUS, 8'h30, 8'h10, 2000, "the held commit executed once");
    core_reset_pulse();
    await_core_reset_end();
    await_reg(REG_STATUS, 8'h30, 8'h00, 2000, "queue after a core reset");

    note("bytes before the first sop after a ring reset");
    ring_reset_assert();
    ring_idle(10);
    ring_reset_release();
    ring_byte({OP_WRITE, 6'd0}, 1'b0);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h33, 1'b0);
    ring_idle(2);
    check_pending("registers after bytes without sop");
    expect_reg(REG_RING_ERRORS, 8'h00);
    check_idle(8'h00, "ring");
  endtask

  // The ring node runs on clk_core. clk_ring keeps running, so that a clock mux that lets it through
  // is seen.
  task automatic test_test_mode();
    int x;
    int y;
    int stripes;
    logic [7:0] status;
    load_case("small", x, stripes);
    load_case("small2", y, stripes);
    stream_settings(10, 10, 1'b0);

    note("register access on clk_core");
    check_pending("pending registers after power-up");
    await_reg(REG_STATUS, 8'hFF, 8'h00, 2000.0, "STATUS after power-up");
    for (int a = 0; a < CONFIG_BYTES; a++) reg_write(8'(a), 8'hA5 ^ 8'(29 * a));
    check_pending("read-back");
    reg_write(REG_CORE_ERRORS, 8'hFF, STATUS_BAD_ADDRESS);
    expect_reg(REG_RING_ERRORS, BAD_ADDRESS);
    reg_write(REG_RING_ERRORS, BAD_ADDRESS);
    expect_reg(REG_RING_ERRORS, 8'h00);

    note("packets for other nodes");
    @(negedge ring_clock);
    ring_byte({OP_WRITE, 6'd3}, 1'b1);
    ring_byte(REG_IN_WIDTH, 1'b0);
    ring_byte(8'h77, 1'b0);
    ring_byte({OP_READ_RESPONSE, 6'd0}, 1'b1);
    ring_byte(REG_FLAGS, 1'b0);
    ring_byte(8'hC3, 1'b0);
    ring_idle(2);
    check_pending("registers after packets for other nodes");

    note("two stripes committed on clk_core");
    expect_stripe(x);
    expect_stripe(y);
    send_stripe(x);
    send_stripe(y);
    commit(stripe_config[x]);
    commit(stripe_config[y]);
    read_status(status);
    if (status[STATUS_OPEN] || (queued(status) == 0 && !status[STATUS_ACTIVE])) fail($sformatf("STATUS %02h after two commits", status));
    await_streams(stream_cycles(), "stripes in test mode");
    check_idle(8'h00, "test_mode");
  endtask

  // Every flop and memory word of the design starts at random, and both resets are held for the
  // minimum of 8 ring cycles.
  task automatic test_cold_start();
    int x;
    int stripes;
    load_case("small", x, stripes);
    stream_settings(0, 0, 1'b0);

    note("registers after power-up");
    check_pending("pending registers after power-up");
    await_reg(REG_STATUS, 8'hFF, 8'h00, 2000, "STATUS after power-up");
    expect_reg(REG_RING_ERRORS, 8'h00);
    expect_reg(REG_CORE_ERRORS, 8'h00);
    expect_reg(REG_BIST_FAIL_LOW, 8'h00);
    expect_reg(REG_BIST_FAIL_HIGH, 8'h00);

    note("first stripe");
    expect_stripe(x);
    send_stripe(x);
    commit(stripe_config[x]);
    await_streams(stream_cycles(), "first stripe");

    note("first memory test");
    bist_check("first test after power-up", -1);
    check_idle(8'h00, "cold_start");
  endtask

  // RUN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_log = $test$plusargs("ring_log");
    random_state = xorshift(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
    if (random_state == 0) random_state = 32'h2545_F491;
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns));
    test_mode = test_name == "test_mode";
    power_up(test_name == "cold_start" ? 8 : 10);
    case (test_name)
      "workload": begin
        watchdog_ns = 100000.0;
        test_workload();
      end
      "zooms": begin
        watchdog_ns = 200000.0;
        run_case("zooms", 30, 30, 1'b1);
        note("lines whose first read takes 1 to 4 pixels");
        run_case("starts", 30, 30, 1'b1);
      end
      "backtoback": begin
        watchdog_ns = 200000.0;
        test_backtoback();
      end
      "frame": begin
        watchdog_ns = 200000.0;
        run_case("frame", 10, 10, 1'b0);
        note("rows that fill both macros of a buffer");
        run_case("wide", 10, 10, 1'b0);
      end
      "outer": begin
        watchdog_ns = 200000.0;
        run_case("outer", 20, 20, 1'b1);
        note("direction estimates at their thresholds");
        run_case("thresholds", 20, 20, 1'b1);
      end
      "malformed": begin
        watchdog_ns = 300000.0;
        test_malformed("malformed");
        test_malformed("firstbeat");
        note("a stripe that ends before the rows of its first line");
        test_short_end();
      end
      "core_reset": begin
        watchdog_ns = 200000.0;
        test_core_reset();
      end
      "ring_reset": begin
        watchdog_ns = 200000.0;
        test_ring_reset();
      end
      "mbist": begin
        watchdog_ns = 400000.0;
        test_mbist();
      end
      "frameend": begin
        watchdog_ns = 200000.0;
        run_case("frameend", 0, 0, 1'b0);
      end
      "ring": begin
        watchdog_ns = 300000.0;
        test_ring();
      end
      "test_mode": begin
        watchdog_ns = 100000.0;
        test_test_mode();
      end
      "cold_start": begin
        watchdog_ns = 100000.0;
        test_cold_start();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
