// Host command driver and response monitor

module topo_top_host (
  input  logic ring_clk,
  output logic ring_rst_n,
  output logic ring_cmd_valid,
  output logic [7:0] ring_cmd_data,
  input  logic ring_rsp_valid,
  input  logic [7:0] ring_rsp_data
);

  import topo_top_bench_pkg::*;

  // The master takes no command in the first cycle after ring_rst_n rises, so commands start in the second
  localparam int HOLD_AFTER_RESET = 1;

  int errors = 0;
  bit debug = 0;
  initial debug = $test$plusargs("debug");
  longint ring_cycle = 0;
  bit monitoring = 0;

  // Command bytes waiting to go out, one per cycle; a byte waits until gate responses have begun
  logic [7:0] send_bytes[$];
  bit send_cut[$];
  bit send_last[$];
  longint send_gate[$];
  // Gate of a command sent with no gate of its own: the bench's posted commands set it, so that nothing overtakes them
  longint auto_gate = 0;

  // Responses seen, with the ring cycle and time of their first byte
  logic [63:0] responses[$];
  longint response_start[$];
  realtime response_time[$];
  realtime collect_time = 0.0;
  realtime last_time = 0.0;
  logic [7:0] collected[8];
  int collected_count = 0;
  longint collect_start = 0;
  // Responses whose first byte has been seen; the next command may start once its predecessor's has
  longint begun = 0;

  // Ring reset requested by the scenario
  int reset_request = 0;
  int reset_countdown = 0;
  longint reset_release_cycle = -1;
  longint bytes_sent = 0;
  longint last_start = 0;
  // Edge R of the last whole command sent, which sampled its last byte, and its time
  longint command_edge = 0;
  realtime command_time = 0.0;
  realtime edge_time = 0.0;
  // Let the next command start in the first cycle after ring_rst_n rises, where the master must ignore it
  bit early_start = 0;

  initial begin
    ring_rst_n = 1'b0;
    ring_cmd_valid = 1'b0;
    ring_cmd_data = 8'h00;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: host @%0t ring cycle %0d: %s", $time, ring_cycle, text);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    edge_time <= $realtime;
  end

  // Sample outputs of the cycle, then drive the inputs of the next one
  always @(negedge ring_clk) begin
    if (monitoring) begin
      if (!ring_rst_n && ring_rsp_valid)
        fail("ring_rsp_valid high during ring reset");
      if (!ring_rsp_valid && ring_rsp_data != 8'h00)
        fail($sformatf("ring_rsp_data is %02x while ring_rsp_valid is low", ring_rsp_data));
      if (ring_rsp_valid && ring_rst_n) begin
        if (collected_count == 0) begin
          collect_start = ring_cycle;
          collect_time = edge_time;
          begun++;
        end
        collected[collected_count] = ring_rsp_data;
        collected_count++;
        if (collected_count == COMMAND_BYTES) begin
          responses.push_back({collected[0], collected[1], collected[2], collected[3],
                               collected[4], collected[5], collected[6], collected[7]});
          response_start.push_back(collect_start);
          response_time.push_back(collect_time);
          collected_count = 0;
        end
      end else if (collected_count != 0) begin
        if (ring_rst_n)
          fail($sformatf("response cut after %0d bytes", collected_count));
        collected_count = 0;
      end
    end

    if (reset_request != 0) begin
      ring_rst_n = 1'b0;
      reset_countdown = reset_request;
      reset_request = 0;
      discard();
      collected_count = 0;
    end else if (reset_countdown != 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        ring_rst_n = 1'b1;
        reset_release_cycle = ring_cycle;
        monitoring = 1'b1;
      end
    end

    // Hold commands back during the reset and in the first cycle after it, and until their gate opens: a gated
    // command starts in the cycle after the previous response's first byte
    if (ring_rst_n && ring_cycle - reset_release_cycle >= longint'(early_start ? 0 : HOLD_AFTER_RESET) &&
        send_bytes.size() != 0 && !send_cut[0] && begun >= send_gate[0]) begin
      ring_cmd_valid = 1'b1;
      ring_cmd_data = send_bytes.pop_front();
      void'(send_cut.pop_front());
      void'(send_gate.pop_front());
      if (send_last.pop_front()) begin
        command_edge = ring_cycle + 1;
        command_time = edge_time + RING_PERIOD;
      end
      bytes_sent++;
      early_start = 0;
      if (debug)
        $display("host: byte %02x for ring cycle %0d (reset released for cycle %0d)", ring_cmd_data, ring_cycle + 1, reset_release_cycle + 1);
    end else begin
      if (ring_rst_n && ring_cycle - reset_release_cycle >= longint'(HOLD_AFTER_RESET) && send_bytes.size() != 0 &&
          send_cut[0]) begin
        void'(send_bytes.pop_front());
        void'(send_cut.pop_front());
        void'(send_last.pop_front());
        void'(send_gate.pop_front());
      end
      ring_cmd_valid = 1'b0;
      ring_cmd_data = 8'($urandom);
    end
  end

  // Assert ring_rst_n for a number of ring_clk cycles, starting at the next falling edge
  task automatic ring_reset(input int cycles);
    reset_request = cycles;
    @(posedge ring_clk);
    while (reset_request != 0 || reset_countdown != 0)
      @(posedge ring_clk);
  endtask

  // Assert ring_rst_n a delay after the call, between clock edges, and release it at a falling edge once it has
  // been low for at least a number of whole cycles
  task automatic ring_reset_at(input realtime delay, input int cycles);
    #(delay);
    ring_rst_n = 1'b0;
    reset_countdown = cycles + 1;
    discard();
    collected_count = 0;
    while (reset_countdown != 0)
      @(posedge ring_clk);
  endtask

  // Queue a command; bytes after cut_after are left out, with valid low in their place. The command starts once
  // gate responses have begun in all
  task automatic send(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                      input logic [31:0] data, input int cut_after = COMMAND_BYTES, input longint gate = -1);
    logic [63:0] bytes;
    bytes = {target, op, address, data, 8'h00};
    if (gate < 0)
      gate = auto_gate;
    for (int n = 0; n < cut_after; n++) begin
      send_bytes.push_back(bytes[63 - 8 * n -: 8]);
      send_cut.push_back(1'b0);
      send_last.push_back(n == COMMAND_BYTES - 1);
      send_gate.push_back(n == 0 ? gate : 0);
    end
    if (cut_after < COMMAND_BYTES) begin
      send_bytes.push_back(8'h00);
      send_cut.push_back(1'b1);
      send_last.push_back(1'b0);
      send_gate.push_back(0);
    end
  endtask

  // Forget every command byte not yet sent
  function automatic void discard();
    send_bytes.delete();
    send_cut.delete();
    send_last.delete();
    send_gate.delete();
    auto_gate = 0;
  endfunction

  // Wait until every queued byte has been driven and sampled
  task automatic flush();
    while (send_bytes.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Next response, waiting at most limit cycles; found is 0 when none came
  task automatic receive(output logic [63:0] response, output bit found, input int limit);
    longint deadline;
    deadline = ring_cycle + limit;
    found = 1'b0;
    response = '0;
    while (responses.size() == 0 && ring_cycle < deadline)
      @(posedge ring_clk);
    if (responses.size() != 0) begin
      response = responses.pop_front();
      last_start = response_start.pop_front();
      last_time = response_time.pop_front();
      found = 1'b1;
    end
  endtask

  // Check that no response arrives for a number of cycles
  task automatic quiet(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    while (responses.size() != 0) begin
      fail($sformatf("unexpected response %016x (%s)", responses.pop_front(), what));
      void'(response_start.pop_front());
      void'(response_time.pop_front());
    end
  endtask

  // Wait until a number of bytes have been sent in all, and sampled
  task automatic wait_sent(input longint count);
    while (bytes_sent < count)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
