// Sargasso-HSC testbench
module hsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hsc_ref_pkg::*;

  localparam int REQ_QUEUE = 8;
  localparam int RSP_QUEUE = 8;
  localparam int CPL_QUEUE = 4;
  localparam int MAX_ERRORS = 10;
  localparam int READY_BOUND = 1000;

  // Messages accepted before this cycle, counted from a completion's credit pulse, still find the completing entry
  // active and go ahead of its woken message
  localparam int WAKE_AGE = -3;

  // Cycle of the first credit pulse after reset, counting the cycle in which rst_n rises as cycle 0
  localparam int CREDIT_CYCLE = 259;

  // Block ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [143:0] req_data = '0;
  logic         req_credit;
  logic         rsp_valid = 1'b0;
  logic [143:0] rsp_data = '0;
  logic         rsp_credit;
  logic         dsp_valid;
  logic [223:0] dsp_data;
  logic         dsp_ready = 1'b0;
  logic         cpl_valid = 1'b0;
  logic [79:0]  cpl_data = '0;
  logic         cpl_credit;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hsc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .dsp_valid  (dsp_valid),
    .dsp_data   (dsp_data),
    .dsp_ready  (dsp_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_credit (cpl_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Messages waiting at the sender
  class outgoing;
    logic [143:0] data;
    logic [39:0]  line;
    int           seq;
    int           expect_kind;
    int           latency_bound;
    bit           inject;
    bit           response;
    int           at;
  endclass

  // Transactions held by the handler engines
  class job;
    int          index;
    logic [39:0] line;
    int          due;
    bit          forced;
    bit          on_time;
    bit          is_release;
    logic [21:0] entry;
  endclass

  hsc_model     model;
  outgoing      req_queue[$];
  outgoing      rsp_queue[$];
  job           jobs[$];
  bit           held_lines[longint];
  logic [39:0]  pool[$];
  logic [39:0]  active_lines[$];
  int           accepted_at[int];
  int           dispatched_at[int];
  int           count_at[int];
  int           ecc_at[int];
  int           completed_at[longint];
  int           kind_at[int];
  int           active_at[int];
  int           index_at[int];
  bit           hit_at[int];
  int           way_at[int];
  logic [27:0]  result_at[int];
  logic [27:0]  victim_result[longint];
  bit           sampling = 1'b0;
  int           sample_cycle[$];
  int           sample_count[$];
  outgoing      timed[$];

  // Run settings
  string        test_name = "workload";
  int           seed = 1;
  real          period_ns = 1.111;
  int unsigned  rng_state = 32'h1234_5678;
  int           cycle_limit = 40000;
  bit           trace = 1'b0;

  // Handler engines
  int           turn_lo = 22;
  int           turn_hi = 26;
  int           release_percent = 50;
  int           uncached_garbage_percent = 0;
  int           ready_mode = 0;
  int           ready_percent = 100;
  int           ready_low_lo = 50;
  int           ready_low_hi = 400;
  int           ready_high_lo = 20;
  int           ready_high_hi = 200;
  int           ready_phase_left = 0;
  bit           ready_phase_high = 1'b1;

  // Scheduled stalls, counted from the first dispatch after arming
  bit           stall_armed = 1'b0;
  int           stall_first = -1;
  int           stall_phase = 0;
  int           stall_plan[$];

  // Traffic generator
  int           generator = 0;    // 0 off, 1 workload, 2 random
  int           busy_percent = 12;
  int           rsp_percent = 20;
  int           req_percent = 100;
  int           cfg_permille = 0;
  int           inject_permille = 0;
  bit           hold_idle_data = 1'b0;   // keep the last message on a data bus while its valid is low

  // Sender state
  int           cycle = 0;
  int           next_seq = 1;
  int           req_credits = 0;
  int           rsp_credits = 0;
  int           cpl_credits = 0;
  int           req_returned = 0;
  int           rsp_returned = 0;
  int           cpl_returned = 0;
  int           reset_cycles = 0;
  int           since_reset = 0;
  int           credit_deadline = 320;
  int           first_credit_cycle = -1;
  int           first_credit_use = -1;
  int           last_cpl_sent = -1000;
  int           injected_at = -1000;

  // Dispatch handshake
  bit           held = 1'b0;
  logic [223:0] held_data = '0;
  int           held_first = 0;
  int           last_dispatch = 0;
  int           refused_holding = 0;
  logic [223:0] idle_data = '0;
  bit           idle_known = 1'b0;

  // Statistics
  int           accepted_messages = 0;
  int           dispatches = 0;
  int           completions_sent = 0;
  int           window_from = -1;
  int           window_to = -1;
  int           window_messages = 0;
  int           max_msg_latency = 0;
  int           max_wake_latency = 0;
  bit           burst_window = 1'b0;
  int           burst_max = 0;
  int           burst_message_max = 0;
  int           burst_wake_max = 0;
  int           max_active_requests = 0;
  bit           finished = 1'b0;

  // Random numbers
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [39:0] line_at(int tag, int word);
    return {tag[29:0], word[9:0]};
  endfunction

  function automatic logic [21:0] entry_of(int state, int presence, int owner);
    return {state[1:0], presence[15:0], owner[3:0]};
  endfunction

  function automatic logic [21:0] random_entry();
    int state = (rand32() % 8 == 0) ? 0 : pick(1, 3);
    if (state == 0) begin
      if (chance(uncached_garbage_percent)) return {2'd0, 20'(rand32())};
      return '0;
    end
    return {state[1:0], 16'(rand32()), 4'(rand32())};
  endfunction

  // Build and queue messages
  function automatic outgoing make_message(logic [39:0] line, int expect_kind, int latency_bound);
    outgoing message_out = new;
    logic [55:0] filler = {rand32(), rand32()};
    message_out.data = {6'(rand32() % 63), 4'(rand32()), 6'(rand32()), line, 32'(next_seq), filler};
    message_out.line = line;
    message_out.seq = next_seq;
    message_out.expect_kind = expect_kind;
    message_out.latency_bound = latency_bound;
    message_out.inject = 1'b0;
    next_seq++;
    return message_out;
  endfunction

  function automatic int send_req(logic [39:0] line, int expect_kind = -1, int latency_bound = -1);
    outgoing message_out = make_message(line, expect_kind, latency_bound);
    req_queue.push_back(message_out);
    return message_out.seq;
  endfunction

  function automatic int send_rsp(logic [39:0] line, int latency_bound = -1);
    outgoing message_out = make_message(line, -1, latency_bound);
    rsp_queue.push_back(message_out);
    return message_out.seq;
  endfunction

  function automatic void send_cfg(int address, longint value);
    outgoing message_out = new;
    message_out.data = {6'h3f, 4'(rand32()), 6'(rand32()), 40'({rand32(), rand32()}), 8'(address),
                        16'(rand32()), 64'(value)};
    message_out.line = '0;
    message_out.seq = -1;
    message_out.expect_kind = -1;
    message_out.latency_bound = -1;
    message_out.inject = address == 0 && value[1:0] != 0;
    req_queue.push_back(message_out);
  endfunction

  function automatic void send_cfg_at(int at, int address, longint value);
    send_cfg(address, value);
    timed.push_back(req_queue.pop_back());
    timed[$].response = 1'b0;
    timed[$].at = at;
  endfunction

  // An ECC_INJECT write while another is pending would leave the injected update unknown
  function automatic bit inject_busy();
    if (model.inject_value != 0) return 1'b1;
    foreach (req_queue[i]) if (req_queue[i].seq < 0 && req_queue[i].data[87:80] == 8'h00) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit queued_for(logic [39:0] line);
    foreach (req_queue[i]) if (req_queue[i].line == line && req_queue[i].seq >= 0) return 1'b1;
    return 1'b0;
  endfunction

  // Report a failed check
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Clock from +period_ns
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // One cycle of the sender, handler engines and scoreboard, at the falling edge
  always @(negedge clk) if (!finished) tick();

  function automatic void tick();
    int first;
    cycle++;
    model.now = cycle;

    if (!rst_n) begin
      reset_cycles++;
      idle_known = 1'b0;
      drive_idle();
      if (reset_cycles > 2 && (dsp_valid !== 1'b0 || req_credit !== 1'b0 || rsp_credit !== 1'b0 ||
                               cpl_credit !== 1'b0))
        fail("valid or credit output high during reset");
      return;
    end
    reset_cycles = 0;
    since_reset++;

    // Check outputs for unknowns
    if ($isunknown({dsp_valid, req_credit, rsp_credit, cpl_credit}))
      fail("valid or credit output unknown after reset");
    if (dsp_valid === 1'b1 && $isunknown(dsp_data)) fail("dsp_data unknown while dsp_valid");

    // Check the hold of a refused dispatch
    if (held && (dsp_valid !== 1'b1 || dsp_data !== held_data))
      fail("dispatch changed or withdrawn while dsp_ready was low");
    first = held ? held_first : cycle;

    // Check that dsp_data holds the last dispatch while dsp_valid is low
    if (dsp_valid === 1'b0 && idle_known && dsp_data !== idle_data) fail("dsp_data changed while dsp_valid was low");
    idle_data = dsp_data;
    if (dsp_valid === 1'b1) idle_known = 1'b1;

    // Take the dispatch
    if (stall_armed && stall_first < 0 && dsp_valid === 1'b1) stall_first = cycle;
    dsp_ready = choose_ready();
    if (dsp_valid === 1'b1) begin
      if (dsp_ready) begin
        if (trace)
          $display("trace %0d dispatch kind %0d index %0d seq %0d line %h result %h active %0d/%0d count %0d first %0d",
                   cycle, dsp_data[223:222], dsp_data[221:215], dsp_data[123:92], dsp_data[163:124],
                   dsp_data[214:187], dsp_data[35], dsp_data[186:180], dsp_data[34:27], first);
        model.dispatch(dsp_data, first, cycle);
        after_dispatch(dsp_data, first);
        held = 1'b0;
      end else begin
        held = 1'b1;
        held_data = dsp_data;
        held_first = first;
      end
    end else begin
      held = 1'b0;
    end

    // Keep to the integration rule: dispatches are taken within a bounded time while a completion that is due
    // has no credit
    if (dsp_ready) refused_holding = 0;
    else if (dsp_valid === 1'b1 && cpl_credits == 0 && job_due()) refused_holding++;
    if (refused_holding == READY_BOUND)
      fail($sformatf("bench: dsp_ready low for %0d cycles while a due completion had no credit", READY_BOUND));

    // Offer messages and completions
    if (generator != 0) generate_traffic();
    release_timed();
    send_request();
    send_response();
    send_completion();

    // Check the cycle of the first credit of each channel after reset. since_reset is 1 in the cycle in which
    // rst_n rises.
    if ((req_credit === 1'b1 && req_returned == 0) || (rsp_credit === 1'b1 && rsp_returned == 0) ||
        (cpl_credit === 1'b1 && cpl_returned == 0))
      if (since_reset - 1 != CREDIT_CYCLE)
        fail($sformatf("first credit after reset in cycle %0d, expected cycle %0d (request %0d, response %0d, %s %0d)",
                       since_reset - 1, CREDIT_CYCLE, req_credit, rsp_credit, "completion", cpl_credit));

    // Collect credits for the next cycle
    if (req_credit === 1'b1) begin
      model.request_credit(cycle);
      req_credits++;
      req_returned++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
    end
    if (rsp_credit === 1'b1) begin
      rsp_credits++;
      rsp_returned++;
    end
    if (cpl_credit === 1'b1) begin
      model.completion_credit(cycle);
      cpl_credits++;
      cpl_returned++;
    end
    if (req_credits > REQ_QUEUE) fail($sformatf("request credits %0d above the queue size", req_credits));
    if (rsp_credits > RSP_QUEUE) fail($sformatf("response credits %0d above the queue size", rsp_credits));
    if (cpl_credits > CPL_QUEUE) fail($sformatf("completion credits %0d above the queue size", cpl_credits));
    if (since_reset == credit_deadline &&
        (req_returned < REQ_QUEUE || rsp_returned < RSP_QUEUE || cpl_returned < CPL_QUEUE))
      fail($sformatf("credits after reset: %0d request, %0d response, %0d completion by cycle %0d",
                     req_returned, rsp_returned, cpl_returned, credit_deadline));

    // Watch for a hang
    if (model.outstanding() != 0 && cycle - last_dispatch > 3000)
      fail("no dispatch for 3000 cycles with work outstanding");
    if (cycle >= cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (model.active_requests > max_active_requests) max_active_requests = model.active_requests;
    if (model.active_requests > 120) fail($sformatf("%0d requests hold table entries", model.active_requests));
    if (cycle % 2000 == 0)
      $display("progress cycle %0d: accepted %0d dispatched %0d completions %0d outstanding %0d", cycle,
               accepted_messages, dispatches, completions_sent, model.outstanding());
    if (model.errors >= MAX_ERRORS || cycle >= cycle_limit + 1) end_run();
  endfunction

  function automatic bit job_due();
    foreach (jobs[i]) if (jobs[i].due <= cycle) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive_idle();
    req_valid = 1'b0;
    rsp_valid = 1'b0;
    cpl_valid = 1'b0;
    dsp_ready = 1'b0;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      1: return chance(ready_percent);
      2: begin
        if (ready_phase_left <= 0) begin
          ready_phase_high = !ready_phase_high;
          ready_phase_left = ready_phase_high ? pick(ready_high_lo, ready_high_hi) : pick(ready_low_lo, ready_low_hi);
        end
        ready_phase_left--;
        return ready_phase_high;
      end
      3: return 1'b0;
      4: begin
        // Low and high counts alternate in the plan, starting low
        int offset = cycle - stall_first - stall_phase;
        if (stall_first < 0 || offset < 0) return 1'b1;
        foreach (stall_plan[i]) begin
          if (offset < stall_plan[i]) return i % 2 == 1;
          offset -= stall_plan[i];
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Hand a new, woken or victim dispatch to a handler engine
  function automatic void after_dispatch(logic [223:0] data, int first);
    int kind = int'(data[223:222]);
    dispatches++;
    last_dispatch = cycle;
    if (kind != KIND_VICTIM && window_from >= 0 && cycle >= window_from && cycle < window_to) window_messages++;
    if (model.last_latency > max_msg_latency && kind != KIND_VICTIM) max_msg_latency = model.last_latency;
    if (model.last_wake_latency > max_wake_latency) max_wake_latency = model.last_wake_latency;
    if (burst_window) begin
      if (model.last_latency > burst_max) burst_max = model.last_latency;
      if (model.last_wake_latency > burst_max) burst_max = model.last_wake_latency;
      if (model.last_latency > burst_message_max && kind != KIND_VICTIM) burst_message_max = model.last_latency;
      if (model.last_wake_latency > burst_wake_max) burst_wake_max = model.last_wake_latency;
    end
    if (kind != KIND_VICTIM) begin
      dispatched_at[int'(data[123:92])] = cycle;
      count_at[int'(data[123:92])] = int'(data[34:27]);
      ecc_at[int'(data[123:92])] = int'(data[190:189]);
      kind_at[int'(data[123:92])] = kind;
      active_at[int'(data[123:92])] = data[35] ? int'(data[186:180]) : -1;
      index_at[int'(data[123:92])] = int'(data[221:215]);
      hit_at[int'(data[123:92])] = data[214];
      way_at[int'(data[123:92])] = int'(data[213]);
      result_at[int'(data[123:92])] = data[214:187];
    end else begin
      victim_result[longint'(data[163:124])] = data[214:187];
    end
    if (sampling) begin
      sample_cycle.push_back(cycle);
      sample_count.push_back(int'(data[34:27]));
    end
    if (kind != KIND_RSP) begin
      job handler_job = new;
      handler_job.index = int'(data[221:215]);
      handler_job.line = data[127 + 36:88 + 36];
      handler_job.forced = 1'b0;
      handler_job.on_time = 1'b0;
      handler_job.due = held_lines.exists(longint'(handler_job.line)) ? NEVER : cycle + pick(turn_lo, turn_hi);
      jobs.push_back(handler_job);
      active_lines.push_back(handler_job.line);
    end
  endfunction

  // Messages held for an exact acceptance cycle
  function automatic int send_at(int at, logic [39:0] line, bit response, int expect_kind = -1);
    outgoing message_out = make_message(line, expect_kind, -1);
    message_out.response = response;
    message_out.at = at;
    timed.push_back(message_out);
    return message_out.seq;
  endfunction

  function automatic void release_timed();
    for (int i = timed.size() - 1; i >= 0; i--)
      if (timed[i].at <= cycle) begin
        if (timed[i].at < cycle || (timed[i].response ? rsp_credits : req_credits) == 0)
          fail($sformatf("bench: message %0d not sent in cycle %0d", timed[i].seq, timed[i].at));
        if (timed[i].response) rsp_queue.push_front(timed[i]);
        else req_queue.push_front(timed[i]);
        timed.delete(i);
      end
  endfunction

  // Request channel
  function automatic void send_request();
    outgoing head;
    req_valid = 1'b0;
    if (!hold_idle_data) req_data = {rand32(), rand32(), rand32(), rand32(), rand32()};
    if (req_credits == 0 || req_queue.size() == 0) return;
    head = req_queue[0];
    // Send an injection only into an empty queue, because completions wait until it has issued
    if (head.inject && (model.update_may_wait(cycle) || last_cpl_sent > cycle - 2 || req_credits != REQ_QUEUE))
      return;
    req_valid = 1'b1;
    req_data = head.data;
    if (trace && head.seq < 0)
      $display("trace %0d configuration address %h value %h", cycle, head.data[87:80], head.data[63:0]);
    else if (trace)
      $display("trace %0d request seq %0d line %h", cycle, head.seq, head.line);
    model.accept(1'b0, head.data, cycle, head.expect_kind, head.latency_bound);
    if (head.seq >= 0) accepted_at[head.seq] = cycle;
    if (head.inject) injected_at = cycle;
    if (first_credit_use < 0 && first_credit_cycle >= 0) first_credit_use = cycle;
    void'(req_queue.pop_front());
    req_credits--;
    accepted_messages++;
  endfunction

  // Response channel
  function automatic void send_response();
    outgoing head;
    rsp_valid = 1'b0;
    if (!hold_idle_data) rsp_data = {rand32(), rand32(), rand32(), rand32(), rand32()};
    if (rsp_credits == 0 || rsp_queue.size() == 0) return;
    head = rsp_queue[0];
    rsp_valid = 1'b1;
    rsp_data = head.data;
    if (trace) $display("trace %0d response seq %0d line %h", cycle, head.seq, head.line);
    model.accept(1'b1, head.data, cycle, -1, head.latency_bound);
    accepted_at[head.seq] = cycle;
    void'(rsp_queue.pop_front());
    rsp_credits--;
    accepted_messages++;
  endfunction

  // Completion channel
  function automatic void send_completion();
    int          chosen;
    job          done;
    bit          is_release;
    logic [21:0] entry;
    bit          quiet;
    bit          tried[int];
    cpl_valid = 1'b0;
    if (!hold_idle_data) cpl_data = {rand32(), rand32(), 16'(rand32())};
    if (cpl_credits == 0) return;
    if (!model.inject_settled(cycle)) return;

    // Quiet the directory for an injection that can go. Releases still flow, and every write flows while a
    // victim is pending, because the injection waits for that victim and the victim may wait for a way.
    quiet = req_queue.size() != 0 && req_queue[0].inject && req_credits == REQ_QUEUE && model.victims_pending == 0;

    // Try the due jobs, earliest first, until one may leave
    forever begin
      chosen = -1;
      foreach (jobs[i])
        if (!tried.exists(i) && jobs[i].due <= cycle &&
            (jobs[i].on_time || cycle >= model.hold_until(jobs[i].line)) &&
            (chosen < 0 || jobs[i].due < jobs[chosen].due))
          chosen = i;
      if (chosen < 0) return;
      if (completion_outcome(jobs[chosen], quiet, is_release, entry)) break;
      tried[chosen] = 1'b1;
    end
    done = jobs[chosen];

    cpl_valid = 1'b1;
    cpl_data = {is_release ? 2'd1 : 2'd0, 7'(done.index), done.line, entry, 9'(rand32())};
    if (trace)
      $display("trace %0d completion index %0d line %h %s entry %h", cycle, done.index, done.line,
               is_release ? "release" : "update", entry);
    model.completion(cpl_data, cycle);
    completed_at[longint'(done.line)] = cycle;
    jobs.delete(chosen);
    foreach (active_lines[i])
      if (active_lines[i] == done.line) begin
        active_lines.delete(i);
        break;
      end
    cpl_credits--;
    completions_sent++;
    last_cpl_sent = cycle;
  endfunction

  // Choose a job's outcome, or tell that it must wait
  function automatic bit completion_outcome(job done, bit quiet, output bit is_release, output logic [21:0] entry);
    bit writes;
    if (done.forced) begin
      is_release = done.is_release;
      entry = done.entry;
    end else begin
      is_release = quiet || chance(release_percent);
      entry = random_entry();
      if (model.line_overtaken(done.line)) begin
        is_release = 1'b0;
        if (entry[21:20] == 0) entry[21:20] = 2'd2;
      end
    end
    writes = !is_release || model.line_dropped(done.line);
    if (writes && (quiet || model.inject_blocks(done.line, cycle))) return 1'b0;
    if (writes && !done.forced && model.inject_value != 0 && entry[21:20] == 0) entry[21:20] = 2'd1;
    if (writes && model.write_unsafe(done.line, is_release, entry)) begin
      if (model.inject_value != 0) begin
        if (model.line_dropped(done.line)) return 1'b0;
        is_release = 1'b1;
      end else begin
        entry = '0;
      end
      if (done.forced) $display("note cycle %0d: completion of line %h changed to avoid an unsure eviction", cycle,
                                done.line);
    end
    return 1'b1;
  endfunction

  // Traffic generators
  function automatic logic [39:0] pick_idle();
    logic [39:0] line = pool[pick(0, pool.size() - 1)];
    for (int tries = 0; tries < 16; tries++) begin
      if (model.line_idle(line) && !queued_for(line)) return line;
      line = pool[pick(0, pool.size() - 1)];
    end
    return line;
  endfunction

  function automatic logic [39:0] pick_busy();
    if (active_lines.size() == 0) return pick_idle();
    return active_lines[pick(0, active_lines.size() - 1)];
  endfunction

  function automatic void generate_traffic();
    logic [39:0] line;
    if (generator == 1) begin
      if (req_queue.size() < 2) begin
        line = chance(busy_percent) ? pick_busy() : pick_idle();
        if (!model.line_blocked(line)) void'(send_req(line));
      end
      if (rsp_queue.size() < 2 && chance(rsp_percent)) void'(send_rsp(pick_busy()));
    end else begin
      if (req_queue.size() < 3 && chance(req_percent)) begin
        line = chance(busy_percent) ? pick_busy() : pool[pick(0, pool.size() - 1)];
        if (!model.line_blocked(line)) void'(send_req(line));
      end
      if (rsp_queue.size() < 3 && chance(rsp_percent))
        void'(send_rsp(chance(50) ? pick_busy() : pool[pick(0, pool.size() - 1)]));
      if (int'(rand32() % 1000) < cfg_permille) begin
        case (pick(0, 2))
          0: send_cfg(1, rand32());
          1: send_cfg(pick(2, 255), {rand32(), rand32()});
          default: if (!inject_busy()) send_cfg(0, 0);
        endcase
      end
      if (int'(rand32() % 1000) < inject_permille && !inject_busy()) send_cfg(0, pick(1, 3));
    end
  endfunction

  // Handler control for directed tests
  function automatic void hold(logic [39:0] line);
    held_lines[longint'(line)] = 1'b1;
  endfunction

  task automatic finish(logic [39:0] line, bit is_release, logic [21:0] entry, int delay = 1, bit on_time = 1'b0);
    int found = -1;
    int waited = 0;
    while (found < 0) begin
      foreach (jobs[i]) if (jobs[i].line == line && jobs[i].due == NEVER) found = i;
      if (found < 0) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("bench: line %h never reached the handler engines", line));
          return;
        end
      end
    end
    jobs[found].forced = 1'b1;
    jobs[found].on_time = on_time;
    jobs[found].is_release = is_release;
    jobs[found].entry = entry;
    jobs[found].due = cycle + 1 + delay;
  endtask

  // Give a line a directory entry through one held transaction
  task automatic write_entry(logic [39:0] line, logic [21:0] entry);
    hold(line);
    void'(send_req(line, KIND_NEW));
    settle();
    finish(line, 1'b0, entry);
    settle();
  endtask

  function automatic bit sent_and_waiting(int seq);
    return !accepted_at.exists(seq) || model.messages.exists(seq);
  endfunction

  function automatic string state_word(int seq);
    string word = "dispatched";
    if (sent_and_waiting(seq)) word = "waiting";
    return word;
  endfunction

  function automatic void check_order(string name, int seqs[$]);
    for (int i = 0; i < seqs.size(); i++) begin
      if (!dispatched_at.exists(seqs[i])) begin
        fail($sformatf("%s: request %0d never dispatched", name, seqs[i]));
        return;
      end
      if (i > 0 && dispatched_at[seqs[i]] <= dispatched_at[seqs[i - 1]])
        fail($sformatf("%s: request %0d dispatched in cycle %0d, not after request %0d in cycle %0d", name, seqs[i],
                       dispatched_at[seqs[i]], seqs[i - 1], dispatched_at[seqs[i - 1]]));
    end
  endfunction

  function automatic void unhold_all();
    held_lines.delete();
    foreach (jobs[i]) if (jobs[i].due == NEVER) jobs[i].due = cycle + pick(turn_lo, turn_hi);
  endfunction

  // Directed completions without waiting for the job
  function automatic int held_job(logic [39:0] line);
    foreach (jobs[i]) if (jobs[i].line == line && jobs[i].due == NEVER) return i;
    return -1;
  endfunction

  function automatic int forced_due(logic [39:0] line);
    foreach (jobs[i]) if (jobs[i].line == line && jobs[i].forced) return jobs[i].due;
    return -1;
  endfunction

  function automatic bit complete_at(logic [39:0] line, bit is_release, logic [21:0] entry, int at,
                                     bit on_time = 1'b0);
    int found = held_job(line);
    if (found < 0) return 1'b0;
    jobs[found].forced = 1'b1;
    jobs[found].on_time = on_time;
    jobs[found].is_release = is_release;
    jobs[found].entry = entry;
    jobs[found].due = at;
    return 1'b1;
  endfunction

  function automatic bit complete_now(logic [39:0] line, bit is_release, logic [21:0] entry);
    return complete_at(line, is_release, entry, cycle);
  endfunction

  function automatic bit completion_waiting();
    foreach (jobs[i]) if (jobs[i].forced && jobs[i].due <= cycle) return 1'b1;
    return 1'b0;
  endfunction

  // Directory results, compared field by field
  function automatic logic [27:0] hit_result(bit way, logic [21:0] entry);
    return {1'b1, way, entry, 4'b0000};
  endfunction

  function automatic void check_result(string name, int seq, logic [27:0] expected);
    if (!result_at.exists(seq))
      fail($sformatf("%s: message %0d not dispatched", name, seq));
    else if (result_at[seq] !== expected)
      fail($sformatf("%s: message %0d has directory result %s, expected %s", name, seq,
                     model.show_result(result_at[seq]), model.show_result(expected)));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every listed message is dispatched
  task automatic await_dispatch(string name, int seqs[$], int limit);
    int waited = 0;
    bit done = 1'b0;
    while (!done) begin
      done = 1'b1;
      foreach (seqs[i]) if (sent_and_waiting(seqs[i])) done = 1'b0;
      if (!done) begin
        if (waited == limit) begin
          foreach (seqs[i])
            if (sent_and_waiting(seqs[i])) begin
              fail($sformatf("%s: message %0d not dispatched %0d cycles after the case began", name, seqs[i],
                             limit));
              return;
            end
        end
        @(posedge clk);
        waited++;
      end
    end
  endtask

  function automatic void release_line(logic [39:0] line);
    held_lines.delete(longint'(line));
  endfunction

  // Wait until every message is dispatched, every transaction completed and every credit returned
  task automatic drain(int limit = 8000);
    int waited = 0;
    generator = 0;
    unhold_all();
    while (req_queue.size() != 0 || rsp_queue.size() != 0 || timed.size() != 0 || jobs.size() != 0 ||
           model.outstanding() != 0 ||
           req_credits != REQ_QUEUE || rsp_credits != RSP_QUEUE || cpl_credits != CPL_QUEUE) begin
      @(posedge clk);
      waited++;
      if (ready_mode == 3) ready_mode = 0;
      if (waited == limit) begin
        fail($sformatf("drain: %0d queued, %0d outstanding, %0d jobs, credits %0d/%0d/%0d after %0d cycles",
                       req_queue.size() + rsp_queue.size(), model.outstanding(), jobs.size(), req_credits,
                       rsp_credits, cpl_credits, limit));
        return;
      end
    end
    wait_cycles(8);
  endtask

  // Reset in the middle of a run
  task automatic apply_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    $display("progress cycle %0d: reset asserted", cycle);
    model.block_reset(cycle);
    req_credits = 0;
    rsp_credits = 0;
    cpl_credits = 0;
    req_returned = 0;
    rsp_returned = 0;
    cpl_returned = 0;
    first_credit_cycle = -1;
    first_credit_use = -1;
    jobs.delete();
    active_lines.delete();
    held = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    since_reset = 0;
    last_dispatch = cycle;
    $display("progress cycle %0d: reset released", cycle);
  endtask

  // Pools of lines
  function automatic void pool_spread(int count);
    pool.delete();
    for (int i = 0; i < count; i++) pool.push_back(line_at(int'(rand32()), ((i & 1) << 9) | (i >> 1)));
  endfunction

  function automatic void pool_crowded(int sets, int words_per_set, int tags_per_word, int spread);
    pool.delete();
    for (int s = 0; s < sets; s++)
      for (int w = 0; w < words_per_set; w++)
        for (int t = 0; t < tags_per_word; t++)
          pool.push_back(line_at(100 + s * 64 + w * 8 + t, (w << 6) | (s * 7 % 64)));
    for (int i = 0; i < spread; i++) pool.push_back(line_at(int'(rand32()), pick(0, 1023)));
  endfunction

  // Workload: sustained traffic for the throughput figure
  task automatic test_workload();
    pool_spread(512);
    turn_lo = 22;
    turn_hi = 26;
    busy_percent = 12;
    rsp_percent = 20;
    generator = 1;
    window_from = 2000;
    window_to = 12000;
    wait_cycles(window_to - cycle + 1);
    drain();
    $display("FIGURE msgs_per_kcycle %0.1f", 1000.0 * window_messages / (window_to - window_from));
    busy_way_rate();

    // Gated latency figures, as in the latency run
    // dsp_ready stays high, and the sender uses every credit, so messages queue behind older dispatches. The few
    // parked requests count with the rest, since the ports do not tell them apart.
    $display("FIGURE msg_latency %0d", max_msg_latency);
    $display("FIGURE wake_latency %0d", max_wake_latency);
  endtask

  // One request a cycle appends to a busy line in way 0 while one release a cycle wakes a waiter in way 0, so
  // the busy stage writes a tail and a completion writes a head of way 0 in every cycle. Releases write no
  // directory bank, so no bank reservation may take an issue cycle and every cycle must accept a request.
  task automatic busy_way_rate();
    logic [39:0] lines[32];
    int          window = 1000;
    int          warm = 200;
    int          accepted_from;
    int          issued_from;
    int          released_from;
    int          cycle_from;
    int          accepted;
    int          issued;
    int          released;
    int          next_line = 0;
    int          offered = 0;
    int          waited = 0;
    real         rate;
    release_percent = 100;
    drain();
    apply_reset(4);
    while (req_credits < REQ_QUEUE || cpl_credits < CPL_QUEUE) wait_cycles(1);

    // Take way 0 of sets 0 to 31 from an empty state cache. Three fillers to sets 32 to 63 follow each line,
    // so that a start way that moves past each take is back at way 0 for the next line.
    for (int i = 0; i < 32; i++) begin
      lines[i] = line_at(45000 + i, 12'(((i % 16) << 6) | i));
      hold(lines[i]);
      void'(send_req(lines[i], KIND_NEW));
      for (int f = 0; f < 3; f++)
        void'(send_req(line_at(45100 + i * 3 + f, 12'(((f + 1) << 6) | (32 + (i * 3 + f) % 32))), KIND_NEW));
    end
    settle();
    wait_cycles(40);

    // Give every chain two waiters
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 32; i++) void'(send_req(lines[i], KIND_WOKEN));
    settle();
    $display("progress cycle %0d: busy way, 32 lines in way 0 with 64 waiters", cycle);

    // Append to one line and release the active entry of another in every cycle
    for (int step = 0; step < warm + window; step++) begin
      if (step == warm) begin
        accepted_from = accepted_messages;
        issued_from = req_returned;
        released_from = completions_sent;
        cycle_from = cycle;
      end
      void'(send_req(lines[(step + 16) % 32], KIND_WOKEN));
      if (!completion_waiting())
        for (int tries = 0; tries < 32; tries++) begin
          int k = next_line;
          next_line = (next_line + 1) % 32;
          if (complete_now(lines[k], 1'b1, entry_of(1 + step % 3, 16'(step), step % 16))) begin
            offered++;
            break;
          end
        end
      if (completion_waiting() && cpl_credits == 0) waited++;
      wait_cycles(1);
      if (step % 400 == 399)
        $display("progress cycle %0d: busy way, %0d requests accepted, %0d queued at the sender", cycle,
                 accepted_messages - accepted_from, req_queue.size());
    end
    accepted = accepted_messages - accepted_from;
    issued = req_returned - issued_from;
    released = completions_sent - released_from;
    rate = 1000.0 * accepted / (cycle - cycle_from);
    $display("progress cycle %0d: busy way, %0d requests accepted, %0d issued and %0d releases sent in %0d cycles",
             cycle, accepted, issued, released, cycle - cycle_from);
    $display("progress cycle %0d: busy way, releases waited %0d cycles for a credit", cycle, waited);
    $display("progress cycle %0d: busy way, %0d releases offered in %0d cycles", cycle, offered, warm + window);
    $display("FIGURE busy_way_msgs_per_kcycle %0.1f", rate);
    if (accepted < cycle - cycle_from || issued < cycle - cycle_from)
      fail($sformatf("busy way: %0d requests accepted and %0d issued in %0d cycles, one a cycle required", accepted,
                     issued, cycle - cycle_from));
    drain();
    release_percent = 50;
  endtask

  // Latency: each kind alone and against one older contender
  int fresh_tag = 5000;

  function automatic logic [39:0] fresh_line(int set);
    fresh_tag++;
    return line_at(fresh_tag, ((fresh_tag & 15) << 6) | set);
  endfunction

  task automatic settle();
    int waited = 0;
    while (req_queue.size() != 0 || rsp_queue.size() != 0 || timed.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail("bench: messages not sent in 3000 cycles");
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic make_waiter(logic [39:0] line);
    hold(line);
    void'(send_req(line, KIND_NEW));
    settle();
    void'(send_req(line, KIND_WOKEN));
    settle();
  endtask

  task automatic test_latency();
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    model.latency_bounds = 1'b1;
    turn_lo = 20;
    turn_hi = 30;

    // Alone
    void'(send_req(fresh_line(1), KIND_NEW));
    settle();
    void'(send_rsp(fresh_line(2)));
    settle();
    a = fresh_line(3);
    hold(a);
    void'(send_req(a, KIND_NEW));
    settle();
    void'(send_rsp(a));
    settle();
    void'(send_req(a, KIND_WOKEN));
    settle();
    finish(a, 1'b0, entry_of(2, 16'h0001, 3));
    settle();
    finish(a, 1'b1, entry_of(1, 16'h0003, 0));
    settle();
    void'(send_req(a, KIND_NEW));
    settle();
    send_cfg(5, 0);
    void'(send_req(fresh_line(4), KIND_NEW));
    settle();
    drain();

    // Two messages from both channels and back to back
    void'(send_req(fresh_line(5), KIND_NEW));
    void'(send_rsp(fresh_line(6)));
    settle();
    void'(send_req(fresh_line(7), KIND_NEW));
    void'(send_req(fresh_line(8), KIND_NEW));
    settle();
    void'(send_rsp(fresh_line(9)));
    void'(send_rsp(fresh_line(10)));
    settle();
    void'(send_rsp(fresh_line(11)));
    wait_cycles(1);
    void'(send_req(fresh_line(12), KIND_NEW));
    settle();
    void'(send_req(fresh_line(13), KIND_NEW));
    wait_cycles(1);
    void'(send_rsp(fresh_line(14)));
    settle();
    drain();

    // Woken against a request or response, both orders
    for (int offset = -3; offset <= 3; offset++) begin
      a = fresh_line(15 + offset + 3);
      make_waiter(a);
      b = fresh_line(30 + offset + 3);
      if (offset < 0) begin
        void'(send_req(b, KIND_NEW));
        wait_cycles(-offset);
        finish(a, 1'b0, entry_of(3, 16'h8001, 9), 0);
      end else begin
        finish(a, 1'b0, entry_of(3, 16'h8001, 9), 0);
        wait_cycles(offset);
        void'(send_req(b, KIND_NEW));
      end
      settle();
      c = fresh_line(40 + offset + 3);
      make_waiter(c);
      if (offset < 0) begin
        void'(send_rsp(a));
        wait_cycles(-offset);
        finish(c, 1'b1, entry_of(1, 16'h0101, 2), 0);
      end else begin
        finish(c, 1'b1, entry_of(1, 16'h0101, 2), 0);
        wait_cycles(offset);
        void'(send_rsp(a));
      end
      settle();
      drain();
    end

    // Two wakes in consecutive cycles
    a = fresh_line(50);
    b = fresh_line(51);
    make_waiter(a);
    make_waiter(b);
    finish(a, 1'b0, entry_of(1, 16'h0011, 1), 0);
    finish(b, 1'b1, entry_of(2, 16'h0400, 10), 1);
    settle();
    drain();
    victim_wake_sweep();
    $display("progress cycle %0d: cases within the bounds, worst message latency %0d, woken message %0d", cycle,
             max_msg_latency, max_wake_latency);
    replay_read_sweep();
    exception_bursts();

    // Gated latency figures
    // Sign-off gates the worst of these over this run, the workload and the burst run. They take every case of this
    // run, the sweeps and exception bursts included, and leave out parked requests, victims and configuration
    // writes. The other runs print no such figure, since backpressure, reset, random, table_full and directory hold
    // dsp_ready low for a time, table_full also fills the table, and parking, ecc, hazards and directory park many
    // requests.
    $display("FIGURE msg_latency %0d", max_msg_latency);
    $display("FIGURE wake_latency %0d", max_wake_latency);
  endtask

  // Requests one a cycle from cycle at to idle lines of the given bank, or of any bank below zero, outside sets 60
  // to 63. The lines are held, so that no completion meets a directed one.
  function automatic void stream_at(int at, int count, int bank, ref int seqs[$]);
    for (int i = 0; i < count; i++) begin
      logic [39:0] line = fresh_line((bank < 0) ? (i * 5 + 3) % 60 : 4 * (i % 15) + bank);
      hold(line);
      seqs.push_back(send_at(at + i, line, 1'b0, KIND_NEW));
    end
  endfunction

  // Run maxima of the gated latency figures
  function automatic void fold_message_latency(int latency);
    if (latency > max_msg_latency) max_msg_latency = latency;
  endfunction

  function automatic void fold_wake_latency(int latency);
    if (latency > max_wake_latency) max_wake_latency = latency;
  endfunction

  function automatic int worst_latency(string name, int seqs[$]);
    int worst = 0;
    foreach (seqs[i])
      if (!dispatched_at.exists(seqs[i]))
        fail($sformatf("%s: message %0d not dispatched", name, seqs[i]));
      else if (dispatched_at[seqs[i]] - accepted_at[seqs[i]] > worst)
        worst = dispatched_at[seqs[i]] - accepted_at[seqs[i]];
    return worst;
  endfunction

  // A parked request replays on a free of its full set while a stream of dispatches keeps the payload read port
  // busy, so that the replay takes the port after its wait. The probe is the last message of the stream (variant 0)
  // or a woken message right behind it (variant 1), and point k moves both the end of the stream and the probe, so
  // that one point puts the probe on the read. Only points at which the replay is dispatched after the probe count
  // toward the replay read figures, so that the replay's issue cycle cannot be the cause of a delay. The run's
  // maxima take every point's probe and stream.
  task automatic replay_read_sweep();
    int kept_message = max_msg_latency;
    int kept_wake = max_wake_latency;
    int worst[2] = '{0, 0};
    int measured[2] = '{0, 0};
    model.latency_bounds = 1'b0;
    release_percent = 100;
    for (int variant = 0; variant < 2; variant++)
      for (int k = 5; k <= 9; k++) begin
        int          set = 61;
        logic [39:0] full[4];
        logic [39:0] parked_line = fresh_line(set);
        logic [39:0] a = fresh_line(40);
        int          parked;
        int          probe = -1;
        int          start;
        int          stream[$];
        int          latency = -1;
        int          stream_worst;
        string       what = "message";
        for (int i = 0; i < 4; i++) begin
          full[i] = fresh_line(set);
          hold(full[i]);
          void'(send_req(full[i], KIND_NEW));
        end
        if (variant == 1) begin
          what = "woken message";
          hold(a);
          void'(send_req(a, KIND_NEW));
        end
        settle();
        if (variant == 1) probe = send_req(a, KIND_WOKEN);
        hold(parked_line);
        parked = send_req(parked_line, KIND_NEW);
        settle();

        // Free a way of the set, then end the stream just ahead of the probe
        start = cycle + 4;
        if (!complete_at(full[0], 1'b1, entry_of(1, 16'h0001, 0), start + 3))
          fail("bench: replay read, line of the full set not at the handler");
        stream_at(start, k + 3 + (variant == 0), -1, stream);
        if (variant == 0) probe = stream.pop_back();
        else if (!complete_at(a, 1'b1, entry_of(2, 16'h0030, 3), start + 4 + k))
          fail("bench: replay read, line with a waiter not at the handler");
        wait_cycles(60);
        if (sent_and_waiting(parked) || sent_and_waiting(probe)) begin
          fail($sformatf("replay read, %s at point %0d: replay %0s, probe %0s", what, k, state_word(parked),
                         state_word(probe)));
        end else begin
          latency = dispatched_at[probe] - ((variant == 0) ? accepted_at[probe] : completed_at[longint'(a)]);
          if (dispatched_at[parked] > dispatched_at[probe] && latency > worst[variant]) worst[variant] = latency;
          if (latency > measured[variant]) measured[variant] = latency;
          $display("progress cycle %0d: replay read, %s at point %0d: latency %0d, replay dispatched %0d cycles %s",
                   cycle, what, k, latency, dispatched_at[parked] - dispatched_at[probe], "after it");
        end
        drain();
        stream_worst = worst_latency("replay read stream", stream);
        if (stream_worst > measured[0]) measured[0] = stream_worst;
      end

    // The stolen read cycle must have delayed each kind of probe at some point
    if (worst[0] <= 6) fail("bench: replay read, no message delayed by the payload read of a replay");
    if (worst[1] <= 5) fail("bench: replay read, no woken message delayed by the payload read of a replay");
    $display("FIGURE replay_read_wake_latency %0d", worst[1]);
    $display("FIGURE replay_read_msg_latency %0d", worst[0]);
    $display("progress cycle %0d: replay read, worst over every point: message latency %0d, woken message %0d",
             cycle, measured[0], measured[1]);
    model.latency_bounds = 1'b1;
    max_msg_latency = kept_message;
    max_wake_latency = kept_wake;
    fold_message_latency(measured[0]);
    fold_wake_latency(measured[1]);
    release_percent = 50;
  endtask

  // Bursts that the latency bounds do not cover, each against a stream of one message a cycle. The bound is off
  // only while a burst's own messages are in flight. The run's maxima take each burst's stream and woken message,
  // but not its parked request, victims or configuration writes, which have no bound.
  task automatic exception_bursts();
    int kept_message = max_msg_latency;
    int kept_wake = max_wake_latency;
    int measured[2] = '{0, 0};
    int worst;
    release_percent = 100;

    // Two victims issue back to back in a stream of requests
    begin
      logic [39:0] old_lines[2];
      logic [39:0] writers[2];
      int          stream[$];
      int          start;
      int          victims_before;
      for (int b = 0; b < 2; b++) begin
        logic [11:0] word = 12'((11 << 6) | (60 + b));
        old_lines[b] = line_at(49000 + b, word);
        writers[b] = line_at(49002 + b, word);
        write_entry(old_lines[b], entry_of(2, 16'h0100 << b, b));
        write_entry(line_at(49004 + b, word), entry_of(1, 16'h0010 << b, b));
        hold(writers[b]);
        hold(old_lines[b]);
        void'(send_req(writers[b], KIND_NEW));
      end
      settle();
      victims_before = model.dispatched_victims;
      model.latency_bounds = 1'b0;
      start = cycle + 4;
      for (int b = 0; b < 2; b++)
        if (!complete_at(writers[b], 1'b0, entry_of(3, 16'h1000 << b, b), start + 2 + b))
          fail("bench: victim burst, writer not at the handler");
      stream_at(start, 16, -1, stream);
      await_dispatch("victim burst", stream, 100);
      model.latency_bounds = 1'b1;
      worst = worst_latency("victim burst", stream);
      if (worst > measured[0]) measured[0] = worst;
      if (model.dispatched_victims - victims_before != 2)
        fail($sformatf("bench: victim burst, %0d of 2 victims dispatched", model.dispatched_victims - victims_before));
      if (worst <= 6) fail("bench: victim burst, no message delayed");
      $display("progress cycle %0d: two victims in a stream of 16 requests, worst latency %0d", cycle, worst);
      $display("FIGURE exception_victim_issue_latency %0d", worst);
      for (int b = 0; b < 2; b++) finish(old_lines[b], 1'b1, entry_of(0, 0, 0), 0);
      drain();
    end

    // A replay takes the payload read port and an issue cycle in a stream of requests
    begin
      int          set = 62;
      logic [39:0] full[4];
      logic [39:0] parked_line = fresh_line(set);
      int          parked;
      int          stream[$];
      int          start;
      for (int i = 0; i < 4; i++) begin
        full[i] = fresh_line(set);
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      settle();
      hold(parked_line);
      model.latency_bounds = 1'b0;
      parked = send_req(parked_line, KIND_NEW);
      settle();
      start = cycle + 4;
      if (!complete_at(full[0], 1'b1, entry_of(1, 16'h0001, 0), start + 1))
        fail("bench: replay burst, line of the full set not at the handler");
      stream_at(start, 16, -1, stream);
      await_dispatch("replay burst", stream, 100);
      await_dispatch("replay burst, parked request", '{parked}, 100);
      model.latency_bounds = 1'b1;
      worst = worst_latency("replay burst", stream);
      if (worst > measured[0]) measured[0] = worst;
      if (worst <= 6) fail("bench: replay burst, no message delayed");
      $display("progress cycle %0d: replay in a stream of 16 requests, worst latency %0d, replay dispatched in %0d",
               cycle, worst, dispatched_at[parked] - start);
      $display("FIGURE exception_replay_issue_latency %0d", worst);
      drain();
    end

    // Two configuration writes beside responses in a stream of responses and requests, one message a cycle
    begin
      int stream[$];
      int start;
      model.latency_bounds = 1'b0;
      start = cycle + 4;
      for (int i = 0; i < 16; i++) begin
        logic [39:0] line = fresh_line(i * 7 % 60);
        if (i % 2 == 1) hold(line);
        stream.push_back(send_at(start + i, line, i % 2 == 0, (i % 2 == 1) ? KIND_NEW : -1));
      end
      send_cfg_at(start + 4, 5, 0);
      send_cfg_at(start + 10, 5, 0);
      await_dispatch("configuration burst", stream, 100);
      model.latency_bounds = 1'b1;
      worst = worst_latency("configuration burst", stream);
      if (worst > measured[0]) measured[0] = worst;
      if (worst <= 6) fail("bench: configuration burst, no message delayed");
      $display("progress cycle %0d: two configuration writes in a stream of 16 messages, worst latency %0d", cycle,
               worst);
      $display("FIGURE exception_config_issue_latency %0d", worst);
      drain();
    end

    // One update of bank 0 among lookups of bank 0 in every cycle
    begin
      logic [39:0] written = fresh_line(32);
      int          stream[$];
      int          start;
      hold(written);
      void'(send_req(written, KIND_NEW));
      settle();
      model.latency_bounds = 1'b0;
      start = cycle + 4;
      if (!complete_at(written, 1'b0, entry_of(2, 16'h0044, 4), start + 2))
        fail("bench: bank burst, line not at the handler");
      stream_at(start, 30, 0, stream);
      await_dispatch("bank burst", stream, 100);
      model.latency_bounds = 1'b1;
      worst = worst_latency("bank burst", stream);
      if (worst > measured[0]) measured[0] = worst;
      if (worst <= 6) fail("bench: bank burst, no lookup held by a reserved bank");
      $display("progress cycle %0d: an update of bank 0 among 30 lookups of bank 0, worst latency %0d", cycle, worst);
      $display("FIGURE exception_bank_reserve_latency %0d", worst);
      drain();
    end

    // Two updates fill the update queue of bank 0 while lookups of bank 0 come in every cycle, and a third
    // completion, whose entry has a waiter, waits for room
    begin
      logic [39:0] updated[2];
      logic [39:0] a = fresh_line(36);
      int          woken;
      int          stream[$];
      int          stream_worst;
      int          start;
      transaction  done;
      for (int i = 0; i < 2; i++) begin
        updated[i] = fresh_line(40 + 4 * i);
        hold(updated[i]);
        void'(send_req(updated[i], KIND_NEW));
      end
      hold(a);
      void'(send_req(a, KIND_NEW));
      settle();
      woken = send_req(a, KIND_WOKEN);
      settle();
      done = model.get_line(a).active;
      model.latency_bounds = 1'b0;
      start = cycle + 4;
      for (int i = 0; i < 2; i++)
        if (!complete_at(updated[i], 1'b0, entry_of(1, 16'h0101 << i, i), start + 2 + i))
          fail("bench: update queue burst, line not at the handler");
      if (!complete_at(a, 1'b0, entry_of(3, 16'h0808, 8), start + 4))
        fail("bench: update queue burst, line with a waiter not at the handler");
      stream_at(start, 40, 0, stream);
      await_dispatch("update queue burst", stream, 150);
      await_dispatch("update queue burst, woken message", '{woken}, 150);
      model.latency_bounds = 1'b1;
      worst = dispatched_at[woken] - completed_at[longint'(a)];
      stream_worst = worst_latency("update queue burst", stream);
      if (worst > measured[1]) measured[1] = worst;
      if (stream_worst > measured[0]) measured[0] = stream_worst;
      if (done.left - done.completed <= 2) fail("bench: update queue burst, the completion did not wait");
      $display("progress cycle %0d: %s, credit %0d cycles after it, woken message %0d, stream worst %0d", cycle,
               "a completion behind two updates of bank 0 among lookups of bank 0", done.left - done.completed,
               worst, stream_worst);
      $display("FIGURE exception_update_queue_wake_latency %0d", worst);
      drain();
    end

    $display("progress cycle %0d: exception bursts, worst message latency %0d, woken message %0d", cycle,
             measured[0], measured[1]);
    max_msg_latency = kept_message;
    max_wake_latency = kept_wake;
    fold_message_latency(measured[0]);
    fold_wake_latency(measured[1]);
    release_percent = 50;
  endtask

  // A completion of line a leaves its queue around the issue, read and busy stages of a victim. Variant 0 wakes a
  // waiter of a line in another set, variant 1 a waiter in the victim's set, and variant 2 frees a's way in the
  // victim's set. The step is the completion's read stage, two cycles before its credit pulse, counted from the
  // victim's busy stage, which is its dispatch less 3 with nothing else in flight.
  task automatic victim_wake_sweep();
    int worst = 0;
    bit steps_hit[int];
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset <= 13; offset++) begin
        int          set = 24 + variant;
        logic [11:0] word = 12'(((offset + 2) << 6) | set);
        logic [39:0] evicted = line_at(9100 + variant * 100 + offset, word);
        logic [39:0] kept = line_at(9120 + variant * 100 + offset, word);
        logic [39:0] writer = line_at(9140 + variant * 100 + offset, word);
        logic [39:0] a = line_at(9160 + variant * 100 + offset, variant == 0 ? 12'((1 << 6) | 27) :
                                 12'((1 << 6) | set));
        transaction  done;
        transaction  victim;
        int          waiter = -1;
        int          victims_before;
        int          latency;
        int          step;
        string       outcome = "way freed";
        write_entry(evicted, entry_of(2, 16'h0300, 3));
        write_entry(kept, entry_of(1, 16'h0004, 1));
        hold(writer);
        void'(send_req(writer, KIND_NEW));
        hold(a);
        void'(send_req(a, KIND_NEW));
        settle();
        if (variant < 2) begin
          waiter = send_req(a, KIND_WOKEN);
          settle();
        end
        done = model.get_line(a).active;

        // Evict the older line, then complete line a
        victims_before = model.dispatched_victims;
        finish(writer, 1'b0, entry_of(3, 16'h0c00, 4), 0);
        wait_cycles(offset);
        finish(a, 1'b1, entry_of(2, 16'h0050, 5), 0);
        settle();
        victim = model.get_line(evicted).active;
        if (model.dispatched_victims != victims_before + 1 || victim == null || victim.kind != KIND_VICTIM ||
            done.left == NEVER || (waiter >= 0 && sent_and_waiting(waiter))) begin
          fail($sformatf("bench: victim and wake, variant %0d offset %0d: %0d victims, completion credit %0s%0s",
                         variant, offset, model.dispatched_victims - victims_before,
                         done.left == NEVER ? "missing" : "seen",
                         (waiter >= 0 && sent_and_waiting(waiter)) ? ", woken request waiting" : ""));
        end else begin
          step = done.left - 2 - (victim.dispatched - 3);
          steps_hit[step] = 1'b1;
          if (waiter >= 0) begin
            latency = dispatched_at[waiter] - completed_at[longint'(a)];
            if (latency > worst) worst = latency;
            outcome = $sformatf("woken in cycle %0d", latency);
          end
          $display("progress cycle %0d: victim and wake, variant %0d, completion read stage at victim busy %0d: %s",
                   cycle, variant, step, outcome);
          finish(evicted, 1'b1, entry_of(0, 0, 0), 0);
        end
        drain();
      end

    // Cover the victim's issue (-2), read (-1) and busy (0) stages and one cycle on either side
    for (int step = -3; step <= 1; step++)
      if (!steps_hit.exists(step))
        fail($sformatf("bench: victim and wake, no completion read stage at victim busy stage %0d", step));
    $display("FIGURE victim_wake_latency %0d", worst);
  endtask

  // Burst: four wakes against a request stream
  task automatic test_burst();
    logic [39:0] waiters[4];
    turn_lo = 20;
    turn_hi = 30;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) begin
        waiters[i] = fresh_line(i * 9 + round);
        make_waiter(waiters[i]);
      end
      burst_window = 1'b1;
      for (int step_index = 0; step_index < 40; step_index++) begin
        void'(send_req(fresh_line(40 + step_index % 20)));
        if (step_index >= 6 + round && step_index < 10 + round)
          finish(waiters[step_index - 6 - round], 1'b0, entry_of(2, 16'h00f0, 4), 0);
        wait_cycles(1);
      end
      settle();
      burst_window = 1'b0;
      $display("progress cycle %0d: four wakes, round %0d, worst message latency %0d, woken message %0d so far", cycle,
               round, burst_message_max, burst_wake_max);
      drain();
    end
    $display("FIGURE burst_max_latency %0d", burst_max);
    fold_message_latency(burst_message_max);
    fold_wake_latency(burst_wake_max);

    // Gated latency figures, as in the latency run
    // No request parks here and dsp_ready stays high, so every message and woken message counts.
    $display("FIGURE msg_latency %0d", max_msg_latency);
    $display("FIGURE wake_latency %0d", max_wake_latency);
  endtask

  // Reset in mid-traffic, then traffic to the same lines
  task automatic test_reset();
    pool_crowded(4, 2, 3, 40);
    turn_lo = 4;
    turn_hi = 30;
    busy_percent = 15;
    rsp_percent = 25;
    req_percent = 80;
    generator = 2;
    wait_cycles(1500);
    apply_reset(6);
    wait_cycles(1200);
    ready_mode = 3;
    wait_cycles(30);
    apply_reset(3);
    ready_mode = 1;
    ready_percent = 85;
    wait_cycles(1500);
    if (first_credit_use != first_credit_cycle + 1)
      fail($sformatf("bench: first request in cycle %0d, first credit in cycle %0d", first_credit_use,
                     first_credit_cycle));
    drain();
    ready_mode = 0;
    reset_during_updates();
  endtask

  // Reset while directory updates of one bank wait behind a stream of lookups to that bank. After the reset
  // the written lines must miss, and a second update of each must be the one that a later lookup finds.
  // The senders hold their last message on the data buses, so that a queue entry that outlived the reset
  // would replay a real update.
  task automatic reset_during_updates();
    turn_lo = 20;
    turn_hi = 30;
    hold_idle_data = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      logic [39:0] written[4];
      int          bank = trial % 4;
      int          delay = 2 + (trial / 4) * 3;
      for (int k = 0; k < 4; k++)
        written[k] = line_at(4000 + trial * 4 + k, 12'(((k + 1) << 6) | ((16 + 4 * k + bank) & 63)));
      for (int k = 0; k < 4; k++) begin
        hold(written[k]);
        void'(send_req(written[k], KIND_NEW));
      end
      settle();

      // Complete the four lines during the stream, then reset
      for (int i = 0; i < 12; i++) begin
        void'(send_req(line_at(4100 + trial * 16 + i, 12'(((i + 5) << 6) | ((4 * i + bank) & 63)))));
        if (i == 4)
          for (int k = 0; k < 4; k++) finish(written[k], 1'b0, entry_of(1 + k % 3, 16'h8000 >> k, trial), 0);
        if (i == 4 + delay) break;
        wait_cycles(1);
      end
      apply_reset(3);
      $display("progress cycle %0d: reset %0d cycles after updates of bank %0d", cycle, delay, bank);

      // Miss after the reset, then write again and read back
      for (int k = 0; k < 4; k++) begin
        hold(written[k]);
        void'(send_req(written[k], KIND_NEW));
      end
      settle();
      for (int k = 0; k < 4; k++) finish(written[k], 1'b0, entry_of(3, 16'h0001 << (k + 4), k), 0);
      settle();
      wait_cycles(20);
      for (int k = 0; k < 4; k++) void'(send_req(written[k], KIND_NEW));
      settle();
      drain();
    end
  endtask

  // Stalls of one, two and three cycles at every phase of a dispatch stream. The stream is alone, meets the
  // stall twice, or has woken messages entering the queue beside it.
  task automatic stall_sweep();
    turn_lo = 10;
    turn_hi = 20;
    drain();

    // Release every transaction, so that no eviction sends a victim into the stream
    release_percent = 100;
    for (int shape = 0; shape < 3; shape++)
      for (int low = 1; low <= 3; low++) begin
        for (int phase = 0; phase < 12; phase++) begin
          logic [39:0] waiters[3];
          int          stream[$];
          int          woken[$];

          // Give three lines a waiter each
          if (shape == 2) begin
            for (int i = 0; i < 3; i++) begin
              waiters[i] = fresh_line(60 + i);
              hold(waiters[i]);
              void'(send_req(waiters[i], KIND_NEW));
            end
            for (int i = 0; i < 3; i++) woken.push_back(send_req(waiters[i], KIND_WOKEN));
            settle();
          end

          // Arm the stall and send the stream
          stall_plan.delete();
          stall_plan.push_back(low);
          if (shape == 1) begin
            stall_plan.push_back(1);
            stall_plan.push_back(low);
          end
          stall_phase = phase;
          stall_first = -1;
          stall_armed = 1'b1;
          ready_mode = 4;
          for (int i = 0; i < 12; i++) stream.push_back(send_req(fresh_line(i * 5 % 60), KIND_NEW));
          if (shape == 2) begin
            wait_cycles(1 + phase % 3);
            for (int i = 0; i < 3; i++) begin
              finish(waiters[i], 1'b1, entry_of(1, 16'h0001 << i, i), 0);
              wait_cycles(1 + (i + phase) % 2);
            end
          end
          await_dispatch("stall sweep", stream, 150);
          if (shape == 2) begin
            await_dispatch("stall sweep, woken", woken, 150);
            unhold_all();
          end
          check_order("stall sweep", stream);
          ready_mode = 0;
          stall_armed = 1'b0;
        end
        $display("progress cycle %0d: stall sweep, shape %0d, %0d cycles low at phases 0 to 11", cycle, shape, low);
      end
    drain();
    release_percent = 50;
  endtask

  // Completions that only free ways, while dsp_ready is low and issue has stopped on a full dispatch queue
  task automatic frees_under_stall();
    logic [39:0] busy[16];
    int          stream[$];
    int          credits_before;
    int          sent_before;
    int          issued;
    turn_lo = 10;
    turn_hi = 20;
    for (int i = 0; i < 16; i++) begin
      busy[i] = fresh_line((4 * i + 3) % 64);
      hold(busy[i]);
      void'(send_req(busy[i], KIND_NEW));
    end
    settle();

    // Stop dispatch and fill the queue
    ready_mode = 3;
    credits_before = req_returned;
    for (int i = 0; i < 24; i++) stream.push_back(send_req(fresh_line(8 * (i % 8) + 5)));
    wait_cycles(80);
    issued = req_returned - credits_before;
    $display("progress cycle %0d: frees under a stall, %0d messages issued with dsp_ready low", cycle, issued);
    if (issued < 15) fail($sformatf("bench: frees under a stall, only %0d messages issued", issued));

    // Free eight ways one every four cycles, then eight as fast as the credits allow
    credits_before = cpl_returned;
    sent_before = completions_sent;
    for (int i = 0; i < 8; i++) begin
      finish(busy[i], 1'b1, entry_of(1, 16'h0010 << i, i), 0);
      wait_cycles(4);
    end
    for (int i = 8; i < 16; i++) finish(busy[i], 1'b1, entry_of(2, 16'h0001 << i, i), 0);
    wait_cycles(60);
    $display("progress cycle %0d: frees under a stall, %0d completions sent and %0d credits returned", cycle,
             completions_sent - sent_before, cpl_returned - credits_before);
    if (completions_sent - sent_before != 16 || cpl_returned - credits_before != 16)
      fail($sformatf("frees under a stall: %0d of 16 completion credits returned while dsp_ready was low",
                     cpl_returned - credits_before));
    ready_mode = 0;
    drain();
    check_order("frees under a stall", stream);
  endtask

  // Backpressure: long stretches of dsp_ready low
  task automatic test_backpressure();
    woken_age_sweep();
    stall_sweep();
    frees_under_stall();
    pool_spread(256);
    turn_lo = 10;
    turn_hi = 40;
    busy_percent = 15;
    rsp_percent = 25;
    generator = 1;
    ready_mode = 2;
    wait_cycles(4000);
    ready_mode = 1;
    ready_percent = 30;
    wait_cycles(1500);
    ready_mode = 2;
    ready_low_lo = 1;
    ready_low_hi = 6;
    ready_high_lo = 1;
    ready_high_hi = 6;
    wait_cycles(1500);
    ready_mode = 0;
    drain();
  endtask

  // Parking: more busy lines in one set than it holds
  task automatic test_parking();
    logic [39:0] lines[8];
    logic [39:0] other[4];
    int          parked[$];
    for (int i = 0; i < 8; i++) lines[i] = line_at(700 + i, (i << 6) | 21);
    for (int i = 0; i < 4; i++) other[i] = line_at(800 + i, (i << 6) | (30 + i));

    // Fill the set and park behind it
    for (int i = 0; i < 4; i++) begin
      hold(lines[i]);
      void'(send_req(lines[i], KIND_NEW));
    end
    settle();
    hold(lines[4]);
    hold(lines[5]);
    parked.push_back(send_req(lines[4], KIND_NEW));
    parked.push_back(send_req(lines[5], KIND_NEW));
    for (int i = 0; i < 4; i++) void'(send_req(other[i], KIND_NEW, 7));
    void'(send_req(lines[4]));
    void'(send_req(lines[0]));
    hold(lines[6]);
    parked.push_back(send_req(lines[6], KIND_NEW));
    settle();
    void'(send_rsp(lines[4], 7));
    void'(send_rsp(lines[1], 7));
    wait_cycles(60);
    if (!model.messages.exists(parked[0]) || !model.messages.exists(parked[1]))
      fail("request to a full set dispatched before a line of the set became idle");

    // Free one line at a time
    finish(lines[1], 1'b1, entry_of(1, 16'h0002, 1));
    wait_cycles(40);
    finish(lines[0], 1'b0, entry_of(2, 16'h0004, 2));
    wait_cycles(40);
    finish(lines[2], 1'b0, entry_of(1, 16'h0008, 3));
    wait_cycles(40);
    finish(lines[3], 1'b1, entry_of(0, 0, 0));
    wait_cycles(40);
    drain();

    // Parked order on a fifth line. Two requests park on a full set, the first replays into a freed way, and a
    // third request to the line arrives around that replay's dispatch while the second is still parked.
    begin
      bit covered[int];
      for (int delay = 0; delay <= 22; delay++) begin
        int          set = 9;
        logic [39:0] full[4];
        logic [39:0] fifth = line_at(7600 + delay, 12'((4 << 6) | set));
        int          requests[$];
        int          after = 0;
        for (int i = 0; i < 4; i++) begin
          full[i] = line_at(7500 + delay * 8 + i, 12'((i << 6) | set));
          hold(full[i]);
          void'(send_req(full[i], KIND_NEW));
        end
        settle();
        hold(fifth);
        requests.push_back(send_req(fifth, KIND_NEW));
        requests.push_back(send_req(fifth));
        settle();
        finish(full[1], 1'b1, entry_of(1, 16'h0020, 2), 2);
        requests.push_back(send_at(forced_due(full[1]) + delay, fifth, 1'b0));
        wait_cycles(delay + 40);
        if (sent_and_waiting(requests[0])) begin
          fail("parked order: first parked request not dispatched after a line went idle");
        end else begin
          after = accepted_at[requests[2]] - dispatched_at[requests[0]];
          covered[after] = 1'b1;
        end
        if (!sent_and_waiting(requests[1]) || !sent_and_waiting(requests[2]))
          fail($sformatf("parked order: second request %0s and third %0s while the set was full",
                         state_word(requests[1]), state_word(requests[2])));

        // Complete the first request's line, or another line of the set, and the second goes before the third
        if (delay % 2 == 0) finish(fifth, 1'b1, entry_of(2, 16'h0040, 3), 0);
        else finish(full[0], 1'b1, entry_of(2, 16'h0080, 4), 0);
        wait_cycles(60);
        if (!sent_and_waiting(requests[2]) && sent_and_waiting(requests[1]))
          fail("parked order: third request dispatched while the second was waiting");
        drain();
        check_order("parked order", requests);
        $display("progress cycle %0d: parked order, third request %0d cycles after the first dispatch, %s %0d %0d %0d",
                 cycle, after, "dispatched in", dispatched_at[requests[0]], dispatched_at[requests[1]],
                 dispatched_at[requests[2]]);
      end
      for (int after = 0; after <= 8; after++)
        if (!covered.exists(after))
          fail($sformatf("bench: parked order, no third request %0d cycles after the first one's dispatch", after));
    end

    // Request to a busy line of a set with a parked request
    begin
      logic [39:0] full[4];
      logic [39:0] fifth = line_at(7900, (4 << 6) | 47);
      int          parked_request;
      int          busy_request;
      for (int i = 0; i < 4; i++) begin
        full[i] = line_at(7910 + i, (i << 6) | 47);
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      settle();
      hold(fifth);
      parked_request = send_req(fifth, KIND_NEW);
      settle();
      busy_request = send_req(full[0]);
      settle();
      finish(full[0], 1'b1, entry_of(1, 16'h0001, 1), 0);
      wait_cycles(60);
      if (sent_and_waiting(parked_request))
        fail("busy line of a parked set: parked request not dispatched after a line went idle");
      if (!sent_and_waiting(busy_request))
        fail("busy line of a parked set: request to the busy line dispatched ahead of the parked request");
      $display("progress cycle %0d: busy line of a parked set, parked request %0s, request to the busy line %0s", cycle,
               state_word(parked_request), state_word(busy_request));
      drain();
    end

    // Younger request around a replay
    for (int offset = 0; offset <= 8; offset++) begin
      logic [39:0] full[4];
      logic [39:0] fifth = line_at(7700 + offset, (4 << 6) | 46);
      int          requests[$];
      for (int i = 0; i < 4; i++) begin
        full[i] = line_at(7800 + offset * 8 + i, (i << 6) | 46);
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      settle();
      hold(fifth);
      requests.push_back(send_req(fifth, KIND_NEW));
      settle();
      finish(full[2], 1'b1, entry_of(2, 16'h0400, 4), 0);
      wait_cycles(offset);
      requests.push_back(send_req(fifth));
      wait_cycles(60);
      if (sent_and_waiting(requests[0])) fail("replay window: parked request not dispatched after a line went idle");
      drain();
      check_order("replay window", requests);
      $display("progress cycle %0d: replay window, younger request %0d cycles after the completion, dispatched %0d %0d",
               cycle, accepted_at[requests[1]] - completed_at[longint'(full[2])], dispatched_at[requests[0]],
               dispatched_at[requests[1]]);
    end

    park_beside_free();
    parked_successor();
    abandoned_replays();
    victim_park_beside_free();
    abandoned_replay_beside_free();
    park_every_set();

    // Short handler turnaround on a crowded set
    pool.delete();
    for (int i = 0; i < 8; i++) pool.push_back(lines[i]);
    for (int i = 0; i < 8; i++) pool.push_back(line_at(900 + i, (i << 6) | 40));
    for (int i = 0; i < 8; i++) pool.push_back(line_at(950 + i, pick(0, 1023)));
    turn_lo = 1;
    turn_hi = 4;
    busy_percent = 10;
    rsp_percent = 15;
    req_percent = 90;
    generator = 2;
    wait_cycles(1500);
    drain();

    // Long handler turnaround
    turn_lo = 120;
    turn_hi = 260;
    generator = 2;
    wait_cycles(2500);
    drain(20000);
  endtask

  // A request reaches an idle line of a full set around the busy cycle of a completion that frees a way of
  // that set. No other completion of the set follows.
  task automatic park_beside_free();
    for (int offset = -7; offset <= 3; offset++) begin
      int          set = 53;
      logic [39:0] full[4];
      logic [39:0] late = line_at(33000 + offset + 8, (6 << 6) | set);
      int          due = -1;
      int          request;
      for (int i = 0; i < 4; i++) begin
        full[i] = line_at(33100 + (offset + 8) * 4 + i, (i << 6) | set);
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      settle();
      hold(late);
      finish(full[2], 1'b1, entry_of(1, 16'h0100, 1), 8);
      foreach (jobs[i]) if (jobs[i].line == full[2] && jobs[i].forced) due = jobs[i].due;
      request = send_at(due + offset, late, 1'b0, KIND_NEW);
      wait_cycles(80);
      if (sent_and_waiting(request))
        fail($sformatf("park beside a free: request %0d accepted %0d cycles from the completion never dispatched",
                       request, accepted_at[request] - completed_at[longint'(full[2])]));
      else
        $display("progress cycle %0d: park beside a free, request %0d cycles from the completion, %s %0d cycles",
                 cycle, accepted_at[request] - completed_at[longint'(full[2])], "dispatched after",
                 dispatched_at[request] - accepted_at[request]);
      drain();
    end
  endtask

  // A parked entry with a successor on its list leaves the list by a take, or by an append and a later wake.
  // Its completion must not wake the successor, which replays and is dispatched once.
  task automatic parked_successor();
    for (int variant = 0; variant < 2; variant++) begin
      int          set = 50 + variant;
      logic [39:0] full[4];
      logic [39:0] head_line = line_at(32000 + variant * 16, (4 << 6) | set);
      logic [39:0] next_line = line_at(32001 + variant * 16, (5 << 6) | set);
      int          head_request;
      int          next_request;
      for (int i = 0; i < 4; i++) begin
        full[i] = line_at(32003 + variant * 16 + i, (i << 6) | set);
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      if (variant == 1) void'(send_req(full[0], KIND_WOKEN));
      settle();
      hold(next_line);
      if (variant == 0) begin
        // Head to an idle line: it takes the way that a free leaves
        hold(head_line);
        head_request = send_req(head_line, KIND_NEW);
        next_request = send_req(next_line, KIND_NEW);
        settle();
        finish(full[3], 1'b1, entry_of(1, 16'h0001, 0), 0);
        wait_cycles(60);
      end else begin
        // Head to a busy line behind a request that takes the first free way. A wake keeps the set full while
        // the head replays and appends, then the line's completion wakes it.
        hold(head_line);
        void'(send_req(head_line, KIND_NEW));
        head_request = send_req(full[1], KIND_WOKEN);
        next_request = send_req(next_line, KIND_NEW);
        settle();
        finish(full[3], 1'b1, entry_of(1, 16'h0001, 0), 0);
        wait_cycles(60);
        finish(full[0], 1'b1, entry_of(1, 16'h0002, 0), 0);
        wait_cycles(60);
        finish(full[1], 1'b1, entry_of(1, 16'h0004, 0), 0);
        wait_cycles(60);
      end
      if (sent_and_waiting(head_request))
        fail($sformatf("parked successor, variant %0d: head request %0d not dispatched", variant, head_request));
      if (!sent_and_waiting(next_request))
        fail($sformatf("parked successor, variant %0d: request %0d dispatched while its set was full", variant,
                       next_request));

      // The head's completion frees its way, so the successor replays
      finish(variant == 1 ? full[1] : head_line, 1'b1, entry_of(2, 16'h0008, 1), 0);
      wait_cycles(60);
      if (sent_and_waiting(next_request))
        fail($sformatf("parked successor, variant %0d: request %0d not dispatched after the head completed",
                       variant, next_request));
      $display("progress cycle %0d: parked successor, variant %0d, head %0s and successor %0s", cycle, variant,
               state_word(head_request), state_word(next_request));
      drain();
    end
  endtask

  // Replays abandoned to a victim that parks at the head of their list, twenty times, then a stream that must
  // still issue. Each round the update of a line with a waiter keeps the set full, starts a replay and evicts
  // the older line of its word, whose victim parks.
  task automatic abandoned_replays();
    int          set = 54;
    logic [11:0] word = 12'((7 << 6) | set);
    logic [39:0] others[3];
    logic [39:0] writers[$];
    int          stream[$];
    turn_lo = 10;
    turn_hi = 20;
    writers.push_back(line_at(34010, word));
    writers.push_back(line_at(34011, word));
    write_entry(writers[0], entry_of(1, 16'h0001, 1));
    write_entry(writers[1], entry_of(1, 16'h0002, 2));
    for (int j = 0; j < 3; j++) begin
      others[j] = line_at(34000 + j, ((j + 1) << 6) | set);
      hold(others[j]);
      void'(send_req(others[j], KIND_NEW));
    end
    settle();

    for (int round = 0; round < 20; round++) begin
      logic [39:0] writer = line_at(34012 + round, word);
      logic [39:0] evicted = writers[round];
      logic [39:0] parked_line = line_at(34100 + round, ((8 + round % 4) << 6) | set);
      int          parked_request;
      int          victims_before;
      writers.push_back(writer);
      hold(writer);
      void'(send_req(writer, KIND_NEW));
      void'(send_req(writer, KIND_WOKEN));
      settle();
      hold(parked_line);
      parked_request = send_req(parked_line, KIND_NEW);
      settle();

      // Update with a wake: the victim parks ahead of the parked request
      victims_before = model.dispatched_victims;
      finish(writer, 1'b0, entry_of(2, 16'h0100 + round, round % 16), 0);
      wait_cycles(60);
      if (model.dispatched_victims != victims_before || !sent_and_waiting(parked_request))
        fail($sformatf("abandoned replay, round %0d: dispatch into a full set", round));

      // Free the woken request's way for the victim, then the victim's way for the parked request
      finish(writer, 1'b1, entry_of(1, 16'h0001, 0), 0);
      wait_cycles(60);
      if (model.dispatched_victims == victims_before) begin
        fail($sformatf("abandoned replay, round %0d: victim of line %h not dispatched after a way was freed", round,
                       evicted));
        break;
      end
      finish(evicted, 1'b1, entry_of(0, 0, 0), 0);
      wait_cycles(60);
      if (sent_and_waiting(parked_request)) begin
        fail($sformatf("abandoned replay, round %0d: parked request %0d not dispatched", round, parked_request));
        break;
      end
      finish(parked_line, 1'b1, entry_of(0, 0, 0), 0);
      wait_cycles(30);
    end
    $display("progress cycle %0d: abandoned replays, 20 rounds", cycle);

    // Issue keeps its full rate, so a stream to idle lines keeps the latency bound. The stream's lines are held,
    // so that no update sends a victim ahead of them, and released, so that the words stay empty for the next case.
    drain();
    release_percent = 100;
    for (int i = 0; i < 16; i++) begin
      logic [39:0] line = fresh_line(i * 3 % 64);
      hold(line);
      stream.push_back(send_req(line, KIND_NEW, 7));
    end
    await_dispatch("after abandoned replays", stream, 300);
    drain();
    for (int i = 0; i < 8; i++) stream.push_back(send_rsp(fresh_line(i * 7 % 64), 7));
    await_dispatch("after abandoned replays", stream, 300);
    drain();
    release_percent = 50;
  endtask

  // An update of writer w, which wakes a waiter and so keeps set s full, evicts idle line v, whose victim parks at
  // the head of the empty list. Line f of the set completes around the victim's busy stage and frees a way, which
  // the victim must take, at once or by a replay. A request to v sent after the park waits behind the victim, replays
  // on the completion of line g, and is woken by the victim's completion. Trial -1 leaves a way free to time the
  // victim's busy stage. The step is f's busy stage, the cycle before its credit pulse, counted from the victim's.
  task automatic victim_park_beside_free();
    int lag = 0;
    bit steps_hit[int];
    release_percent = 100;
    for (int trial = -1; trial <= 5; trial++) begin
      int          set = 56 + (trial + 1) % 8;
      int          goal = trial - 2;
      logic [11:0] word = 12'((15 << 6) | set);
      logic [39:0] v = line_at(47000 + (trial + 1) * 16, word);
      logic [39:0] kept = line_at(47001 + (trial + 1) * 16, word);
      logic [39:0] w = line_at(47002 + (trial + 1) * 16, word);
      logic [39:0] f = line_at(47003 + (trial + 1) * 16, 12'((2 << 6) | set));
      logic [39:0] g = line_at(47004 + (trial + 1) * 16, 12'((3 << 6) | set));
      logic [39:0] filler = line_at(47005 + (trial + 1) * 16, 12'((4 << 6) | set));
      logic [21:0] v_entry = entry_of(2, 16'h0500 + 16'(trial + 1), 5);
      logic [21:0] victim_entry = entry_of(1, 16'h0050 + 16'(trial + 1), 1);
      transaction  victim;
      int          start;
      int          busy;
      int          request;
      int          step;
      string       how = "at once";
      write_entry(v, v_entry);
      write_entry(kept, entry_of(1, 16'h0005, 2));

      // Fill the set, w with a waiter
      hold(w);
      void'(send_req(w, KIND_NEW));
      void'(send_req(w, KIND_WOKEN));
      hold(f);
      void'(send_req(f, KIND_NEW));
      hold(g);
      void'(send_req(g, KIND_NEW));
      if (trial >= 0) begin
        hold(filler);
        void'(send_req(filler, KIND_NEW));
      end
      hold(v);
      settle();

      // Evict v, free f's way around the victim's busy stage, and send a request to v after it
      start = cycle + 4;
      if (!complete_at(w, 1'b0, entry_of(3, 16'h3000, 3), start))
        fail("bench: victim park beside a free, writer not at the handler");
      if (trial < 0) begin
        wait_cycles(40);
        victim = model.get_line(v).active;
        if (victim == null || victim.kind != KIND_VICTIM) begin
          fail("bench: victim park beside a free, the victim was not dispatched into a free way");
        end else begin
          lag = victim.dispatched - 3 - start;
          $display("progress cycle %0d: victim park beside a free, victim busy stage %0d cycles after the update",
                   cycle, lag);
        end
        drain();
        continue;
      end
      busy = start + lag;
      if (!complete_at(f, 1'b1, entry_of(1, 16'h0002, 0), busy + goal - 2))
        fail("bench: victim park beside a free, line f not at the handler");
      request = send_at(busy + 1, v, 1'b0, KIND_WOKEN);
      wait_cycles(60);
      if (!completed_at.exists(longint'(w)) || completed_at[longint'(w)] != start)
        fail("bench: victim park beside a free, update not sent in its cycle");
      step = model.get_line(f).history[$].left - 1 - busy;
      steps_hit[step] = 1'b1;

      // Check that the victim took f's way, then let g's completion replay the request behind it
      victim = model.get_line(v).active;
      if (victim == null || victim.kind != KIND_VICTIM) begin
        fail($sformatf("victim park beside a free, step %0d: victim of line %h not dispatched after f freed a way",
                       step, v));
      end else begin
        if (victim.dispatched > busy + 3) how = $sformatf("by a replay %0d cycles later", victim.dispatched - busy - 3);
        if (victim_result[longint'(v)] !== hit_result(0, v_entry))
          fail($sformatf("victim park beside a free, step %0d: victim has directory result %s", step,
                         model.show_result(victim_result[longint'(v)])));
        if (!sent_and_waiting(request))
          fail($sformatf("victim park beside a free, step %0d: request %0d to v dispatched while the victim was active",
                         step, request));
        finish(g, 1'b1, entry_of(1, 16'h0004, 0), 0);
        wait_cycles(40);
        finish(v, 1'b1, victim_entry, 0);
        wait_cycles(40);
        check_result($sformatf("victim park beside a free, step %0d, request behind the victim", step), request,
                     hit_result(0, victim_entry));
      end
      $display("progress cycle %0d: victim park beside a free, f's busy stage at step %0d, victim dispatched %s",
               cycle, step, how);
      drain();
    end

    // Cover the victim's busy stage and two cycles on either side
    for (int step = -2; step <= 2; step++)
      if (!steps_hit.exists(step))
        fail($sformatf("bench: victim park beside a free, no completion busy stage at victim busy stage %0d", step));
    release_percent = 50;
  endtask

  // Request p to busy line y waits behind request a on the list of full set s, and a replays into the way that q
  // frees. An update of writer w wakes a waiter, which keeps the set full and starts p's replay, and evicts idle line
  // v, whose victim parks at the head of the list and abandons that replay. Line f completes around the victim's
  // busy stage and frees a way. The abandoned replay and f's completion each count one replay, so the victim takes
  // f's way and p appends to y, to be woken by y's completion. Trial -1 completes f early to time the victim.
  task automatic abandoned_replay_beside_free();
    int lag = 0;
    bit steps_hit[int];
    release_percent = 100;
    for (int trial = -1; trial <= 5; trial++) begin
      int          set = 56 + (trial + 1) % 8;
      int          goal = trial - 2;
      logic [11:0] word = 12'((8 << 6) | set);
      logic [39:0] v = line_at(48000 + (trial + 1) * 16, word);
      logic [39:0] kept = line_at(48001 + (trial + 1) * 16, word);
      logic [39:0] w = line_at(48002 + (trial + 1) * 16, word);
      logic [39:0] y = line_at(48003 + (trial + 1) * 16, 12'((2 << 6) | set));
      logic [39:0] f = line_at(48004 + (trial + 1) * 16, 12'((3 << 6) | set));
      logic [39:0] q = line_at(48005 + (trial + 1) * 16, 12'((4 << 6) | set));
      logic [39:0] a = line_at(48006 + (trial + 1) * 16, 12'((5 << 6) | set));
      logic [21:0] v_entry = entry_of(3, 16'h0900 + 16'(trial + 1), 9);
      logic [21:0] y_entry = entry_of(2, 16'h0090 + 16'(trial + 1), 4);
      transaction  victim;
      int          start;
      int          busy;
      int          parked;
      int          step;
      string       outcome = "waiting";
      write_entry(v, v_entry);
      write_entry(kept, entry_of(1, 16'h0009, 2));

      // Fill the set, park a request to an idle line and one to busy line y, and let q's free replay the first
      hold(w);
      void'(send_req(w, KIND_NEW));
      void'(send_req(w, KIND_WOKEN));
      hold(y);
      void'(send_req(y, KIND_NEW));
      hold(f);
      void'(send_req(f, KIND_NEW));
      hold(q);
      void'(send_req(q, KIND_NEW));
      settle();
      hold(a);
      void'(send_req(a, KIND_NEW));
      parked = send_req(y, KIND_WOKEN);
      hold(v);
      settle();
      finish(q, 1'b1, entry_of(1, 16'h0001, 0), 0);
      wait_cycles(40);
      if (!sent_and_waiting(parked))
        fail("bench: abandoned replay beside a free, request to the busy line dispatched from the list");

      // Evict v with a wake of w, and free f's way around the victim's busy stage. Two dispatches to other sets
      // hold the payload read of p's replay back, so that the replay is still in flight at the victim's busy stage.
      start = cycle + 4;
      if (!complete_at(w, 1'b0, entry_of(2, 16'h2000, 2), start))
        fail("bench: abandoned replay beside a free, writer not at the handler");
      for (int i = 0; i < 2; i++)
        void'(send_at(start + i, line_at(48008 + (trial + 1) * 16 + i, 12'((6 << 6) | (set - 20 + i))), 1'b0,
                      KIND_NEW));
      if (trial < 0) begin
        if (!complete_at(f, 1'b1, entry_of(1, 16'h0002, 0), start + 1))
          fail("bench: abandoned replay beside a free, line f not at the handler");
        wait_cycles(40);
        victim = model.get_line(v).active;
        if (victim == null || victim.kind != KIND_VICTIM) begin
          fail("bench: abandoned replay beside a free, the victim was not dispatched into a free way");
        end else begin
          lag = victim.dispatched - 3 - start;
          $display("progress cycle %0d: abandoned replay beside a free, victim busy stage %0d cycles after the update",
                   cycle, lag);
        end
        drain();
        continue;
      end
      busy = start + lag;
      if (!complete_at(f, 1'b1, entry_of(1, 16'h0002, 0), busy + goal - 2))
        fail("bench: abandoned replay beside a free, line f not at the handler");
      wait_cycles(60);
      step = model.get_line(f).history[$].left - 1 - busy;
      steps_hit[step] = 1'b1;
      victim = model.get_line(v).active;
      if (victim == null || victim.kind != KIND_VICTIM)
        fail($sformatf("abandoned replay beside a free, step %0d: victim of line %h not dispatched after f freed a way",
                       step, v));
      else if (victim_result[longint'(v)] !== hit_result(0, v_entry))
        fail($sformatf("abandoned replay beside a free, step %0d: victim has directory result %s", step,
                       model.show_result(victim_result[longint'(v)])));

      // Wait 60 quiet cycles, then let y's completion wake p
      wait_cycles(60);
      finish(y, 1'b1, y_entry, 0);
      wait_cycles(40);
      check_result($sformatf("abandoned replay beside a free, step %0d, request to y", step), parked,
                   hit_result(0, y_entry));
      if (kind_at.exists(parked) && kind_at[parked] == KIND_WOKEN) outcome = "woken";
      else if (kind_at.exists(parked)) outcome = "new";
      $display("progress cycle %0d: abandoned replay beside a free, f's busy stage at step %0d, request to y %s", cycle,
               step, outcome);
      drain();
    end

    // Cover the victim's busy stage and two cycles on either side
    for (int step = -2; step <= 2; step++)
      if (!steps_hit.exists(step))
        fail($sformatf("bench: abandoned replay beside a free, no completion busy stage at victim busy stage %0d",
                       step));
    release_percent = 50;
  endtask

  // Write the older line of each of eight words, then the newer one, each as an idle line with its own entry
  task automatic write_idle_pairs(logic [39:0] older[8], int older_state, logic [15:0] older_presence,
                                  logic [39:0] newer[8], int newer_state, logic [15:0] newer_presence);
    for (int k = 0; k < 8; k++) begin
      hold(older[k]);
      void'(send_req(older[k], KIND_NEW));
    end
    settle();
    for (int k = 0; k < 8; k++) finish(older[k], 1'b0, entry_of(older_state, older_presence << k, k), 0);
    settle();
    for (int k = 0; k < 8; k++) begin
      hold(newer[k]);
      void'(send_req(newer[k], KIND_NEW));
    end
    settle();
    for (int k = 0; k < 8; k++) finish(newer[k], 1'b0, entry_of(newer_state, newer_presence << k, k), 0);
    settle();
  endtask

  // Two parked requests and a parked victim in every set, eight neighbouring sets at a time, on words that
  // earlier cases left empty
  task automatic park_every_set();
    for (int batch = 0; batch < 8; batch++) begin
      logic [39:0] evicted[8];
      logic [39:0] kept[8];
      logic [39:0] writer[8];
      logic [39:0] busy[8][3];
      logic [39:0] parked[8][2];
      int          parked_requests[$];
      int          victims_before;
      for (int k = 0; k < 8; k++) begin
        int set = batch * 8 + k;
        int tag = 20000 + set * 16;
        evicted[k] = line_at(tag, (9 << 6) | set);
        kept[k] = line_at(tag + 1, (9 << 6) | set);
        writer[k] = line_at(tag + 2, (9 << 6) | set);
        for (int j = 0; j < 3; j++) busy[k][j] = line_at(tag + 3 + j, ((10 + j) << 6) | set);
        for (int j = 0; j < 2; j++) parked[k][j] = line_at(tag + 6 + j, ((13 + j) << 6) | set);
      end

      // Write two idle lines of one word in each set, the first one earlier
      write_idle_pairs(evicted, 2, 16'h0001, kept, 1, 16'h0100);

      // Fill each set with four busy lines, the writer with a waiter, and park two requests behind them
      for (int k = 0; k < 8; k++) begin
        hold(writer[k]);
        void'(send_req(writer[k], KIND_NEW));
        for (int j = 0; j < 3; j++) begin
          hold(busy[k][j]);
          void'(send_req(busy[k][j], KIND_NEW));
        end
      end
      settle();
      for (int k = 0; k < 8; k++) void'(send_req(writer[k], KIND_WOKEN));
      settle();
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < 8; k++) parked_requests.push_back(send_req(parked[k][j], KIND_NEW));
      settle();

      // Evict the older idle line of each word through the writer's update, so that its victim parks at the head
      victims_before = model.dispatched_victims;
      for (int k = 0; k < 8; k++) finish(writer[k], 1'b0, entry_of(3, 16'h1000 | (batch * 8 + k), k), 0);
      wait_cycles(80);
      if (model.victims_pending != 8)
        fail($sformatf("bench: every set, %0d victims expected instead of 8", model.victims_pending));
      if (model.dispatched_victims != victims_before) fail("every set: victim dispatched while its set was full");

      // Stream requests to the next eight sets while the lists wait. No transaction of a waiting set ends, so no
      // replay takes an issue cycle or the payload read port, and every request keeps the latency bound.
      begin
        logic [39:0] others[24];
        int          stream[$];
        for (int i = 0; i < 24; i++) begin
          others[i] = line_at(26000 + batch * 32 + i, (15 << 6) | ((batch * 8 + 8 + i % 8) % 64));
          hold(others[i]);
          stream.push_back(send_req(others[i], KIND_NEW, 7));
        end
        await_dispatch("every set, stream beside the lists", stream, 100);
        $display("progress cycle %0d: sets %0d to %0d, 24 requests beside the lists, worst latency %0d", cycle,
                 batch * 8, batch * 8 + 7, worst_latency("every set, stream beside the lists", stream));
        foreach (others[i]) finish(others[i], 1'b1, entry_of(0, 0, 0), 0);
        wait_cycles(40);
      end

      // Free one way of each set, which the victim takes ahead of both requests
      for (int k = 0; k < 8; k++) finish(busy[k][0], 1'b1, entry_of(1, 16'h0001, 0), 0);
      wait_cycles(80);
      if (model.dispatched_victims - victims_before != 8)
        fail($sformatf("every set: %0d of 8 victims dispatched after a way was freed",
                       model.dispatched_victims - victims_before));
      foreach (parked_requests[i])
        if (!sent_and_waiting(parked_requests[i])) fail("every set: parked request dispatched ahead of the victim");
      drain();
      for (int k = 0; k < 8; k++) begin
        int pair[$] = '{parked_requests[k], parked_requests[8 + k]};
        check_order("every set", pair);
      end
      $display("progress cycle %0d: sets %0d to %0d parked two requests and a victim", cycle, batch * 8,
               batch * 8 + 7);
    end
  endtask

  // Table full: requests take all but the kept entries, responses keep flowing
  task automatic test_table_full();
    logic [39:0] lines[$];
    for (int i = 0; i < 160; i++) begin
      lines.push_back(line_at(1200 + i, ((i >> 6) << 7) | (i & 63)));
      hold(lines[i]);
      void'(send_req(lines[i], KIND_NEW));
    end
    wait_cycles(400);
    $display("progress cycle %0d: %0d requests hold table entries", cycle, model.active_requests);
    if (model.active_requests == 0) fail("no request reached the table");
    for (int i = 0; i < 40; i++) begin
      void'(send_rsp(i % 2 ? lines[i] : line_at(1500 + i, i), 7));
      wait_cycles(3);
    end
    for (int i = 0; i < 160; i++) begin
      if (i % 3 == 0) void'(send_rsp(lines[159 - i]));
      if (model.line_active(lines[i])) finish(lines[i], i % 2, entry_of(1 + i % 3, i, i % 16), 0);
      wait_cycles(2);
    end
    drain();

    // Waiting victims with a full table
    begin
      logic [39:0] evicted_lines[$];
      logic [39:0] writers[$];
      logic [39:0] crowd[$];
      int          probe;
      int          victims_before = model.dispatched_victims;
      for (int k = 0; k < 12; k++) begin
        logic [11:0] word = 12'(((k + 4) << 6) | (40 + k));
        evicted_lines.push_back(line_at(6000 + k, word));
        writers.push_back(line_at(6200 + k, word));
        hold(evicted_lines[k]);
        void'(send_req(evicted_lines[k], KIND_NEW));
      end
      settle();
      for (int k = 0; k < 12; k++) finish(evicted_lines[k], 1'b0, entry_of(2, 16'h0001 << k, k), 0);
      settle();
      for (int k = 0; k < 12; k++) begin
        logic [39:0] second = line_at(6100 + k, 12'(((k + 4) << 6) | (40 + k)));
        hold(second);
        void'(send_req(second, KIND_NEW));
      end
      settle();
      for (int k = 0; k < 12; k++) finish(line_at(6100 + k, 12'(((k + 4) << 6) | (40 + k))), 1'b0,
                                          entry_of(1, 16'h8000 >> k, k), 0);
      settle();
      for (int k = 0; k < 12; k++) begin
        hold(writers[k]);
        void'(send_req(writers[k], KIND_NEW));
      end
      // Fill each writer's set and park two requests on it, so that its victim parks
      for (int k = 0; k < 12; k++) begin
        int words[$] = '{1, 3, 5, 6, 7};
        foreach (words[w]) if (words[w] == k + 4) words.delete(w);
        for (int j = 0; j < 4; j++) begin
          crowd.push_back(line_at(6300 + k * 4 + j, 12'((words[j] << 6) | (40 + k))));
          hold(crowd[$]);
          void'(send_req(crowd[$]));
        end
      end
      for (int i = 0; i < 160; i++) begin
        crowd.push_back(line_at(6400 + i, ((i >> 6) << 7) | (i & 63)));
        hold(crowd[$]);
        void'(send_req(crowd[$]));
      end
      wait_cycles(400);
      for (int k = 0; k < 12; k++) begin
        finish(writers[k], 1'b0, entry_of(3, 16'h0101 << (k % 8), k), 0);
        wait_cycles(4);
      end
      wait_cycles(200);
      $display("progress cycle %0d: victims and a full table, %0d requests and %0d victims held, %0d victims wait",
               cycle, model.active_requests, model.active_count - model.active_requests, model.victims_pending);
      probe = send_rsp(crowd[0]);
      void'(send_rsp(evicted_lines[11]));
      wait_cycles(100);
      if (sent_and_waiting(probe)) fail("victims and a full table: response to an active line not dispatched");
      drain();
      $display("progress cycle %0d: victims and a full table, %0d victims dispatched", cycle,
               model.dispatched_victims - victims_before);
    end

    victims_at_limit();

    // Every entry in use: requests up to their limit, then responses held by dsp_ready low. With three dispatches
    // waiting in the output, skid and gather registers, 11 of 12 responses leave their queue. A completion then
    // frees exactly one entry, which the last response takes, so two more find none before a dispatch. Every
    // response must keep its own message.
    begin
      logic [39:0] lines[$];
      logic [39:0] extra = line_at(6803, 12'((14 << 6) | 61));
      int          extra_request;
      int          responses_before;
      for (int i = 0; i < 120; i++) begin
        lines.push_back(line_at(6900 + i, 12'(((3 + (i >> 6)) << 7) | (i & 63))));
        hold(lines[i]);
        void'(send_req(lines[i], KIND_NEW));
      end
      hold(extra);
      extra_request = send_req(extra, KIND_NEW);
      wait_cycles(300);
      $display("progress cycle %0d: whole table, %0d requests hold entries", cycle, model.active_requests);
      if (model.active_requests != 120 || !sent_and_waiting(extra_request))
        fail($sformatf("whole table: %0d requests took entries, expected 120", model.active_requests));

      // Complete one request, whose entry the waiting request takes
      finish(lines[0], 1'b1, entry_of(1, 16'h0001, 0), 0);
      wait_cycles(40);
      if (sent_and_waiting(extra_request)) fail("whole table: request not dispatched after a completion");

      // Take the rest with responses, free the extra request's entry, and offer two more
      ready_mode = 3;
      responses_before = rsp_returned;
      for (int i = 0; i < 12; i++) void'(send_rsp(line_at(7000 + i, 12'((15 << 6) | i))));
      wait_cycles(60);
      $display("progress cycle %0d: whole table, %0d responses left their queue with dsp_ready low", cycle,
               rsp_returned - responses_before);
      if (rsp_returned - responses_before != 11)
        fail($sformatf("whole table: %0d responses left their queue with dsp_ready low, expected 11",
                       rsp_returned - responses_before));
      finish(extra, 1'b1, entry_of(1, 16'h0002, 0), 0);
      wait_cycles(20);
      if (rsp_returned - responses_before != 12)
        fail($sformatf("whole table: %0d responses left their queue after a completion, expected 12",
                       rsp_returned - responses_before));
      for (int i = 0; i < 2; i++) void'(send_rsp(line_at(7020 + i, 12'((15 << 6) | (12 + i)))));
      wait_cycles(60);
      if (rsp_returned - responses_before != 12)
        fail($sformatf("whole table: %0d responses left their queue with no entry free, expected 12",
                       rsp_returned - responses_before));
      ready_mode = 0;
      drain();
    end
    $display("FIGURE table_requests %0d", max_active_requests);
    victim_record_reuse();
  endtask

  // Updates of banks 0, 1 and 2 in consecutive cycles evict the older line of their words in that order, so that
  // both victim records are in use and the third eviction waits for one. The first evicted line is busy with one
  // entry, the head, so its victim is dropped, and the third eviction takes its record on the edge that ends the
  // cycle after that victim's busy stage. The head's release leaves its queue around that busy stage and must still
  // be applied as an update, which evicts the kept line of the first word. Trial -1 leaves the first evicted line
  // idle to time the victims. Odd trials send a request to the third evicted line that issues just ahead of its
  // victim. The step is the head's read stage, two cycles before its credit pulse, counted from the first victim's
  // busy stage.
  task automatic victim_record_reuse();
    int lag[3];
    bit steps_hit[int];
    release_percent = 100;
    for (int trial = -1; trial < 10; trial++) begin
      int          goal = (trial < 0) ? 0 : trial / 2 - 2;
      bit          probe_third = trial >= 0 && trial % 2 == 1;
      logic [39:0] evicted[3];
      logic [39:0] kept[3];
      logic [39:0] writer[3];
      logic [21:0] evicted_entry[3];
      logic [21:0] kept_entry[3];
      logic [21:0] head_entry = entry_of(2 + trial % 2, 16'h0a00 + 16'(trial + 1), 6);
      transaction  head;
      int          start;
      int          third = -1;
      int          step = 0;
      int          probes[3];
      string       name;
      string       what = "no request to the third line";
      for (int b = 0; b < 3; b++) begin
        logic [11:0] word = 12'((9 << 6) | (4 * (trial + 1) + b));
        evicted[b] = line_at(46000 + (trial + 1) * 16 + b, word);
        kept[b] = line_at(46004 + (trial + 1) * 16 + b, word);
        writer[b] = line_at(46008 + (trial + 1) * 16 + b, word);
        evicted_entry[b] = entry_of(1 + b, 16'h0100 << b | 16'(trial + 1), b);
        kept_entry[b] = entry_of(3 - b, 16'h1000 >> b | 16'(trial + 1), 8 + b);
      end

      // Write the evicted line, then the kept one, into each word
      for (int b = 0; b < 3; b++) begin
        hold(evicted[b]);
        void'(send_req(evicted[b], KIND_NEW));
      end
      settle();
      for (int b = 0; b < 3; b++) finish(evicted[b], 1'b0, evicted_entry[b], 0);
      settle();
      for (int b = 0; b < 3; b++) begin
        hold(kept[b]);
        void'(send_req(kept[b], KIND_NEW));
      end
      settle();
      for (int b = 0; b < 3; b++) finish(kept[b], 1'b0, kept_entry[b], 0);
      settle();

      // Take the first evicted line with the head, and the three writers
      if (trial >= 0) void'(send_req(evicted[0], KIND_NEW));
      for (int b = 0; b < 3; b++) begin
        hold(writer[b]);
        void'(send_req(writer[b], KIND_NEW));
      end
      settle();

      // Evict one line a cycle, and release the head around the first victim's busy stage
      start = cycle + 4;
      for (int b = 0; b < 3; b++)
        if (!complete_at(writer[b], 1'b0, entry_of(2, 16'h0c00 | 16'(b), b), start + b))
          fail($sformatf("bench: victim record reuse, writer %0d not at the handler", b));
      if (trial >= 0) begin
        head = model.get_line(evicted[0]).active;
        if (!complete_at(evicted[0], 1'b1, head_entry, start + lag[0] - 1 + goal, 1'b1))
          fail("bench: victim record reuse, head not at the handler");
      end
      if (probe_third) third = send_at(start + lag[2] - 7, evicted[2], 1'b0, KIND_NEW);
      wait_cycles(60);
      for (int b = 0; b < 3; b++)
        if (!completed_at.exists(longint'(writer[b])) || completed_at[longint'(writer[b])] != start + b)
          fail($sformatf("bench: victim record reuse, completion of writer %0d not sent in its cycle", b));

      // Time the victims behind the updates
      if (trial < 0) begin
        transaction victims[3];
        for (int b = 0; b < 3; b++) victims[b] = model.get_line(evicted[b]).active;
        if (victims[0] == null || victims[1] == null || victims[2] == null || victims[0].kind != KIND_VICTIM ||
            victims[1].kind != KIND_VICTIM || victims[2].kind != KIND_VICTIM) begin
          fail("bench: victim record reuse, the three idle lines' victims were not dispatched");
          drain();
          return;
        end
        lag[0] = victims[0].dispatched - 3 - start;
        lag[1] = victims[1].dispatched - start;
        lag[2] = victims[2].dispatched - start;
        $display("progress cycle %0d: victim record reuse, victim busy stage %0d, second and third victims %s %0d %0d",
                 cycle, lag[0], "dispatched", lag[1], lag[2]);
        for (int b = 0; b < 3; b++) finish(evicted[b], 1'b1, entry_of(0, 0, 0), 0);
        drain();
        continue;
      end
      step = head.left - 2 - (start + lag[0]);
      steps_hit[step] = 1'b1;
      name = $sformatf("victim record reuse, step %0d", step);
      if (probe_third) what = "request to the third line ahead of its victim";
      $display("progress cycle %0d: victim record reuse, release of the head leaves its queue at step %0d, %s", cycle,
               step, what);

      // Check the second victim in its cycle, which places the first one's busy stage, and the kept line of the
      // first word, which the head's write evicted
      if (!victim_result.exists(longint'(evicted[1])) ||
          victim_result[longint'(evicted[1])] !== hit_result(0, evicted_entry[1]))
        fail($sformatf("%s: second victim, line %h, has directory result %s", name, evicted[1],
                       victim_result.exists(longint'(evicted[1])) ?
                       model.show_result(victim_result[longint'(evicted[1])]) : "none"));
      else if (model.get_line(evicted[1]).active.dispatched != start + lag[1])
        fail($sformatf("bench: %s, second victim dispatched %0d cycles after the first update instead of %0d", name,
                       model.get_line(evicted[1]).active.dispatched - start, lag[1]));
      if (!victim_result.exists(longint'(kept[0])) || victim_result[longint'(kept[0])] !== hit_result(1, kept_entry[0]))
        fail($sformatf("%s: kept line %h not evicted by the head's release, victim result %s", name, kept[0],
                       victim_result.exists(longint'(kept[0])) ?
                       model.show_result(victim_result[longint'(kept[0])]) : "none"));

      // Check the third line: its request found the evicted entry and its victim was dropped, or its victim went out
      if (probe_third) begin
        check_result({name, ", request to the third line ahead of its victim"}, third,
                     hit_result(0, evicted_entry[2]));
        if (victim_result.exists(longint'(evicted[2])))
          fail($sformatf("%s: third victim dispatched after a request took its line", name));
        finish(evicted[2], 1'b0, entry_of(0, 0, 0), 0);
      end else begin
        transaction victim = model.get_line(evicted[2]).active;
        if (!victim_result.exists(longint'(evicted[2])) ||
            victim_result[longint'(evicted[2])] !== hit_result(0, evicted_entry[2]))
          fail($sformatf("%s: third victim, line %h, has directory result %s", name, evicted[2],
                         victim_result.exists(longint'(evicted[2])) ?
                         model.show_result(victim_result[longint'(evicted[2])]) : "none"));
        else if (victim == null || victim.dispatched != start + lag[2])
          fail($sformatf("bench: %s, third victim not dispatched %0d cycles after the first update", name, lag[2]));
        finish(evicted[2], 1'b1, entry_of(0, 0, 0), 0);
      end

      // Release the victims, then look the three lines up
      finish(evicted[1], 1'b1, entry_of(0, 0, 0), 0);
      if (victim_result.exists(longint'(kept[0]))) finish(kept[0], 1'b1, entry_of(0, 0, 0), 0);
      settle();
      wait_cycles(40);
      for (int b = 0; b < 3; b++) probes[b] = send_req(evicted[b], KIND_NEW);
      settle();
      check_result({name, ", first line after the head's release"}, probes[0], hit_result(1, head_entry));
      check_result({name, ", second line after its victim"}, probes[1], 28'h0);
      check_result({name, ", third line after its last completion"}, probes[2], 28'h0);
      drain();
    end

    // Cover the head's read stage from two cycles before the first victim's busy stage to two after it
    for (int step = -2; step <= 2; step++)
      if (!steps_hit.exists(step))
        fail($sformatf("bench: victim record reuse, no release of the head at victim busy stage %0d", step));
    release_percent = 50;
  endtask

  // A parked request to an idle line of a full set replays on the completion that evicts the line's directory
  // entry and frees a way. A stream of dispatches to other sets holds the payload read of the replay back by 0 to
  // 8 cycles, so that either the replay or the victim issues first.
  task automatic replay_ahead_of_victim();
    int replay_first = 0;
    for (int length = 0; length <= 8; length++) begin
      int          set = 24 + length;
      logic [11:0] word = 12'((13 << 6) | set);
      logic [39:0] evicted = line_at(41000 + length * 16, word);
      logic [39:0] kept = line_at(41001 + length * 16, word);
      logic [39:0] writer = line_at(41002 + length * 16, word);
      logic [39:0] busy[3];
      logic [21:0] evicted_entry = entry_of(3 - length % 2, 16'h2400 + length, 5);
      logic [21:0] written_entry = entry_of(1, 16'h0700 + length, 7);
      int          parked_request;
      int          victims_before;
      int          probe;
      int          due;
      bit          victim_first;
      string       outcome = "replay new, victim dropped";
      for (int i = 0; i < 3; i++) busy[i] = line_at(41003 + length * 16 + i, 12'(((4 + i) << 6) | set));

      // Write the evicted line into slot 0, then the kept line
      write_entry(evicted, evicted_entry);
      write_entry(kept, entry_of(1, 16'h0042, 2));

      // Fill the set and park a request to the evicted line
      hold(writer);
      void'(send_req(writer, KIND_NEW));
      for (int i = 0; i < 3; i++) begin
        hold(busy[i]);
        void'(send_req(busy[i], KIND_NEW));
      end
      settle();
      parked_request = send_req(evicted);
      settle();
      if (!sent_and_waiting(parked_request)) fail("replay ahead of a victim: request to a full set dispatched");

      // Free the writer's way with an update that evicts the parked request's line
      victims_before = model.dispatched_victims;
      finish(writer, 1'b0, entry_of(2, 16'h0a00 + length, 9), 4);
      due = forced_due(writer);
      for (int i = 0; i < length; i++)
        void'(send_at(due - 2 + i, line_at(41200 + length * 16 + i, 12'((6 << 6) | (40 + i))), 1'b0, KIND_NEW));
      wait_cycles(80);
      victim_first = model.dispatched_victims != victims_before;
      if (victim_first == !sent_and_waiting(parked_request))
        fail($sformatf("replay ahead of a victim, stream of %0d: %s", length, victim_first ?
                       "request not held behind the victim" : "neither the request nor the victim dispatched"));

      // The replay takes the evicted entry and its release is sent as an update, or the victim goes first
      if (!victim_first) begin
        replay_first++;
        check_result("replay ahead of a victim", parked_request, hit_result(0, evicted_entry));
        if (kind_at.exists(parked_request) && kind_at[parked_request] != KIND_NEW)
          fail($sformatf("replay ahead of a victim: request %0d dispatched as kind %0d", parked_request,
                         kind_at[parked_request]));
        finish(evicted, 1'b1, written_entry, 0);
      end else begin
        if (!victim_result.exists(longint'(evicted)) ||
            victim_result[longint'(evicted)] !== hit_result(0, evicted_entry))
          fail($sformatf("replay behind a victim: victim of line %h has directory result %s, evicted entry %h",
                         evicted, victim_result.exists(longint'(evicted)) ?
                         model.show_result(victim_result[longint'(evicted)]) : "none", evicted_entry));
        finish(evicted, 1'b0, written_entry, 0);
        wait_cycles(40);
        if (sent_and_waiting(parked_request))
          fail($sformatf("replay behind a victim: request %0d not woken by the victim's completion", parked_request));
        finish(evicted, 1'b1, entry_of(1, 16'h0001, 0), 0);
      end
      wait_cycles(40);
      probe = send_rsp(evicted);
      settle();
      check_result("replay ahead of a victim, lookup after the line's completions", probe,
                   hit_result(1, written_entry));
      if (victim_first) outcome = "victim first, request woken";
      $display("progress cycle %0d: replay ahead of a victim, stream of %0d dispatches: %s", cycle, length, outcome);
      drain();
    end
    if (replay_first == 0) fail("replay ahead of a victim: the victim went first at every stream length");
  endtask

  // Requests hold 120 entries and twelve more wait at the sender. Nine completions with updates come within ten
  // cycles, and each entry goes at once to a waiting request of bank 0. The lookups of those requests keep the first
  // update, which evicts nothing, in the write register, so the evictions of the other eight reach issue only
  // after the refills. Their victims then find the last 8 entries free and may take 4 of them. Responses to busy
  // lines and to lines of waiting victims must still find an entry, and each victim completion hands its entry to
  // a waiting victim.
  task automatic victims_at_limit();
    logic [39:0] evicted[8];
    logic [39:0] kept[8];
    logic [39:0] writer[8];
    logic [39:0] lead = line_at(42040, (12 << 6) | 20);
    logic [39:0] filler[$];
    int          filler_sets[$];
    int          refill_sets[$];
    int          waiting[$];
    int          probes[$];
    int          victim_probes[$];
    int          indices[int];
    int          victims_before;
    int          requests;
    int          victims;
    int          refilled;
    int          waited;
    int          start;
    release_percent = 100;
    for (int set = 0; set < 64; set++)
      if (set < 8 || set > 20) begin
        if (set % 4 == 0) refill_sets.push_back(set);
        else filler_sets.push_back(set);
      end
    for (int k = 0; k < 8; k++) begin
      int word = (12 << 6) | (9 + k);
      evicted[k] = line_at(42000 + k * 4, word);
      kept[k] = line_at(42001 + k * 4, word);
      writer[k] = line_at(42002 + k * 4, word);
    end

    // Give each word an older shared entry and a newer one
    write_idle_pairs(evicted, 1, 16'h0001, kept, 2, 16'h0010);
    wait_cycles(40);

    // Take 120 entries with the writers, the lead line and fillers outside bank 0, then queue twelve requests of
    // bank 0
    hold(lead);
    void'(send_req(lead, KIND_NEW));
    for (int k = 0; k < 8; k++) begin
      hold(writer[k]);
      void'(send_req(writer[k], KIND_NEW));
    end
    for (int i = 0; i < 111; i++) begin
      filler.push_back(line_at(42100 + i, ((13 + i / 39) << 6) | filler_sets[i % 39]));
      hold(filler[i]);
      void'(send_req(filler[i], KIND_NEW));
    end
    for (int i = 0; i < 12; i++) begin
      logic [39:0] line = line_at(42300 + i, (3 << 6) | refill_sets[i]);
      hold(line);
      waiting.push_back(send_req(line, KIND_NEW));
    end
    waited = 0;
    while (model.active_requests < 120 && waited < 800) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    $display("progress cycle %0d: victims at the limit, %0d requests hold entries", cycle, model.active_requests);
    if (model.active_requests != 120) fail($sformatf("victims at the limit: %0d requests took entries, expected 120",
                                                     model.active_requests));
    foreach (waiting[i])
      if (!sent_and_waiting(waiting[i])) fail("victims at the limit: a request beyond 120 took an entry");

    // Complete the lead line two cycles ahead of the writers, which follow one a cycle
    victims_before = model.dispatched_victims;
    start = cycle + 10;
    if (!complete_at(lead, 1'b0, entry_of(1, 16'h0100, 1), start - 2))
      fail("bench: victims at the limit, lead line not at the handler");
    for (int k = 0; k < 8; k++)
      if (!complete_at(writer[k], 1'b0, entry_of(3, 16'h1000 | k, 4 + k), start + k))
        fail($sformatf("bench: victims at the limit, writer %0d not at the handler", k));
    wait_cycles(70);
    if (!completed_at.exists(longint'(lead)) || completed_at[longint'(lead)] != start - 2)
      fail("bench: victims at the limit, lead completion not sent in its cycle");
    foreach (writer[k])
      if (!completed_at.exists(longint'(writer[k])) || completed_at[longint'(writer[k])] != start + k)
        fail($sformatf("bench: victims at the limit, completion of writer %0d not sent in its cycle", k));

    // Check the state: 120 requests, 4 victims beside them and the other four waiting
    requests = model.requests_held();
    victims = model.victims_held;
    refilled = 0;
    foreach (waiting[i]) if (!sent_and_waiting(waiting[i])) refilled++;
    $display("progress cycle %0d: victims at the limit, 9 completions: %0d waiting requests refilled, %0d %s",
             cycle, refilled, model.dispatched_victims - victims_before, "victims dispatched");
    $display("progress cycle %0d: victims at the limit, %0d requests and %0d victims hold entries, %0d victims wait",
             cycle, requests, victims, model.victims_pending);
    if (refilled != 9)
      fail($sformatf("victims at the limit: %0d of 12 waiting requests issued after 9 completions, expected 9",
                     refilled));
    if (victims > 4 && requests >= 120)
      fail($sformatf("victims at the limit: %0d victims took entries beside %0d requests", victims, requests));
    else if (requests != 120 || model.victims_pending == 0)
      fail($sformatf("bench: victims at the limit, the reserve did not bind (%0d requests, %0d victims waiting)",
                     requests, model.victims_pending));
    if (model.victims_pending != 0 && requests + victims < 124)
      fail($sformatf("victims at the limit: %0d victims wait while %0d entries are free", model.victims_pending,
                     128 - requests - victims));

    // Send responses to lines of waiting victims, to busy lines and to idle lines, more than there are free
    // entries
    foreach (evicted[k]) if (model.line_blocked(evicted[k])) victim_probes.push_back(send_rsp(evicted[k]));
    for (int i = 0; i < 6; i++) probes.push_back(send_rsp(filler[i * 17]));
    for (int i = 0; i < 6; i++) probes.push_back(send_rsp(line_at(42400 + i, (15 << 6) | (40 + i))));
    await_dispatch("victims at the limit, responses to lines of waiting victims", victim_probes, 60);
    await_dispatch("victims at the limit, responses", probes, 300);
    foreach (probes[i]) if (index_at.exists(probes[i])) indices[index_at[probes[i]]] = 1;
    foreach (victim_probes[i]) if (index_at.exists(victim_probes[i])) indices[index_at[victim_probes[i]]] = 1;
    $display("progress cycle %0d: victims at the limit, %0d responses dispatched through %0d entries", cycle,
             probes.size() + victim_probes.size(), indices.size());
    if (requests == model.requests_held() && victims == model.victims_held &&
        indices.size() > 128 - requests - victims)
      fail($sformatf("victims at the limit: responses used %0d entries while %0d were free", indices.size(),
                     128 - requests - victims));

    // Complete the held victims one at a time, each entry going to a waiting victim
    for (int round = 0; round < 8; round++) begin
      int chosen = -1;
      foreach (evicted[k]) if (chosen < 0 && held_job(evicted[k]) >= 0) chosen = k;
      if (chosen < 0) begin
        fail($sformatf("victims at the limit: no victim at the handler while %0d wait", model.victims_pending));
        break;
      end
      finish(evicted[chosen], 1'b1, entry_of(0, 0, 0), 0);
      wait_cycles(40);
      requests = model.requests_held();
      victims = model.victims_held;
      if (model.victims_pending != 0 && requests + victims < 124)
        fail($sformatf("victims at the limit: %0d victims wait while %0d entries are free", model.victims_pending,
                       128 - requests - victims));
    end
    $display("progress cycle %0d: victims at the limit, %0d victims dispatched, at most %0d beside 120 requests",
             cycle, model.dispatched_victims - victims_before, model.peak_victims_full);
    $display("progress cycle %0d: victims at the limit, at most %0d entries held by requests and victims", cycle,
             model.peak_held);
    if (model.dispatched_victims - victims_before != 8)
      fail($sformatf("victims at the limit: %0d of 8 victims dispatched", model.dispatched_victims - victims_before));
    drain();
    release_percent = 50;
  endtask

  // A busy line of bank 0 completes with one update and its woken waiter completes at once with another, while a
  // request to another line of bank 0 issues in every cycle. These lookups hold the first update in the bank queue
  // for 8 cycles, and the second joins it there. A request to the line, accepted 0 to 2 cycles after the second
  // completion, looks the line up while both wait, and it must be dispatched as new with the second entry. No
  // request issues in the cycle of the first completion, so that its woken message meets no older dispatch.
  task automatic queued_update_order();
    for (int offset = 0; offset <= 2; offset++) begin
      logic [39:0] a = line_at(43200 + offset, (9 << 6) | (8 + offset * 4));
      logic [21:0] first_entry = entry_of(2, 16'h0c00 | 16'(offset), 3);
      logic [21:0] second_entry = entry_of(3, 16'h00c0 | 16'(offset), 12);
      int          first_sent;
      int          second_sent = -1;
      int          probe = -1;
      int          streamed = 0;
      hold(a);
      void'(send_req(a, KIND_NEW));
      settle();
      void'(send_req(a, KIND_WOKEN));
      settle();

      // Offer one request a cycle, and complete the line twice
      first_sent = cycle + 12;
      for (int step = 0; step < 40; step++) begin
        int accept = cycle + 1;
        if (accept == first_sent && !complete_now(a, 1'b0, first_entry))
          fail("bench: queued updates, line not at the handler");
        if (second_sent < 0 && accept > first_sent && held_job(a) >= 0) begin
          void'(complete_now(a, 1'b0, second_entry));
          second_sent = accept;
        end
        if (second_sent >= 0 && accept == second_sent + offset) begin
          probe = send_req(a, KIND_NEW);
        end else if (accept != first_sent - 1 && (second_sent < 0 || accept < second_sent + 10)) begin
          logic [39:0] line = line_at(43300 + offset * 64 + streamed,
                                      ((10 + streamed / 16) << 6) | (4 * (streamed % 16)));
          hold(line);
          void'(send_req(line));
          streamed++;
        end
        wait_cycles(1);
      end

      // Check the request against the second entry
      if (probe < 0) begin
        fail("bench: queued updates, the woken waiter never reached the handler");
      end else begin
        await_dispatch("queued updates", '{probe}, 100);
        $display("progress cycle %0d: queued updates, second completion %0d cycles after the first, %s %0d %s",
                 cycle, second_sent - first_sent, "request accepted", accepted_at[probe] - second_sent,
                 "cycles after it");
        if (second_sent - first_sent > 6)
          fail($sformatf("bench: queued updates, second completion %0d cycles after the first, too late to meet it",
                         second_sent - first_sent));
        check_result($sformatf("queued updates, request %0d cycles after the second completion", offset), probe,
                     hit_result(0, second_entry));
      end
      drain();
    end
  endtask

  // Lookups of bank 0 in every cycle while the handler returns an update in every cycle for busy lines of bank 0,
  // four in each of its sixteen sets. Each line is alone in its word. Completions may wait for their credit, but
  // every update must be applied in order, which the woken and new dispatches show as it runs and a lookup of
  // every line shows at the end.
  task automatic bank_pressure_updates();
    logic [39:0] lines[64];
    logic [21:0] last_entry[64];
    bit          written[64];
    int          probes[64];
    int          next_line = 0;
    int          updates = 0;
    int          waited = 0;
    int          lookups = 0;
    int          responses = 0;
    int          repeats = 0;
    int          again = -1;
    int          start;
    int          sent_before;
    release_percent = 100;
    for (int j = 0; j < 16; j++)
      for (int w = 0; w < 4; w++) begin
        lines[j * 4 + w] = line_at(43000 + j * 4 + w, 12'(((4 + w) << 6) | (4 * j)));
        written[j * 4 + w] = 1'b0;
      end

    // Make every line busy, and give most of them a waiter
    for (int i = 0; i < 64; i++) begin
      hold(lines[i]);
      void'(send_req(lines[i], KIND_NEW));
    end
    settle();
    for (int i = 0; i < 40; i++) void'(send_req(lines[(i * 5) % 64], KIND_WOKEN));
    settle();

    // Offer one bank 0 message and one update in every cycle
    start = cycle;
    sent_before = completions_sent;
    for (int step = 0; step < 600; step++) begin
      if (req_queue.size() == 0 && rsp_queue.size() == 0) begin
        int held = model.active_count;
        int target = 0;
        int fewest = 1000;
        foreach (lines[i]) begin
          int queued = model.get_line(lines[i]).waiting.size();
          held += queued;
          if (queued < fewest) begin
            fewest = queued;
            target = i;
          end
        end
        // Append while the table has room, else look the line up with a response
        if (held < 112) begin
          void'(send_req(lines[target]));
        end else begin
          void'(send_rsp(lines[target]));
          responses++;
        end
        lookups++;
      end
      // Follow every third update with one for the same line, so that two updates of a line can meet in the bank
      // queue
      if (!completion_waiting()) begin
        int          k = -1;
        logic [21:0] entry = entry_of((updates % 8 == 7) ? 0 : 1 + updates % 3, 16'(updates * 37 + 1), updates % 16);
        if (again >= 0 && held_job(lines[again]) >= 0) k = again;
        for (int tries = 0; k < 0 && tries < 64; tries++) begin
          if (held_job(lines[next_line]) >= 0) k = next_line;
          next_line = (next_line + 1) % 64;
        end
        if (k >= 0 && complete_now(lines[k], 1'b0, entry)) begin
          last_entry[k] = entry;
          written[k] = 1'b1;
          updates++;
          if (k == again) begin
            again = -1;
            repeats++;
          end else if (again < 0 && updates % 3 == 0) begin
            again = k;
          end
        end
      end
      if (completion_waiting() && cpl_credits == 0) waited++;
      wait_cycles(1);
      if (step % 100 == 99)
        $display("progress cycle %0d: bank pressure, %0d updates offered, %0d lookups, completions waited %0d cycles",
                 cycle, updates, lookups, waited);
    end
    $display("progress cycle %0d: bank pressure, %0d updates (%0d right behind one of the same line) in %0d cycles",
             cycle, updates, repeats, cycle - start);
    $display("progress cycle %0d: bank pressure, %0d lookups (%0d responses), completions waited %0d cycles %s",
             cycle, lookups, responses, waited, "for a credit");

    // A bank 0 update loses its merge read and its write to lookups for at most 8 cycles each before the bank is
    // reserved, so one leaves the queue at least every 20 cycles
    if (completions_sent - sent_before < (cycle - start) / 20 - 2)
      fail($sformatf("bank pressure: %0d updates in %0d cycles of lookups", completions_sent - sent_before,
                     cycle - start));

    // Release what remains, then look every line up
    drain(12000);
    wait_cycles(40);
    for (int i = 0; i < 64; i++) probes[i] = send_rsp(lines[i]);
    settle();
    for (int i = 0; i < 64; i++) begin
      logic [27:0] expected = '0;
      if (written[i] && last_entry[i][21:20] != 0) expected = hit_result(0, last_entry[i]);
      check_result($sformatf("bank pressure, line %0d after its updates", i), probes[i], expected);
    end
    $display("progress cycle %0d: bank pressure, 64 lines looked up after their updates", cycle);
    drain();

    // Two updates of one line in its bank queue, looked up between them
    queued_update_order();
    release_percent = 50;
  endtask

  // A response to a bank 0 line in every cycle, so that a lookup takes bank 0 in every cycle, while the handler
  // returns an update of another bank in every cycle, in the second pass with one of bank 0 every 20 cycles among
  // them. Every line is alone in its word and has no waiter, so the updates dispatch nothing. An update of bank 0
  // waits for a reservation of its bank for its merge read, while the other bank's reads go on, and again for its
  // write. Only the write holds the other bank back, for the cycle of its merge read and at most 9 cycles in the
  // write register, so each update of bank 0 may cost the other bank 10 cycles at most.
  task automatic other_bank_updates();
    int free_cycles;
    for (int other = 1; other < 4; other++)
      for (int pass = 0; pass < 2; pass++) begin
        logic [39:0] near[48];
        logic [39:0] own[12];
        int          near_sent = 0;
        int          own_sent = 0;
        int          next_near = 0;
        int          next_own = 0;
        int          lookups = 0;
        int          start;
        int          cycles;
        for (int k = 0; k < 48; k++)
          near[k] = line_at(46000 + pass * 256 + other * 64 + k, 12'(((8 + k / 16) << 6) | (4 * (k % 16) + other)));
        for (int j = 0; j < 12; j++)
          own[j] = line_at(46600 + other * 16 + j, 12'(((11 + other) << 6) | (4 * j)));

        // Make every line busy
        foreach (near[k]) begin
          hold(near[k]);
          void'(send_req(near[k], KIND_NEW));
        end
        if (pass == 1)
          foreach (own[j]) begin
            hold(own[j]);
            void'(send_req(own[j], KIND_NEW));
          end
        settle();

        // Offer the lookups and updates until every line of the other bank has completed
        start = cycle;
        while (near_sent < 48 && cycle - start < 1000) begin
          if (rsp_queue.size() == 0) begin
            void'(send_rsp(own[lookups % 12]));
            lookups++;
          end
          if (!completion_waiting()) begin
            if (pass == 1 && cycle - start >= 20 * next_own + 10 && next_own < 12) begin
              if (complete_now(own[next_own], 1'b0, entry_of(2, 16'h0100 << (next_own % 8), next_own))) own_sent++;
              next_own++;
            end else if (next_near < 48) begin
              if (complete_now(near[next_near], 1'b0, entry_of(1 + next_near % 3, 16'(next_near + 1), next_near % 16)))
                near_sent++;
              next_near++;
            end
          end
          wait_cycles(1);
        end
        while (completion_waiting()) wait_cycles(1);
        cycles = cycle - start;
        $display("progress cycle %0d: bank %0d, %0d updates in %0d cycles beside %0d of bank 0 and %0d lookups of it",
                 cycle, other, near_sent, cycles, own_sent, lookups);
        if (near_sent < 48) fail($sformatf("updates of bank %0d beside bank 0: %0d of 48 sent", other, near_sent));
        if (pass == 0) begin
          free_cycles = cycles;
        end else begin
          $display("progress cycle %0d: bank %0d, %0d cycles more than alone, %0.1f for each update of bank 0", cycle,
                   other, cycles - free_cycles, real'(cycles - free_cycles) / own_sent);
          if (cycles - free_cycles > 10 * own_sent)
            fail($sformatf("updates of bank %0d beside bank 0: %0d cycles, %0d alone, with %0d updates of bank 0",
                           other, cycles, free_cycles, own_sent));
        end
        drain();
      end
  endtask

  // Entry whose release was marked for an update, taken again by an idle line whose release writes nothing
  task automatic marked_entry_reuse();
    for (int variant = 0; variant < 2; variant++) begin
      logic [11:0] word = 12'h2e4 + 12'(variant);
      logic [39:0] old_line = line_at(2950 + variant, word);
      logic [39:0] kept_line = line_at(2960 + variant, word);
      logic [39:0] new_line = line_at(2970 + variant, word);
      logic [39:0] c;
      int          old_request;
      int          index;
      int          probe = -1;
      int          check;
      write_entry(old_line, entry_of(2, 16'h0060, 6));
      write_entry(kept_line, entry_of(1, 16'h0006, 2));
      hold(old_line);
      old_request = send_req(old_line, KIND_NEW);
      hold(new_line);
      void'(send_req(new_line, KIND_NEW));
      settle();
      index = index_at[old_request];

      // Evict the busy line, so that its release is marked, then complete it
      finish(new_line, 1'b0, entry_of(3, 16'h0a0a, 10), 0);
      wait_cycles(60);
      if (!model.line_dropped(old_line)) fail("bench: marked entry reuse, busy line not evicted");
      finish(old_line, 1'b1, entry_of(0, 0, 0), 0);
      settle();

      // Take the marked entry for another line, in another word or in the same one
      for (int attempt = 0; attempt < 4 && probe < 0; attempt++) begin
        int seq;
        c = line_at(2980 + variant * 4 + attempt, variant == 1 ? word : 12'h2f4);
        hold(c);
        seq = send_req(c, KIND_NEW);
        settle();
        if (index_at[seq] == index) begin
          probe = seq;
        end else begin
          finish(c, 1'b1, entry_of(0, 0, 0), 0);
          settle();
        end
      end
      if (probe < 0) begin
        fail($sformatf("bench: marked entry reuse, entry %0d not taken again", index));
      end else begin
        finish(c, 1'b1, entry_of(2, 16'h0c0c, 12), 0);
        settle();
        wait_cycles(40);
        check = send_req(c, KIND_NEW);
        settle();
        if (hit_at[check])
          fail($sformatf("marked entry %0d reused by line %h: its release wrote the directory", index, c));
        $display("progress cycle %0d: marked entry %0d reused, line %h %0s after its release", cycle, index, c,
                 hit_at[check] ? "hits" : "misses");
      end
      drain();
    end
  endtask

  // Line v is busy with entry e, and an update of line w evicts v's entry from their word, so v's victim is dropped
  // at its busy stage. Then e completes with a release (variants 0 and 1) or an update (2 and 3), in variants 1 and
  // 3 waking a waiter. e's completion must write its entry, which evicts the kept line k, and a later release of
  // the waiter writes nothing. The step is e's read stage, two cycles before its credit pulse, counted from the
  // victim's busy stage. The dropped victim has no dispatch, so its busy stage is taken from an idle line's victim
  // behind the same update.
  task automatic dropped_victim_completion();
    int victim_lag = -1;
    int sets[5] = '{50, 51, 54, 55, 58};
    bit steps_hit[int];
    for (int variant = -1; variant < 4; variant++)
      for (int offset = 5; offset <= ((variant < 0) ? 5 : 16); offset++) begin
        bit          is_release = variant < 2;
        bit          with_waiter = variant == 1 || variant == 3;
        logic [11:0] word = 12'(((offset - 3) << 6) | sets[variant + 1]);
        logic [39:0] v = line_at(44000 + variant * 40 + offset, word);
        logic [39:0] k = line_at(44020 + variant * 40 + offset, word);
        logic [39:0] w = line_at(44240 + variant * 40 + offset, word);
        logic [21:0] v_entry = entry_of(2, 16'h4100 + offset, 4);
        logic [21:0] k_entry = entry_of(1, 16'h0230 + offset, 2);
        logic [21:0] e_entry = entry_of(3 - variant % 2, 16'h1800 + 16'(variant << 8) + offset, 9 + variant);
        logic [21:0] waiter_entry = entry_of(1, 16'h0066, 6);
        transaction  e;
        int          waiter = -1;
        int          probe;
        int          step;
        string       name;
        write_entry(v, v_entry);
        write_entry(k, k_entry);
        hold(v);
        hold(w);
        if (variant >= 0) begin
          void'(send_req(v, KIND_NEW));
          if (with_waiter) waiter = send_req(v, KIND_WOKEN);
        end
        void'(send_req(w, KIND_NEW));
        settle();

        // Time the victim behind the update while v is idle
        if (variant < 0) begin
          transaction victim;
          finish(w, 1'b0, entry_of(2, 16'h0c00, 3), 0);
          settle();
          victim = model.get_line(v).active;
          if (victim == null || victim.kind != KIND_VICTIM) begin
            fail("bench: dropped victim, the idle line's victim was not dispatched");
          end else begin
            victim_lag = victim.dispatched - 3 - completed_at[longint'(w)];
            $display("progress cycle %0d: dropped victim, a victim's busy stage comes %0d cycles after its update",
                     cycle, victim_lag);
            finish(v, 1'b1, entry_of(0, 0, 0), 0);
          end
          drain();
          continue;
        end

        // Evict v's entry, then complete e on time, without the hold after a drop
        hold(k);
        e = model.get_line(v).active;
        finish(w, 1'b0, entry_of(2, 16'h0c00, 3), 0);
        wait_cycles(offset);
        finish(v, is_release, e_entry, 0, 1'b1);
        settle();
        wait_cycles(40);
        step = e.left - 2 - (completed_at[longint'(w)] + victim_lag);
        steps_hit[variant * 100 + step] = 1'b1;
        name = $sformatf("dropped victim, variant %0d step %0d", variant, step);
        $display("progress cycle %0d: dropped victim, variant %0d, %s of v %0d cycles after w, %s %0d", cycle,
                 variant, is_release ? "release" : "update", completed_at[longint'(v)] - completed_at[longint'(w)],
                 "read stage at victim busy", step);

        // Check that e's entry took k's slot, which sent k out as a victim
        if (!victim_result.exists(longint'(k)) || victim_result[longint'(k)] !== hit_result(1, k_entry))
          fail($sformatf("%s: kept line %h not evicted by the %s of v, victim result %s", name, k,
                         is_release ? "release" : "update", victim_result.exists(longint'(k)) ?
                         model.show_result(victim_result[longint'(k)]) : "none"));
        else
          finish(k, 1'b1, entry_of(0, 0, 0), 0);

        // Look v up while the waiter is active, then complete the waiter
        if (with_waiter) begin
          check_result({name, ", woken waiter"}, waiter, hit_result(0, e_entry));
          probe = send_rsp(v);
          settle();
          check_result({name, ", response during the waiter"}, probe, hit_result(1, e_entry));
          if (active_at.exists(probe) && index_at.exists(waiter) && active_at[probe] != index_at[waiter])
            fail($sformatf("%s: response names entry %0d, the waiter is %0d", name, active_at[probe],
                           index_at[waiter]));
          finish(v, is_release, waiter_entry, 0);
          settle();
          wait_cycles(40);
        end
        probe = send_req(v, KIND_NEW);
        settle();
        check_result({name, ", lookup after the line's completions"}, probe,
                     hit_result(1, (variant == 3) ? waiter_entry : e_entry));
        drain();
      end

    // Cover the victim's issue (-2), read (-1) and busy (0) stages and the cycle after them in every variant
    for (int variant = 0; variant < 4; variant++)
      for (int step = -2; step <= 1; step++)
        if (!steps_hit.exists(variant * 100 + step))
          fail($sformatf("bench: dropped victim, variant %0d, no completion read stage at victim busy stage %0d",
                         variant, step));
  endtask

  // Directory: hit, miss, victims, busy eviction, update racing a lookup
  task automatic test_directory();
    logic [39:0] a = line_at(2001, 12'h155);
    logic [39:0] b = line_at(2002, 12'h155);
    logic [39:0] c = line_at(2003, 12'h155);
    logic [39:0] d = line_at(2004, 12'h0a6);
    logic [39:0] e = line_at(2005, 12'h0a6);
    logic [39:0] f = line_at(2006, 12'h0a6);
    logic [39:0] g = line_at(2007, 12'h2a7);
    logic [39:0] stream;
    turn_lo = 20;
    turn_hi = 30;

    // Miss, fill, hit
    hold(a);
    void'(send_req(a, KIND_NEW));
    settle();
    finish(a, 1'b0, entry_of(2, 16'h0010, 4));
    settle();
    wait_cycles(40);
    void'(send_req(a, KIND_NEW));
    settle();
    finish(a, 1'b0, entry_of(3, 16'h0030, 5));
    hold(b);
    void'(send_req(b, KIND_NEW));
    settle();
    finish(b, 1'b0, entry_of(1, 16'h0c00, 0));
    settle();
    wait_cycles(40);
    void'(send_req(b, KIND_NEW));
    settle();
    finish(b, 1'b1, entry_of(2, 16'hffff, 15));
    wait_cycles(40);

    // Third line of the word evicts the less recently written one
    hold(c);
    void'(send_req(c, KIND_NEW));
    settle();
    hold(a);
    finish(c, 1'b0, entry_of(2, 16'h0002, 1));
    settle();
    void'(send_rsp(a));
    void'(send_req(a, KIND_WOKEN));
    settle();
    void'(send_rsp(a));
    finish(a, 1'b1, entry_of(1, 16'h0001, 0));
    settle();
    finish(a, 1'b1, entry_of(1, 16'h0001, 0));
    settle();
    wait_cycles(40);
    void'(send_req(b, KIND_NEW));
    void'(send_req(c, KIND_NEW));
    void'(send_req(a, KIND_NEW));
    settle();
    drain();

    // Eviction of a busy line's entry, then its release writes
    hold(d);
    void'(send_req(d, KIND_NEW));
    settle();
    finish(d, 1'b0, entry_of(1, 16'h0100, 2));
    settle();
    hold(d);
    void'(send_req(d, KIND_NEW));
    hold(e);
    hold(f);
    void'(send_req(e, KIND_NEW));
    void'(send_req(f, KIND_NEW));
    settle();
    finish(e, 1'b0, entry_of(1, 16'h0200, 3));
    wait_cycles(10);
    finish(f, 1'b0, entry_of(2, 16'h0400, 4));
    wait_cycles(60);
    if (!model.line_dropped(d)) fail("bench: busy line was not evicted");
    finish(d, 1'b1, entry_of(3, 16'h0800, 5));
    settle();
    drain();
    wait_cycles(40);
    void'(send_req(d, KIND_NEW));
    void'(send_req(e, KIND_NEW));
    void'(send_req(f, KIND_NEW));
    settle();
    drain();

    // Release writes nothing, uncached removes
    hold(g);
    void'(send_req(g, KIND_NEW));
    settle();
    finish(g, 1'b1, entry_of(2, 16'h1111, 6));
    settle();
    wait_cycles(40);
    hold(g);
    void'(send_req(g, KIND_NEW));
    settle();
    finish(g, 1'b0, entry_of(2, 16'h2222, 7));
    settle();
    wait_cycles(40);
    hold(g);
    void'(send_req(g, KIND_NEW));
    settle();
    finish(g, 1'b0, entry_of(0, 0, 0));
    settle();
    wait_cycles(40);
    void'(send_req(g, KIND_NEW));
    settle();
    drain();

    // Update waiting while the same line is looked up, with its bank read every cycle
    for (int offset = 0; offset <= 6; offset++) begin
      logic [39:0] target = line_at(2100 + offset, (offset << 6) | 12'h01);
      hold(target);
      void'(send_req(target, KIND_NEW));
      settle();
      for (int i = 0; i < 30; i++) begin
        stream = line_at(2200 + offset * 40 + i, ((i & 15) << 6) | ((i * 4 + 17) & 60) | 1);
        void'(send_req(stream));
        if (i == 10) finish(target, 1'b0, entry_of(2, 16'h5a5a ^ offset, offset));
        if (i == 10 + offset) void'(send_req(target, offset >= 3 ? KIND_NEW : -1));
        wait_cycles(1);
      end
      settle();
      drain();
    end

    // Other lines of one word near an update
    for (int offset = -6; offset <= 6; offset += 2) begin
      logic [39:0] first_line = line_at(2400 + offset + 6, 12'h3c8 + offset + 6);
      logic [39:0] second_line = line_at(2500 + offset + 6, 12'h3c8 + offset + 6);
      hold(first_line);
      void'(send_req(first_line, KIND_NEW));
      settle();
      if (offset < 0) begin
        void'(send_req(second_line, KIND_NEW));
        wait_cycles(-offset);
        finish(first_line, 1'b0, entry_of(1, 16'h7, 1), 0);
      end else begin
        finish(first_line, 1'b0, entry_of(1, 16'h7, 1), 0);
        wait_cycles(offset);
        void'(send_req(second_line, KIND_NEW));
      end
      settle();
      drain();
    end

    // Request racing the victim of its line. The evicted line is idle, exclusive or owned by node 5, in slot 0.
    // Whichever goes first, its directory result must be the evicted entry, and a later lookup must find what
    // the line's completions wrote. Random completions are releases, so that no other write moves the word.
    release_percent = 100;
    for (int offset = 0; offset <= 8; offset++) begin
      logic [39:0] old_line = line_at(2600 + offset, 12'h2c0 + offset);
      logic [39:0] kept_line = line_at(2700 + offset, 12'h2c0 + offset);
      logic [39:0] new_line = line_at(2800 + offset, 12'h2c0 + offset);
      logic [21:0] old_entry = entry_of(2 + offset % 2, 16'h0800 + offset, 5);
      logic [21:0] kept_entry = entry_of(3, 16'h1000 + offset, 6);
      int          victims_before;
      int          request;
      int          probe;
      bit          victim_first;
      write_entry(old_line, old_entry);
      write_entry(kept_line, entry_of(1, 16'h0100, 1));
      hold(new_line);
      void'(send_req(new_line, KIND_NEW));
      settle();
      victims_before = model.dispatched_victims;
      finish(new_line, 1'b0, entry_of(3, 16'h0011, 2), 2);
      request = send_at(forced_due(new_line) + offset, old_line, 1'b0);
      wait_cycles(60);
      victim_first = model.dispatched_victims != victims_before;
      if (victim_first == !sent_and_waiting(request))
        fail($sformatf("victim and busy line: %s", victim_first ? "request not held behind the victim" :
                       "neither the request nor the victim dispatched"));
      $display("progress cycle %0d: victim and busy line, request %0d cycles after the update: %s", cycle,
               accepted_at[request] - completed_at[longint'(new_line)],
               victim_first ? "victim first, request woken" : "request new, victim dropped");

      // Check the evicted entry where it went, and complete the victim
      if (victim_first) begin
        if (!victim_result.exists(longint'(old_line)) ||
            victim_result[longint'(old_line)] !== hit_result(0, old_entry))
          fail($sformatf("victim and busy line: victim of line %h has directory result %s, evicted entry %h",
                         old_line, victim_result.exists(longint'(old_line)) ?
                         model.show_result(victim_result[longint'(old_line)]) : "none", old_entry));
        if (offset == 0) fail("victim and busy line: victim dispatched ahead of a request accepted with its update");
        finish(old_line, 1'b0, entry_of(0, 0, 0), 0);
        wait_cycles(40);
      end else begin
        check_result("victim and busy line, request ahead of the victim", request, hit_result(0, old_entry));
      end

      // The release writes the line again only where the victim was dropped
      finish(old_line, 1'b1, kept_entry, 0);
      wait_cycles(40);
      probe = send_req(old_line, KIND_NEW);
      settle();
      check_result("victim and busy line, lookup after the release", probe,
                   victim_first ? 28'h0 : hit_result(1, kept_entry));
      drain();
    end
    replay_ahead_of_victim();
    release_percent = 50;

    marked_entry_reuse();
    dropped_victim_completion();

    // Removal just ahead of an eviction
    for (int variant = 0; variant < 2; variant++) begin
      logic [39:0] old_line = line_at(2900 + variant, 12'h2d0 + variant);
      logic [39:0] kept_line = line_at(2910 + variant, 12'h2d0 + variant);
      logic [39:0] new_line = line_at(2920 + variant, 12'h2d0 + variant);
      int          victims_before = model.dispatched_victims;
      if (variant == 0) begin
        write_entry(old_line, entry_of(2, 16'h00c0, 7));
        write_entry(kept_line, entry_of(1, 16'h0003, 0));
        hold(old_line);
        hold(new_line);
        void'(send_req(old_line, KIND_NEW));
        void'(send_req(new_line, KIND_NEW));
        settle();
      end else begin
        // Write both lines back to back
        hold(old_line);
        hold(kept_line);
        hold(new_line);
        void'(send_req(old_line, KIND_NEW));
        void'(send_req(kept_line, KIND_NEW));
        void'(send_req(new_line, KIND_NEW));
        settle();
        void'(send_req(old_line, KIND_WOKEN));
        settle();
        finish(old_line, 1'b0, entry_of(2, 16'h00c0, 7), 0);
        finish(kept_line, 1'b0, entry_of(1, 16'h0003, 0), 1);
      end
      finish(old_line, 1'b0, entry_of(0, 0, 0), 0);
      finish(new_line, 1'b0, entry_of(3, 16'h0a00, 9), 1);
      settle();
      wait_cycles(40);
      if (model.dispatched_victims != victims_before)
        fail($sformatf("stale victim: %0d victims dispatched", model.dispatched_victims - victims_before));
      $display("progress cycle %0d: stale victim, variant %0d, B's update %0d cycle after A's removal", cycle,
               variant, completed_at[longint'(new_line)] - completed_at[longint'(old_line)]);
      void'(send_req(old_line, KIND_NEW));
      void'(send_req(kept_line, KIND_NEW));
      void'(send_req(new_line, KIND_NEW));
      settle();
      drain();
    end

    // Four evictions while dsp_ready is low and a backlog of responses has stopped issue, so that the victims
    // wait in the block, one word in each bank
    begin
      logic [39:0] evicted[4];
      logic [39:0] kept[4];
      logic [39:0] writer[4];
      int          victims_before;
      for (int k = 0; k < 4; k++) begin
        logic [11:0] word = 12'((11 << 6) | (20 + k * 5));
        evicted[k] = line_at(3600 + k, word);
        kept[k] = line_at(3610 + k, word);
        writer[k] = line_at(3620 + k, word);
      end
      for (int k = 0; k < 4; k++) begin
        hold(evicted[k]);
        void'(send_req(evicted[k], KIND_NEW));
      end
      settle();
      for (int k = 0; k < 4; k++) finish(evicted[k], 1'b0, entry_of(2, 16'h0010 << k, k), 0);
      settle();
      for (int k = 0; k < 4; k++) begin
        hold(kept[k]);
        hold(writer[k]);
        void'(send_req(kept[k], KIND_NEW));
        void'(send_req(writer[k], KIND_NEW));
      end
      settle();
      for (int k = 0; k < 4; k++) finish(kept[k], 1'b0, entry_of(1, 16'h0100 << k, k), 0);
      settle();

      // Stop dispatch, then complete the writers once issue has stopped
      ready_mode = 3;
      for (int i = 0; i < 20; i++) void'(send_rsp(line_at(3700 + i, 12'((12 << 6) | i))));
      wait_cycles(60);
      victims_before = model.dispatched_victims;
      for (int k = 0; k < 4; k++) finish(writer[k], 1'b0, entry_of(3, 16'h0f00 | k, k), 0);
      wait_cycles(80);
      ready_mode = 0;
      wait_cycles(100);
      $display("progress cycle %0d: evictions behind a dispatch backlog, %0d victims dispatched", cycle,
               model.dispatched_victims - victims_before);
      if (model.dispatched_victims - victims_before != 4)
        fail($sformatf("evictions behind a dispatch backlog: %0d of 4 victims dispatched",
                       model.dispatched_victims - victims_before));
      drain();
    end

    slot_order();
    bank_pressure_updates();
    other_bank_updates();

    // Random traffic on crowded words
    pool_crowded(3, 2, 4, 8);
    turn_lo = 5;
    turn_hi = 40;
    busy_percent = 10;
    rsp_percent = 20;
    req_percent = 70;
    generator = 2;
    wait_cycles(3000);
    drain();
  endtask

  // ECC: injected single and double errors, the error count and configuration among traffic
  task automatic test_ecc();
    logic [39:0] p = line_at(3001, 12'h111);
    logic [39:0] p2 = line_at(3002, 12'h111);
    logic [39:0] q = line_at(3003, 12'h222);
    logic [39:0] q2 = line_at(3004, 12'h222);
    turn_lo = 20;
    turn_hi = 30;

    // Single error, corrected
    hold(p);
    void'(send_req(p, KIND_NEW));
    settle();
    send_cfg(0, 1);
    settle();
    finish(p, 1'b0, entry_of(2, 16'h0440, 6));
    settle();
    wait_cycles(40);
    void'(send_req(p, KIND_NEW));
    settle();
    drain();
    wait_cycles(40);
    void'(send_req(p, KIND_NEW));
    settle();
    drain();

    // Double errors, counted, with releases that leave them in place
    release_percent = 100;
    hold(q);
    void'(send_req(q, KIND_NEW));
    settle();
    send_cfg(0, 2);
    settle();
    finish(q, 1'b0, entry_of(1, 16'h0003, 1));
    settle();
    wait_cycles(40);
    for (int i = 0; i < 3; i++) begin
      void'(send_req(q, KIND_NEW));
      settle();
      drain();
      wait_cycles(20);
    end
    void'(send_req(q2, KIND_NEW));
    settle();
    drain();

    // Clear, then count again
    send_cfg(1, 0);
    void'(send_req(line_at(3010, 12'h333), KIND_NEW));
    settle();
    drain();
    wait_cycles(20);
    void'(send_req(q, KIND_NEW));
    settle();
    drain();
    wait_cycles(20);

    // Saturate the count
    for (int i = 0; i < 300; i++) begin
      void'(send_req(line_at(3100 + i, 12'h222), KIND_NEW));
      if (i % 37 == 5) send_cfg(pick(2, 255), {rand32(), rand32()});
      if (i % 50 == 7) send_cfg(0, 0);
    end
    settle();
    drain();
    wait_cycles(20);
    void'(send_req(line_at(3011, 12'h334), KIND_NEW));
    settle();
    drain();
    release_percent = 50;

    // Double error on an injection with value 3, then the line written again
    hold(p2);
    void'(send_req(p2, KIND_NEW));
    settle();
    send_cfg(0, 3);
    settle();
    finish(p2, 1'b0, entry_of(3, 16'h00ff, 7));
    settle();
    wait_cycles(40);
    hold(p2);
    void'(send_req(p2, KIND_NEW));
    settle();
    finish(p2, 1'b0, entry_of(1, 16'h0f00, 2));
    settle();
    wait_cycles(40);
    void'(send_req(p2, KIND_NEW));
    void'(send_req(p, KIND_NEW));
    settle();
    drain();
    send_cfg(1, 0);

    // Parked request on a word with a double error looks up twice
    begin
      logic [39:0] corrupt = line_at(3400, 12'h1d9);
      logic [39:0] parked_line = line_at(3401, 12'h1d9);
      logic [39:0] full[4];
      int          parked_request;
      int          probe;
      hold(corrupt);
      void'(send_req(corrupt, KIND_NEW));
      settle();
      wait_cycles(40);
      send_cfg(0, 2);
      finish(corrupt, 1'b0, entry_of(2, 16'h1d90, 9), 0);
      settle();
      wait_cycles(40);
      for (int i = 0; i < 4; i++) begin
        full[i] = line_at(3410 + i, 12'(((i + 8) << 6) | 12'h19));
        hold(full[i]);
        void'(send_req(full[i], KIND_NEW));
      end
      settle();
      send_cfg(1, 0);
      hold(parked_line);
      parked_request = send_req(parked_line, KIND_NEW);
      settle();
      finish(full[0], 1'b1, entry_of(1, 16'h0001, 0), 0);
      wait_cycles(60);
      probe = send_req(line_at(3420, 12'h0e1), KIND_NEW);
      settle();
      if (sent_and_waiting(parked_request)) fail("parked lookups: parked request not dispatched");
      else if (count_at[parked_request] < 1 || count_at[probe] != 2)
        fail($sformatf("parked lookups: error count %0d at the parked request and %0d after it, expected 1 or 2 and 2",
                       count_at[parked_request], count_at[probe]));
      $display("progress cycle %0d: parked lookups, error count %0d at the parked request and %0d after it", cycle,
               count_at[parked_request], count_at[probe]);
      drain();
      send_cfg(1, 0);
    end

    // Removal of a line whose entry holds a double error rewrites the word and clears the error
    begin
      logic [39:0] corrupt = line_at(3500, 12'h1da);
      logic [39:0] neighbour = line_at(3501, 12'h1da);
      int          probe;
      hold(corrupt);
      void'(send_req(corrupt, KIND_NEW));
      settle();
      wait_cycles(40);
      send_cfg(0, 2);
      finish(corrupt, 1'b0, entry_of(1, 16'h1da0, 10), 0);
      settle();
      wait_cycles(40);
      void'(send_req(corrupt, KIND_NEW));
      settle();
      finish(corrupt, 1'b0, entry_of(0, 0, 0), 0);
      settle();
      wait_cycles(40);
      hold(neighbour);
      probe = send_req(neighbour, KIND_NEW);
      settle();
      $display("progress cycle %0d: removal over a double error, ECC status %0d after it", cycle, ecc_at[probe]);
      if (ecc_at[probe] != 0) fail($sformatf("removal over a double error: ECC status %0d after it", ecc_at[probe]));
      finish(neighbour, 1'b0, entry_of(2, 16'h1da1, 11), 0);
      settle();
      drain();
      send_cfg(1, 0);
    end

    // Injection followed by updates to two banks in consecutive cycles, the first bank also read every cycle.
    // Either update may be merged first, so the error must show on exactly one of the two lines.
    model.inject_choice = 1'b1;
    for (int order = 0; order < 4; order++) begin
      int probes[2];
      logic [39:0] first_line = line_at(3200 + order, 12'(((order + 4) << 6) | (order % 2 ? 6'h0a : 6'h0b)));
      logic [39:0] second_line = line_at(3210 + order, 12'(((order + 8) << 6) | (order % 2 ? 6'h0b : 6'h0a)));
      hold(first_line);
      hold(second_line);
      void'(send_req(first_line, KIND_NEW));
      void'(send_req(second_line, KIND_NEW));
      settle();
      wait_cycles(40);
      send_cfg(0, 2);
      if (order >= 2) begin
        while (!model.inject_settled(cycle)) wait_cycles(1);
        // Keep the stream off the word of the first line, so that both candidate words stay as written
        for (int i = 0; i < 16; i++)
          if (i != int'(first_line[9:6]))
            void'(send_req(line_at(3300 + order * 16 + i, 12'(i << 6) | first_line[5:0])));
        wait_cycles(3);
      end
      finish(first_line, 1'b0, entry_of(2, 16'h0140 + order, 3), 0);
      finish(second_line, 1'b0, entry_of(1, 16'h0240 + order, 4), 1);
      settle();
      wait_cycles(40);
      $display("progress cycle %0d: injection, then updates in banks %0d and %0d, %0d and %0d cycles after it",
               cycle, first_line[1:0], second_line[1:0], completed_at[longint'(first_line)] - injected_at,
               completed_at[longint'(second_line)] - injected_at);
      probes[0] = send_req(first_line, -1);
      probes[1] = send_req(second_line, -1);
      settle();
      drain();
      if ((ecc_at[probes[0]] == 2) == (ecc_at[probes[1]] == 2))
        fail($sformatf("injection and two banks: ECC status %0d and %0d, expected one double error",
                       ecc_at[probes[0]], ecc_at[probes[1]]));
      $display("progress cycle %0d: injection taken by the update of bank %0d", cycle,
               ecc_at[probes[0]] == 2 ? first_line[1:0] : second_line[1:0]);
    end
    model.inject_choice = 1'b0;
    send_cfg(1, 0);
    ecc_word_cases();
    clear_beside_count();

    // Random traffic with injections
    pool_crowded(3, 2, 3, 20);
    turn_lo = 5;
    turn_hi = 40;
    busy_percent = 10;
    rsp_percent = 20;
    req_percent = 70;
    cfg_permille = 20;
    inject_permille = 3;
    generator = 2;
    wait_cycles(3000);
    drain();
  endtask

  // Entry of a finished chain taken again by an idle line, whose completion must wake nothing
  task automatic reuse_after_chain();
    for (int variant = 0; variant < 4; variant++) begin
      logic [39:0] a = fresh_line(24 + variant);
      logic [39:0] c;
      int          chain[$];
      int          index;
      int          probe = -1;
      int          dispatches_before;
      hold(a);
      chain.push_back(send_req(a, KIND_NEW));
      for (int i = 0; i <= variant / 2; i++) chain.push_back(send_req(a, KIND_WOKEN));
      settle();
      index = index_at[chain[0]];
      foreach (chain[i]) begin
        finish(a, (i + variant) % 2, entry_of(1 + i % 3, 16'h0101 << i, i), 0);
        settle();
      end
      release_line(a);

      // Take the chain's first entry again
      for (int attempt = 0; attempt < 4 && probe < 0; attempt++) begin
        int seq;
        c = fresh_line(28 + variant);
        hold(c);
        seq = send_req(c, KIND_NEW);
        settle();
        if (index_at[seq] == index) begin
          probe = seq;
        end else begin
          finish(c, 1'b1, entry_of(0, 0, 0), 0);
          settle();
        end
      end
      if (probe < 0) begin
        fail($sformatf("bench: chain reuse, entry %0d not taken again", index));
      end else begin
        dispatches_before = dispatches;
        finish(c, variant % 2, entry_of(2, 16'h00f0, 7), 0);
        wait_cycles(40);
        if (dispatches != dispatches_before)
          fail($sformatf("entry %0d reused after a chain of %0d: %0d dispatches after the completion of line %h",
                         index, chain.size(), dispatches - dispatches_before, c));
        $display("progress cycle %0d: entry %0d reused after a chain of %0d, %0d dispatches after its completion",
                 cycle, index, chain.size(), dispatches - dispatches_before);
      end
      drain();
    end
  endtask

  // Wait until every queued message has left its ingress queue and passed the busy stage
  task automatic await_issue(string name);
    int waited = 0;
    while (req_queue.size() != 0 || rsp_queue.size() != 0 || req_credits != REQ_QUEUE || rsp_credits != RSP_QUEUE)
    begin
      wait_cycles(1);
      waited++;
      if (waited == 1000) begin
        fail($sformatf("bench: %s, messages not issued in 1000 cycles", name));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Wait until every completion that is due has left its queue and passed the busy stage
  task automatic await_completions(string name);
    int waited = 0;
    while (completion_waiting() || cpl_credits != CPL_QUEUE) begin
      wait_cycles(1);
      waited++;
      if (waited == 1000) begin
        fail($sformatf("bench: %s, completions not sent in 1000 cycles", name));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // Hold a chain of one line
  task automatic fill_chain(logic [39:0] line, int length);
    hold(line);
    void'(send_req(line, KIND_NEW));
    for (int i = 1; i < length; i++) void'(send_req(line, KIND_WOKEN));
    settle();
  endtask

  // Complete a held chain link by link
  task automatic empty_chain(logic [39:0] line, int length);
    for (int i = 0; i < length; i++) begin
      int waited;
      waited = 0;
      while (held_job(line) < 0) begin
        wait_cycles(1);
        waited++;
        if (waited == 200) begin
          fail($sformatf("bench: link %0d of the chain of line %h never reached the handler engines", i, line));
          return;
        end
      end
      void'(complete_now(line, 1'b1, entry_of(1 + i % 3, 16'(i), i % 16)));
      wait_cycles(1);
    end
    release_line(line);
    await_completions("chain");
  endtask

  // Wake a waiter in every way of every set, twice, and read each woken head back with a response. Eight sets at a
  // time take their four ways.
  task automatic woken_head_sweep();
    localparam int GROUP = 8;
    localparam int LINES = 4 * GROUP;
    localparam int PAD = 64 - LINES;
    logic [39:0] pad_lines[2];
    logic [6:0]  seen_one[4][64];
    logic [6:0]  seen_zero[4][64];
    logic [6:0]  all_one = '0;
    logic [6:0]  all_zero = '0;
    int          full_ways = 0;
    int          checks_before = model.exact_active_checks;
    int          reads = 0;

    // Hold the lowest PAD entries with a chain in a set outside the group. With the lowest free entry taken at
    // issue, the first waiters then get entries 64 up and the second waiters, appended in reverse, entries 63 down,
    // so the two heads of every way and set differ in all seven bits. The checks do not rely on this.
    pad_lines[0] = line_at(61000, 12'((5 << 6) | 63));
    pad_lines[1] = line_at(61001, 12'((5 << 6) | 0));
    foreach (seen_one[w, s]) begin
      seen_one[w][s] = '0;
      seen_zero[w][s] = '0;
    end
    fill_chain(pad_lines[0], PAD);

    for (int group = 0; group < 64 / GROUP; group++) begin
      logic [39:0] lines[LINES];
      int          first[$];
      int          waiters[2][$];
      int          lowest[2];
      int          highest[2];
      lowest = '{127, 127};
      highest = '{0, 0};
      first.delete();
      waiters[0].delete();
      waiters[1].delete();

      // Move the chain out of the last group
      if (group == 64 / GROUP - 1) begin
        empty_chain(pad_lines[0], PAD);
        fill_chain(pad_lines[1], PAD);
      end

      // Take ways 0 to 3 of each set, then queue a waiter on every line
      for (int j = 0; j < LINES; j++) begin
        int set = group * GROUP + j / 4;
        int way = j % 4;
        lines[j] = line_at(60000 + set * 4 + way, 12'(((way * 4 + set % 4) << 6) | set));
        hold(lines[j]);
        first.push_back(send_req(lines[j], KIND_NEW));
      end
      for (int j = 0; j < LINES; j++) waiters[0].push_back(send_req(lines[j], KIND_WOKEN));
      await_dispatch("woken head sweep", first, 400);
      await_issue("woken head sweep");

      for (int round = 0; round < 2; round++) begin
        int probes[$];
        probes.delete();

        // Release the active entries, which wakes the waiters
        for (int j = 0; j < LINES; j++)
          void'(complete_now(lines[j], 1'b1, entry_of(1 + (j + round) % 3, 16'(j * 37 + group), (j + round) % 16)));
        await_dispatch("woken head sweep", waiters[round], 400);

        // Read each head with a response
        for (int j = 0; j < LINES; j++) probes.push_back(send_rsp(lines[j]));
        await_dispatch("woken head sweep", probes, 400);
        for (int j = 0; j < LINES; j++) begin
          int set = group * GROUP + j / 4;
          int way = j % 4;
          int expected = index_at.exists(waiters[round][j]) ? index_at[waiters[round][j]] : -1;
          int named = active_at.exists(probes[j]) ? active_at[probes[j]] : -2;
          logic [6:0] index = 7'(expected);
          reads++;
          if (named == -1)
            fail($sformatf("woken head, way %0d set %0d, wake %0d: response %0d shows the line idle", way, set,
                           round + 1, probes[j]));
          else if (expected < 0 || named != expected)
            fail($sformatf("woken head, way %0d set %0d, wake %0d: response %0d names entry %0d, woken entry %0d",
                           way, set, round + 1, probes[j], named, expected));
          if (expected >= 0) begin
            seen_one[way][set] |= index;
            seen_zero[way][set] |= ~index;
            if (expected < lowest[round]) lowest[round] = expected;
            if (expected > highest[round]) highest[round] = expected;
          end
        end

        // Queue the second waiters, last line first
        if (round == 0) begin
          for (int j = LINES - 1; j >= 0; j--) waiters[1].push_front(send_req(lines[j], KIND_WOKEN));
          await_issue("woken head sweep");
        end
      end

      // Release the second waiters
      for (int j = 0; j < LINES; j++) begin
        void'(complete_now(lines[j], 1'b1, entry_of(0, 0, 0)));
        release_line(lines[j]);
      end
      await_completions("woken head sweep");
      $display("progress cycle %0d: woken head sweep, sets %0d to %0d: first heads %0d to %0d, second heads %0d to %0d",
               cycle, group * GROUP, group * GROUP + GROUP - 1, lowest[0], highest[0], lowest[1], highest[1]);
    end
    empty_chain(pad_lines[1], PAD);

    // Report the index bits that each head register held as 0 and as 1
    foreach (seen_one[w, s]) begin
      all_one |= seen_one[w][s];
      all_zero |= seen_zero[w][s];
      if (&seen_one[w][s] && &seen_zero[w][s]) full_ways++;
    end
    $display("progress cycle %0d: woken head sweep, %0d heads read, %0d of 256 head registers held each bit at 0 and 1",
             cycle, reads, full_ways);
    $display("progress cycle %0d: woken head sweep, index bits seen at 1 %b, at 0 %b", cycle, all_one, all_zero);
    if (model.exact_active_checks - checks_before < reads)
      fail($sformatf("woken head sweep: the model fixed the active index of %0d of %0d responses",
                     model.exact_active_checks - checks_before, reads));
    drain();
  endtask

  // Hazards on one line and one way
  task automatic test_hazards();
    logic [39:0] a;
    logic [39:0] busy_lines[$];
    turn_lo = 20;
    turn_hi = 30;

    woken_head_sweep();
    reuse_after_chain();

    // Same line one, two and three cycles apart, and three or four in a row
    for (int gap = 1; gap <= 3; gap++) begin
      a = fresh_line(gap);
      void'(send_req(a, KIND_NEW));
      wait_cycles(gap);
      void'(send_req(a, KIND_WOKEN));
      wait_cycles(gap);
      void'(send_req(a, KIND_WOKEN));
      settle();
      drain();
    end
    a = fresh_line(9);
    void'(send_req(a, KIND_NEW));
    for (int i = 0; i < 3; i++) void'(send_req(a, KIND_WOKEN));
    void'(send_rsp(a));
    settle();
    drain();

    // Completion of the only transaction while a message to its line issues
    for (int offset = -5; offset <= 5; offset++) begin
      a = fresh_line(20 + offset + 5);
      hold(a);
      void'(send_req(a, KIND_NEW));
      settle();
      if (offset < 0) begin
        void'(send_req(a, offset <= -4 ? KIND_WOKEN : -1));
        void'(send_rsp(a));
        wait_cycles(-offset);
        finish(a, offset % 2 == 0, entry_of(2, 16'h3c3c, 7), 0);
      end else begin
        finish(a, offset % 2 == 0, entry_of(2, 16'h3c3c, 7), 0);
        wait_cycles(offset);
        void'(send_req(a, offset >= 4 ? KIND_NEW : -1));
        void'(send_rsp(a));
      end
      settle();
      drain();
    end

    // Append behind the tail around the tail's completion
    for (int offset = -4; offset <= 4; offset++) begin
      a = fresh_line(40 + offset + 4);
      make_waiter(a);
      finish(a, 1'b0, entry_of(1, 16'h00aa, 1), 0);
      wait_cycles(10);
      if (offset < 0) begin
        void'(send_req(a, offset <= -4 ? KIND_WOKEN : -1));
        wait_cycles(-offset);
        finish(a, 1'b1, entry_of(3, 16'h0055, 2), 0);
      end else begin
        finish(a, 1'b1, entry_of(3, 16'h0055, 2), 0);
        wait_cycles(offset);
        void'(send_req(a));
      end
      settle();
      drain();
    end

    // Release racing a request, then a second request
    for (int gap = 1; gap <= 8; gap++) begin
      int requests[$];
      a = fresh_line(50 + gap);
      hold(a);
      void'(send_req(a, KIND_NEW));
      settle();
      finish(a, 1'b1, entry_of(2, 16'h0f0f, 5), 0);
      requests.push_back(send_req(a));
      wait_cycles(gap);
      requests.push_back(send_req(a, KIND_WOKEN));
      wait_cycles(60);
      if (!sent_and_waiting(requests[1]))
        fail("free over a retaken way: second request dispatched while the first is active");
      $display("progress cycle %0d: free over a retaken way, requests %0d and %0d cycles after the release", cycle,
               accepted_at[requests[0]] - completed_at[longint'(a)],
               accepted_at[requests[1]] - completed_at[longint'(a)]);
      finish(a, 1'b0, entry_of(1, 16'h0100, 8), 0);
      settle();
      drain();
      check_order("free over a retaken way", requests);
    end

    // Another line of a full set takes the way that a completion frees
    retaken_way();

    // Response and request against a completion's credit pulse, one cycle at a time
    sweep_credit_pulse();

    // Completions and appends to one way at different sets, many cycles in a row
    for (int i = 0; i < 48; i++) begin
      busy_lines.push_back(line_at(4000 + i, i));
      hold(busy_lines[i]);
      void'(send_req(busy_lines[i], KIND_NEW));
    end
    settle();
    for (int i = 0; i < 48; i++) begin
      void'(send_req(busy_lines[(i + 24) % 48], i < 24 ? KIND_WOKEN : -1));
      finish(busy_lines[i], i % 3 == 0, entry_of(1 + i % 3, i * 77, i % 16), 0);
      wait_cycles(1);
    end
    settle();
    drain();

    // Random traffic with short turnaround on few lines
    pool_crowded(2, 2, 2, 4);
    turn_lo = 1;
    turn_hi = 8;
    busy_percent = 40;
    rsp_percent = 30;
    req_percent = 90;
    generator = 2;
    wait_cycles(2500);
    drain();
  endtask

  // A completion of the only entry of one line of a full set frees its way, and a request to another line of
  // the set takes that way. A second request to that line must chain behind the first. In the second variant
  // the completion wakes a waiter instead, so the set stays full and the requests park. Steps count the busy
  // stage of the first request from the cycle after the completion's busy stage.
  task automatic retaken_way();
    int set = 5;
    int lag;
    measure_credit_lag(lag);
    for (int variant = 0; variant < 2; variant++)
      for (int step = -3; step <= 8; step++) begin
        int          point = variant * 12 + step + 3;
        logic [39:0] busy[3];
        logic [39:0] x = line_at(40000 + point * 8, 12'((2 << 6) | set));
        logic [39:0] y = line_at(40001 + point * 8, 12'((3 << 6) | set));
        int          x_waiter = -1;
        int          x_late = -1;
        int          first_y;
        int          second_y;
        int          at;
        int          seen;
        string       what = "free";
        for (int i = 0; i < 3; i++) busy[i] = line_at(40002 + point * 8 + i, 12'(((4 + i) << 6) | set));

        // Fill the set, x third
        hold(busy[0]);
        void'(send_req(busy[0], KIND_NEW));
        hold(busy[1]);
        void'(send_req(busy[1], KIND_NEW));
        hold(x);
        void'(send_req(x, KIND_NEW));
        hold(busy[2]);
        void'(send_req(busy[2], KIND_NEW));
        hold(y);
        settle();
        if (variant == 1) begin
          what = "wake";
          x_waiter = send_req(x, KIND_WOKEN);
          settle();
        end

        // Complete x and send the requests to y around its busy stage
        finish(x, 1'b1, entry_of(1, 16'h0020 + point, 5), 6);
        at = forced_due(x) + lag - 3 + step;
        first_y = send_at(at, y, 1'b0, KIND_NEW);
        second_y = send_at(at + 1 + (step + 3) % 3, y, 1'b0);
        if (variant == 1) x_late = send_at(at + 5, x, 1'b0);
        wait_cycles(60);
        seen = accepted_at[first_y] - (model.get_line(x).history[0].left - 3);
        if (seen != step) fail($sformatf("bench: retaken way, request at step %0d instead of %0d", seen, step));

        // Check the first request, then free a way for it in the wake variant
        if (variant == 0 && sent_and_waiting(first_y))
          fail($sformatf("retaken way, step %0d: request %0d to y not dispatched after x freed its way", step,
                         first_y));
        if (variant == 1) begin
          if (sent_and_waiting(x_waiter))
            fail($sformatf("retaken way, wake at step %0d: waiter %0d of x not woken", step, x_waiter));
          if (!sent_and_waiting(first_y))
            fail($sformatf("retaken way, wake at step %0d: request %0d to y dispatched while its set was full", step,
                           first_y));
          finish(x, 1'b1, entry_of(2, 16'h0040 + point, 6), 0);
          wait_cycles(60);
          if (sent_and_waiting(first_y))
            fail($sformatf("retaken way, wake at step %0d: request %0d to y not dispatched after x went idle", step,
                           first_y));
        end
        if (!sent_and_waiting(second_y))
          fail($sformatf("retaken way, %s at step %0d: second request %0d to y dispatched while the first was busy",
                         what, step, second_y));

        // Complete y, which lets the second request go
        finish(y, 1'b1, entry_of(1, 16'h0080 + point, 7), 0);
        wait_cycles(60);
        if (sent_and_waiting(second_y))
          fail($sformatf("retaken way, %s at step %0d: second request %0d to y not dispatched after the first one",
                         what, step, second_y));
        else if (variant == 0 && step >= 0 && kind_at[second_y] != KIND_WOKEN)
          fail($sformatf("retaken way, step %0d: second request %0d to y dispatched as kind %0d, not woken", step,
                         second_y, kind_at[second_y]));
        $display("progress cycle %0d: retaken way, %s of x, y at step %0d: first request kind %0d, second kind %0d",
                 cycle, what, step, kind_at.exists(first_y) ? kind_at[first_y] : -1,
                 kind_at.exists(second_y) ? kind_at[second_y] : -1);
        drain();
        begin
          int pair[$] = '{first_y, second_y};
          check_order("retaken way", pair);
        end
        if (variant == 1) begin
          int pair[$] = '{x_waiter, x_late};
          check_order("retaken way, wake", pair);
        end
      end
  endtask

  // Credit lag of a lone completion
  task automatic measure_credit_lag(output int lag);
    logic [39:0] a = fresh_line(60);
    transaction  done;
    hold(a);
    void'(send_req(a, KIND_NEW));
    settle();
    finish(a, 1'b0, entry_of(1, 16'h0001, 1), 6);
    settle();
    done = model.get_line(a).history[$];
    lag = done.left - done.completed;
    $display("progress cycle %0d: completion credit %0d cycles after the completion", cycle, lag);
    drain();
  endtask

  // Offsets are acceptance cycles counted from the credit pulse of the completion
  task automatic sweep_credit_pulse();
    logic [39:0] a;
    transaction  done;
    int          lag;
    int          due;
    int          index;
    int          seq;
    string       what;
    string       outcome;

    measure_credit_lag(lag);

    // 0 response to an idle line, 1 response with a waiter, 2 request to an idle line
    for (int variant = 0; variant < 3; variant++)
      for (int offset = -5; offset <= 4; offset++) begin
        int waiter = -1;
        a = fresh_line(variant * 10 + offset + 5);
        hold(a);
        void'(send_req(a, KIND_NEW));
        settle();
        if (variant == 1) begin
          waiter = send_req(a, KIND_WOKEN);
          settle();
        end
        index = model.get_line(a).active.index;
        finish(a, variant == 1, entry_of(2, 16'h0c30 + offset, 5), 6);
        due = -1;
        foreach (jobs[i]) if (jobs[i].line == a && jobs[i].forced) due = jobs[i].due;
        seq = send_at(due + lag + offset, a, variant != 2, (variant < 2) ? -1 : (offset < WAKE_AGE) ? KIND_WOKEN :
                      KIND_NEW);
        settle();
        done = model.get_line(a).history[0];
        if (done.index != index || accepted_at[seq] - done.left != offset)
          fail($sformatf("bench: credit sweep message at offset %0d instead of %0d", accepted_at[seq] - done.left,
                         offset));
        if (variant == 2) begin
          what = "request";
          outcome = "new";
          if (kind_at[seq] == KIND_WOKEN) outcome = "woken";
        end else begin
          what = "response";
          if (variant == 1) what = "response with a waiter";
          outcome = "names the woken entry";
          if (active_at[seq] < 0) outcome = "line idle";
          if (active_at[seq] == index) outcome = "names the completed entry";

          // Check the response against the completion's busy stage, the cycle before the credit pulse
          if (offset < WAKE_AGE ? active_at[seq] != index :
              active_at[seq] != ((variant == 1) ? index_at[waiter] : -1))
            fail($sformatf("credit sweep, %s at offset %0d: %s", what, offset, outcome));
        end
        $display("progress cycle %0d: credit sweep, %s at offset %0d: %s", cycle, what, offset, outcome);
        drain();
      end
  endtask

  // Probe a line with a response and check its hit, way and ECC status
  task automatic probe_word(string name, logic [39:0] line, bit hit, int way, int ecc);
    int seq = send_rsp(line);
    settle();
    if (sent_and_waiting(seq)) fail($sformatf("%s: probe of line %h not dispatched", name, line));
    else if (hit_at[seq] != hit || (hit && way_at[seq] != way) || ecc_at[seq] != ecc)
      fail($sformatf("%s: line %h shows hit %0d way %0d ECC %0d, expected hit %0d way %0d ECC %0d", name, line,
                     hit_at[seq], way_at[seq], ecc_at[seq], hit, way, ecc));
  endtask

  // Slot 0 is taken first in an empty word, and a slot emptied by a removal is free again
  task automatic slot_order();
    logic [39:0] first_line = line_at(7001, 10'h2e9);
    logic [39:0] second_line = line_at(7002, 10'h2e9);
    logic [39:0] third_line = line_at(7003, 10'h2e9);
    int          victims = model.dispatched_victims;
    write_entry(first_line, entry_of(1, 16'h0e01, 1));
    wait_cycles(40);
    probe_word("slot order", first_line, 1'b1, 0, 0);
    write_entry(second_line, entry_of(2, 16'h0e02, 2));
    wait_cycles(40);
    probe_word("slot order", second_line, 1'b1, 1, 0);
    write_entry(first_line, entry_of(0, 0, 0));
    write_entry(third_line, entry_of(3, 16'h0e03, 3));
    wait_cycles(40);
    probe_word("slot order", third_line, 1'b1, 0, 0);
    probe_word("slot order", second_line, 1'b1, 1, 0);
    if (model.dispatched_victims != victims) fail("slot order: a write into a free slot evicted a line");
    $display("progress cycle %0d: slot order in one word checked", cycle);
    drain();
  endtask

  // Slots freed by a double error, victims' way and ECC status, and an injection kept armed by a removal
  task automatic ecc_word_cases();
    logic [39:0] lines[12];
    int          victims;
    for (int i = 0; i < 12; i++) lines[i] = line_at(7010 + i, 10'h2ea + 10'(i / 4) * 4);
    release_percent = 100;

    // Write two slots, then a double error on slot 0, whose slot the next line takes
    write_entry(lines[0], entry_of(1, 16'h0a01, 1));
    write_entry(lines[1], entry_of(2, 16'h0a02, 2));
    hold(lines[0]);
    void'(send_req(lines[0], KIND_NEW));
    settle();
    send_cfg(0, 2);
    settle();
    finish(lines[0], 1'b0, entry_of(3, 16'h0a03, 3));
    settle();
    wait_cycles(40);
    probe_word("double-error slot", lines[0], 1'b0, 0, 2);
    victims = model.dispatched_victims;
    write_entry(lines[2], entry_of(1, 16'h0a04, 4));
    wait_cycles(40);
    probe_word("double-error slot", lines[2], 1'b1, 0, 0);
    probe_word("double-error slot", lines[1], 1'b1, 1, 0);
    if (model.dispatched_victims != victims) fail("double-error slot: a write into a free slot evicted a line");
    drain();

    // Evict a clean slot 0 while slot 1 holds a single error, then evict slot 1
    write_entry(lines[4], entry_of(2, 16'h0b01, 1));
    hold(lines[5]);
    void'(send_req(lines[5], KIND_NEW));
    settle();
    send_cfg(0, 1);
    settle();
    finish(lines[5], 1'b0, entry_of(1, 16'h0b02, 2));
    settle();
    wait_cycles(40);
    victims = model.dispatched_victims;
    write_entry(lines[6], entry_of(3, 16'h0b03, 3));
    wait_cycles(20);
    write_entry(lines[7], entry_of(1, 16'h0b04, 4));
    wait_cycles(20);
    if (model.dispatched_victims != victims + 2 || !victim_result.exists(longint'(lines[4])) ||
        !victim_result.exists(longint'(lines[5])))
      fail($sformatf("victim fields: %0d victims, expected 2", model.dispatched_victims - victims));
    else if (victim_result[longint'(lines[4])][26] != 1'b0 || victim_result[longint'(lines[4])][3:2] != 2'd1 ||
             victim_result[longint'(lines[5])][26] != 1'b1 || victim_result[longint'(lines[5])][3:2] != 2'd0)
      fail($sformatf("victim fields: way %0d ECC %0d and way %0d ECC %0d, expected way 0 ECC 1 and way 1 ECC 0",
                     victim_result[longint'(lines[4])][26], victim_result[longint'(lines[4])][3:2],
                     victim_result[longint'(lines[5])][26], victim_result[longint'(lines[5])][3:2]));
    drain();

    // An update of stable state 0 for a line without an entry leaves ECC_INJECT armed
    hold(lines[8]);
    hold(lines[9]);
    void'(send_req(lines[8], KIND_NEW));
    void'(send_req(lines[9], KIND_NEW));
    settle();
    wait_cycles(40);
    send_cfg(0, 1);
    settle();
    finish(lines[8], 1'b0, entry_of(0, 0, 0));
    settle();
    finish(lines[9], 1'b0, entry_of(2, 16'h0c02, 5));
    settle();
    wait_cycles(40);
    probe_word("injection after a removal", lines[9], 1'b1, 0, 1);
    probe_word("injection after a removal", lines[8], 1'b0, 0, 1);
    release_percent = 50;
    $display("progress cycle %0d: freed slots, victim fields and an armed injection checked", cycle);
    drain();
  endtask

  // A clear and a double-error count on one edge leave zero. A response to a word with a double error moves
  // through a stream of responses that samples the count in every cycle, while a clear issues in a gap.
  task automatic clear_beside_count();
    logic [39:0] corrupt = line_at(7030, 10'h2f9);
    int          coincident = 0;
    release_percent = 100;
    write_entry(corrupt, entry_of(2, 16'h0f01, 1));
    hold(corrupt);
    void'(send_req(corrupt, KIND_NEW));
    settle();
    send_cfg(0, 2);
    settle();
    finish(corrupt, 1'b0, entry_of(2, 16'h0f02, 2));
    settle();
    wait_cycles(40);
    for (int offset = -8; offset <= 3; offset++) begin
      int    base;
      int    lookup;
      bit    rose = 1'b0;
      int    last_count;
      string change = "did not rise";

      // Raise the count to two or more
      void'(send_rsp(corrupt));
      void'(send_rsp(corrupt));
      settle();
      base = cycle + 6;
      sample_cycle.delete();
      sample_count.delete();
      sampling = 1'b1;
      for (int k = 0; k < 24; k++)
        if (k != 10 && k != 11 && k != 10 + offset)
          void'(send_at(base + k, line_at(7040 + (offset + 8) * 24 + k, 10'h3c0 + 10'(k)), 1'b1));
      lookup = send_at(base + 10 + offset, corrupt, 1'b1);
      send_cfg_at(base + 10, 1, 0);
      settle();
      sampling = 1'b0;

      // Check every step between samples one cycle apart
      if (sample_count.size() == 0 || sample_count[0] < 2)
        fail($sformatf("clear beside a count: count %0d before the clear, expected 2 or more",
                       sample_count.size() ? sample_count[0] : -1));
      for (int i = 1; i < sample_count.size(); i++) begin
        if (sample_count[i] > sample_count[i - 1]) rose = 1'b1;
        if (sample_cycle[i] == sample_cycle[i - 1] + 1 && sample_count[i - 1] != 0 &&
            sample_count[i] != 0 && sample_count[i] != sample_count[i - 1] &&
            sample_count[i] != sample_count[i - 1] + 1)
          fail($sformatf("clear beside a count: error count %0d, then %0d a cycle later", sample_count[i - 1],
                         sample_count[i]));
      end
      last_count = sample_count.size() ? sample_count[$] : -1;
      if (ecc_at[lookup] != 2) fail($sformatf("clear beside a count: lookup shows ECC %0d", ecc_at[lookup]));
      if (last_count == 0 && !rose) coincident++;
      if (rose) change = "rose";
      $display("progress cycle %0d: clear beside a count, lookup at offset %0d: count %0d, %s", cycle, offset,
               last_count, change);
    end
    if (coincident == 0) fail("clear beside a count: no lookup counted on the edge of the clear");
    release_percent = 50;
    drain();
    send_cfg(1, 0);
  endtask

  // Order of a woken message and a message that wait together behind a held dispatch
  task automatic woken_age_sweep();
    int checked = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int offset = -6; offset <= 6; offset++) begin
        logic [39:0] a = fresh_line(offset + 6);
        logic [39:0] blocker = fresh_line(offset + 20);
        logic [39:0] other = fresh_line(offset + 34);
        int          woken;
        int          message_seq;
        int          due;
        int          wake_age;
        hold(a);
        void'(send_req(a, KIND_NEW));
        settle();
        woken = send_req(a, KIND_WOKEN);
        settle();

        // Hold one dispatch at the output, then complete and send the message around the credit pulse
        ready_mode = 3;
        void'(send_rsp(blocker));
        settle();
        finish(a, 1'b0, entry_of(2, 16'h0700 + offset, 1), 6);
        due = -1;
        foreach (jobs[i]) if (jobs[i].line == a && jobs[i].forced) due = jobs[i].due;
        message_seq = send_at(due + 2 + offset, other, variant == 0, variant == 1 ? KIND_NEW : -1);
        settle();
        ready_mode = 0;
        wait_cycles(20);
        wake_age = model.get_line(a).history[0].left + WAKE_AGE;
        if (sent_and_waiting(woken) || sent_and_waiting(message_seq)) begin
          fail($sformatf("woken age: messages %0d and %0d not dispatched", woken, message_seq));
        end else begin
          int    age = accepted_at[message_seq];
          bit    message_first = dispatched_at[message_seq] < dispatched_at[woken];
          string what = "request";
          string winner = "woken";
          if (variant == 0) what = "response";
          if (message_first) winner = "message";
          $display("progress cycle %0d: woken age %0d, %s accepted in cycle %0d, %s first", cycle, wake_age, what,
                   age, winner);
          checked++;
          if (message_first != (age < wake_age))
            fail($sformatf("woken age: woken message of age %0d and message accepted in cycle %0d, %s first",
                           wake_age, age, winner));
        end
        drain();
      end
    if (checked < 8) fail($sformatf("woken age: only %0d orders checked", checked));
  endtask

  // Constrained random mix
  task automatic test_random();
    pool_crowded(6, 2, 3, 24);
    busy_percent = 20;
    rsp_percent = 25;
    req_percent = 75;
    cfg_permille = 10;
    inject_permille = 2;
    uncached_garbage_percent = 20;
    ready_mode = 1;
    ready_percent = 85;
    if (seed == 2) begin
      turn_lo = 40;
      turn_hi = 300;
    end else begin
      turn_lo = 1;
      turn_hi = 40;
    end
    generator = 2;
    wait_cycles(3000);
    ready_mode = 2;
    ready_low_lo = 20;
    ready_low_hi = 120;
    ready_high_lo = 50;
    ready_high_hi = 300;
    wait_cycles(2000);
    apply_reset(4);
    ready_mode = 1;
    wait_cycles(3000);
    drain(12000);
  endtask

  // Final checks and verdict
  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    model.final_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("summary: accepted %0d dispatched %0d (victims %0d) completions %0d", accepted_messages, dispatches,
             model.dispatched_victims, completions_sent);
    $display("summary: directory hits %0d misses %0d evictions %0d drops %0d, ECC single %0d double %0d", model.hits,
             model.misses, model.evictions, model.drops, model.ecc_single_seen, model.ecc_double_seen);
    $display("summary: %0d injections, %0d responses to idle lines checked against the directory", model.injections,
             model.response_checks);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first at %s", model.errors, model.first_error);
    $finish;
  endfunction

  // Run sequence
  initial begin
    model = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model.verbose = trace;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0) rng_state = 1;
    $display("progress: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Apply reset
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    since_reset = 0;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "burst": test_burst();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "parking": test_parking();
      "table_full": test_table_full();
      "directory": test_directory();
      "ecc": test_ecc();
      "hazards": test_hazards();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(2);
    end_run();
  end

endmodule
