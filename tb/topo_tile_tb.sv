// Tile testbench

module topo_tile_tb;

  import topo_pkg::*;

  localparam int EVENT_DEPTH = 2048;
  localparam int RING_DEPTH = 4096;
  localparam int EVENT_WORD_BITS = 320;
  localparam int PRINTED_ERRORS = 20;
  localparam real RING_HALF_PERIOD_NS = 5.0;

  // Event record fields
  localparam int APPLY_BIT = 206;
  localparam int EXPECT_BIT = 207;
  localparam int RESET_BIT = 272;

  // Ring record fields
  localparam int RING_VALID_BIT = 8;
  localparam int RING_RESET_BIT = 9;
  localparam int RING_WAIT_BIT = 10;
  localparam int RING_CHECK_BIT = 11;
  localparam int RING_OUT_VALID_BIT = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic obj_valid;
  logic [TILE_BUS_BITS-1:0] obj_data;
  logic cfg_apply;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic res_valid;
  logic [WINDOWS-1:0] res_cond;
  logic [MASS_BITS-1:0] res_mass;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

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
  logic [63:0] ring_records [RING_DEPTH];
  string test_name;
  int event_count;
  int ring_count;
  real period_ns;

  // Progress and results
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  int errors = 0;
  int result_errors = 0;
  int ring_errors = 0;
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
    #0.123;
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

  task automatic finish_run();
    if (pending.size() != 0) begin
      errors++;
      result_errors++;
      $display("topo_tile_tb: ERROR: %0d results never came, first for event %0d", pending.size(), pending[0]);
    end
    $display("topo_tile_tb: %0d events sent, %0d results checked, %0d ring records, %0d ring bytes checked, %0d stall cycles",
             events_sent, results_checked, ring_position, ring_bytes_checked, stall_cycles);
    $display("topo_tile_tb: %0d errors, %0d of them in results and %0d in ring bytes", errors, result_errors,
             ring_errors);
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
    obj_data = noise[TILE_BUS_BITS-1:0];
    cfg_apply = 1'($urandom);
  endtask

  // Return when inputs driven now are sampled at the given edge
  task automatic advance_to(input int unsigned target);
    if (cycle + 1 > target) begin
      fail($sformatf("event schedule behind: cycle %0d for target %0d", cycle, target));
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
      gap = int'(word[255:240]);
      wait_position = int'(word[271:256]);
      if (word[RESET_BIT]) begin
        offset = int'(word[287:280]);
        length = int'(word[295:288]);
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
      obj_data = word[TILE_BUS_BITS-1:0];
      cfg_apply = word[APPLY_BIT];
      assert (spacing_free || cycle + 1 - last_send >= EVENT_SPACING)
        else $error("topo_tile_tb: events %0d cycles apart", cycle + 1 - last_send);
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
      assert (!$isunknown({res_valid, res_cond, res_mass}))
        else $error("topo_tile_tb: unknown result output after rst_n");
      if (!res_valid && (res_cond != '0 || res_mass != '0)) begin
        fail($sformatf("res_cond %h and res_mass %h without res_valid", res_cond, res_mass));
      end
      if (res_valid && clk_reset_sampled) begin
        fail("res_valid during rst_n");
      end
      if (pending.size() != 0 && !res_valid && cycle == send_cycle[pending[0]] + TILE_LATENCY) begin
        fail($sformatf("no result for event %0d sent at cycle %0d", pending[0], send_cycle[pending[0]]));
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
    logic [WINDOWS-1:0] expected_cond;
    logic [MASS_BITS-1:0] expected_mass;

    if (pending.size() == 0) begin
      fail($sformatf("unexpected result cond %h mass %0d", res_cond, res_mass));
      return;
    end
    index = pending.pop_front();
    word = events[index + 1];
    expected_cond = word[215:208];
    expected_mass = word[239:216];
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
    if (latency != TILE_LATENCY) begin
      result_errors++;
      fail($sformatf("event %0d: latency %0d cycles, expected %0d", index, latency, TILE_LATENCY));
    end
    if (res_cond !== expected_cond || res_mass !== expected_mass) begin
      result_errors++;
      fail($sformatf("event %0d (cfg_apply %0d) obj_data %h: cond %h mass %0d, expected cond %h mass %0d",
                     index, word[APPLY_BIT], word[TILE_BUS_BITS-1:0], res_cond, res_mass,
                     expected_cond, expected_mass));
    end
    if (results_checked % 200 == 0) begin
      $display("topo_tile_tb: %0d results checked", results_checked);
    end
  endtask

  // Ring
  task automatic ring_stream();
    logic [63:0] record;
    int event_index;
    bit expect_valid;
    bit check_data;
    logic [7:0] expect_data;

    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    while (ring_position < ring_count) begin
      record = ring_records[ring_position + 1];
      if (record[RING_WAIT_BIT]) begin
        event_index = int'(record[39:24]);
        if (events_sent > event_index && cycle >= send_cycle[event_index] + int'(record[55:40])) begin
          ring_position++;
          continue;
        end
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
        expect_valid = 1'b0;
        check_data = 1'b0;
      end else begin
        ring_rst_n = !record[RING_RESET_BIT];
        ring_in_valid = record[RING_VALID_BIT];
        ring_in_data = record[RING_VALID_BIT] ? record[7:0] : 8'($urandom);
        expect_valid = record[RING_OUT_VALID_BIT];
        check_data = record[RING_CHECK_BIT];
      end
      expect_data = record[23:16];
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_out_valid !== expect_valid) begin
        ring_errors++;
        fail($sformatf("ring record %0d: ring_out_valid %b, expected %b", ring_position, ring_out_valid, expect_valid));
      end else if (expect_valid && check_data && ring_out_data !== expect_data) begin
        ring_errors++;
        fail($sformatf("ring record %0d: ring_out_data %h, expected %h", ring_position, ring_out_data, expect_data));
      end else if (expect_valid && check_data) begin
        ring_bytes_checked++;
      end
      if (!record[RING_WAIT_BIT]) begin
        ring_position++;
        if (ring_position % 1000 == 0) begin
          $display("topo_tile_tb: %0d ring records done", ring_position);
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
    fail($sformatf("watchdog: %0d of %0d events sent, %0d ring records done", events_sent, event_count,
                   ring_position));
    finish_run();
  end

  // Ring output stays quiet once the stream has ended
  always @(negedge ring_clk) begin
    if (ring_reset_sampled) begin
      ring_judging <= 1'b1;
    end
    if (ring_judging || ring_reset_sampled) begin
      assert (!$isunknown(ring_out_valid))
        else $error("topo_tile_tb: unknown ring_out_valid after ring_rst_n");
    end
    if (ring_position >= ring_count && ring_count > 0 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid after the last ring record");
    end
    if (ring_out_valid && $isunknown(ring_out_data)) begin
      fail("unknown ring_out_data with ring_out_valid");
    end
  end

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
    ring_in_data = 8'h00;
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
      budget_ns += longint'(2.0 * period_ns * real'(int'(events[index + 1][255:240])
                                                    + int'(events[index + 1][287:280])
                                                    + int'(events[index + 1][295:288])));
    end
    budget_ns += longint'(4.0 * RING_HALF_PERIOD_NS * real'(ring_count + 200));
    $display("topo_tile_tb: test %s, %0d events, %0d ring records, clk period %0.3f ns, watchdog at %0d ns",
             test_name, event_count, ring_count, period_ns, budget_ns);

    data_ready = 1'b1;
    wait (events_done && ring_done);
    $display("topo_tile_tb: all events sent and ring records done, draining");

    // Wait for the last results
    repeat (TILE_LATENCY + 8) @(negedge clk);
    repeat (2) @(negedge ring_clk);
    finish_run();
  end

endmodule
