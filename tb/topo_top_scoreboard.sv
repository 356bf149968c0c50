// Top testbench figures, event driver and decision scoreboard

package topo_top_bench_pkg;

  // Latency, spacing and reset timing in clk cycles
  localparam int DECISION_LATENCY = 64;
  localparam int MINIMUM_SPACING = 24;
  localparam int FIRST_ACCEPTED = 4;
  localparam int DECISIONS_AFTER_FALL = 2;
  localparam int COPY_CYCLES = 48;

  // Ring master timing in ring_clk cycles, from edge R that samples a command's last byte
  localparam real RING_PERIOD = 10.0;
  localparam int PACKET_LIMIT = 64;
  localparam int HANDSHAKE_LIMIT = 512;
  localparam int REQUEST_RISE = 4;
  localparam int TIME_OUT_START = 522;

  // Host commands
  localparam int COMMAND_BYTES = 8;
  localparam logic [7:0] WRITE_OPERATION = 8'h01;
  localparam logic [7:0] READ_OPERATION = 8'h02;
  localparam logic [7:0] BROADCAST_OPERATION = 8'h03;
  localparam logic [7:0] COMMIT_OPERATION = 8'h04;
  localparam logic [7:0] SNAPSHOT_OPERATION = 8'h05;
  localparam logic [7:0] TOP_TARGET = 8'h80;

  // Response status
  localparam logic [7:0] DONE_STATUS = 8'h01;
  localparam logic [7:0] REFUSED_STATUS = 8'h02;
  localparam logic [7:0] TILE_ERROR_STATUS = 8'h03;
  localparam logic [7:0] BUSY_STATUS = 8'h04;
  localparam logic [7:0] TIMED_OUT_STATUS = 8'h0A;

  // Tile registers
  localparam logic [7:0] OVERLAP_ADDRESS = 8'h00;
  localparam logic [7:0] QUALITY_ADDRESS = 8'h01;
  localparam logic [7:0] TARGET_ADDRESS = 8'h02;
  localparam logic [7:0] WINDOW_CONTROL_ADDRESS = 8'h03;
  localparam logic [7:0] WINDOW_LOW_ADDRESS = 8'h08;
  localparam logic [7:0] WINDOW_HIGH_ADDRESS = 8'h10;

  // Top registers
  localparam logic [7:0] COLLECTION_SELECT_ADDRESS = 8'h00;
  localparam logic [7:0] TRIGGER_MASK_ADDRESS = 8'h01;
  localparam logic [7:0] PRESCALE_ADDRESS = 8'h10;
  localparam logic [7:0] RATE_BEFORE_ADDRESS = 8'h20;
  localparam logic [7:0] RATE_AFTER_ADDRESS = 8'h30;
  localparam logic [7:0] DROPPED_EVENTS_ADDRESS = 8'h40;
  localparam logic [7:0] TILE_COUNT_ADDRESS = 8'h41;
  localparam logic [7:0] TILE_COUNT_REVISION = 8'd1;

endpackage

