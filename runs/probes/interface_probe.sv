// Interface timing probe

`timescale 1ns/1ps

module interface_probe;

  localparam int TILES = `PROBE_TILES;
  localparam int SCENARIO = `PROBE_SCENARIO;
  localparam int OFFSET = `PROBE_OFFSET;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic obj_valid = 1'b0;
  logic [391:0] obj_data = '0;
  logic decision_valid;
  logic [15:0] decision;
  logic readout_valid;
  logic [511:0] readout;
  logic ring_cmd_valid = 1'b0;
  logic [7:0] ring_cmd_data = 8'h00;
  logic ring_rsp_valid;
  logic [7:0] ring_rsp_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  topo_top #(.NUM_TILES(TILES)) dut (.*);

  // Clocks, with clk offset so that no edges meet
  initial begin
    #0.3;
    forever #0.4705 clk = ~clk;
  end

  initial forever #5 ring_clk = ~ring_clk;

  // Number the edges: after edge e the count is e
  longint ring_edge = 0;
  longint clk_edge = 0;

  always @(posedge ring_clk) ring_edge <= ring_edge + 1;
  always @(posedge clk) clk_edge <= clk_edge + 1;

  function automatic longint ring_edge_after(realtime moment);
    return longint'($floor((moment + 5.0) / 10.0)) + 1;
  endfunction

  // Watch responses; a byte seen at the falling edge after edge c is in cycle c
  longint edge_r = 0;
  int responses = 0;
  logic response_seen = 1'b0;
  logic [7:0] response_bytes[8];
  int response_count = 0;
  longint response_start = 0;

  always @(negedge ring_clk) begin
    if (ring_rsp_valid && !response_seen) begin
      response_start = ring_edge;
      response_count = 0;
    end
    if (ring_rsp_valid) begin
      response_bytes[response_count % 8] = ring_rsp_data;
      response_count++;
      if (response_count == 8) begin
        $display("response: first byte in cycle %0d = R + %0d (R = %0d): %h %h %h data %h%h%h%h status %h",
                 response_start, response_start - edge_r, edge_r, response_bytes[0], response_bytes[1],
                 response_bytes[2], response_bytes[3], response_bytes[4], response_bytes[5], response_bytes[6],
                 response_bytes[7]);
        responses++;
      end
    end else if (response_seen && response_count != 8) begin
      $display("response: cut short after %0d bytes, ring_rsp_valid low from edge %0d", response_count, ring_edge);
    end
    response_seen = ring_rsp_valid;
  end

  // Send a command, one byte per cycle from the next falling edge, or from now
  task automatic send(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                      input logic [31:0] data, input bit now = 1'b0);
    logic [7:0] bytes[8];

    bytes = '{target, op, address, data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int k = 0; k < 8; k++) begin
      if (k > 0 || !now) @(negedge ring_clk);
      ring_cmd_valid = 1'b1;
      ring_cmd_data = bytes[k];
      if (k == 7) edge_r = ring_edge + 1;
    end
    @(negedge ring_clk);
    ring_cmd_valid = 1'b0;
    ring_cmd_data = 8'h00;
  endtask

  task automatic wait_responses(input int count);
    int wanted = responses + count;

    repeat (700) begin
      @(negedge ring_clk);
      if (responses >= wanted) return;
    end
    $display("response: none within 700 cycles");
  endtask

  // Drive one event so that clk edge e samples it
  task automatic event_at(input longint sample_edge);
    while (clk_edge < sample_edge - 1) @(negedge clk);
    obj_valid = 1'b1;
    $display("event: obj_valid sampled at clk edge %0d", clk_edge + 1);
    @(negedge clk);
    obj_valid = 1'b0;
  endtask

  // Report the handshake levels by clk edge
  logic applied_before = 1'b0;
  logic flag_before = 1'b0;
  logic held_before = 1'b0;
  logic done_before = 1'b0;
  logic tag_before = 1'b0;
  longint edge_d = 0;

  always @(negedge clk) begin
    if (dut.applied_event && !applied_before) begin
      edge_d = clk_edge;
      $display("commit: tagged decision at clk edge D = %0d", clk_edge);
    end
    if (dut.apply_done && !flag_before)
      $display("commit: applied flag rises at clk edge D + %0d, first ring_clk edge after it %0d", clk_edge - edge_d,
               ring_edge_after($realtime - 0.4705));
    if (!dut.apply_held && !dut.apply_done && (held_before || flag_before) && edge_d > 0)
      $display("commit: clk side clear at clk edge D + %0d, first ring_clk edge after it %0d = R + %0d",
               clk_edge - edge_d, ring_edge_after($realtime - 0.4705), ring_edge_after($realtime - 0.4705) - edge_r);
    if (dut.snapshot_done && !done_before)
      $display("snapshot: done level rises at clk edge %0d, first ring_clk edge after it %0d", clk_edge,
               ring_edge_after($realtime - 0.4705));
    if (dut.event_tag && !tag_before) $display("event: tagged, sampled at clk edge %0d", clk_edge);
    applied_before = dut.applied_event;
    flag_before = dut.apply_done;
    held_before = dut.apply_held;
    done_before = dut.snapshot_done;
    tag_before = dut.event_tag;
  end

  // Report loads of the dropped-event counter
  logic [31:0] dropped_before = '0;

  always @(negedge clk) begin
    if (SCENARIO == 8 && dut.u_counters.dropped != dropped_before)
      $display("snapshot: dropped-event counter loads %0d at clk edge %0d", dut.u_counters.dropped, clk_edge);
    dropped_before = dut.u_counters.dropped;
  end

  // Find the first clk edge that samples the master's request low after it was high
  longint edge_w1 = -1;
  logic request_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.apply_request === 1'b1) begin
      request_seen = 1'b1;
    end else if (request_seen && edge_w1 < 0) begin
      edge_w1 = clk_edge + 1;
      $display("commit: request first sampled low at clk edge w1 = %0d", edge_w1);
    end
  end

  // Report copies and the done level around a main reset
  longint edge_fall = 0;

  always @(negedge clk) begin
    if (SCENARIO == 9 && dut.u_counters.take)
      $display("snapshot: copy at clk edge %0d", clk_edge + 1);
    if (SCENARIO == 9 && edge_fall > 0 && clk_edge >= edge_fall && clk_edge < edge_fall + 3)
      $display("snapshot: done level %b after edge %0d after the fall", dut.snapshot_done, clk_edge - edge_fall + 1);
  end

  // Run the scenario
  initial begin
    #30.2 rst_n = 1'b1;
    #20 ring_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);
    case (SCENARIO)
      1: begin
        $display("scenario 1: response times with %0d tiles", TILES);
        send(8'h80, 8'h02, 8'h41, 32'h0);
        wait_responses(1);
        send(8'h00, 8'h02, 8'h00, 32'h0);
        wait_responses(1);
        send(8'(TILES - 1), 8'h01, 8'h00, 32'h12345);
        wait_responses(1);
        send(8'h00, 8'h03, 8'h01, 32'h5);
        wait_responses(1);
        send(8'h20, 8'h02, 8'h00, 32'h0);
        wait_responses(1);
        send(8'h80, 8'h07, 8'h00, 32'hDEADBEEF);
        wait_responses(1);
        $display("scenario 1: top registers written with ones and read back");
        send(8'h80, 8'h01, 8'h00, 32'hFFFFFFFF);
        wait_responses(1);
        send(8'h80, 8'h02, 8'h00, 32'h0);
        wait_responses(1);
        send(8'h80, 8'h01, 8'h1F, 32'hFFFFFFFF);
        wait_responses(1);
        send(8'h80, 8'h02, 8'h1F, 32'h0);
        wait_responses(1);
        send(8'h80, 8'h01, 8'h04, 32'hA5A5A5A5);
        wait_responses(1);
        send(8'h80, 8'h02, 8'h04, 32'h0);
        wait_responses(1);
        send(8'h80, 8'h02, 8'h2F, 32'h0);
        wait_responses(1);
        send(8'h80, 8'h02, 8'h3F, 32'h0);
        wait_responses(1);
        $display("scenario 1: a tile read, then a top read one cycle after it");
        send(8'h00, 8'h02, 8'h00, 32'h0);
        send(8'h80, 8'h02, 8'h41, 32'h0);
        wait_responses(2);
        $display("scenario 1: a top read, then a top read one cycle after it");
        send(8'h80, 8'h02, 8'h41, 32'h0);
        send(8'h80, 8'h02, 8'h41, 32'h0);
        wait_responses(2);
      end
      2: begin
        $display("scenario 2: commit with an event every 30 clk cycles");
        fork
          begin
            send(8'h80, 8'h04, 8'h00, 32'h0);
            wait_responses(1);
          end
          repeat (40) event_at(clk_edge + 30);
        join
      end
      3: begin
        $display("scenario 3: commit time-out, one event %0d clk cycles before ring_clk edge R + 516", OFFSET);
        send(8'h80, 8'h04, 8'h00, 32'h0);
        while ($realtime < 10.0 * (edge_r + 516) - 5.0 - 0.941 * OFFSET) @(negedge clk);
        event_at(clk_edge + 1);
        wait_responses(1);
      end
      4, 5: begin
        $display("scenario %0d: request dropped by %s, one event sampled at clk edge w1 + %0d", SCENARIO,
                 SCENARIO == 4 ? "the time-out" : "a ring reset", OFFSET);
        send(8'h80, 8'h04, 8'h00, 32'h0);
        if (SCENARIO == 5) begin
          repeat (20) @(negedge ring_clk);
          #2.3 ring_rst_n = 1'b0;
          $display("commit: ring_rst_n falls, first ring_clk edge after it %0d", ring_edge_after($realtime));
          fork
            #30 ring_rst_n = 1'b1;
          join_none
        end
        wait (edge_w1 >= 0);
        event_at(edge_w1 + OFFSET);
        repeat (150) @(negedge clk);
        if (SCENARIO == 4 && responses == 0) wait_responses(1);
      end
      6: begin
        $display("scenario 6: ring reset released, a command's first byte in cycle %0d", OFFSET);
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        #2 ring_rst_n = 1'b1;
        if (OFFSET == 0) begin
          send(8'h80, 8'h02, 8'h41, 32'h0, 1'b1);
        end else begin
          repeat (OFFSET - 1) @(negedge ring_clk);
          send(8'h80, 8'h02, 8'h41, 32'h0);
        end
        repeat (40) @(negedge ring_clk);
        $display("scenario 6: %0d responses", responses);
      end
      7: begin
        $display("scenario 7: ring reset during a response");
        send(8'h80, 8'h02, 8'h41, 32'h0);
        while (!ring_rsp_valid) @(negedge ring_clk);
        repeat (2) @(negedge ring_clk);
        #1.5 ring_rst_n = 1'b0;
        $display("response: ring_rst_n falls, first ring_clk edge after it %0d", ring_edge_after($realtime));
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(negedge ring_clk);
      end
      8: begin
        $display("scenario 8: a dropped event, then a snapshot");
        event_at(clk_edge + 10);
        event_at(clk_edge + 2);
        repeat (100) @(negedge clk);
        send(8'h80, 8'h05, 8'h00, 32'h0);
        wait_responses(1);
      end
      9: begin
        $display("scenario 9: snapshot with obj_valid in every cycle, rst_n falls %0d clk cycles after the arrival",
                 OFFSET);
        fork
          forever begin
            @(negedge clk);
            obj_valid = 1'b1;
          end
          send(8'h80, 8'h05, 8'h00, 32'h0);
        join_none
        wait (dut.u_counters.request_sync === 1'b1);
        repeat (OFFSET) @(negedge clk);
        #0.1 rst_n = 1'b0;
        edge_fall = clk_edge + 1;
        $display("snapshot: rst_n falls, first clk edge after it %0d", edge_fall);
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        wait_responses(1);
      end
      default: $display("no scenario %0d", SCENARIO);
    endcase
    $display("probe done");
    $finish;
  end

endmodule
