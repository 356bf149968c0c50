// Event driver and decision scoreboard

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

  import topo_pkg::*;

  localparam int MAX_EVENTS = 512;
  localparam int MAX_CONFIGS = 8;
  localparam int TILE_WORDS = 32;
  localparam int CONFIG_WORDS = 16 * TILE_WORDS + 32;
  localparam int MAX_HYPOTHESES = 8;
  localparam int MAX_HISTORY = 96;
  localparam int MISSING_AFTER = 80;
  // Decisions due this many cycles after rst_n falls may still appear, since no figure bounds the reset's reach
  localparam int RESET_REACH = 2;

  // Run state of one possible history of commits
  typedef struct packed {
    logic [7:0] config_id;
    logic open;
    logic [15:0][23:0] count;
    logic [15:0][31:0] rate_before;
    logic [15:0][31:0] rate_after;
  } hypothesis_t;

  typedef struct packed {
    logic [15:0][31:0] rate_before;
    logic [15:0][31:0] rate_after;
  } counters_t;

  typedef struct packed {
    logic [31:0] index;
    logic [63:0] cycle;
    logic eligible;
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
  // Offer an event in every cycle from 0 to 4 after the next main reset; the top must ignore those before cycle 4
  bit burst_after_reset = 0;
  int presented = 0;
  bit debug = 0;
  initial debug = $test$plusargs("debug");

  // Acceptance mirror
  longint last_accepted = 0;
  bit first_since_reset = 1;
  longint release_edge = 0;
  int dropped = 0;
  int accepted = 0;
  flight_t flights[$];

  // Main reset requested by the scenario
  int reset_request = 0;
  int reset_countdown = 0;
  int late = 0;
  hypothesis_t late_hypotheses[$];
  int main_resets = 0;

  // Possible states and the commit in progress
  hypothesis_t hypotheses[$];
  bit commit_open = 0;
  int commit_target = 0;
  longint commit_close = 0;
  int switches = 0;

  // Snapshot candidates
  counters_t history[$];
  counters_t previous[$];
  int previous_low = 0;
  bit recording = 0;
  int dropped_low = 0;
  int dropped_high = 0;
  bit [MAX_HISTORY-1:0] history_match = '0;

  // Figures
  int decisions = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  bit measure_interval = 0;
  longint last_decision = -1;
  int interval_max = 0;
  int interval_count = 0;

  initial begin
    rst_n = 1'b0;
    obj_valid = 1'b0;
    obj_data = '0;
    hypotheses.push_back(zero_state(0));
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

  function automatic string slot_differences(logic [511:0] got, logic [511:0] want);
    string text;
    text = "";
    for (int k = 0; k < 16; k++)
      if (got[32 * k +: 32] != want[32 * k +: 32])
        text = {text, $sformatf(" slot %0d cond %02x/%02x mass %0d/%0d;", k, got[32 * k +: 8], want[32 * k +: 8],
                                got[32 * k + 8 +: 24], want[32 * k + 8 +: 24])};
    return text;
  endfunction

  // Judge one decision against every hypothesis that can explain it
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
        if (branch == 1) begin
          if (!(flight.eligible && candidate.open))
            continue;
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
      fail($sformatf("event %0d (accepted in cycle %0d) config %0d%s: decision %04x, expected %04x;%s%s",
                     flight.index, flight.cycle, first.config_id, flight.eligible ? " or the commit's" : "",
                     got_decision, first_decision, slot_differences(got_readout, first_readout), other));
      survivors.push_back(nearest);
    end
    if (switched) begin
      switches++;
      if (debug)
        $display("events: event %0d accepted in cycle %0d took configuration %0d", flight.index, flight.cycle, commit_target);
    end
    hypotheses = survivors;
    if (recording && history.size() < MAX_HISTORY)
      foreach (hypotheses[n])
        history.push_back({hypotheses[n].rate_before, hypotheses[n].rate_after});
  endfunction

  // Main reset: every flight lost, every configuration and counter cleared
  function automatic void apply_main_reset();
    flight_t kept[$];
    foreach (flights[n])
      if (flights[n].cycle + longint'(TOP_LATENCY) <= cycle + longint'(RESET_REACH))
        kept.push_back(flights[n]);
    flights = kept;
    late = kept.size();
    late_hypotheses = hypotheses;
    hypotheses.delete();
    hypotheses.push_back(zero_state(0));
    commit_open = 0;
    dropped = 0;
    first_since_reset = 1;
    last_presented = -1000;
    history.delete();
    history.push_back('0);
    history_match = '0;
    history_match[0] = 1'b1;
    dropped_low = 0;
    dropped_high = 0;
    recording = 0;
    main_resets++;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Sample outputs of the cycle, then drive the inputs of the next one
  always @(negedge clk) begin
    flight_t flight;
    int gap;
    longint edge_next;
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
          if (cycle - flight.cycle != longint'(TOP_LATENCY))
            fail($sformatf("event %0d latency %0d cycles", flight.index, cycle - flight.cycle));
          if (late != 0) begin
            hypothesis_t current[$];
            current = hypotheses;
            hypotheses = late_hypotheses;
            judge(flight, decision, readout);
            hypotheses = current;
            late--;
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
      end else if (late != 0 && flights.size() != 0 && cycle - flights[0].cycle >= longint'(TOP_LATENCY)) begin
        void'(flights.pop_front());
        late--;
      end else if (flights.size() != 0 && cycle - flights[0].cycle > MISSING_AFTER) begin
        flight = flights.pop_front();
        fail($sformatf("no decision for event %0d accepted in cycle %0d", flight.index, flight.cycle));
      end
    end

    edge_next = cycle + 1;
    if (reset_request != 0) begin
      if (debug)
        $display("events: main reset asserted after cycle %0d for %0d cycles, %0d in flight", cycle, reset_request, flights.size());
      rst_n = 1'b0;
      reset_countdown = reset_request;
      reset_request = 0;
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
    gap = gap_override != 0 ? gap_override : int'(events[next_event % event_count][407:392]);
    if (gap < 1)
      gap = EVENT_SPACING;
    if (streaming && !rst_n && present_in_reset && edge_next - last_presented >= gap) begin
      obj_valid = 1'b1;
      obj_data = events[next_event % event_count][391:0];
      last_presented = edge_next;
      presented++;
      next_event++;
    end else if (streaming && rst_n && burst_after_reset && edge_next < release_edge + 5) begin
      obj_valid = 1'b1;
      obj_data = events[next_event % event_count][391:0];
      last_presented = edge_next;
      presented++;
      if (edge_next == release_edge + 4) begin
        flights.push_back({32'(next_event), 64'(edge_next), commit_open && edge_next <= commit_close});
        last_accepted = edge_next;
        first_since_reset = 0;
        accepted++;
        burst_after_reset = 0;
      end
      next_event++;
    end else if (streaming && rst_n && edge_next >= release_edge + resume_delay - 1 && edge_next - last_presented >= gap) begin
      obj_valid = 1'b1;
      obj_data = events[next_event % event_count][391:0];
      last_presented = edge_next;
      presented++;
      if (debug) $display("present event %0d at edge %0d gap %0d", next_event, edge_next, gap);
      if (first_since_reset || edge_next - last_accepted >= longint'(EVENT_SPACING)) begin
        flights.push_back({32'(next_event), 64'(edge_next), commit_open && edge_next <= commit_close});
        last_accepted = edge_next;
        first_since_reset = 0;
        accepted++;
      end else begin
        dropped++;
      end
      next_event++;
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

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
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
    while (flights.size() != 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Wait until a number of further events have been presented
  task automatic wait_events(input int count);
    int target;
    target = presented + count;
    while (presented < target)
      @(posedge clk);
  endtask

  // Commit bookkeeping

  function automatic void commit_begin(int target);
    if (debug)
      $display("events: commit of configuration %0d sent, cycle %0d", target, cycle);
    commit_open = 1;
    commit_target = target;
    commit_close = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (hypotheses[n])
      hypotheses[n].open = 1'b1;
  endfunction

  // A done response: the tagged event has left the top, so every state that did not switch is wrong
  function automatic void commit_done();
    hypothesis_t survivors[$];
    foreach (hypotheses[n])
      if (!hypotheses[n].open)
        survivors.push_back(hypotheses[n]);
    if (survivors.size() == 0) begin
      fail("commit answered done, but no event before it took the new configuration");
      hypotheses[0].config_id = 8'(commit_target);
      hypotheses[0].count = '0;
      survivors.push_back(hypotheses[0]);
    end
    foreach (survivors[n])
      survivors[n].open = 1'b0;
    hypotheses = survivors;
    commit_open = 0;
  endfunction

  // A time-out: no request and no tagged event remain
  function automatic void commit_closed();
    foreach (hypotheses[n])
      hypotheses[n].open = 1'b0;
    commit_open = 0;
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

  function automatic int possible(int config_id);
    foreach (hypotheses[n])
      if (int'(hypotheses[n].config_id) == config_id)
        return 1;
    return 0;
  endfunction

  // Keep only the states that hold a configuration, when the scenario knows it
  function automatic void settle(int config_id);
    hypothesis_t survivors[$];
    foreach (hypotheses[n])
      if (int'(hypotheses[n].config_id) == config_id)
        survivors.push_back(hypotheses[n]);
    if (survivors.size() == 0) begin
      fail($sformatf("configuration %0d expected, none of the possible states holds it", config_id));
      return;
    end
    hypotheses = survivors;
  endfunction

  // Snapshot bookkeeping

  function automatic void snapshot_begin();
    if (debug)
      $display("events: snapshot requested in cycle %0d", cycle);
    previous.delete();
    foreach (history[n])
      if (n < MAX_HISTORY && history_match[n])
        previous.push_back(history[n]);
    previous_low = dropped_low;
    history.delete();
    foreach (hypotheses[n])
      history.push_back({hypotheses[n].rate_before, hypotheses[n].rate_after});
    dropped_low = dropped;
    recording = 1;
  endfunction

  function automatic void snapshot_end();
    recording = 0;
    dropped_high = dropped;
    history_match = '0;
    foreach (history[n])
      if (n < MAX_HISTORY)
        history_match[n] = 1'b1;
  endfunction

  // A snapshot withdrawn by a ring reset leaves the registers as they were, or has taken the copy
  function automatic void snapshot_withdrawn();
    if (debug)
      $display("events: snapshot withdrawn in cycle %0d", cycle);
    foreach (previous[n])
      if (history.size() < MAX_HISTORY)
        history.push_front(previous[n]);
    dropped_low = previous_low;
    snapshot_end();
  endfunction

  function automatic void check_snapshot(logic [7:0] address, logic [31:0] value);
    bit [MAX_HISTORY-1:0] match;
    int k;
    if (address == ADDR_DROPPED_EVENTS) begin
      if (value < 32'(dropped_low) || value > 32'(dropped_high))
        fail($sformatf("DROPPED_EVENTS is %0d, expected %0d to %0d", value, dropped_low, dropped_high));
      return;
    end
    k = int'(address[3:0]);
    if (debug) begin
      string candidates;
      candidates = "";
      foreach (history[n])
        if (history_match[n])
          candidates = {candidates, $sformatf(" %0d", address[7:4] == 4'h2 ? history[n].rate_before[k] : history[n].rate_after[k])};
      $display("events: snapshot register %02x reads %0d, candidates%s", address, value, candidates);
    end
    match = '0;
    foreach (history[n])
      if (history_match[n])
        match[n] = (address[7:4] == 4'h2 ? history[n].rate_before[k] : history[n].rate_after[k]) == value;
    if (match == '0) begin
      string candidates;
      candidates = "";
      foreach (history[n])
        if (history_match[n])
          candidates = {candidates, $sformatf(" %0d", address[7:4] == 4'h2 ? history[n].rate_before[k] : history[n].rate_after[k])};
      fail($sformatf("snapshot register %02x is %0d, expected one of%s", address, value, candidates));
    end else
      history_match = match;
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
