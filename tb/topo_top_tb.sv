// Top testbench

`timescale 1ns / 1ps

module topo_top_tb;

  import topo_top_bench_pkg::*;

  // Waits for a response, in ring_clk cycles: the master answers a tile command by its packet time-out and a commit
  // or snapshot by its hand-shake time-out, a few cycles of decoding and sending later
  localparam int AT_ONCE = 16;
  localparam int PACKET_WAIT = PACKET_LIMIT + 56;
  localparam int HANDSHAKE_WAIT = HANDSHAKE_LIMIT + 96;
  localparam int TOP_WORD = 16 * 32;
  // Events of the workload after its commit, at full rate
  localparam int WORKLOAD_EVENTS = 32;
  // Events of each configuration of the events run, at least
  localparam int CONFIG_EVENTS = 24;
  // A request withdrawn by a ring reset may still act until a command after the reset could change a shadow
  localparam int WITHDRAW_WAIT = 9;
  // The reset case's configuration 2 differs from 1 in a tile register and a top one, for commits across a ring
  // reset, whose tagged event must complete its copies in both
  localparam int RING_ALTERNATE = 2;
  // The specification gives no edge for the applied flag, only that it crosses back once the tagged event's
  // decision has left. The bench lets it rise up to three clk cycles after the decision, and wants the done
  // response within five ring_clk cycles of the decision
  localparam int FLAG_RISE = 3;
  localparam int DONE_WITHIN = 5;
  // Least distance between a clk edge and a ring_clk edge whose order decides a trial, in ns
  localparam real CLEARANCE = 0.05;
  // Responses that a finished trial must not be followed by, in ring_clk cycles
  localparam int QUIET_AFTER = 16;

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
  int case_mark = 0;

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
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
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

  // A choice of two texts; a conditional of two literals would pad the shorter one
  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic int error_total();
    return errors + board.errors + host.errors;
  endfunction

  // Report a finished case with the errors counted since the case before it
  function automatic void report_case(string name, string result);
    int count;
    count = error_total() - case_mark;
    case_mark = error_total();
    if (count == 0)
      $display("bench: case %s: %s, no errors, at %0.1f us", name, result, $realtime / 1000.0);
    else
      $display("bench: case %s: %s, %0d errors, FAIL", name, result, count);
  endfunction

  function automatic void finish();
    int total;
    if (posted.size() != 0)
      fail($sformatf("%0d posted commands never settled", posted.size()));
    total = error_total();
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
    if (address == OVERLAP_ADDRESS)
      return 32'h0007_FFFF;
    if (address == QUALITY_ADDRESS)
      return 32'h0000_000F;
    if (address == WINDOW_CONTROL_ADDRESS)
      return 32'hFFFF_FFFF;
    return 32'h00FF_FFFF;
  endfunction

  function automatic logic [31:0] top_field_mask(logic [7:0] address);
    if (address == COLLECTION_SELECT_ADDRESS)
      return 32'h0000_000F;
    if (address >= PRESCALE_ADDRESS)
      return 32'h00FF_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit tile_address(int address);
    return address <= int'(WINDOW_CONTROL_ADDRESS) ||
           (address >= int'(WINDOW_LOW_ADDRESS) && address < int'(WINDOW_HIGH_ADDRESS) + 8);
  endfunction

  function automatic bit top_config_address(int address);
    return address < int'(TRIGGER_MASK_ADDRESS) + 4 ||
           (address >= int'(PRESCALE_ADDRESS) && address < int'(PRESCALE_ADDRESS) + 16);
  endfunction

  // Clock phases

  // Distance from a time to the nearest clk edge
  function automatic real clk_clearance(realtime moment);
    real phase;
    phase = (moment - board.edge_time) / period_ns;
    phase = (phase - $floor(phase)) * period_ns;
    return phase < period_ns - phase ? phase : period_ns - phase;
  endfunction

  // The ring_clk edge that comes first strictly after a time
  function automatic realtime ring_edge_after(realtime moment);
    realtime base;
    base = host.edge_time;
    return base + ($floor((moment - base) / RING_PERIOD + 0.0001) + 1.0) * RING_PERIOD;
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
    return (target < TOP_TARGET && (op == WRITE_OPERATION || op == READ_OPERATION || op == BROADCAST_OPERATION)) ?
           PACKET_WAIT : AT_ONCE;
  endfunction

  task automatic post(input logic [7:0] target, input logic [7:0] op, input logic [7:0] address,
                      input logic [31:0] data, input logic [7:0] want_status, input bit check_value,
                      input logic [31:0] want_value, input bit snapshot_register, input string what);
    posted_t entry;
    if (posted.size() == 0)
      posted_gate = host.begun;
    host.send(target, op, address, data, COMMAND_BYTES, posted_gate);
    posted_gate++;
    host.auto_gate = posted_gate;
    entry.target = target;
    entry.op = op;
    entry.address = address;
    entry.want_status = want_status;
    entry.check_value = check_value;
    entry.want_value = want_value;
    entry.snapshot_register = snapshot_register;
    entry.limit = command_limit(target, op) + 2 * COMMAND_BYTES;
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
        if (status != DONE_STATUS)
          fail($sformatf("read of snapshot register %02x: status %02x", entry.address, status));
        else
          board.check_snapshot(entry.address, value);
      end else begin
        if (status != entry.want_status)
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
    expect_command(8'(tile), WRITE_OPERATION, address, data, DONE_STATUS, 1, data,
                   $sformatf("write tile %0d %02x", tile, address));
    tile_shadow[tile][address] = data;
    tile_known[tile][address] = 1;
  endtask

  task automatic broadcast_write(input logic [7:0] address, input logic [31:0] data);
    expect_command(8'h00, BROADCAST_OPERATION, address, data, DONE_STATUS, 1, data, $sformatf("broadcast %02x", address));
    for (int k = 0; k < 16; k++) begin
      tile_shadow[k][address] = data;
      tile_known[k][address] = 1;
    end
  endtask

  task automatic tile_read(input int tile, input logic [7:0] address);
    expect_command(8'(tile), READ_OPERATION, address, 0, DONE_STATUS, tile_known[tile][address],
                   tile_shadow[tile][address] & tile_field_mask(address), $sformatf("read tile %0d %02x", tile, address));
  endtask

  task automatic top_write(input logic [7:0] address, input logic [31:0] data);
    expect_command(TOP_TARGET, WRITE_OPERATION, address, data, DONE_STATUS, 1, data, $sformatf("write top %02x", address));
    top_shadow[address] = data;
    top_known[address] = 1;
  endtask

  task automatic top_read(input logic [7:0] address);
    expect_command(TOP_TARGET, READ_OPERATION, address, 0, DONE_STATUS, top_known[address],
                   top_shadow[address] & top_field_mask(address), $sformatf("read top %02x", address));
  endtask

  task automatic read_tile_count();
    logic [7:0] status;
    logic [31:0] value;
    command(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0, AT_ONCE, status, value);
    if (status != DONE_STATUS || value[7:0] < 12 || value[7:0] > 16) begin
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
    if (address < int'(WINDOW_LOW_ADDRESS))
      return 1;
    window = address % 8;
    return board.config_word(config_id, tile * 32 + int'(WINDOW_CONTROL_ADDRESS))[4 * window + 3];
  endfunction

  function automatic bit top_register_used(int config_id, int address);
    int tile;
    if (address < int'(PRESCALE_ADDRESS))
      return 1;
    tile = address - int'(PRESCALE_ADDRESS);
    return board.config_word(config_id, TOP_WORD + int'(TRIGGER_MASK_ADDRESS) + tile / 4)[8 * (tile % 4) +: 8] != 0;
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
      if (!top_config_address(address) || (address >= int'(PRESCALE_ADDRESS) + board.tile_count) ||
          !top_register_used(config_id, address))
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
    tile_read(0, WINDOW_CONTROL_ADDRESS);
    tile_read(last, OVERLAP_ADDRESS);
    tile_read(last / 2, QUALITY_ADDRESS);
    top_read(COLLECTION_SELECT_ADDRESS);
    top_read(8'(TRIGGER_MASK_ADDRESS + 3));
    top_read(8'(PRESCALE_ADDRESS + last));
  endtask

  // Commits

  // Edge R of the last commit sent, which sampled its last byte
  longint commit_edge = 0;

  task automatic send_commit(input int config_id);
    host.send(TOP_TARGET, COMMIT_OPERATION, 8'h00, 0);
    settle();
    host.flush();
    commit_edge = host.command_edge;
    board.commit_begin(config_id, host.command_time + REQUEST_RISE * RING_PERIOD);
  endtask

  // Receive a commit's response: the commit's header, zero data and an allowed status. A done must come after the
  // tagged event's decision and close to it, and a time-out's first byte must be in ring_clk cycle R + 522
  task automatic finish_commit(input string what, input bit allow_done, input bit allow_time_out,
                               output logic [7:0] status);
    logic [63:0] response;
    bit found;
    settle();
    host.receive(response, found, HANDSHAKE_WAIT);
    status = response[7:0];
    if (!found) begin
      fail($sformatf("%s: no response to commit", what));
      board.commit_closed();
      status = 8'hFF;
      return;
    end
    if (response[63:8] != {TOP_TARGET, COMMIT_OPERATION, 8'h00, 32'h0})
      fail($sformatf("%s: response %016x, expected the commit's header and zero data", what, response));
    if (status == DONE_STATUS && allow_done) begin
      if (board.debug)
        $display("bench: commit done, clk cycle %0d", board.cycle);
      if (board.commit_switched && (host.last_time <= board.commit_decision_time ||
                                    host.last_time > board.commit_decision_time + DONE_WITHIN * RING_PERIOD))
        fail($sformatf("%s: done response at %0.3f ns, the tagged event's decision at %0.3f ns", what,
                       host.last_time, board.commit_decision_time));
      board.commit_done();
    end else if (status == TIMED_OUT_STATUS && allow_time_out) begin
      if (host.last_start != commit_edge + TIME_OUT_START)
        fail($sformatf("%s: time-out response in ring cycle R + %0d, expected R + %0d", what,
                       host.last_start - commit_edge, TIME_OUT_START));
      board.commit_closed();
    end else begin
      fail($sformatf("%s: commit status %02x, expected %s", what, status,
                     pick(allow_done, pick(allow_time_out, "done or time-out", "done"), "time-out")));
      if (status == DONE_STATUS)
        board.commit_done();
      else
        board.commit_closed();
    end
  endtask

  task automatic commit_config(input int config_id);
    logic [7:0] status;
    send_commit(config_id);
    finish_commit($sformatf("commit of configuration %0d", config_id), 1, 0, status);
    $display("bench: configuration %0d committed", config_id);
  endtask

  // The events judged since tell_from began must include one that the other configuration judges apart
  task automatic expect_told(input int count, input string what);
    for (int waited = 0; board.tell_judged < count && waited < 4000; waited++)
      @(posedge clk);
    if (board.told == 0)
      fail($sformatf("%s: none of %0d events told configuration %0d from %0d", what, board.tell_judged,
                     board.configuration(), board.tell_config));
    board.tell_config = -1;
  endtask

  // Move the case's event pointer to the next run of events that tell two configurations apart
  task automatic choose_telling(input int count, input int first_config, input int second_config);
    int run;
    run = 0;
    for (int tries = 0; tries < board.event_count && run < count; tries++) begin
      if (board.tells(board.next_event + run, first_config, second_config)) begin
        run++;
      end else begin
        board.next_event += run + 1;
        run = 0;
      end
    end
    if (run < count)
      fail($sformatf("no %0d events in a row tell configuration %0d from %0d", count, first_config, second_config));
  endtask

  // Snapshot and the reads of its registers
  task automatic snapshot(input string what);
    logic [63:0] response;
    bit found;
    host.send(TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 0);
    settle();
    host.flush();
    board.snapshot_begin(host.command_time + REQUEST_RISE * RING_PERIOD);
    host.receive(response, found, HANDSHAKE_WAIT);
    board.snapshot_end();
    if (!found || response != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0, DONE_STATUS})
      fail($sformatf("%s: snapshot response %016x", what, response));
  endtask

  task automatic read_snapshot_register(input logic [7:0] address);
    post(TOP_TARGET, READ_OPERATION, address, 0, DONE_STATUS, 0, 0, 1, "read of a snapshot register");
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
    read_snapshot_register(TILE_COUNT_ADDRESS);
    for (int k = 0; k < board.tile_count; k++)
      if (k % spread == sample_phase % spread) begin
        read_snapshot_register(8'(RATE_BEFORE_ADDRESS + k));
        if (after)
          read_snapshot_register(8'(RATE_AFTER_ADDRESS + k));
      end
    read_snapshot_register(DROPPED_EVENTS_ADDRESS);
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
    report_case("workload", $sformatf("%0d decisions at the full rate", board.decisions));
  endtask

  // Responses refused by the master or by a tile. A refused or failed read carries zero data, a write its own data,
  // a commit or snapshot zero
  task automatic error_cases();
    int beyond;
    beyond = board.tile_count;
    expect_command(8'(beyond), READ_OPERATION, TARGET_ADDRESS, 0, REFUSED_STATUS, 1, 0, "read of a tile beyond NUM_TILES");
    expect_command(8'h7F, WRITE_OPERATION, TARGET_ADDRESS, 32'h1234, REFUSED_STATUS, 1, 32'h1234, "write to target 0x7f");
    expect_command(8'h00, 8'h06, TARGET_ADDRESS, 0, REFUSED_STATUS, 1, 0, "unknown op 0x06");
    expect_command(8'h00, 8'h00, TARGET_ADDRESS, 0, REFUSED_STATUS, 1, 0, "unknown op 0x00");
    expect_command(8'h7F, COMMIT_OPERATION, 8'h00, 0, REFUSED_STATUS, 1, 0, "commit to target 0x7f");
    expect_command(8'(beyond), SNAPSHOT_OPERATION, 8'h00, 0, REFUSED_STATUS, 1, 0, "snapshot to a tile beyond NUM_TILES");
    expect_command(TOP_TARGET, WRITE_OPERATION, TILE_COUNT_ADDRESS, 32'h5, REFUSED_STATUS, 1, 32'h5, "write to TILE_COUNT");
    expect_command(TOP_TARGET, WRITE_OPERATION, 8'(RATE_BEFORE_ADDRESS + 3), 32'h5, REFUSED_STATUS, 1, 32'h5,
                   "write to RATE_BEFORE_3");
    expect_command(TOP_TARGET, WRITE_OPERATION, 8'h05, 32'h5, REFUSED_STATUS, 1, 32'h5, "write to top address 0x05");
    expect_command(TOP_TARGET, WRITE_OPERATION, 8'h7E, 32'h5, REFUSED_STATUS, 1, 32'h5, "write to top address 0x7e");
    expect_command(TOP_TARGET, READ_OPERATION, 8'h05, 0, REFUSED_STATUS, 1, 0, "read of top address 0x05");
    expect_command(TOP_TARGET, READ_OPERATION, 8'h7E, 0, REFUSED_STATUS, 1, 0, "read of top address 0x7e");
    expect_command(8'h02, READ_OPERATION, 8'h04, 0, TILE_ERROR_STATUS, 1, 0, "read of tile address 0x04");
    expect_command(8'h05, WRITE_OPERATION, 8'h18, 32'hCAFE, TILE_ERROR_STATUS, 1, 32'hCAFE, "write to tile address 0x18");
    expect_command(8'(beyond - 1), READ_OPERATION, 8'hFF, 0, TILE_ERROR_STATUS, 1, 0, "read of tile address 0xff");

    settle();

    // Cut-short commands are discarded without a response
    host.send(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0, 5);
    host.send(8'h01, WRITE_OPERATION, TARGET_ADDRESS, 32'h77, 1);
    host.flush();
    host.quiet(40, "cut-short commands");
    read_tile_count();
    report_case("refused commands", "15 refused or failed by a tile, 2 cut short");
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
    host.receive(response, found, HANDSHAKE_WAIT);
    if (!found || response != {TOP_TARGET, COMMIT_OPERATION, 8'h00, 32'h0, TIMED_OUT_STATUS})
      fail($sformatf("commit with no events: response %016x", response));
    else if (host.last_start != commit_edge + TIME_OUT_START)
      fail($sformatf("commit with no events answered in ring cycle R + %0d, expected R + %0d",
                     host.last_start - commit_edge, TIME_OUT_START));
    board.commit_closed();

    // Later events keep the reset configuration, with every window disabled and masks zero
    board.tell_from(1);
    board.start_stream();
    board.wait_events(8);
    expect_told(4, "events after a commit that timed out");
    board.drain();
    report_case("commit with no event", $sformatf("time-out in ring cycle R + %0d", host.last_start - commit_edge));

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
    report_case("configurations in traffic", $sformatf("%0d configurations, %0d probe events",
                                                       board.config_count - 1, board.probe_count));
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
    else if (response[7:0] != want_status)
      fail($sformatf("%s: status %02x, expected %02x", what, response[7:0], want_status));
  endtask

  // Commits with single events at the bound of the tag: an event sampled at the request's arrival edge is never
  // tagged and the next accepted one is; one sampled an edge later is tagged; one offered long after the arrival,
  // with events stopped, is tagged
  task automatic commit_bound_trials(input int current, input int other);
    logic [7:0] status;
    int switched;
    board.drain();

    // At the arrival edge, then a spacing later
    program_config(other);
    choose_telling(2, current, other);
    send_commit(other);
    board.offer(board.commit_arrival);
    board.offer(board.commit_arrival + MINIMUM_SPACING);
    switched = board.switches;
    finish_commit("commit with events at its arrival edge and a spacing later", 1, 0, status);
    board.drain();
    if (board.switches != switched + 1)
      fail("commit with events at its arrival edge: no event switched");

    // One edge after the arrival
    program_config(current);
    choose_telling(1, other, current);
    send_commit(current);
    board.offer(board.commit_arrival + 1);
    finish_commit("commit with an event an edge after its arrival", 1, 0, status);
    board.drain();

    // Long after the arrival, with events stopped
    program_config(other);
    choose_telling(1, current, other);
    send_commit(other);
    board.wait_until(board.commit_arrival + 100);
    board.offer(board.cycle + 3);
    finish_commit("commit with one event long after its arrival", 1, 0, status);
    board.drain();
    report_case("events at the bound of a commit's tag",
                "the arrival edge kept the old configuration, the next edge and a late single event took the new one");
  endtask

  task automatic run_commit();
    logic [31:0] value;
    longint mark;
    int last;
    int gaps[5] = '{20, 23, 25, 24, 20};
    int config_id;
    logic [7:0] status;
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
    mark = host.bytes_sent + COMMAND_BYTES;
    host.send(TOP_TARGET, COMMIT_OPERATION, 8'h00, 0);
    host.send(TOP_TARGET, WRITE_OPERATION, TRIGGER_MASK_ADDRESS, 32'h0000_0001);
    host.send(TOP_TARGET, READ_OPERATION, COLLECTION_SELECT_ADDRESS, 0);
    host.wait_sent(mark);
    commit_edge = host.command_edge;
    board.commit_begin(2, host.command_time + REQUEST_RISE * RING_PERIOD);
    finish_commit("commit with a write behind it", 1, 0, status);
    expect_response(TOP_TARGET, WRITE_OPERATION, TRIGGER_MASK_ADDRESS, BUSY_STATUS, AT_ONCE, "write during a commit",
                    value);
    if (value != 0)
      fail($sformatf("busy response to a write during a commit: data %08x", value));
    host.quiet(60, "third command during a commit");
    top_read(TRIGGER_MASK_ADDRESS);
    settle();
    board.wait_events(4);
    report_case("commands during a commit", "busy with zero data, then dropped, the shadow unchanged");

    // A commit right behind a write to the last tile is busy and changes nothing
    program_config(1, 0);
    host.send(8'(last), WRITE_OPERATION, WINDOW_CONTROL_ADDRESS, tile_shadow[last][WINDOW_CONTROL_ADDRESS]);
    host.send(TOP_TARGET, COMMIT_OPERATION, 8'h00, 0);
    expect_response(8'(last), WRITE_OPERATION, WINDOW_CONTROL_ADDRESS, DONE_STATUS, PACKET_WAIT, "write to the last tile",
                    value);
    if (value != tile_shadow[last][WINDOW_CONTROL_ADDRESS])
      fail($sformatf("write to the last tile: data %08x", value));
    expect_response(TOP_TARGET, COMMIT_OPERATION, 8'h00, BUSY_STATUS, AT_ONCE, "commit behind a write", value);
    if (value != 0)
      fail($sformatf("busy response to a commit: data %08x", value));
    board.tell_from(1);
    board.wait_events(8);
    expect_told(4, "events after a busy commit");
    commit_config(1);
    board.wait_events(4);
    report_case("commit behind a write", "busy, and the events kept configuration 2");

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
    report_case("spacings", $sformatf("%0d commits with spacings of 20 to 25 cycles", 1 + $size(gaps)));

    commit_bound_trials(config_id, 4 - config_id);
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
        host.send(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0);
      end
    join
  endtask

  // Main reset falling a number of edges before an event's decision is due: the decisions due at the first two
  // edges after the fall appear, judged in the configuration before the reset, and the later ones do not
  task automatic reset_before_decision(input int lead);
    longint due;
    int judged;
    due = -1;
    while (due < board.cycle + lead + 4) begin
      @(posedge clk);
      due = board.next_due();
    end
    judged = board.late_judged;
    board.main_reset_after(due - lead, 2);
    board.wait_until(due + 2);
    if (lead <= DECISIONS_AFTER_FALL && board.late_judged != judged + 1)
      fail($sformatf("main reset %0d edges before a decision: the decision did not appear", lead));
    if (lead > DECISIONS_AFTER_FALL && board.late_judged != judged)
      fail($sformatf("main reset %0d edges before a decision: a decision appeared", lead));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int last;
    int dropped;
    board.load("reset");
    board.resume_delay = 5;

    // From the random start, both at minimum length, with an event and a command at the first chance
    fork
      host.ring_reset(2);
      board.main_reset(2);
      board.start_stream();
      begin
        wait (host.reset_countdown != 0);
        host.send(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0);
      end
    join
    expect_response(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, DONE_STATUS, AT_ONCE, "first command after both resets",
                    value);
    if (value[7:0] < 12 || value[7:0] > 16)
      fail($sformatf("TILE_COUNT is %0d", value));
    board.tile_count = int'(value[7:0]);
    board.check_tile_count(value, "first command after both resets");
    last = board.tile_count - 1;
    board.wait_events(3);
    program_config(1, 0);
    commit_config(1);
    board.wait_events(3);
    report_case("start from both resets", "TILE_COUNT read at the first chance");

    // Main reset alone in traffic, with a packet on the ring and an event offered in every cycle from the fall of
    // rst_n to cycle 4 after it ends
    host.send(8'(last), READ_OPERATION, TARGET_ADDRESS, 0);
    host.flush();
    host.idle(4);
    board.present_in_reset = 1;
    board.reset_gap = 1;
    board.burst_after_reset = 1;
    board.main_reset(2);
    board.present_in_reset = 0;
    board.reset_gap = 0;
    board.tell_from(1);
    expect_response(8'(last), READ_OPERATION, TARGET_ADDRESS, DONE_STATUS, PACKET_WAIT, "read across a main reset", value);
    if (value != (tile_shadow[last][TARGET_ADDRESS] & tile_field_mask(TARGET_ADDRESS)))
      fail($sformatf("read across a main reset: data %08x", value));
    board.wait_events(4);
    read_counters(TILE_IN_FIVE);

    // Real drops after the ignored events, and a snapshot that counts them alone
    board.start_stream(20);
    board.wait_events(6);
    board.drain();
    expect_told(1, "events after a main reset");
    dropped = board.dropped;
    snapshot("after the events ignored at a main reset");
    read_counters(TILE_IN_FIVE);
    if (dropped == 0)
      fail("no real drop after the main reset to count");
    report_case("main reset alone", $sformatf("events ignored from the fall to cycle 3, %0d real drops counted, %s",
                                              dropped, "the reset configuration in force"));
    board.start_stream();
    commit_config(1);
    board.wait_events(3);

    // Ring reset alone in traffic, with a packet on the ring
    host.send(8'(last), READ_OPERATION, TARGET_ADDRESS, 0);
    host.flush();
    host.idle(6);
    fork
      host.ring_reset(2);
      begin
        wait (!ring_rst_n);
        board.tell_from(0);
        host.send(TOP_TARGET, READ_OPERATION, COLLECTION_SELECT_ADDRESS, 0);
      end
    join
    expect_response(TOP_TARGET, READ_OPERATION, COLLECTION_SELECT_ADDRESS, DONE_STATUS, AT_ONCE,
                    "first command after a ring reset", value);
    if (value != (top_shadow[COLLECTION_SELECT_ADDRESS] & top_field_mask(COLLECTION_SELECT_ADDRESS)))
      fail($sformatf("COLLECTION_SELECT read after a ring reset: %08x", value));
    host.quiet(80, "packet lost in a ring reset");

    // A command in the first cycle after a ring reset is ignored, and the next one is served
    host.early_start = 1;
    fork
      host.ring_reset(2);
      begin
        wait (!ring_rst_n);
        host.send(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0);
      end
    join
    host.quiet(30, "command in the first cycle after a ring reset");
    read_tile_count();

    // Ring reset in the middle of a command
    host.send(TOP_TARGET, WRITE_OPERATION, 8'(PRESCALE_ADDRESS + 1), 32'h00AB_CDEF);
    host.idle(4);
    host.ring_reset(3);
    host.quiet(30, "command cut by a ring reset");
    top_read(8'(PRESCALE_ADDRESS + 1));
    settle();
    board.wait_events(2);
    expect_told(2, "events after the ring resets");
    report_case("ring reset alone", "packets lost without a response, configuration 1 kept");

    // Both at minimum length in traffic
    both_resets();
    expect_response(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, DONE_STATUS, AT_ONCE, "first command after both resets",
                    value);
    board.wait_events(3);
    commit_config(1);
    board.wait_events(2);

    // Main resets one, two and three edges before a decision is due
    for (int lead = 1; lead <= 3; lead++) begin
      reset_before_decision(lead);
      commit_config(1);
      board.wait_events(2);
    end
    report_case("main reset before a decision",
                "the decisions due at edges 1 and 2 after the fall appeared, that of edge 3 not");

    // A long main reset with events offered during it
    board.present_in_reset = 1;
    board.main_reset(40);
    board.present_in_reset = 0;
    board.wait_events(3);
    board.drain();
    snapshot("after the resets");
    read_counters(EVERY_TILE);
    report_case("long main reset", "events offered during it ignored");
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
        host.send(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0);
      end
    join
    expect_response(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, DONE_STATUS, AT_ONCE, "first command after both resets",
                    value);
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
    expect_response(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, DONE_STATUS, AT_ONCE, "first command after both resets",
                    value);
    board.start_stream();
    board.wait_events(4);
    board.drain();
    report_case("random start", "counts from zero after both resets");
  endtask

  // Main reset during a commit

  int request_outcomes[2] = '{0, 0};
  int flag_outcomes[2] = '{0, 0};

  // Wait for a ring_clk edge after which a command sent at once raises its request clear of every clk edge
  task automatic align_request();
    settle();
    host.flush();
    do
      @(posedge ring_clk);
    while (clk_clearance($realtime + (COMMAND_BYTES + REQUEST_RISE) * RING_PERIOD) < CLEARANCE);
  endtask

  // Main reset whose cycle 2 is a number of clk edges from the first edge after the commit's request rises. From
  // -3 to -1 the request rises after that edge and the commit goes on: done, and the tagged event and those after it
  // take the new configuration. From 0 to 3 the request is high at that edge: time-out in cycle R + 522 and the
  // reset configuration
  task automatic request_trial(input int step);
    longint rise_edge;
    longint second_cycle;
    realtime request;
    bit want_done;
    logic [7:0] status;
    string what;
    board.start_stream();
    align_request();
    request = $realtime + (COMMAND_BYTES + REQUEST_RISE) * RING_PERIOD;
    send_commit(1);
    if (board.commit_request > request + 0.001 || board.commit_request < request - 0.001)
      fail("bench: the commit did not start at once");
    rise_edge = board.edge_after(board.commit_request);
    second_cycle = rise_edge + step;
    want_done = step < 0;
    what = $sformatf("main reset with cycle 2 at edge %0d from the request's rise", step);

    // Low for two edges, so that cycle 0 is the third edge after the fall
    board.main_reset_after(second_cycle - 5, 2);
    if (!want_done)
      board.tell_from(1);
    finish_commit(what, want_done, !want_done, status);
    host.quiet(QUIET_AFTER, what);
    if (want_done)
      board.tell_from(0);
    expect_told(3, what);
    request_outcomes[status == DONE_STATUS]++;
    report_case($sformatf("request trial %0d", step), $sformatf("cycle 2 at %0.3f ns from the request's rise: %s",
                board.time_of(second_cycle) - request,
                pick(status == DONE_STATUS, "done, new configuration", "time-out, reset configuration")));
  endtask

  // An event edge whose decision has the next ring_clk edge between three and four clk cycles after it, so that a
  // flag that rises within three cycles of the decision is sampled there
  function automatic longint flag_phase_edge(longint from);
    realtime decided;
    realtime sampled;
    for (longint clock_edge = from; clock_edge < from + 40; clock_edge++) begin
      decided = board.time_of(clock_edge + DECISION_LATENCY);
      sampled = ring_edge_after(decided);
      if (sampled > decided + FLAG_RISE * period_ns + CLEARANCE &&
          sampled < decided + (FLAG_RISE + 1) * period_ns - CLEARANCE)
        return clock_edge;
    end
    fail("bench: no event edge puts a ring_clk edge where the flag trials want it");
    return from;
  endfunction

  // Main reset falling a number of clk edges from the tagged event's decision, with events stopped and one event
  // offered after the commit's arrival. With the decision at edge 3 or later after the fall, the tagged event is
  // flushed and the commit times out; otherwise it ends done when a ring_clk edge after the flag's rise comes before
  // the third edge after the fall, which clears the flag, and times out otherwise. The reset configuration follows
  // in every case
  task automatic flag_trial(input int step);
    longint tag_edge;
    longint decision_edge;
    longint first_edge;
    realtime decided;
    realtime cleared;
    bit decision_out;
    bit may_done;
    bit may_time_out;
    int judged;
    logic [7:0] status;
    string what;
    board.drain();
    send_commit(1);
    board.wait_until(board.commit_arrival + 2);
    tag_edge = flag_phase_edge(board.cycle + 3);
    board.offer(tag_edge);
    decision_edge = tag_edge + DECISION_LATENCY;
    first_edge = decision_edge + step;
    decided = board.time_of(decision_edge);
    cleared = board.time_of(first_edge + 2);
    decision_out = decision_edge <= first_edge + DECISIONS_AFTER_FALL - 1;
    may_done = decision_out && ring_edge_after(decided) < cleared + CLEARANCE;
    may_time_out = !decision_out || ring_edge_after(decided + FLAG_RISE * period_ns) > cleared - CLEARANCE;
    what = $sformatf("main reset falling %0d edges from the tagged decision", step);
    judged = board.late_judged;
    board.main_reset_after(first_edge - 1, 2);
    if (step < 1 && board.late_judged != judged + int'(decision_out))
      fail($sformatf("%s: the tagged event's decision %s", what, pick(decision_out, "did not appear", "appeared")));
    board.tell_from(1);
    board.start_stream();
    finish_commit(what, may_done, may_time_out, status);
    host.quiet(QUIET_AFTER, what);
    expect_told(3, what);
    flag_outcomes[status == DONE_STATUS]++;
    report_case($sformatf("flag trial %0d", step), $sformatf("third edge after the fall %0.3f ns after the decision: %s%s",
                cleared - decided, pick(status == DONE_STATUS, "done", "time-out"),
                pick(may_done && may_time_out, ", either allowed", "")));
  endtask

  task automatic run_reset_main();
    logic [63:0] response;
    bit found;
    int offset;
    int current;
    start_up("reset", 10, 3);
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    current = 1;
    report_case("configuration 1 in force", "shadows and active registers");

    // Main reset with its cycle 2 at each clk edge around the rise of the commit's request
    for (int step = -3; step <= 3; step++)
      request_trial(step);
    if (request_outcomes[0] == 0 || request_outcomes[1] == 0)
      fail("request trials: one outcome was never reached");
    report_case("main reset at the commit's request", $sformatf("%0d done, %0d timed out", request_outcomes[1],
                                                               request_outcomes[0]));

    // Main reset falling at each clk edge from two before the tagged event's decision to twelve after it
    for (int step = -2; step <= 12; step++)
      flag_trial(step);
    if (flag_outcomes[0] == 0 || flag_outcomes[1] == 0)
      fail("flag trials: one outcome was never reached");
    report_case("main reset at the applied flag", $sformatf("%0d done, %0d timed out", flag_outcomes[1],
                                                           flag_outcomes[0]));

    // Main reset at points of a snapshot, with events dropped after it
    board.start_stream();
    commit_config(current);
    for (int trial = 0; trial < 4; trial++) begin
      offset = trial * 17;
      host.send(TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 0);
      host.flush();
      board.snapshot_begin(host.command_time + REQUEST_RISE * RING_PERIOD);
      board.wait_cycles(offset);
      board.start_stream(20);
      board.main_reset(2);
      if (trial == 2) begin
        host.receive(response, found, HANDSHAKE_WAIT);
        if (!found || response[63:8] != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0} ||
            !(response[7:0] == TIMED_OUT_STATUS || response[7:0] == DONE_STATUS))
          fail($sformatf("snapshot across a main reset %0d cycles after its request: response %016x", offset, response));
        else if (response[7:0] == TIMED_OUT_STATUS && host.last_start != host.command_edge + TIME_OUT_START)
          fail($sformatf("snapshot across a main reset: time-out in ring cycle R + %0d",
                         host.last_start - host.command_edge));
      end else begin
        host.ring_reset(2);
        if (host.responses.size() != 0) begin
          host.receive(response, found, 1);
          if (response != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0, DONE_STATUS})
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
    report_case("main reset during a snapshot", "4 trials, snapshot registers zero after each");
  endtask

  task automatic run_reset_ring();
    logic [63:0] response;
    bit found;
    int ring_offsets[14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13};
    int current;
    int other;
    int after_tag;
    start_up("reset", 10, 3);
    board.start_stream();
    program_config(1, 0);
    commit_config(1);
    current = 1;
    other = RING_ALTERNATE;
    program_config(other, 0);
    after_tag = 0;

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
          board.commit_ring_reset();
          host.send(TOP_TARGET, READ_OPERATION, COLLECTION_SELECT_ADDRESS, 0);
        end
      join
      host.idle(WITHDRAW_WAIT);
      board.commit_withdrawn(0);
      host.receive(response, found, AT_ONCE);
      if (found && response[63:40] == {TOP_TARGET, COMMIT_OPERATION, 8'h00}) begin
        if (response != {TOP_TARGET, COMMIT_OPERATION, 8'h00, 32'h0, DONE_STATUS})
          fail($sformatf("commit before a ring reset: response %016x", response));
        board.commit_done();
        host.receive(response, found, AT_ONCE);
      end
      if (!found || response[63:40] != {TOP_TARGET, READ_OPERATION, COLLECTION_SELECT_ADDRESS} || response[7:0] != DONE_STATUS)
        fail($sformatf("read after a ring reset %0d cycles into a commit: response %016x", offset, response));
      else if (response[39:8] != (top_shadow[COLLECTION_SELECT_ADDRESS] & top_field_mask(COLLECTION_SELECT_ADDRESS)))
        fail($sformatf("COLLECTION_SELECT shadow %08x after a ring reset", response[39:8]));
      board.wait_events(4);
      board.commit_closed();
      if (board.configuration() != current && board.configuration() != other)
        fail($sformatf("ring reset %0d cycles into a commit: configuration not settled", offset));

      // Commit again after a mismatch, so that the prescaler counts of the bench and the design agree
      if (board.errors != errors_before || board.configuration() < 0)
        commit_config(other);
      $display("bench: ring reset %0d cycles into a commit %s", offset,
               pick(board.configuration() == other, "after the tagged event: new configuration",
                    "before any tag: old configuration"));
      if (board.configuration() == other) begin
        after_tag++;
        other = current;
        current = 1 + RING_ALTERNATE - other;
        program_config(other, 0);
      end
    end
    settle();
    report_case("ring reset during a commit", $sformatf("%0d trials, %0d after the tag", $size(ring_offsets), after_tag));

    // Ring reset at each ring cycle of a snapshot
    for (int offset = 0; offset < 5; offset++) begin
      host.send(TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 0);
      host.flush();
      board.snapshot_begin(host.command_time + REQUEST_RISE * RING_PERIOD);
      host.idle(offset);
      host.ring_reset(2);
      host.receive(response, found, 1);
      host.idle(WITHDRAW_WAIT);
      if (found) begin
        if (response != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0, DONE_STATUS})
          fail($sformatf("snapshot before a ring reset: response %016x", response));
        board.snapshot_end();
      end else begin
        board.snapshot_withdrawn();
      end
      read_counters(TILE_IN_EIGHT);
      $display("bench: ring reset %0d cycles into a snapshot, %s", offset,
               found ? $sformatf("after its response in ring cycle %0d", host.last_start) : "before its response");
    end
    board.drain();
    snapshot("after the ring resets");
    read_counters(TILE_IN_FIVE);
    report_case("ring reset during a snapshot", "5 trials");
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
    command(TOP_TARGET, READ_OPERATION, TILE_COUNT_ADDRESS, 0, AT_ONCE, status, value);
    if (status != DONE_STATUS)
      fail($sformatf("%s: status %02x", what, status));
    else
      board.check_tile_count(value, what);
    sequence_bit = value[16];
  endtask

  // Read the last interval: TILE_COUNT, DROPPED_EVENTS and both rates of every tile that configuration 1 unmasks, or
  // of tile 0 alone, which is read after every copy so that its accounts stay complete. A masked tile counts nothing
  task automatic read_interval(input bit every);
    read_snapshot_register(TILE_COUNT_ADDRESS);
    read_snapshot_register(DROPPED_EVENTS_ADDRESS);
    for (int k = 0; k < board.tile_count; k++)
      if (k == 0 || (every && top_register_used(1, int'(PRESCALE_ADDRESS) + k))) begin
        read_snapshot_register(8'(RATE_BEFORE_ADDRESS + k));
        read_snapshot_register(8'(RATE_AFTER_ADDRESS + k));
      end
    settle();
  endtask

  // Send a snapshot and return at the ring_clk edge that samples its last byte
  task automatic send_snapshot(input bit offer_every_cycle);
    longint mark;
    settle();
    mark = host.bytes_sent + COMMAND_BYTES;
    host.send(TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 0);
    while (host.bytes_sent < mark - 1)
      @(posedge ring_clk);
    if (offer_every_cycle)
      board.start_stream(1);
    while (host.bytes_sent < mark)
      @(posedge ring_clk);
    board.snapshot_begin(host.command_time + REQUEST_RISE * RING_PERIOD);
  endtask

  task automatic finish_snapshot(input string what);
    logic [63:0] response;
    bit found;
    host.receive(response, found, HANDSHAKE_WAIT);
    if (found && response == {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0, DONE_STATUS}) begin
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
      if (response != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0, DONE_STATUS})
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
             pick(offered, "an event in every cycle", "events stopped"), pick(copied, "copy made", "withdrawn before the copy"));
  endtask

  // Main reset a number of clk cycles after the edge that samples the snapshot's last byte, then the recovery
  task automatic main_trial(input int offset, input bit flowing, input bit want_first);
    logic [63:0] response;
    bit found;
    bit first;
    bit second;
    bit done;
    int outcome;
    longint snapshot_edge;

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

    send_snapshot(0);
    snapshot_edge = host.command_edge;
    board.wait_cycles(offset);
    board.main_reset(2);
    host.receive(response, found, HANDSHAKE_WAIT);
    done = found && response[7:0] == DONE_STATUS;
    if (!found || response[63:8] != {TOP_TARGET, SNAPSHOT_OPERATION, 8'h00, 32'h0} ||
        !(done || response[7:0] == TIMED_OUT_STATUS))
      fail($sformatf("snapshot across a main reset %0d cycles after its last byte: response %016x", offset, response));
    else if (!done && host.last_start != snapshot_edge + TIME_OUT_START)
      fail($sformatf("snapshot across a main reset timed out in ring cycle R + %0d, expected R + %0d",
                     host.last_start - snapshot_edge, TIME_OUT_START));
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
             pick(flowing, "events flowing", "events stopped"), first,
             pick(outcome == COPIED_AFTER_RESET, "copied after the reset", pick(done, "done, copy cleared", "timed out")));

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
    if (checked == 0)
      fail($sformatf("%s: no register was read after every copy", what));
    report_case($sformatf("accounts %s", what), $sformatf("%0d copies since the main reset, the intervals of %0d %s",
                                                          board.copies_made, checked, "registers add up"));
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
    report_case("two in a row", $sformatf("the second read zero, sequence bit back to %0d", sequence_bit));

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
    report_case("in traffic", "3 snapshots, 2 of them with an event in every cycle");
    check_accounts("after the snapshots in traffic");

    // Ring reset at a sweep of times after the snapshot's last byte, finer than a ring_clk cycle
    for (int n = 0; n < RING_TRIALS; n++)
      ring_trial(RING_START_NS + RING_STEP_NS * n, n % 2);
    if (ring_copied == 0 || ring_before_copy == 0)
      fail("ring reset trials: one side of the copy was never reached");
    report_case("ring reset", $sformatf("%0d trials, copy made in %0d, withdrawn before the copy in %0d", RING_TRIALS,
                                        ring_copied, ring_before_copy));

    // A trial with events stopped that made the copy shows the request in clk by then. A later trial whose events
    // held the copy back and that made none was withdrawn in clk before its copy cycle
    withdrawn_in_clk = 0;
    foreach (ring_withdrawn_offered[n])
      withdrawn_in_clk += int'(ring_withdrawn_offered[n] > ring_first_copy_stopped);
    if (withdrawn_in_clk == 0)
      fail("ring reset trials: no withdrawal reached clk before a copy that the events held back");
    report_case("ring reset in clk", $sformatf("%0d trials with an event in every cycle withdrawn later than %0.1f ns, %s",
                                               withdrawn_in_clk, ring_first_copy_stopped,
                                               "where events stopped gave a copy"));
    check_accounts("after the ring resets");

    // Main reset at offsets on each side of the copy, with the recovery after it
    foreach (main_offsets[n])
      main_trial(main_offsets[n], n / 2 % 2, n % 2);
    if (main_outcomes[TIMED_OUT_AFTER_RESET] == 0 || main_outcomes[COPIED_BEFORE_RESET] == 0)
      fail("main reset trials: the time-out or the copy before the reset was never reached");
    report_case("main reset", $sformatf("%0d trials, %0d ended before the request reached clk, %0d timed out, %0d %s",
                                        $size(main_offsets), main_outcomes[COPIED_AFTER_RESET],
                                        main_outcomes[TIMED_OUT_AFTER_RESET], main_outcomes[COPIED_BEFORE_RESET],
                                        "done with the copy cleared"));
    if (recovered_by_read == 0 || recovered_by_snapshot == 0)
      fail("main reset trials: one way of recovery was never taken");
    report_case("recovery after a main reset", $sformatf("%0d by reading the registers, %0d by a new snapshot",
                                                         recovered_by_read, recovered_by_snapshot));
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
