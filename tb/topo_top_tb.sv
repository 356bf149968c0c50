// Top testbench

`timescale 1ns / 1ps

module topo_top_tb;

  import topo_pkg::*;

  localparam int AT_ONCE = 16;
  localparam int PACKET_WAIT = 120;
  localparam int HANDSHAKE_WAIT = HANDSHAKE_TIMEOUT + 96;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] ERROR = 8'h02;
  localparam logic [7:0] BUSY = 8'h04;
  localparam logic [7:0] TIMED_OUT = 8'h0A;
  localparam int TOP_WORD = 16 * 32;
  // Events of the workload after its commit, at full rate
  localparam int WORKLOAD_EVENTS = 32;
  // Events of each configuration of the events run, at least
  localparam int CONFIG_EVENTS = 24;
  // A request withdrawn by a ring reset may still act until a command after the reset could change a shadow
  localparam int WITHDRAW_WAIT = 9;
  // The reset case's configuration 1 has two alternates: 2 differs in a tile register and a top one, for commits
  // across a ring reset, whose tagged event must complete its copies in both; 3 differs in a top register alone,
  // for commits across a main reset, which clears both
  localparam int RING_ALTERNATE = 2;
  localparam int MAIN_ALTERNATE = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic obj_valid;
  logic [391:0] obj_data;
  logic decision_valid;
  logic [15:0] decision;
  logic readout_valid;
  logic [511:0] readout;
  logic ring_cmd_valid;
  logic [7:0] ring_cmd_data;
  logic ring_rsp_valid;
  logic [7:0] ring_rsp_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  real period_ns = 0.941;
  string test = "workload";
  int errors = 0;

  // Shadow registers as the bench has written them
  logic [31:0] tile_shadow [16][32];
  bit tile_known [16][32];
  logic [31:0] top_shadow [32];
  bit top_known [32];

  topo_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .decision_valid(decision_valid),
    .decision(decision),
    .readout_valid(readout_valid),
    .readout(readout),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_cmd_valid(ring_cmd_valid),
    .ring_cmd_data(ring_cmd_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_data(ring_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  topo_top_scoreboard board (
    .clk(clk),
    .rst_n(rst_n),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .decision_valid(decision_valid),
    .decision(decision),
    .readout_valid(readout_valid),
    .readout(readout)
  );

  topo_top_host host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_cmd_valid(ring_cmd_valid),
    .ring_cmd_data(ring_cmd_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_data(ring_rsp_data)
  );

  // Clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog: the run did not finish");
    finish();
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: bench @%0t: %s", $time, text);
  endfunction

  function automatic void finish();
    int total;
    if (posted.size() != 0)
      fail($sformatf("%0d posted commands never settled", posted.size()));
    total = errors + board.errors + host.errors;
    board.print_figures(test == "workload");
    if (total == 0) begin
      $display("test %s: all checks passed", test);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test, total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Register fields that a read returns
  function automatic logic [31:0] tile_field_mask(logic [7:0] address);
    if (address == ADDR_OVERLAP)
      return 32'h0007_FFFF;
    if (address == ADDR_QUALITY)
      return 32'h0000_000F;
    if (address == ADDR_WINDOW_CONTROL)
      return 32'hFFFF_FFFF;
    return 32'h00FF_FFFF;
  endfunction

  function automatic logic [31:0] top_field_mask(logic [7:0] address);
    if (address == ADDR_COLLECTION_SELECT)
      return 32'h0000_000F;
    if (address >= ADDR_PRESCALE)
      return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit tile_address(int address);
    return address <= 3 || (address >= 8 && address < 24);
  endfunction

  function automatic bit top_config_address(int address);
    return address <= 4 || (address >= 16 && address < 32);
  endfunction

  // Host commands

  // Commands posted without waiting for their responses: each starts in the cycle after the response before it
  // has begun, which ends the earlier command's outstanding time, and settle checks the responses in order
  typedef struct {
    logic [7:0] target;
    logic [7:0] op;
    logic [7:0] address;
    logic [7:0] want_status;
    bit check_value;
    logic [31:0] want_value;
    bit snapshot_register;
    int limit;
    string what;
  } posted_t;

  posted_t posted[$];
  longint posted_gate = 0;

  function automatic int command_limit(logic [7:0] target, logic [7:0] op);
    return (target < 8'h80 && (op == OP_WRITE || op == OP_READ || op == OP_BROADCAST)) ? PACKET_WAIT : AT_ONCE;
  endfunction

  task automatic post(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                      input logic [31:0] data, input logic [7:0] want_status, input bit check_value,
                      input logic [31:0] want_value, input bit snapshot_register, input string what);
    posted_t entry;
    if (posted.size() == 0)
      posted_gate = host.begun;
    host.send(target, op, address, data, 8, posted_gate);
    posted_gate++;
    host.auto_gate = posted_gate;
    entry.target = target;
    entry.op = op;
    entry.address = address;
    entry.want_status = want_status;
    entry.check_value = check_value;
    entry.want_value = want_value;
    entry.snapshot_register = snapshot_register;
    entry.limit = command_limit(target, op) + 2 * PACKET_BYTES;
    entry.what = what;
    posted.push_back(entry);
  endtask

  // Check every posted command's response, in order
  task automatic settle();
    logic [63:0] response;
    bit found;
    posted_t entry;
    logic [7:0] status;
    logic [31:0] value;
    while (posted.size() != 0) begin
      entry = posted.pop_front();
      host.receive(response, found, entry.limit);
      status = response[7:0];
      value = response[39:8];
      if (!found) begin
        fail($sformatf("%s: no response within %0d ring cycles to command %02x %02x %02x", entry.what, entry.limit,
                       entry.target, entry.op, entry.address));
        // The commands behind it wait for a response that will not come
        host.discard();
        posted.delete();
      end else if (response[63:40] != {entry.target, entry.op, entry.address})
        fail($sformatf("%s: response %016x does not repeat command %02x %02x %02x", entry.what, response,
                       entry.target, entry.op, entry.address));
      else if (entry.snapshot_register) begin
        if (status != DONE)
          fail($sformatf("read of snapshot register %02x: status %02x", entry.address, status));
        else
          board.check_snapshot(entry.address, value);
      end else begin
        if (entry.want_status[0] ? status != entry.want_status : (status & 8'h0E) != entry.want_status)
          fail($sformatf("%s: status %02x, expected %02x", entry.what, status, entry.want_status));
        if (entry.check_value && value != entry.want_value)
          fail($sformatf("%s: data %08x, expected %08x", entry.what, value, entry.want_value));
      end
    end
  endtask

  task automatic command(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                         input logic [31:0] data, input int limit, output logic [7:0] status,
                         output logic [31:0] value);
    logic [63:0] response;
    bit found;
    host.send(target, op, address, data);
    settle();
    host.flush();
    host.receive(response, found, limit);
    status = response[7:0];
    value = response[39:8];
    if (!found) begin
      fail($sformatf("no response within %0d ring cycles to command %02x %02x %02x", limit, target, op, address));
      status = 8'hFF;
    end else if (response[63:40] != {target, op, address}) begin
      fail($sformatf("response %016x does not repeat command %02x %02x %02x", response, target, op, address));
    end
  endtask

  task automatic expect_command(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                                input logic [31:0] data, input logic [7:0] want_status, input bit check_value,
                                input logic [31:0] want_value, input string what);
    post(target, op, address, data, want_status, check_value, want_value, 0, what);
  endtask

  task automatic tile_write(input int tile, input logic [7:0] address, input logic [31:0] data);
    expect_command(8'(tile), OP_WRITE, address, data, DONE, 1, data, $sformatf("write tile %0d %02x", tile, address));
    tile_shadow[tile][address] = data;
    tile_known[tile][address] = 1;
  endtask

  task automatic broadcast_write(input logic [7:0] address, input logic [31:0] data);
    expect_command(8'h00, OP_BROADCAST, address, data, DONE, 1, data, $sformatf("broadcast %02x", address));
    for (int k = 0; k < 16; k++) begin
      tile_shadow[k][address] = data;
      tile_known[k][address] = 1;
    end
  endtask

  task automatic tile_read(input int tile, input logic [7:0] address);
    expect_command(8'(tile), OP_READ, address, 0, DONE, tile_known[tile][address],
                   tile_shadow[tile][address] & tile_field_mask(address), $sformatf("read tile %0d %02x", tile, address));
  endtask

  task automatic top_write(input logic [7:0] address, input logic [31:0] data);
    expect_command(TARGET_TOP, OP_WRITE, address, data, DONE, 1, data, $sformatf("write top %02x", address));
    top_shadow[address] = data;
    top_known[address] = 1;
  endtask

  task automatic top_read(input logic [7:0] address);
    expect_command(TARGET_TOP, OP_READ, address, 0, DONE, top_known[address],
                   top_shadow[address] & top_field_mask(address), $sformatf("read top %02x", address));
  endtask

  task automatic read_tile_count();
    logic [7:0] status;
    logic [31:0] value;
    command(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0, AT_ONCE, status, value);
    if (status != DONE || value[7:0] < 12 || value[7:0] > 16) begin
      fail($sformatf("TILE_COUNT read: status %02x, value %0d", status, value));
    end else begin
      board.tile_count = int'(value[7:0]);
      board.check_tile_count(value, "TILE_COUNT read");
    end
    $display("bench: TILE_COUNT is %08x", value);
  endtask

  // Registers whose value cannot show: the bounds of a disabled window, the prescale factor of a masked-off tile
  function automatic bit tile_register_used(int config_id, int tile, int address);
    int window;
    if (address < ADDR_WINDOW_LOW)
      return 1;
    window = address % 8;
    return board.config_word(config_id, tile * 32 + ADDR_WINDOW_CONTROL)[4 * window + 3];
  endfunction

  function automatic bit top_register_used(int config_id, int address);
    int tile;
    if (address < ADDR_PRESCALE)
      return 1;
    tile = address - ADDR_PRESCALE;
    return board.config_word(config_id, TOP_WORD + ADDR_TRIGGER_MASK + tile / 4)[8 * (tile % 4) +: 8] != 0;
  endfunction

  // Write every used shadow register that differs from a configuration: the value most tiles take by broadcast, then
  // the rest. Unless told to wait, the last responses are checked by the next command that waits for its own
  task automatic program_config(input int config_id, input bit wait_responses = 1);
    int writes;
    writes = 0;
    for (int address = 0; address < 32; address++) begin
      logic [31:0] common;
      int best;
      int stale;
      if (!tile_address(address))
        continue;
      best = 0;
      common = board.config_word(config_id, address);
      for (int k = 0; k < board.tile_count; k++) begin
        int count;
        count = 0;
        for (int j = 0; j < board.tile_count; j++)
          count += int'(board.config_word(config_id, j * 32 + address) == board.config_word(config_id, k * 32 + address));
        if (count > best) begin
          best = count;
          common = board.config_word(config_id, k * 32 + address);
        end
      end
      stale = 0;
      for (int k = 0; k < board.tile_count; k++)
        if (board.config_word(config_id, k * 32 + address) == common && tile_register_used(config_id, k, address) &&
            (!tile_known[k][address] || tile_shadow[k][address] != common))
          stale++;
      if (stale > 1 || (stale == 1 && best == board.tile_count)) begin
        broadcast_write(8'(address), common);
        writes++;
      end
      for (int k = 0; k < board.tile_count; k++) begin
        logic [31:0] word;
        word = board.config_word(config_id, k * 32 + address);
        if (tile_register_used(config_id, k, address) && (!tile_known[k][address] || tile_shadow[k][address] != word)) begin
          tile_write(k, 8'(address), word);
          writes++;
        end
      end
    end
    for (int address = 0; address < 32; address++) begin
      logic [31:0] word;
      if (!top_config_address(address) || (address >= 16 + board.tile_count) || !top_register_used(config_id, address))
        continue;
      word = board.config_word(config_id, TOP_WORD + address);
      if (!top_known[address] || top_shadow[address] != word) begin
        top_write(8'(address), word);
        writes++;
      end
    end
    if (wait_responses) begin
      settle();
      $display("bench: shadows hold configuration %0d after %0d writes, at %0.1f us", config_id, writes,
               $realtime / 1000.0);
    end else begin
      $display("bench: %0d writes for configuration %0d queued at %0.1f us", writes, config_id, $realtime / 1000.0);
    end
  endtask

  // Read back a sample of the shadows; the next command that waits for its own response checks them
  task automatic check_shadows();
    int last;
    last = board.tile_count - 1;
    tile_read(0, ADDR_WINDOW_CONTROL);
    tile_read(last, ADDR_OVERLAP);
    tile_read(last / 2, ADDR_QUALITY);
    top_read(ADDR_COLLECTION_SELECT);
    top_read(8'(ADDR_TRIGGER_MASK + 3));
    top_read(8'(ADDR_PRESCALE + last));
  endtask

  task automatic send_commit(input int config_id);
    host.send(TARGET_TOP, OP_COMMIT, 8'h00, 0);
    settle();
    host.flush();
    board.commit_begin(config_id);
  endtask

  task automatic finish_commit(input string what, input bit may_time_out);
    logic [63:0] response;
    bit found;
    settle();
    host.receive(response, found, HANDSHAKE_WAIT);
    if (!found) begin
      fail($sformatf("%s: no response to commit", what));
      board.commit_closed();
    end else if (response[63:40] != {TARGET_TOP, OP_COMMIT, 8'h00}) begin
      fail($sformatf("%s: response %016x is not the commit's", what, response));
      board.commit_closed();
    end else if (response[7:0] == DONE && response[39:8] == 0) begin
      if (board.debug)
        $display("bench: commit done, clk cycle %0d", board.cycle);
      board.commit_done();
    end else if (may_time_out && (response[7:0] & 8'h0E) == TIMED_OUT && response[39:8] == 0) begin
      board.commit_closed();
    end else begin
      fail($sformatf("%s: commit response %016x", what, response));
      board.commit_closed();
    end
  endtask

  task automatic commit_config(input int config_id);
    send_commit(config_id);
    finish_commit($sformatf("commit of configuration %0d", config_id), 0);
    if (board.configuration() != config_id)
      fail($sformatf("configuration %0d not in force after its commit", config_id));
    $display("bench: configuration %0d committed", config_id);
  endtask

  // Snapshot and the reads of its registers
  task automatic snapshot(input string what);
    logic [7:0] status;
    logic [31:0] value;
    board.snapshot_begin();
    command(TARGET_TOP, OP_SNAPSHOT, 8'h00, 0, HANDSHAKE_WAIT, status, value);
    board.snapshot_end();
    if (status != DONE || value != 0)
      fail($sformatf("%s: snapshot status %02x data %08x", what, status, value));
  endtask

  task automatic read_snapshot_register(input logic [7:0] address);
    post(TARGET_TOP, OP_READ, address, 0, DONE, 0, 0, 1, "read of a snapshot register");
  endtask

  // Read TILE_COUNT, DROPPED_EVENTS and both rates of every tile, of one tile in five, or of one tile in eight, a
  // different part each time. TILE_COUNT goes first, since its sequence bit tells whether a withdrawn snapshot
  // took its copy
  localparam int EVERY_TILE = 1;
  localparam int TILE_IN_FIVE = 5;
  localparam int TILE_IN_EIGHT = 8;
  int sample_phase = 1;

  task automatic read_counters(input int spread, input bit after = 1);
    sample_phase++;
    read_snapshot_register(ADDR_TILE_COUNT);
    for (int k = 0; k < board.tile_count; k++)
      if (k % spread == sample_phase % spread) begin
        read_snapshot_register(8'(ADDR_RATE_BEFORE + k));
        if (after)
          read_snapshot_register(8'(ADDR_RATE_AFTER + k));
      end
    read_snapshot_register(ADDR_DROPPED_EVENTS);
    settle();
  endtask

  // Both resets, long enough for the start of a run
  task automatic start_up(input string case_name, input int main_cycles, input int ring_cycles);
    board.load(case_name);
    fork
      board.main_reset(main_cycles);
      host.ring_reset(ring_cycles);
    join
    host.idle(2);
    board.wait_cycles(8);
    read_tile_count();
  endtask

  // Runs

  task automatic run_workload();
    start_up("workload", 10, 3);
    // Events flow, judged in the reset configuration, while the shadows are written
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    board.measure_interval = 1;
    board.wait_events(WORKLOAD_EVENTS);
    board.drain();
    board.measure_interval = 0;
    snapshot("workload");
    read_counters(TILE_IN_FIVE);
  endtask

  // Responses refused by the master or by a tile
  task automatic error_cases();
    logic [7:0] status;
    logic [31:0] value;
    expect_command(8'(board.tile_count), OP_READ, ADDR_TARGET, 0, ERROR, 0, 0, "read of a tile beyond NUM_TILES");
    expect_command(8'h7F, OP_WRITE, ADDR_TARGET, 32'h1234, ERROR, 0, 0, "write to target 0x7f");
    expect_command(8'h00, 8'h06, ADDR_TARGET, 0, ERROR, 0, 0, "unknown op 0x06");
    expect_command(8'h00, 8'h00, ADDR_TARGET, 0, ERROR, 0, 0, "unknown op 0x00");
    expect_command(TARGET_TOP, OP_WRITE, ADDR_TILE_COUNT, 32'h5, ERROR, 0, 0, "write to TILE_COUNT");
    expect_command(TARGET_TOP, OP_WRITE, 8'(ADDR_RATE_BEFORE + 3), 32'h5, ERROR, 0, 0, "write to RATE_BEFORE_3");
    expect_command(TARGET_TOP, OP_WRITE, 8'h05, 32'h5, ERROR, 0, 0, "write to top address 0x05");
    expect_command(TARGET_TOP, OP_WRITE, 8'h7E, 32'h5, ERROR, 0, 0, "write to top address 0x7e");
    expect_command(8'h02, OP_READ, 8'h04, 0, 8'h03, 1, 0, "read of tile address 0x04");
    expect_command(8'h05, OP_WRITE, 8'h18, 32'hCAFE, 8'h03, 1, 32'hCAFE, "write to tile address 0x18");
    expect_command(8'(board.tile_count - 1), OP_READ, 8'hFF, 0, 8'h03, 1, 0, "read of tile address 0xff");

    settle();

    // Cut-short commands are discarded without a response
    host.send(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0, 5);
    host.send(8'h01, OP_WRITE, ADDR_TARGET, 32'h77, 1);
    host.flush();
    host.quiet(40, "cut-short commands");
    read_tile_count();
  endtask

  task automatic run_events();
    logic [63:0] response;
    bit found;
    longint sent;
    start_up("events", 10, 3);
    error_cases();

    // Events in the reset configuration while the shadows are written and read back
    board.start_stream();
    program_config(1, 0);
    check_shadows();
    settle();
    board.drain();

    // A commit with no event to carry it times out
    send_commit(1);
    sent = host.ring_cycle;
    host.receive(response, found, HANDSHAKE_WAIT);
    if (!found || response != {TARGET_TOP, OP_COMMIT, 8'h00, 32'h0, response[7:0]} || (response[7:0] & 8'h0E) != TIMED_OUT)
      fail($sformatf("commit with no events: response %016x", response));
    else if (host.last_start < sent + HANDSHAKE_TIMEOUT - 2)
      fail($sformatf("commit with no events answered after %0d ring cycles", host.last_start - sent));
    board.commit_closed();

    // Later events keep the reset configuration, with every window disabled and masks zero
    board.start_stream();
    board.wait_events(8);
    board.drain();

    // A snapshot with events stopped completes at once
    sent = host.ring_cycle;
    snapshot("snapshot with events stopped");
    if (host.last_start > sent + 8 + 32)
      fail($sformatf("snapshot with events stopped answered after %0d ring cycles", host.last_start - sent));
    read_counters(TILE_IN_FIVE);

    // Each configuration in traffic, with the next one's shadows written meanwhile
    for (int config_id = 1; config_id < board.config_count - 1; config_id++) begin
      int enough;
      board.start_stream();
      commit_config(config_id);
      enough = board.presented + CONFIG_EVENTS;
      program_config(config_id + 1);
      board.wait_presented(enough);
      board.drain();
      snapshot($sformatf("configuration %0d", config_id));
      read_counters(TILE_IN_FIVE);
    end

    // Narrow windows, the same in every tile, and the events aimed at them
    board.next_event = board.probe_first - 4;
    board.start_stream();
    commit_config(board.config_count - 1);
    board.wait_events(board.probe_first + board.probe_count - board.next_event);
    board.drain();

    // The probe events hit every window of every tile while every mask is zero: no tile may have counted a trigger
    snapshot("after the probe events");
    read_counters(EVERY_TILE, 0);
    $display("bench: %0d probe events played", board.probe_count);
  endtask

  // Next response, checked against the command that it answers
  task automatic expect_response(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                                 input logic [7:0] want_status, input int limit, input string what,
                                 output logic [31:0] value);
    logic [63:0] response;
    bit found;
    settle();
    host.flush();
    host.receive(response, found, limit);
    value = response[39:8];
    if (!found)
      fail($sformatf("%s: no response", what));
    else if (response[63:40] != {target, op, address})
      fail($sformatf("%s: response %016x, expected one to %02x %02x %02x", what, response, target, op, address));
    else if (want_status[0] ? response[7:0] != want_status : (response[7:0] & 8'h0E) != want_status)
      fail($sformatf("%s: status %02x, expected %02x", what, response[7:0], want_status));
  endtask

  task automatic run_commit();
    logic [31:0] value;
    longint mark;
    int last;
    int gaps[5] = '{20, 23, 25, 24, 20};
    int config_id;
    start_up("commit", 10, 3);
    last = board.tile_count - 1;
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    board.wait_events(6);

    // Recommit the same shadows, so that only the prescaler counts restart
    for (int n = 0; n < 3; n++) begin
      commit_config(1);
      board.wait_events(1 + n);
    end

    // Shadow writes in traffic change nothing until the commit
    program_config(2);
    board.wait_events(4);

    // A write and a read sent during the commit: busy, then dropped
    mark = host.bytes_sent + 8;
    host.send(TARGET_TOP, OP_COMMIT, 8'h00, 0);
    host.send(TARGET_TOP, OP_WRITE, ADDR_TRIGGER_MASK, 32'h0000_0001);
    host.send(TARGET_TOP, OP_READ, ADDR_COLLECTION_SELECT, 0);
    host.wait_sent(mark);
    board.commit_begin(2);
    finish_commit("commit with a write behind it", 0);
    expect_response(TARGET_TOP, OP_WRITE, ADDR_TRIGGER_MASK, BUSY, AT_ONCE, "write during a commit", value);
    host.quiet(60, "third command during a commit");
    top_read(ADDR_TRIGGER_MASK);
    settle();
    board.wait_events(4);

    // A commit right behind a write to the last tile is busy and changes nothing
    program_config(1, 0);
    host.send(8'(last), OP_WRITE, ADDR_WINDOW_CONTROL, tile_shadow[last][ADDR_WINDOW_CONTROL]);
    host.send(TARGET_TOP, OP_COMMIT, 8'h00, 0);
    expect_response(8'(last), OP_WRITE, ADDR_WINDOW_CONTROL, DONE, PACKET_WAIT, "write to the last tile", value);
    if (value != tile_shadow[last][ADDR_WINDOW_CONTROL])
      fail($sformatf("write to the last tile: data %08x", value));
    expect_response(TARGET_TOP, OP_COMMIT, 8'h00, BUSY, AT_ONCE, "commit behind a write", value);
    board.wait_events(8);
    if (board.configuration() != 2)
      fail("a busy commit changed the configuration");
    commit_config(1);
    board.wait_events(4);

    // Snapshot while events arrive, then with events stopped
    snapshot("snapshot in traffic");
    read_counters(TILE_IN_FIVE);
    board.drain();
    snapshot("snapshot after traffic");
    read_counters(TILE_IN_FIVE);

    // Mixed spacings of 20 to 25 cycles, with and without a commit pending, switching between configuration 1 and
    // its alternate 3, a few top registers apart
    board.next_event = 160;
    config_id = 3;
    program_config(config_id, 0);
    board.start_stream();
    commit_config(config_id);
    board.wait_events(24);
    foreach (gaps[n]) begin
      config_id = 4 - config_id;
      program_config(config_id, 0);
      board.start_stream(gaps[n]);
      board.wait_events(3);
      commit_config(config_id);
      board.wait_events(5);
    end
    foreach (gaps[n]) begin
      board.start_stream(gaps[n]);
      board.wait_events(4);
    end
    board.drain();
    snapshot("after the spacings");
    read_counters(TILE_IN_FIVE);
  endtask

  // Both resets at their minimum length, overlapping, with a command queued for the first chance after
  task automatic both_resets();
    fork
      host.ring_reset(2);
      begin
        wait (!ring_rst_n);
        board.main_reset(2);
      end
      begin
        wait (!ring_rst_n);
        host.send(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0);
      end
    join
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int last;
    board.load("reset");
    board.resume_delay = 5;

    // From the random start, both at minimum length, with an event and a command at the first chance
    fork
      host.ring_reset(2);
      board.main_reset(2);
      board.start_stream();
      begin
        wait (host.reset_countdown != 0);
        host.send(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0);
      end
    join
    expect_response(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, DONE, AT_ONCE, "first command after both resets", value);
    if (value[7:0] < 12 || value[7:0] > 16)
      fail($sformatf("TILE_COUNT is %0d", value));
    board.tile_count = int'(value[7:0]);
    board.check_tile_count(value, "first command after both resets");
    last = board.tile_count - 1;
    board.wait_events(3);
    program_config(1, 0);
    commit_config(1);
    board.wait_events(3);

    // Main reset alone in traffic, with a packet on the ring
    host.send(8'(last), OP_READ, ADDR_TARGET, 0);
    host.flush();
    host.idle(4);
    board.burst_after_reset = 1;
    board.main_reset(2);
    expect_response(8'(last), OP_READ, ADDR_TARGET, DONE, PACKET_WAIT, "read across a main reset", value);
    if (value != (tile_shadow[last][ADDR_TARGET] & tile_field_mask(ADDR_TARGET)))
      fail($sformatf("read across a main reset: data %08x", value));
    board.wait_events(4);
    if (board.configuration() != 0)
      fail("configuration not cleared by the main reset");
    read_counters(TILE_IN_FIVE);
    commit_config(1);
    board.wait_events(3);

    // Ring reset alone in traffic, with a packet on the ring
    host.send(8'(last), OP_READ, ADDR_TARGET, 0);
    host.flush();
    host.idle(6);
    fork
      host.ring_reset(2);
      begin
        wait (!ring_rst_n);
        host.send(TARGET_TOP, OP_READ, ADDR_COLLECTION_SELECT, 0);
      end
    join
    expect_response(TARGET_TOP, OP_READ, ADDR_COLLECTION_SELECT, DONE, AT_ONCE, "first command after a ring reset", value);
    if (value != (top_shadow[ADDR_COLLECTION_SELECT] & top_field_mask(ADDR_COLLECTION_SELECT)))
      fail($sformatf("COLLECTION_SELECT read after a ring reset: %08x", value));
    host.quiet(80, "packet lost in a ring reset");

    // A command in the first cycle after a ring reset is ignored, and the next one is served
    host.early_start = 1;
    fork
      host.ring_reset(2);
      begin
        wait (!ring_rst_n);
        host.send(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0);
      end
    join
    host.quiet(30, "command in the first cycle after a ring reset");
    read_tile_count();

    // Ring reset in the middle of a command
    host.send(TARGET_TOP, OP_WRITE, 8'(ADDR_PRESCALE + 1), 32'h00AB_CDEF);
    host.idle(4);
    host.ring_reset(3);
    host.quiet(30, "command cut by a ring reset");
    top_read(8'(ADDR_PRESCALE + 1));
    settle();
    board.wait_events(2);
    if (board.configuration() != 1)
      fail("configuration changed by a ring reset");

    // Both at minimum length in traffic
    both_resets();
    expect_response(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, DONE, AT_ONCE, "first command after both resets", value);
    board.wait_events(3);
    commit_config(1);
    board.wait_events(2);

    // A long main reset with events offered during it
    board.present_in_reset = 1;
    board.main_reset(40);
    board.present_in_reset = 0;
    board.wait_events(3);
    board.drain();
    snapshot("after the resets");
    read_counters(EVERY_TILE);
  endtask

  // From a random start: both resets at minimum length, then events and commands in the reset configuration
  task automatic run_random_start();
    logic [31:0] value;
    board.load("reset");
    fork
      host.ring_reset(2);
      board.main_reset(2);
      board.start_stream();
      begin
        wait (host.reset_countdown != 0);
        host.send(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0);
      end
    join
    expect_response(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, DONE, AT_ONCE, "first command after both resets", value);
    if (value[7:0] >= 12 && value[7:0] <= 16)
      board.tile_count = int'(value[7:0]);
    board.check_tile_count(value, "first command after both resets");
    board.wait_events(6);
    read_counters(TILE_IN_FIVE);

    // Drops after a reset from the random start are counted from zero
    board.start_stream(20);
    board.wait_events(8);
    board.drain();
    snapshot("after the random start");
    read_counters(TILE_IN_FIVE);
    both_resets();
    expect_response(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, DONE, AT_ONCE, "first command after both resets", value);
    board.start_stream();
    board.wait_events(4);
    board.drain();
  endtask

  // A commit response that arrived before a reset, if any
  task automatic early_commit_response(input bit switched, input string what);
    logic [63:0] response;
    bit found;
    if (host.responses.size() == 0)
      return;
    host.receive(response, found, 1);
    if (response[63:40] != {TARGET_TOP, OP_COMMIT, 8'h00} || response[7:0] != DONE || !switched)
      fail($sformatf("%s: response %016x before the reset", what, response));
  endtask

  task automatic run_reset_main();
    logic [63:0] response;
    bit found;
    int current;
    int other;
    int offset;
    int switches;
    start_up("reset", 10, 3);
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    current = 1;
    other = MAIN_ALTERNATE;
    program_config(other, 0);

    // Main reset at points from the commit's request to its applied flag
    for (int trial = 0; trial < 9; trial++) begin
      offset = trial * 19 + (trial % 4) * 3;
      switches = board.switches;
      send_commit(other);
      board.wait_cycles(offset);
      board.main_reset(2);
      if (trial == 4) begin
        host.receive(response, found, HANDSHAKE_WAIT);
        if (!found || response[63:40] != {TARGET_TOP, OP_COMMIT, 8'h00} ||
            !((response[7:0] & 8'h0E) == TIMED_OUT || (response[7:0] == DONE && board.switches > switches)))
          fail($sformatf("commit across a main reset %0d cycles after its request: response %016x", offset, response));
      end else begin
        host.ring_reset(2);
        early_commit_response(board.switches > switches, "commit across a main reset");
      end
      board.wait_events(3);
      if (board.configuration() != 0)
        fail($sformatf("main reset %0d cycles into a commit left configuration %0d", offset, board.configuration()));
      commit_config(other);
      other = current;
      current = 1 + MAIN_ALTERNATE - other;
      program_config(other, 0);
    end

    // Main reset at points of a snapshot, with events dropped after it
    program_config(current);
    for (int trial = 0; trial < 4; trial++) begin
      offset = trial * 17;
      board.snapshot_begin();
      host.send(TARGET_TOP, OP_SNAPSHOT, 8'h00, 0);
      host.flush();
      board.wait_cycles(offset);
      board.start_stream(20);
      board.main_reset(2);
      if (trial == 2) begin
        host.receive(response, found, HANDSHAKE_WAIT);
        if (!found || response[63:40] != {TARGET_TOP, OP_SNAPSHOT, 8'h00} ||
            !((response[7:0] & 8'h0E) == TIMED_OUT || response[7:0] == DONE))
          fail($sformatf("snapshot across a main reset %0d cycles after its request: response %016x", offset, response));
      end else begin
        host.ring_reset(2);
        if (host.responses.size() != 0) begin
          host.receive(response, found, 1);
          if (response[63:40] != {TARGET_TOP, OP_SNAPSHOT, 8'h00} || response[7:0] != DONE)
            fail($sformatf("snapshot across a main reset: response %016x before the ring reset", response));
        end
      end
      board.wait_events(3);
      read_counters(TILE_IN_EIGHT);
      board.start_stream();
      commit_config(current);
    end
    board.drain();
    snapshot("after the main resets");
    read_counters(TILE_IN_FIVE);
  endtask

  task automatic run_reset_ring();
    logic [63:0] response;
    logic [31:0] value;
    bit found;
    int ring_offsets[14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};
    int current;
    int other;
    start_up("reset", 10, 3);
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    current = 1;
    other = RING_ALTERNATE;
    program_config(other, 0);

    // Ring reset at each ring cycle from the commit's request past its tag, then at the end of the withdrawal margin
    foreach (ring_offsets[n]) begin
      int offset;
      int errors_before;
      offset = ring_offsets[n];
      errors_before = board.errors;
      send_commit(other);
      host.idle(offset);
      fork
        host.ring_reset(2);
        begin
          wait (!ring_rst_n);
          host.send(TARGET_TOP, OP_READ, ADDR_COLLECTION_SELECT, 0);
        end
      join
      host.idle(WITHDRAW_WAIT);
      board.commit_withdrawn(0);
      host.receive(response, found, AT_ONCE);
      if (found && response[63:40] == {TARGET_TOP, OP_COMMIT, 8'h00}) begin
        if (response[7:0] != DONE)
          fail($sformatf("commit before a ring reset: response %016x", response));
        board.commit_done();
        host.receive(response, found, AT_ONCE);
      end
      if (!found || response[63:40] != {TARGET_TOP, OP_READ, ADDR_COLLECTION_SELECT} || response[7:0] != DONE)
        fail($sformatf("read after a ring reset %0d cycles into a commit: response %016x", offset, response));
      else if (response[39:8] != (top_shadow[ADDR_COLLECTION_SELECT] & 32'hF))
        fail($sformatf("COLLECTION_SELECT shadow %08x after a ring reset", response[39:8]));
      board.wait_events(4);
      board.commit_closed();
      if (board.configuration() != current && board.configuration() != other)
        fail($sformatf("ring reset %0d cycles into a commit: configuration not settled", offset));

      // Commit again after a mismatch, so that the prescaler counts of the bench and the design agree
      if (board.errors != errors_before || board.configuration() < 0)
        commit_config(other);
      $display("bench: ring reset %0d cycles into a commit %s", offset,
               board.configuration() == other ? "after the tagged event: new configuration" : "before any tag: old configuration");
      if (board.configuration() == other) begin
        other = current;
        current = 1 + RING_ALTERNATE - other;
        program_config(other, 0);
      end
    end
    settle();

    // Ring reset at each ring cycle of a snapshot
    for (int offset = 0; offset < 5; offset++) begin
      board.snapshot_begin();
      host.send(TARGET_TOP, OP_SNAPSHOT, 8'h00, 0);
      host.flush();
      host.idle(offset);
      host.ring_reset(2);
      host.receive(response, found, 1);
      host.idle(WITHDRAW_WAIT);
      if (found) begin
        if (response[63:40] != {TARGET_TOP, OP_SNAPSHOT, 8'h00} || response[7:0] != DONE)
          fail($sformatf("snapshot before a ring reset: response %016x", response));
        board.snapshot_end();
      end else begin
        board.snapshot_withdrawn();
      end
      $display("bench: ring reset %0d cycles into a snapshot, %s", offset,
               found ? $sformatf("after its response in ring cycle %0d", host.last_start) : "before its response");
      read_counters(TILE_IN_EIGHT);
    end
    board.drain();
    snapshot("after the ring resets");
    read_counters(TILE_IN_FIVE);
  endtask

  // Snapshots of revision 1

  // Ring resets from 3 to 5 ring_clk cycles after the edge that samples the snapshot's last byte, about where the
  // request first reaches clk, in steps that move across the clk phases
  localparam int RING_TRIALS = 14;
  localparam real RING_START_NS = 30.2;
  localparam real RING_STEP_NS = 1.5;
  // Main resets in clk cycles after that edge: the first ends before the request reaches clk, the next ones
  // meet it pending or its copy before the done level has crossed, the last come after a done response is sure
  int main_offsets[7] = '{32, 38, 42, 46, 50, 60, 76};
  localparam int COPIED_AFTER_RESET = 0;
  localparam int TIMED_OUT_AFTER_RESET = 1;
  localparam int COPIED_BEFORE_RESET = 2;
  int ring_copied = 0;
  int ring_before_copy = 0;
  real ring_first_copy_stopped = 1.0e9;
  real ring_withdrawn_offered[$];
  int main_outcomes[3] = '{0, 0, 0};
  int last_outcome = COPIED_AFTER_RESET;
  int recovered_by_read = 0;
  int recovered_by_snapshot = 0;

  task automatic read_sequence(input string what, output bit sequence_bit);
    logic [7:0] status;
    logic [31:0] value;
    command(TARGET_TOP, OP_READ, ADDR_TILE_COUNT, 0, AT_ONCE, status, value);
    if (status != DONE)
      fail($sformatf("%s: status %02x", what, status));
    else
      board.check_tile_count(value, what);
    sequence_bit = value[16];
  endtask

  // Read the last interval: TILE_COUNT, DROPPED_EVENTS and both rates of every tile that configuration 1 unmasks, or
  // of tile 0 alone, which is read after every copy so that its accounts stay complete. A masked tile counts nothing
  task automatic read_interval(input bit every);
    read_snapshot_register(ADDR_TILE_COUNT);
    read_snapshot_register(ADDR_DROPPED_EVENTS);
    for (int k = 0; k < board.tile_count; k++)
      if (k == 0 || (every && top_register_used(1, ADDR_PRESCALE + k))) begin
        read_snapshot_register(8'(ADDR_RATE_BEFORE + k));
        read_snapshot_register(8'(ADDR_RATE_AFTER + k));
      end
    settle();
  endtask

  // Send a snapshot and return at the ring_clk edge that samples its last byte
  task automatic send_snapshot(input bit offer_every_cycle);
    longint mark;
    settle();
    mark = host.bytes_sent + PACKET_BYTES;
    host.send(TARGET_TOP, OP_SNAPSHOT, 8'h00, 0);
    while (host.bytes_sent < mark - 1)
      @(posedge ring_clk);
    board.snapshot_begin();
    if (offer_every_cycle)
      board.start_stream(1);
    while (host.bytes_sent < mark)
      @(posedge ring_clk);
  endtask

  task automatic finish_snapshot(input string what);
    logic [63:0] response;
    bit found;
    host.receive(response, found, HANDSHAKE_WAIT);
    if (found && response == {TARGET_TOP, OP_SNAPSHOT, 8'h00, 32'h0, DONE}) begin
      board.snapshot_end();
    end else begin
      fail($sformatf("%s: snapshot response %016x", what, response));
      board.snapshot_withdrawn();
    end
  endtask

  // An event offered in every cycle leaves one cycle in 24 in which no counter changes. The copy waits for it, and
  // the drop in the cycle after must count in the next interval
  task automatic snapshot_offered(input string what);
    int gap;
    gap = board.gap_override;
    send_snapshot(1);
    finish_snapshot(what);
    board.start_stream(gap);
  endtask

  // Ring reset a delay after the edge that samples the snapshot's last byte, then the host's recovery
  task automatic ring_trial(input real delay, input bit offered);
    logic [63:0] response;
    bit found;
    bit first;
    bit second;
    bit copied;

    // Counts to clear, drained where the copy must come at once
    board.start_stream();
    board.wait_events(2);
    if (!offered)
      board.drain();
    read_sequence("TILE_COUNT before a ring reset", first);
    send_snapshot(offered);
    host.ring_reset_at(delay, 2);
    host.idle(4);
    board.stop_stream();
    host.receive(response, found, 1);
    if (found) begin
      if (response != {TARGET_TOP, OP_SNAPSHOT, 8'h00, 32'h0, DONE})
        fail($sformatf("snapshot before a ring reset: response %016x", response));
      board.snapshot_end();
    end else begin
      board.snapshot_withdrawn();
    end

    // Read the registers if the sequence bit moved, else snapshot again
    read_sequence("TILE_COUNT after a ring reset", second);
    copied = found || second != first;
    if (copied) begin
      ring_copied++;
      if (!offered && delay < ring_first_copy_stopped)
        ring_first_copy_stopped = delay;
      read_interval(0);
    end else begin
      ring_before_copy++;
      if (offered)
        ring_withdrawn_offered.push_back(delay);
      snapshot("snapshot again after a ring reset");
      read_interval(0);
    end
    $display("bench: ring reset %0.1f ns after a snapshot's last byte, %s: %s", delay,
             offered ? "an event in every cycle" : "events stopped", copied ? "copy made" : "withdrawn before the copy");
  endtask

  // Main reset a number of clk cycles after the edge that samples the snapshot's last byte, then the recovery
  task automatic main_trial(input int offset, input bit flowing, input bit want_first);
    logic [63:0] response;
    bit found;
    bit first;
    bit second;
    bit done;
    int outcome;
    longint sent;

    // Sequence bit as the trial wants it before the snapshot
    if (flowing) begin
      board.start_stream(20);
      board.wait_events(3);
    end
    read_sequence("TILE_COUNT before a main reset", first);
    if (first != want_first) begin
      snapshot("snapshot to set the sequence bit");
      read_interval(0);
      read_sequence("TILE_COUNT before a main reset", first);
    end

    sent = host.ring_cycle;
    send_snapshot(0);
    board.wait_cycles(offset);
    board.main_reset(2);
    host.receive(response, found, HANDSHAKE_WAIT);
    done = found && response[7:0] == DONE;
    if (!found || response[63:8] != {TARGET_TOP, OP_SNAPSHOT, 8'h00, 32'h0} ||
        !(done || (response[7:0] & 8'h0E) == TIMED_OUT))
      fail($sformatf("snapshot across a main reset %0d cycles after its last byte: response %016x", offset, response));
    else if (!done && host.last_start < sent + HANDSHAKE_TIMEOUT - 2)
      fail($sformatf("snapshot across a main reset timed out after %0d ring cycles", host.last_start - sent));
    if (done)
      board.snapshot_end();
    else
      board.snapshot_timed_out();

    // The sequence bit and the snapshot registers are zero after the reset, unless a request that reached clk
    // after it was copied then
    read_sequence("TILE_COUNT after a main reset", second);
    if (second && !done)
      fail($sformatf("sequence bit set after a main reset %0d cycles after a snapshot's last byte", offset));
    read_interval(0);
    outcome = !done ? TIMED_OUT_AFTER_RESET : second ? COPIED_AFTER_RESET : COPIED_BEFORE_RESET;
    main_outcomes[outcome]++;

    // A later reset cannot end before the request reaches clk when an earlier one did not
    if (outcome == COPIED_AFTER_RESET && last_outcome != COPIED_AFTER_RESET)
      fail($sformatf("main reset %0d cycles after a snapshot's last byte: copied after the reset, as no earlier one was",
                     offset));
    last_outcome = outcome;

    // A sequence bit that moved needs no new snapshot; one that did not does
    if (!done) begin
      if (second != first) begin
        recovered_by_read++;
      end else begin
        recovered_by_snapshot++;
        snapshot("snapshot again after a main reset");
        read_interval(0);
      end
    end
    $display("bench: main reset %0d cycles after a snapshot's last byte, %s, sequence bit %0d before: %s", offset,
             flowing ? "events flowing" : "events stopped", first,
             outcome == COPIED_AFTER_RESET ? "copied after the reset" : done ? "done, copy cleared" : "timed out");

    // Configuration 1 again, carried by an event
    board.start_stream();
    commit_config(1);
    board.drain();
  endtask

  // Counts of every register since the main reset: each interval read once, none lost
  task automatic check_accounts(input string what);
    int checked;
    board.drain();
    snapshot(what);
    read_interval(1);
    checked = board.check_accounts(what);
    $display("bench: case accounts %s: %0d copies since the main reset, the intervals of %0d registers add up, at %0.1f us",
             what, board.copies_made, checked, $realtime / 1000.0);
    if (checked == 0)
      fail($sformatf("%s: no register was read after every copy", what));
  endtask

  task automatic run_snapshot_clear();
    bit sequence_bit;
    int withdrawn_in_clk;
    start_up("reset", 10, 3);
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    board.start_stream(20);
    board.wait_events(12);
    board.drain();

    // Two snapshots in a row with events stopped: the first takes every count, the second none
    snapshot("first of two in a row");
    read_interval(1);
    if (board.reading.dropped == 0 || board.reading.rate_before == '0)
      fail("no count for the first of two snapshots in a row to clear");
    snapshot("second of two in a row");
    read_interval(1);
    if (board.reading != '0)
      fail("the second of two snapshots in a row read counts");
    read_sequence("TILE_COUNT after two snapshots in a row", sequence_bit);
    $display("bench: case two in a row: the second read zero, sequence bit back to %0d, at %0.1f us", sequence_bit,
             $realtime / 1000.0);

    // Snapshots while events arrive, at the case's spacing and with an event in every cycle
    board.start_stream();
    for (int n = 0; n < 3; n++) begin
      board.wait_events(5);
      if (n == 0)
        snapshot("snapshot in traffic");
      else
        snapshot_offered($sformatf("snapshot %0d with an event in every cycle", n));
      read_interval(1);
    end
    $display("bench: case in traffic: 3 snapshots, 2 of them with an event in every cycle, at %0.1f us",
             $realtime / 1000.0);
    check_accounts("after the snapshots in traffic");

    // Ring reset at a sweep of times after the snapshot's last byte, finer than a ring_clk cycle
    for (int n = 0; n < RING_TRIALS; n++)
      ring_trial(RING_START_NS + RING_STEP_NS * n, n % 2);
    $display("bench: case ring reset: %0d trials, copy made in %0d, withdrawn before the copy in %0d, at %0.1f us",
             RING_TRIALS, ring_copied, ring_before_copy, $realtime / 1000.0);
    if (ring_copied == 0 || ring_before_copy == 0)
      fail("ring reset trials: one side of the copy was never reached");

    // A trial with events stopped that made the copy shows the request in clk by then. A later trial whose events
    // held the copy back and that made none was withdrawn in clk before its copy cycle
    withdrawn_in_clk = 0;
    foreach (ring_withdrawn_offered[n])
      withdrawn_in_clk += int'(ring_withdrawn_offered[n] > ring_first_copy_stopped);
    $display("bench: case ring reset in clk: %0d trials with an event in every cycle withdrawn later than %0.1f ns, where events stopped gave a copy",
             withdrawn_in_clk, ring_first_copy_stopped);
    if (withdrawn_in_clk == 0)
      fail("ring reset trials: no withdrawal reached clk before a copy that the events held back");
    check_accounts("after the ring resets");

    // Main reset at offsets on each side of the copy, with the recovery after it
    foreach (main_offsets[n])
      main_trial(main_offsets[n], n / 2 % 2, n % 2);
    $display("bench: case main reset: %0d trials, %0d ended before the request reached clk, %0d timed out, %0d done with the copy cleared",
             $size(main_offsets), main_outcomes[COPIED_AFTER_RESET], main_outcomes[TIMED_OUT_AFTER_RESET],
             main_outcomes[COPIED_BEFORE_RESET]);
    $display("bench: case recovery after a main reset: %0d by reading the registers, %0d by a new snapshot, at %0.1f us",
             recovered_by_read, recovered_by_snapshot, $realtime / 1000.0);
    if (main_outcomes[TIMED_OUT_AFTER_RESET] == 0 || main_outcomes[COPIED_BEFORE_RESET] == 0)
      fail("main reset trials: the time-out or the copy before the reset was never reached");
    if (recovered_by_read == 0 || recovered_by_snapshot == 0)
      fail("main reset trials: one way of recovery was never taken");
    check_accounts("after the main resets");
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("bench: test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "events": run_events();
      "commit": run_commit();
      "resets": run_resets();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "random_start": run_random_start();
      "snapshot_clear": run_snapshot_clear();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
