// Tile testbench

module topo_tile_tb;

  // Latency, event spacing and port widths
  localparam int LATENCY_CYCLES = 56;
  localparam int EVENT_SPACING_CYCLES = 24;
  localparam int OBJECT_DATA_BITS = 206;
  localparam int CONDITION_BITS = 8;
  localparam int MASS_BITS = 24;
  localparam int RING_BYTE_BITS = 8;
  localparam int SCAN_CHAINS = 16;

  localparam int EVENT_DEPTH = 2048;
  localparam int RING_DEPTH = 4096;
  localparam int EVENT_WORD_BITS = 320;
  localparam int RING_WORD_BITS = 64;
  localparam int PRINTED_ERRORS = 20;
  localparam int PROGRESS_RESULTS = 200;
  localparam int PROGRESS_RING_RECORDS = 1000;
  localparam int DRAIN_CYCLES = LATENCY_CYCLES + 8;
  localparam real RING_OFFSET_NS = 0.123;
  localparam real RING_HALF_PERIOD_NS = 5.0;

  // Event record fields, as the reference model writes them
  localparam int APPLY_BIT = 206;
  localparam int EXPECT_BIT = 207;
  localparam int EXPECTED_CONDITION_LSB = 208;
  localparam int EXPECTED_MASS_LSB = 216;
  localparam int GAP_LSB = 240;
  localparam int WAIT_POSITION_LSB = 256;
  localparam int RESET_BIT = 272;
  localparam int RESET_OFFSET_LSB = 280;
  localparam int RESET_LENGTH_LSB = 288;

  // Ring record fields
  localparam int RING_VALID_BIT = 8;
  localparam int RING_RESET_BIT = 9;
  localparam int RING_WAIT_BIT = 10;
  localparam int RING_CHECK_BIT = 11;
  localparam int RING_OUT_VALID_BIT = 12;
  localparam int RING_OUT_DATA_LSB = 16;
  localparam int RING_WAIT_EVENT_LSB = 24;
  localparam int RING_WAIT_DELAY_LSB = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic obj_valid;
  logic [OBJECT_DATA_BITS-1:0] obj_data;
  logic cfg_apply;
  logic ring_in_valid;
  logic [RING_BYTE_BITS-1:0] ring_in_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic res_valid;
  logic [CONDITION_BITS-1:0] res_cond;
  logic [MASS_BITS-1:0] res_mass;
  logic ring_out_valid;
  logic [RING_BYTE_BITS-1:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  topo_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .cfg_apply(cfg_apply),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .res_valid(res_valid),
    .res_cond(res_cond),
    .res_mass(res_mass),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_out(scan_out)
  );

  // Test data
  logic [EVENT_WORD_BITS-1:0] events [EVENT_DEPTH];
  logic [RING_WORD_BITS-1:0] ring_records [RING_DEPTH];
  string test_name;
  int event_count;
  int ring_count;
  real period_ns;

  // Progress and errors
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  int errors = 0;
  int result_errors = 0;
  int ring_errors = 0;
  int stimulus_errors = 0;
  int events_sent = 0;
  int results_checked = 0;
  int ring_position = 0;
  int ring_bytes_checked = 0;
  int stall_cycles = 0;
  int unsigned send_cycle [EVENT_DEPTH];
  int pending [$];
  bit judging = 1'b0;
  bit ring_judging = 1'b0;
  bit clk_reset_sampled = 1'b0;
  bit ring_reset_sampled = 1'b0;
  bit data_ready = 1'b0;
  bit events_done = 1'b0;
  bit ring_done = 1'b0;
  longint budget_ns;
  int latency_min = 0;
  int latency_max = 0;
  int unsigned last_result_cycle = 0;
  int interval_max = 0;

  // Split the clk period into whole picoseconds so that it adds up exactly
  initial begin
    real high_ns;
    wait (data_ready);
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Keep ring_clk edges off the clk edges
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_HALF_PERIOD_NS);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_reset_sampled <= !rst_n;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_sampled <= !ring_rst_n;
  end

  // Count every error but print only the first ones, so that one fault does not hide the others
  task automatic fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("topo_tile_tb: ERROR at clk cycle %0d, ring cycle %0d: %s", cycle, ring_cycle, message);
    end
  endtask

  task automatic fail_result(input string message);
    result_errors++;
    fail(message);
  endtask

  task automatic fail_ring(input string message);
    ring_errors++;
    fail(message);
  endtask

  task automatic fail_stimulus(input string message);
    stimulus_errors++;
    fail(message);
  endtask

  // Mark a report line FAIL when its part has errors
  function automatic string verdict(input int part_errors);
    return part_errors == 0 ? "" : ", FAIL";
  endfunction

  task automatic finish_run();
    if (pending.size() != 0) begin
      fail_result($sformatf("%0d results never came, first for event %0d", pending.size(), pending[0]));
    end
    $display("topo_tile_tb: results: %0d events sent, %0d results checked, %0d errors%s",
             events_sent, results_checked, result_errors, verdict(result_errors));
    $display("topo_tile_tb: ring: %0d ring records, %0d ring bytes checked, %0d errors%s",
             ring_position, ring_bytes_checked, ring_errors, verdict(ring_errors));
    $display("topo_tile_tb: stimulus: %0d stall cycles, %0d errors%s", stall_cycles, stimulus_errors,
             verdict(stimulus_errors));
    $display("topo_tile_tb: %0d errors, %0d in results, %0d in the ring, %0d in the stimulus%s", errors,
             result_errors, ring_errors, stimulus_errors, verdict(errors));
    if (results_checked > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (test_name == "workload") begin
      $display("FIGURE event_interval_cycles %0d", interval_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("topo_tile_tb: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Drive idle inputs with random data, which the tile must ignore
  task automatic idle_event_inputs();
    logic [223:0] noise;
    for (int word = 0; word < 7; word++) begin
      noise[32 * word +: 32] = $urandom;
    end
    obj_valid = 1'b0;
    obj_data = noise[OBJECT_DATA_BITS-1:0];
    cfg_apply = 1'($urandom);
  endtask

  // Return when inputs driven now are sampled at the given edge
  task automatic advance_to(input int unsigned target);
    if (cycle + 1 > target) begin
      fail_stimulus($sformatf("event schedule behind: cycle %0d for target %0d", cycle, target));
    end
    while (cycle + 1 < target) begin
      @(negedge clk);
      idle_event_inputs();
    end
  endtask

  // Events
  task automatic event_stream();
    int unsigned last_send = 0;
    int unsigned start;
    bit spacing_free = 1'b1;
    logic [EVENT_WORD_BITS-1:0] word;
    int gap;
    int wait_position;
    int offset;
    int length;

    rst_n = 1'b0;
    idle_event_inputs();
    for (int index = 0; index < event_count; index++) begin
      word = events[index + 1];
      gap = int'(word[GAP_LSB +: 16]);
      wait_position = int'(word[WAIT_POSITION_LSB +: 16]);
      if (word[RESET_BIT]) begin
        offset = int'(word[RESET_OFFSET_LSB +: 8]);
        length = int'(word[RESET_LENGTH_LSB +: 8]);
        start = index == 0 ? 1 : last_send + offset;
        advance_to(start);
        rst_n = 1'b0;
        advance_to(start + length);
        rst_n = 1'b1;
        advance_to(start + length + gap);
        spacing_free = 1'b1;
        if (index > 0) begin
          $display("topo_tile_tb: main reset for %0d cycles from cycle %0d", length, start);
        end
      end else begin
        advance_to(last_send + gap);
      end

      // Hold an event that applies a configuration until its ring writes are done
      while (ring_position < wait_position) begin
        @(negedge clk);
        idle_event_inputs();
        stall_cycles++;
      end

      obj_valid = 1'b1;
      obj_data = word[OBJECT_DATA_BITS-1:0];
      cfg_apply = word[APPLY_BIT];
      if (!spacing_free && cycle + 1 - last_send < EVENT_SPACING_CYCLES) begin
        fail_stimulus($sformatf("events %0d cycles apart", cycle + 1 - last_send));
      end
      last_send = cycle + 1;
      send_cycle[index] = last_send;
      spacing_free = 1'b0;
      if (word[EXPECT_BIT]) begin
        pending.push_back(index);
      end
      events_sent++;
      @(negedge clk);
      idle_event_inputs();
    end
  endtask

  // Results
  always @(negedge clk) begin
    if (clk_reset_sampled) begin
      judging <= 1'b1;
    end
    if (judging || clk_reset_sampled) begin
      if ($isunknown({res_valid, res_cond, res_mass})) begin
        fail_result("unknown result output after rst_n");
      end
      if (!res_valid && (res_cond != '0 || res_mass != '0)) begin
        fail_result($sformatf("res_cond %h and res_mass %h without res_valid", res_cond, res_mass));
      end
      if (res_valid && clk_reset_sampled) begin
        fail_result("res_valid during rst_n");
      end
      if (pending.size() != 0 && !res_valid && cycle == send_cycle[pending[0]] + LATENCY_CYCLES) begin
        fail_result($sformatf("no result for event %0d sent at cycle %0d", pending[0], send_cycle[pending[0]]));
      end
      if (res_valid) begin
        check_result();
      end
    end
  end

  task automatic check_result();
    int index;
    int latency;
    logic [EVENT_WORD_BITS-1:0] word;
    logic [CONDITION_BITS-1:0] expected_cond;
    logic [MASS_BITS-1:0] expected_mass;

    if (pending.size() == 0) begin
      fail_result($sformatf("unexpected result cond %h mass %0d", res_cond, res_mass));
      return;
    end
    index = pending.pop_front();
    word = events[index + 1];
    expected_cond = word[EXPECTED_CONDITION_LSB +: CONDITION_BITS];
    expected_mass = word[EXPECTED_MASS_LSB +: MASS_BITS];
    latency = int'(cycle - send_cycle[index]);
    if (results_checked == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    if (results_checked == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (results_checked > 0 && int'(cycle - last_result_cycle) > interval_max) begin
      interval_max = int'(cycle - last_result_cycle);
    end
    last_result_cycle = cycle;
    results_checked++;
    if (latency != LATENCY_CYCLES) begin
      fail_result($sformatf("event %0d: latency %0d cycles, expected %0d", index, latency, LATENCY_CYCLES));
    end
    if (res_cond !== expected_cond || res_mass !== expected_mass) begin
      fail_result($sformatf("event %0d (cfg_apply %0d) obj_data %h: cond %h mass %0d, expected cond %h mass %0d",
                            index, word[APPLY_BIT], word[OBJECT_DATA_BITS-1:0], res_cond, res_mass,
                            expected_cond, expected_mass));
    end
    if (results_checked % PROGRESS_RESULTS == 0) begin
      $display("topo_tile_tb: %0d results checked, %0d errors in results%s", results_checked, result_errors,
               verdict(result_errors));
    end
  endtask

  // Ring
  task automatic ring_stream();
    logic [RING_WORD_BITS-1:0] record;
    int event_index;
    bit expect_valid;
    bit check_data;
    logic [RING_BYTE_BITS-1:0] expect_data;

    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (ring_position < ring_count) begin
      record = ring_records[ring_position + 1];
      if (record[RING_WAIT_BIT]) begin
        event_index = int'(record[RING_WAIT_EVENT_LSB +: 16]);
        if (events_sent > event_index
            && cycle >= send_cycle[event_index] + int'(record[RING_WAIT_DELAY_LSB +: 16])) begin
          ring_position++;
          continue;
        end
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = RING_BYTE_BITS'($urandom);
        expect_valid = 1'b0;
        check_data = 1'b0;
      end else begin
        ring_rst_n = !record[RING_RESET_BIT];
        ring_in_valid = record[RING_VALID_BIT];
        ring_in_data = record[RING_VALID_BIT] ? record[RING_BYTE_BITS-1:0] : RING_BYTE_BITS'($urandom);
        expect_valid = record[RING_OUT_VALID_BIT];
        check_data = record[RING_CHECK_BIT];
      end
      expect_data = record[RING_OUT_DATA_LSB +: RING_BYTE_BITS];
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_out_valid !== expect_valid) begin
        fail_ring($sformatf("ring record %0d: ring_out_valid %b, expected %b", ring_position, ring_out_valid,
                            expect_valid));
      end else if (expect_valid && check_data && ring_out_data !== expect_data) begin
        fail_ring($sformatf("ring record %0d: ring_out_data %h, expected %h", ring_position, ring_out_data,
                            expect_data));
      end else if (expect_valid && check_data) begin
        ring_bytes_checked++;
      end
      if (!record[RING_WAIT_BIT]) begin
        ring_position++;
        if (ring_position % PROGRESS_RING_RECORDS == 0) begin
          $display("topo_tile_tb: %0d ring records done, %0d errors in the ring%s", ring_position, ring_errors,
                   verdict(ring_errors));
        end
      end
    end
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  // Streams and watchdog
  initial begin
    wait (data_ready);
    event_stream();
    events_done = 1'b1;
  end

  initial begin
    wait (data_ready);
    ring_stream();
    ring_done = 1'b1;
  end

  initial begin
    wait (data_ready);
    #(real'(budget_ns));
    fail_stimulus($sformatf("watchdog: %0d of %0d events sent, %0d ring records done", events_sent, event_count,
                            ring_position));
    finish_run();
  end

  // Ring output stays quiet once the stream has ended
  always @(negedge ring_clk) begin
    if (ring_reset_sampled) begin
      ring_judging <= 1'b1;
    end
    if ((ring_judging || ring_reset_sampled) && $isunknown(ring_out_valid)) begin
      fail_ring("unknown ring_out_valid after ring_rst_n");
    end
    if (ring_position >= ring_count && ring_count > 0 && ring_out_valid !== 1'b0) begin
      fail_ring("ring_out_valid after the last ring record");
    end
    if (ring_out_valid && $isunknown(ring_out_data)) begin
      fail_ring("unknown ring_out_data with ring_out_valid");
    end
  end

  // True at a ring_clk edge, where the ring checks run
  function automatic bit ring_edge_now();
    longint offset_ps = longint'($realtime * 1000.0) - longint'(RING_OFFSET_NS * 1000.0);
    return offset_ps % longint'(RING_HALF_PERIOD_NS * 1000.0) == 0;
  endfunction

  // Run
  initial begin
    string events_file;
    string ring_file;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    obj_valid = 1'b0;
    obj_data = '0;
    cfg_apply = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("topo_tile_tb: no +test=NAME given");
      $display("BENCH FAIL");
      $error("topo_tile_tb: no test");
      $finish;
    end
    events_file = $sformatf("tests/cases/tile_%s_events.hex", test_name);
    ring_file = $sformatf("tests/cases/tile_%s_ring.hex", test_name);
    events[0] = '0;
    ring_records[0] = '0;
    $readmemh(events_file, events);
    $readmemh(ring_file, ring_records);
    event_count = int'(events[0]);
    ring_count = int'(ring_records[0]);
    if (event_count == 0 || event_count >= EVENT_DEPTH || ring_count >= RING_DEPTH) begin
      $display("topo_tile_tb: cannot use %s (%0d events) and %s (%0d records)",
               events_file, event_count, ring_file, ring_count);
      $display("BENCH FAIL");
      $error("topo_tile_tb: no test data");
      $finish;
    end

    // Budget twice the scheduled time of both streams
    budget_ns = 2000;
    for (int index = 0; index < event_count; index++) begin
      budget_ns += longint'(2.0 * period_ns * real'(int'(events[index + 1][GAP_LSB +: 16])
                                                    + int'(events[index + 1][RESET_OFFSET_LSB +: 8])
                                                    + int'(events[index + 1][RESET_LENGTH_LSB +: 8])));
    end
    budget_ns += longint'(4.0 * RING_HALF_PERIOD_NS * real'(ring_count + 200));
    $display("topo_tile_tb: test %s, %0d events, %0d ring records, clk period %0.3f ns, watchdog at %0d ns",
             test_name, event_count, ring_count, period_ns, budget_ns);

    data_ready = 1'b1;
    wait (events_done && ring_done);
    $display("topo_tile_tb: all events sent and ring records done, %0d errors so far%s, draining", errors,
             verdict(errors));

    // Wait for the last results
    repeat (DRAIN_CYCLES) @(negedge clk);
    repeat (2) @(negedge ring_clk);

    // Give the verdict on a clk rising edge clear of ring_clk edges, so that no check runs after it
    do @(posedge clk); while (ring_edge_now());
    finish_run();
  end

endmodule