module topo_top_scoreboard (
  input  logic clk,
  output logic rst_n,
  output logic obj_valid,
  output logic [391:0] obj_data,
  input  logic decision_valid,
  input  logic [15:0] decision,
  input  logic readout_valid,
  input  logic [511:0] readout
);

  import topo_top_bench_pkg::*;

  localparam int MAX_EVENTS = 512;
  localparam int MAX_CONFIGS = 8;
  localparam int TILE_WORDS = 32;
  localparam int CONFIG_WORDS = 16 * TILE_WORDS + 32;
  localparam int MAX_HYPOTHESES = 8;
  // A snapshot taken while an event is offered in every cycle sees a new count in almost every cycle
  localparam int MAX_HISTORY = 320;
  localparam int MAX_COPIES = 4096;
  localparam int MISSING_AFTER = 80;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  // Edges of the two clocks closer than this are taken as one
  localparam real SAME_TIME = 0.0005;

  // Tag of an accepted event while a commit is open
  localparam logic [1:0] NO_TAG = 2'd0;
  localparam logic [1:0] MUST_TAG = 2'd1;
  localparam logic [1:0] MAY_TAG = 2'd2;

  // Run state of one possible history of commits
  typedef struct packed {
    logic [7:0] config_id;
    logic open;
    logic [15:0][23:0] count;
    logic [15:0][31:0] rate_before;
    logic [15:0][31:0] rate_after;
  } hypothesis_t;

  // The 33 counters that a snapshot copies, as totals since the main reset
  typedef struct packed {
    logic [15:0][31:0] rate_before;
    logic [15:0][31:0] rate_after;
    logic [31:0] dropped;
  } counters_t;

  // One possible state of the snapshot registers: the totals at the copy before and at the last copy, which they
  // hold the difference of, and the sequence bit
  typedef struct packed {
    counters_t earlier;
    counters_t last;
    logic sequence_bit;
  } copy_t;

  typedef struct packed {
    logic [31:0] index;
    logic [63:0] cycle;
    logic [1:0] tag;
  } flight_t;

  // Case data
  logic [407:0] events [MAX_EVENTS];
  logic [527:0] expected [MAX_EVENTS * MAX_CONFIGS];
  logic [31:0] configs [MAX_CONFIGS * CONFIG_WORDS];
  logic [31:0] plan [4];
  int event_count = 1;
  int config_count = 1;
  int probe_first = 0;
  int probe_count = 0;

  int errors = 0;
  longint cycle = 0;
  realtime edge_time = 0.0;
  real period_ns = 0.941;
  bit monitoring = 0;
  int tile_count = 16;

  // Event stream
  bit streaming = 0;
  int gap_override = 0;
  int next_event = 0;
  longint last_presented = -1000;
  // Events resume in this cycle after rst_n rises; the resets runs set it to the first
  int resume_delay = 6;
  bit present_in_reset = 0;
  // Spacing of the events offered while rst_n is low, when not the stream's
  int reset_gap = 0;
  // Offer an event in every cycle from 0 to 4 after the next main reset; the top must ignore those before cycle 4
  bit burst_after_reset = 0;
  // Single events at chosen edges, whether or not the stream runs
  longint offers[$];
  int presented = 0;
  bit debug = 0;

  // Acceptance mirror
  longint last_accepted = 0;
  bit first_since_reset = 1;
  longint release_edge = 0;
  // Dropped events as the design's counter holds them, and the cycles in which the next ones are recorded
  int dropped = 0;
  longint drop_due[$];
  int accepted = 0;
  flight_t flights[$];

  // Main reset requested by the scenario, at once or after a chosen edge
  int reset_request = 0;
  int reset_countdown = 0;
  longint reset_after = -1;
  int reset_after_cycles = 2;
  longint fall_edge = 0;
  int late = 0;
  int late_judged = 0;
  hypothesis_t late_hypotheses[$];
  int main_resets = 0;

  // Possible states and the commit in progress. A commit is open while it may still tag an event; its arrival
  // edge follows from its request's rise, and a ring or main reset narrows the edges that it may tag
  hypothesis_t hypotheses[$];
  bit commit_pending = 0;
  bit commit_open = 0;
  int commit_target = 0;
  realtime commit_request = 0.0;
  longint commit_arrival = 0;
  bit commit_arrival_loose = 0;
  longint commit_must_until = NEVER;
  longint commit_close = NEVER;
  bit commit_reset_pending = 0;
  bit commit_switched = 0;
  realtime commit_decision_time = 0.0;
  int switches = 0;

  // Judged events whose outputs tell the configuration in force from another
  int tell_config = -1;
  int told = 0;
  int tell_judged = 0;

  // Snapshot candidates: the totals at the start of each cycle in which the copy may fall, and the states that the
  // reads so far leave possible
  counters_t history[$];
  bit history_full = 0;
  bit snapshot_open = 0;
  longint snapshot_first = 0;
  copy_t copies[$];
  int snapshot_resets = 0;
  bit copy_unknown = 0;
  int sequence_then = 0;
  int copies_made = 0;

  // Accounts since the main reset: the sum of the intervals read, the registers of the last copy not read yet, and
  // those with an interval never read
  counters_t read_total = '0;
  bit [32:0] unread = '0;
  bit [32:0] incomplete = '0;
  counters_t reading = '0;

  // Figures
  int decisions = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  bit measure_interval = 0;
  longint last_decision = -1;
  int interval_max = 0;
  int interval_count = 0;

  initial begin
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", period_ns));
    rst_n = 1'b0;
    obj_valid = 1'b0;
    obj_data = '0;
    hypotheses.push_back(zero_state(0));
    copies.push_back('0);
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: events @%0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic hypothesis_t zero_state(int config_id);
    hypothesis_t h;
    h = '0;
    h.config_id = 8'(config_id);
    return h;
  endfunction

  // A choice of two texts; a conditional of two literals would pad the shorter one
  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // Load a case set written by the generator
  task automatic load(input string name);
    string prefix;
    prefix = {"tests/cases/top_", name};
    $readmemh({prefix, "_plan.hex"}, plan);
    $readmemh({prefix, "_events.hex"}, events);
    $readmemh({prefix, "_expect.hex"}, expected);
    $readmemh({prefix, "_config.hex"}, configs);
    event_count = int'(plan[0]);
    config_count = int'(plan[1]);
    probe_first = int'(plan[2]);
    probe_count = int'(plan[3]);
    if (event_count < 1 || event_count > MAX_EVENTS || config_count < 1 || config_count > MAX_CONFIGS) begin
      fail($sformatf("case %s holds %0d events and %0d configurations", name, event_count, config_count));
      $display("BENCH FAIL");
      $finish;
    end
    $display("events: case %s, %0d events, %0d configurations", name, event_count, config_count);
  endtask

  function automatic logic [31:0] config_word(int config_id, int word);
    return configs[config_id * CONFIG_WORDS + word];
  endfunction

  function automatic logic [15:0] tile_bits();
    return 16'((32'd1 << tile_count) - 1);
  endfunction

  function automatic logic [511:0] slot_bits();
    logic [511:0] bits;
    bits = '0;
    for (int k = 0; k < 16; k++)
      if (k < tile_count)
        bits[32 * k +: 32] = '1;
    return bits;
  endfunction

  // Clock edges

  // The clk edge that comes first strictly after a time; one at the same time samples the old value
  function automatic longint edge_after(realtime moment);
    longint steps;
    steps = longint'($floor((moment - edge_time) / period_ns + SAME_TIME / period_ns)) + 1;
    if (steps < 1)
      steps = 1;
    return cycle + steps;
  endfunction

  function automatic realtime time_of(longint clock_edge);
    return edge_time + real'(clock_edge - cycle) * period_ns;
  endfunction

  function automatic bit on_clk_edge(realtime moment);
    real phase;
    phase = (moment - edge_time) / period_ns;
    phase = (phase - $floor(phase)) * period_ns;
    return phase < SAME_TIME || period_ns - phase < SAME_TIME;
  endfunction

  // Expected outputs of an event under a hypothesis, advancing its prescalers and counters
  function automatic void predict(inout hypothesis_t h, input int index, output logic [15:0] decision_bits,
                                  output logic [511:0] record);
    logic [527:0] line;
    logic [15:0] trigger;
    logic [24:0] next;
    logic [23:0] factor;
    line = expected[(index % event_count) * config_count + int'(h.config_id)];
    trigger = line[527:512] & tile_bits();
    record = line[511:0] & slot_bits();
    decision_bits = '0;
    for (int k = 0; k < 16; k++) begin
      factor = config_word(int'(h.config_id), 16 * TILE_WORDS + 16 + k)[23:0];
      if (trigger[k] && factor != 0) begin
        decision_bits[k] = (h.count[k] == 0);
        next = 25'(h.count[k]) + 25'd1;
        h.count[k] = (next >= 25'(factor)) ? 24'd0 : next[23:0];
      end
      h.rate_before[k] = h.rate_before[k] + 32'(trigger[k]);
      h.rate_after[k] = h.rate_after[k] + 32'(decision_bits[k]);
    end
  endfunction

  // An event whose trigger bits or record differ between two configurations shows which one judged it
  function automatic bit tells(int index, int first_config, int second_config);
    logic [527:0] first;
    logic [527:0] second;
    first = expected[(index % event_count) * config_count + first_config];
    second = expected[(index % event_count) * config_count + second_config];
    return (first[527:512] & tile_bits()) != (second[527:512] & tile_bits()) ||
           (first[511:0] & slot_bits()) != (second[511:0] & slot_bits());
  endfunction

  function automatic string slot_differences(logic [511:0] got, logic [511:0] want);
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      if (got[32 * k +: 32] != want[32 * k +: 32])
        text = {text, $sformatf(" slot %0d cond %02x/%02x mass %0d/%0d;", k, got[32 * k +: 8], want[32 * k +: 8],
                                got[32 * k + 8 +: 24], want[32 * k + 8 +: 24])};
    return text;
  endfunction

  // Judge one decision against every hypothesis that can explain it. An event that must carry the commit's tag is
  // judged under its configuration alone, one that may under both
  function automatic void judge(flight_t flight, logic [15:0] got_decision, logic [511:0] got_readout);
    hypothesis_t survivors[$];
    hypothesis_t candidate;
    hypothesis_t first;
    logic [15:0] want_decision;
    logic [511:0] want_readout;
    logic [15:0] first_decision;
    logic [511:0] first_readout;
    bit have_first;
    bit duplicate;
    bit switched;
    string other;
    hypothesis_t nearest;
    hypothesis_t base;
    int distance;
    int closest;
    closest = 0;
    have_first = 0;
    switched = 0;
    other = "";
    foreach (hypotheses[n]) begin
      for (int branch = 0; branch < 2; branch++) begin
        candidate = hypotheses[n];
        if (branch == 0 && candidate.open && flight.tag == MUST_TAG)
          continue;
        if (branch == 1 && !(candidate.open && flight.tag != NO_TAG))
          continue;
        if (branch == 1) begin
          candidate.config_id = 8'(commit_target);
          candidate.count = '0;
          candidate.open = 1'b0;
        end
        base = candidate;
        predict(candidate, int'(flight.index), want_decision, want_readout);
        distance = $countones(want_decision ^ got_decision) + $countones(want_readout ^ got_readout);
        if (!have_first || distance < closest) begin
          closest = distance;
          nearest = candidate;
          for (int k = 0; k < 16; k++)
            nearest.rate_after[k] = base.rate_after[k] + 32'(got_decision[k]);
        end
        if (!have_first) begin
          first = candidate;
          first_decision = want_decision;
          first_readout = want_readout;
          have_first = 1;
        end else if (branch == 1 && other == "") begin
          other = $sformatf(" against configuration %0d: decision %04x;%s", candidate.config_id, want_decision,
                            slot_differences(got_readout, want_readout));
        end
        if (want_decision == got_decision && want_readout == got_readout) begin
          duplicate = 0;
          foreach (survivors[m])
            if (survivors[m] == candidate)
              duplicate = 1;
          if (!duplicate && survivors.size() < MAX_HYPOTHESES)
            survivors.push_back(candidate);
          switched |= (branch == 1);
        end
      end
    end
    if (survivors.size() == 0) begin
      fail($sformatf("event %0d (accepted in cycle %0d) config %0d%s%s: decision %04x, expected %04x;%s%s",
                     flight.index, flight.cycle, first.config_id, pick(flight.tag == MUST_TAG, ", the commit's tag", ""),
                     pick(flight.tag == MAY_TAG, " or the commit's", ""), got_decision, first_decision,
                     slot_differences(got_readout, first_readout), other));
      survivors.push_back(nearest);
      switched = flight.tag == MUST_TAG;
    end
    if (switched) begin
      switches++;
      commit_switched = 1;
      commit_decision_time = edge_time;
      if (debug)
        $display("events: event %0d accepted in cycle %0d took configuration %0d", flight.index, flight.cycle, commit_target);
    end
    hypotheses = survivors;
    if (tell_config >= 0) begin
      tell_judged++;
      told += int'(tells(int'(flight.index), int'(hypotheses[0].config_id), tell_config));
    end
  endfunction

  // Main reset: every flight lost but the decisions of the first two edges after the fall, every configuration and
  // counter cleared. Whether a pending commit goes on is decided at the reset's cycle 2
  function automatic void apply_main_reset();
    flight_t kept[$];
    fall_edge = cycle;
    foreach (flights[n])
      if (flights[n].cycle + longint'(DECISION_LATENCY) <= cycle + longint'(DECISIONS_AFTER_FALL))
        kept.push_back(flights[n]);
    flights = kept;
    late = kept.size();
    late_hypotheses = hypotheses;
    hypotheses.delete();
    hypotheses.push_back(zero_state(0));
    hypotheses[0].open = commit_open;
    commit_reset_pending = commit_pending;
    dropped = 0;
    drop_due.delete();
    first_since_reset = 1;
    last_presented = -1000;

    // Counters, snapshot registers and the sequence bit to zero, whatever a snapshot in progress did. A request that
    // reaches clk only after the reset is copied from zero, so an open snapshot records on
    history.delete();
    if (in_copy_window())
      record();
    copies.delete();
    copies.push_back('0);
    copy_unknown = 0;
    read_total = '0;
    unread = '0;
    incomplete = '0;
    copies_made = 0;
    main_resets++;
  endfunction

  // At the edge of the reset's cycle 2: a request already high is taken as pending across the reset and ignored
  function automatic void decide_commit_after_reset();
    commit_reset_pending = 0;
    if (!commit_open)
      return;
    if (on_clk_edge(commit_request) && edge_after(commit_request) == cycle + 1)
      fail("the commit's request rose on the clk edge of the reset's cycle 2, which the bench cannot judge");
    if (commit_request < edge_time) begin
      if (debug)
        $display("events: commit request pending across the main reset, cancelled");
      commit_open = 0;
      foreach (hypotheses[n])
        hypotheses[n].open = 1'b0;
    end
  endfunction

  function automatic logic [1:0] tag_class(longint clock_edge);
    if (!commit_open || clock_edge < commit_arrival || clock_edge > commit_close)
      return NO_TAG;
    if (clock_edge == commit_arrival)
      return commit_arrival_loose ? MAY_TAG : NO_TAG;
    return clock_edge <= commit_must_until ? MUST_TAG : MAY_TAG;
  endfunction

  // Drive an event for the next edge; a judged one is accepted or dropped as the top must
  function automatic void present(longint clock_edge, bit judged);
    obj_valid = 1'b1;
    obj_data = events[next_event % event_count][391:0];
    last_presented = clock_edge;
    presented++;
    if (judged) begin
      if (first_since_reset || clock_edge - last_accepted >= longint'(MINIMUM_SPACING)) begin
        flights.push_back({32'(next_event), 64'(clock_edge), tag_class(clock_edge)});
        last_accepted = clock_edge;
        first_since_reset = 0;
        accepted++;
      end else begin
        drop_due.push_back(clock_edge + 2);
      end
    end
    if (debug)
      $display("events: event %0d at edge %0d%s", next_event, clock_edge, pick(judged, "", ", ignored"));
    next_event++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  // Sample outputs of the cycle, then drive the inputs of the next one
  always @(negedge clk) begin
    flight_t flight;
    int gap;
    longint edge_next;
    bit offered;
    if (monitoring) begin
      if (readout_valid !== decision_valid)
        fail("readout_valid differs from decision_valid");
      if (!decision_valid && (decision !== 16'h0 || readout !== '0))
        fail("decision or readout not zero while decision_valid is low");
      if (decision_valid) begin
        if (flights.size() == 0) begin
          fail($sformatf("decision %04x with no accepted event in flight", decision));
        end else begin
          flight = flights.pop_front();
          decisions++;
          if (int'(cycle - flight.cycle) < latency_min)
            latency_min = int'(cycle - flight.cycle);
          if (int'(cycle - flight.cycle) > latency_max)
            latency_max = int'(cycle - flight.cycle);
          if (cycle - flight.cycle != longint'(DECISION_LATENCY))
            fail($sformatf("event %0d latency %0d cycles", flight.index, cycle - flight.cycle));

          // A decision due in the first two edges after rst_n fell is judged in the state before the reset
          if (late != 0) begin
            hypothesis_t current[$];
            current = hypotheses;
            hypotheses = late_hypotheses;
            judge(flight, decision, readout);
            late_hypotheses = hypotheses;
            hypotheses = current;
            late--;
            late_judged++;
          end else begin
            judge(flight, decision, readout);
          end
          if (measure_interval && last_decision >= 0) begin
            interval_count++;
            if (int'(cycle - last_decision) > interval_max)
              interval_max = int'(cycle - last_decision);
          end
          last_decision = cycle;
        end
      end else if (late != 0 && flights.size() != 0 && cycle - flights[0].cycle >= longint'(DECISION_LATENCY)) begin
        flight = flights.pop_front();
        late--;
        fail($sformatf("no decision for event %0d accepted in cycle %0d, due %0d edges after rst_n fell", flight.index,
                       flight.cycle, flight.cycle + longint'(DECISION_LATENCY) - fall_edge));
      end else if (flights.size() != 0 && cycle - flights[0].cycle > MISSING_AFTER) begin
        flight = flights.pop_front();
        fail($sformatf("no decision for event %0d accepted in cycle %0d", flight.index, flight.cycle));
      end
    end

    // Record each drop one cycle after its count, as judge records a trigger one cycle after its count
    while (drop_due.size() != 0 && drop_due[0] <= cycle) begin
      void'(drop_due.pop_front());
      dropped++;
    end

    // Totals at the start of each cycle in which the copy may fall
    if (in_copy_window())
      record();

    if (commit_reset_pending && rst_n && cycle == release_edge + 2)
      decide_commit_after_reset();

    edge_next = cycle + 1;
    if (reset_request != 0 || (reset_after >= 0 && cycle == reset_after)) begin
      if (debug)
        $display("events: main reset asserted after cycle %0d, %0d in flight", cycle, flights.size());
      rst_n = 1'b0;
      reset_countdown = reset_request != 0 ? reset_request : reset_after_cycles;
      reset_request = 0;
      reset_after = -1;
      apply_main_reset();
    end else if (reset_countdown != 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst_n = 1'b1;
        release_edge = edge_next;
        monitoring = 1'b1;
      end
    end

    obj_valid = 1'b0;
    obj_data = {8'($urandom), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    offered = 0;
    while (offers.size() != 0 && offers[0] <= edge_next) begin
      if (offers[0] < edge_next)
        fail($sformatf("bench: an event for edge %0d was asked for too late", offers[0]));
      else
        offered = 1;
      void'(offers.pop_front());
    end
    gap = gap_override != 0 ? gap_override : int'(events[next_event % event_count][407:392]);
    if (gap < 1)
      gap = MINIMUM_SPACING;
    if (!rst_n) begin
      if (offered || (streaming && present_in_reset && edge_next - last_presented >= (reset_gap != 0 ? reset_gap : gap)))
        present(edge_next, 0);
    end else if (edge_next < release_edge + FIRST_ACCEPTED) begin
      if (offered || (streaming && burst_after_reset))
        present(edge_next, 0);
    end else if (offered || (streaming && burst_after_reset) ||
                 (streaming && edge_next >= release_edge + resume_delay - 1 && edge_next - last_presented >= gap)) begin
      burst_after_reset = 0;
      present(edge_next, 1);
    end
  end

  // Scenario controls

  task automatic main_reset(input int cycles);
    @(posedge clk);
    reset_request = cycles;
    @(posedge clk);
    while (reset_request != 0 || reset_countdown != 0)
      @(posedge clk);
  endtask

  // Drop rst_n after a chosen edge, so that the edge after it is the fall's edge 1
  task automatic main_reset_after(input longint clock_edge, input int cycles);
    if (clock_edge <= cycle) begin
      fail($sformatf("bench: a main reset after edge %0d was asked for too late", clock_edge));
      return;
    end
    reset_after_cycles = cycles;
    reset_after = clock_edge;
    while (reset_after >= 0 || reset_countdown != 0)
      @(posedge clk);
  endtask

  task automatic offer(input longint clock_edge);
    if (clock_edge <= cycle)
      fail($sformatf("bench: an event for edge %0d was asked for too late", clock_edge));
    else
      offers.push_back(clock_edge);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until(input longint clock_edge);
    while (cycle < clock_edge)
      @(posedge clk);
  endtask

  task automatic start_stream(input int gap = 0);
    @(posedge clk);
    gap_override = gap;
    streaming = 1;
  endtask

  task automatic stop_stream();
    @(posedge clk);
    streaming = 0;
  endtask

  // Stop the stream and wait for every decision in flight
  task automatic drain();
    stop_stream();
    while (flights.size() != 0 || offers.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Wait until a number of events have been presented in all
  task automatic wait_presented(input int count);
    while (presented < count)
      @(posedge clk);
  endtask

  // Wait until a number of further events have been presented
  task automatic wait_events(input int count);
    int target;
    target = presented + count;
    while (presented < target)
      @(posedge clk);
  endtask

  // Due cycle of the decision of the last event accepted, or -1 with none in flight
  function automatic longint next_due();
    return flights.size() == 0 ? -1 : longint'(flights[$].cycle) + longint'(DECISION_LATENCY);
  endfunction

  // Count the judged events that tell the configuration in force from another
  function automatic void tell_from(int config_id);
    tell_config = config_id;
    told = 0;
    tell_judged = 0;
  endfunction

  // Commit bookkeeping

  // A commit whose request rises at a known time: the first event accepted after the request's arrival in clk, the
  // second clk edge after its rise, must carry the tag
  function automatic void commit_begin(int target, realtime request);
    commit_pending = 1;
    commit_open = 1;
    commit_target = target;
    commit_request = request;
    commit_arrival = edge_after(request) + 1;
    commit_arrival_loose = on_clk_edge(request);
    commit_must_until = NEVER;
    commit_close = NEVER;
    commit_reset_pending = 0;
    commit_switched = 0;
    foreach (hypotheses[n])
      hypotheses[n].open = 1'b1;
    if (debug)
      $display("events: commit of configuration %0d, request at %0.3f ns, arrival at edge %0d", target, request,
               commit_arrival);
  endfunction

  // A done response: the tagged event's decision has left the top, so every state that did not switch is wrong
  function automatic void commit_done();
    hypothesis_t survivors[$];
    if (!commit_switched)
      fail("commit answered done, but no event took the new configuration");
    foreach (hypotheses[n])
      if (!hypotheses[n].open)
        survivors.push_back(hypotheses[n]);
    if (survivors.size() == 0) begin
      hypotheses[0].config_id = 8'(commit_target);
      hypotheses[0].count = '0;
      survivors.push_back(hypotheses[0]);
    end
    foreach (survivors[n])
      survivors[n].open = 1'b0;
    hypotheses = survivors;
    commit_open = 0;
    commit_pending = 0;
    commit_reset_pending = 0;
  endfunction

  // A time-out: no request and no tagged event remain
  function automatic void commit_closed();
    foreach (hypotheses[n])
      hypotheses[n].open = 1'b0;
    commit_open = 0;
    commit_pending = 0;
    commit_reset_pending = 0;
  endfunction

  // A ring reset falls: events after it may or may not carry the tag
  function automatic void commit_ring_reset();
    if (commit_must_until > cycle)
      commit_must_until = cycle;
  endfunction

  // A ring reset withdraws the request; an event accepted within margin cycles may still carry it
  function automatic void commit_withdrawn(int margin);
    if (debug)
      $display("events: the withdrawn commit's tag may go to events until cycle %0d", cycle + margin);
    commit_close = cycle + longint'(margin);
  endfunction

  function automatic int configuration();
    return hypotheses.size() == 1 ? int'(hypotheses[0].config_id) : -1;
  endfunction

  // Snapshot bookkeeping

  function automatic bit in_copy_window();
    return snapshot_open && cycle >= snapshot_first && cycle <= snapshot_first + longint'(COPY_CYCLES);
  endfunction

  function automatic counters_t totals(hypothesis_t h);
    return {h.rate_before, h.rate_after, 32'(dropped)};
  endfunction

  // Counter of a snapshot register: rates before the prescaler 0 to 15, after it 16 to 31, dropped events 32
  function automatic int counter_index(logic [7:0] address);
    if (address == DROPPED_EVENTS_ADDRESS)
      return 32;
    return (address[7:4] == RATE_AFTER_ADDRESS[7:4] ? 16 : 0) + int'(address[3:0]);
  endfunction

  function automatic logic [7:0] counter_address(int index);
    if (index == 32)
      return DROPPED_EVENTS_ADDRESS;
    return index < 16 ? 8'(RATE_BEFORE_ADDRESS + index) : 8'(RATE_AFTER_ADDRESS + index - 16);
  endfunction

  function automatic logic [31:0] counter(counters_t c, int index);
    if (index == 32)
      return c.dropped;
    return index < 16 ? c.rate_before[index] : c.rate_after[index - 16];
  endfunction

  function automatic bit [32:0] counters_used();
    bit [32:0] used;
    used = '0;
    used[32] = 1'b1;
    for (int k = 0; k < 16; k++)
      if (k < tile_count) begin
        used[k] = 1'b1;
        used[16 + k] = 1'b1;
      end
    return used;
  endfunction

  // Keep every new total of the copy window: the copy takes one of them
  function automatic void record();
    counters_t now;
    bit known;
    foreach (hypotheses[n]) begin
      now = totals(hypotheses[n]);
      known = 0;
      for (int m = history.size() - 1; m >= 0 && !known; m--)
        known = history[m] == now;
      if (known)
        continue;
      if (history.size() < MAX_HISTORY)
        history.push_back(now);
      else if (!history_full) begin
        history_full = 1;
        fail($sformatf("more than %0d totals in a snapshot's copy window", MAX_HISTORY));
      end
    end
  endfunction

  // States after a copy: the counts since the last copy, with the sequence bit toggled
  function automatic void take_copy(bit keep_old);
    copy_t next[$];
    copy_t state;
    bit seen;
    if (keep_old)
      next = copies;
    foreach (copies[n]) begin
      seen = 0;
      for (int m = 0; m < n && !seen; m++)
        seen = copies[m].last == copies[n].last && copies[m].sequence_bit == copies[n].sequence_bit;
      if (seen)
        continue;
      foreach (history[h]) begin
        state.earlier = copies[n].last;
        state.last = history[h];
        state.sequence_bit = ~copies[n].sequence_bit;
        if (next.size() < MAX_COPIES)
          next.push_back(state);
      end
    end
    if (next.size() == MAX_COPIES)
      fail($sformatf("%0d or more possible snapshot states; the reads did not narrow them", MAX_COPIES));
    copies = next;
  endfunction

  // A copy known to be made: its registers are a new interval, and one never read leaves a gap in the accounts
  function automatic void copy_counted();
    incomplete |= unread;
    unread = counters_used();
    copies_made++;
  endfunction

  // A withdrawn snapshot that no read of the sequence bit has settled leaves the accounts unknown
  function automatic void settle_unknown_copy();
    if (!copy_unknown)
      return;
    incomplete |= counters_used();
    unread = '0;
    copy_unknown = 0;
  endfunction

  // A snapshot whose request rises at a known time: the copy falls in the cycle of the request's arrival in clk, the
  // second clk edge after its rise, or in one of the 48 after it
  function automatic void snapshot_begin(realtime request);
    settle_unknown_copy();
    history.delete();
    history_full = 0;
    snapshot_open = 1;
    snapshot_first = edge_after(request) + 1;
    snapshot_resets = main_resets;
    if (debug)
      $display("events: snapshot request at %0.3f ns, copy window from edge %0d", request, snapshot_first);
  endfunction

  // A done response: the copy was made. With a main reset since the request, it was made before the reset, which
  // cleared it, or after it, from zero, and the sequence bit tells which
  function automatic void snapshot_end();
    snapshot_open = 0;
    settle_unknown_copy();
    if (main_resets != snapshot_resets) begin
      sequence_then = 0;
      take_copy(1);
      copy_unknown = 1;
      return;
    end
    if (history.size() == 0)
      fail("snapshot answered done before its copy window");
    take_copy(0);
    copy_counted();
  endfunction

  // A time-out comes only through a main reset, and leaves no copy after it
  function automatic void snapshot_timed_out();
    snapshot_open = 0;
    if (main_resets == snapshot_resets) begin
      fail("snapshot timed out with no main reset since its request");
      snapshot_withdrawn();
    end
  endfunction

  // A snapshot withdrawn by a ring reset may or may not have taken the copy; the sequence bit tells which
  function automatic void snapshot_withdrawn();
    if (debug)
      $display("events: snapshot withdrawn in cycle %0d", cycle);
    snapshot_open = 0;
    settle_unknown_copy();
    sequence_then = int'(copies[0].sequence_bit);
    foreach (copies[n])
      if (copies[n].sequence_bit != copies[0].sequence_bit)
        sequence_then = -1;
    take_copy(1);
    copy_unknown = 1;
  endfunction

  function automatic string expected_values(int index);
    string text;
    logic [31:0] shown [$];
    logic [31:0] value;
    bit seen;
    text = "";
    foreach (copies[n]) begin
      value = counter(copies[n].last, index) - counter(copies[n].earlier, index);
      seen = 0;
      foreach (shown[m])
        seen |= shown[m] == value;
      if (seen)
        continue;
      shown.push_back(value);
      if (shown.size() <= 12)
        text = {text, $sformatf(" %0d", value)};
    end
    if (shown.size() > 12)
      text = {text, $sformatf(" and %0d more", shown.size() - 12)};
    return text;
  endfunction

  // TILE_COUNT: NUM_TILES, the revision, and the sequence bit, which also settles a withdrawn snapshot
  function automatic void check_tile_count(logic [31:0] value, string what);
    copy_t kept[$];
    if (value[15:8] != TILE_COUNT_REVISION)
      fail($sformatf("%s: TILE_COUNT %08x gives revision %0d, expected %0d", what, value, value[15:8],
                     TILE_COUNT_REVISION));
    if (value[31:17] != 0)
      fail($sformatf("%s: TILE_COUNT %08x has bits above the sequence bit", what, value));
    foreach (copies[n])
      if (copies[n].sequence_bit == value[16])
        kept.push_back(copies[n]);
    if (kept.size() == 0) begin
      fail($sformatf("%s: snapshot sequence bit %0d, expected %0d", what, value[16], !value[16]));
      return;
    end
    copies = kept;
    if (copy_unknown) begin
      copy_unknown = 0;
      if (sequence_then < 0)
        incomplete |= counters_used();
      else if (value[16] != sequence_then[0])
        copy_counted();
    end
  endfunction

  function automatic void check_snapshot(logic [7:0] address, logic [31:0] value);
    copy_t kept[$];
    int index;
    if (address == TILE_COUNT_ADDRESS) begin
      check_tile_count(value, "TILE_COUNT read with the snapshot registers");
      return;
    end
    index = counter_index(address);
    if (debug)
      $display("events: snapshot register %02x reads %0d, candidates%s", address, value, expected_values(index));
    foreach (copies[n])
      if (counter(copies[n].last, index) - counter(copies[n].earlier, index) == value)
        kept.push_back(copies[n]);
    if (kept.size() == 0)
      fail($sformatf("snapshot register %02x is %0d, expected one of%s", address, value, expected_values(index)));
    else
      copies = kept;
    if (index == 32)
      reading.dropped = value;
    else if (index < 16)
      reading.rate_before[index] = value;
    else
      reading.rate_after[index - 16] = value;

    // Add a new interval to the accounts, once
    if (copy_unknown) begin
      incomplete[index] = 1'b1;
    end else if (unread[index]) begin
      unread[index] = 1'b0;
      if (index == 32)
        read_total.dropped += value;
      else if (index < 16)
        read_total.rate_before[index] += value;
      else
        read_total.rate_after[index - 16] += value;
    end
  endfunction

  // With events drained after a snapshot: the intervals read add up to the counts since the main reset, for every
  // register read after every copy. Returns the registers whose sums match
  function automatic int check_accounts(string what);
    int checked;
    bit matched;
    bit [32:0] used;
    checked = 0;
    used = counters_used();
    for (int index = 0; index < 33; index++) begin
      if (!used[index] || incomplete[index] || unread[index])
        continue;
      matched = 0;
      foreach (hypotheses[n])
        matched |= counter(totals(hypotheses[n]), index) == counter(read_total, index);
      if (!matched)
        fail($sformatf("%s: the intervals read of register %02x add up to %0d, but %0d were counted", what,
                       counter_address(index), counter(read_total, index), counter(totals(hypotheses[0]), index)));
      else
        checked++;
    end
    return checked;
  endfunction

  function automatic void print_figures(bit interval);
    if (decisions != 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (interval)
      $display("FIGURE event_interval_cycles %0d", interval_max);
    $display("events: %0d presented, %0d accepted, %0d decisions, %0d configuration switches, %0d main resets",
             presented, accepted, decisions, switches, main_resets);
  endfunction

endmodule
