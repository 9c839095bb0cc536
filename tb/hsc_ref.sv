// Sargasso-HSC reference model
package hsc_ref_pkg;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int EARLY = -32'sh3fff_ffff;

  // Cycles of freedom
  localparam int WINDOW   = 8;   // directory window of the specification
  localparam int YOUNG    = 32;  // an entry written later than this may be forwarded from the write buffer
  localparam int SETTLE   = 32;  // eviction and injection are decided by then

  localparam int KIND_NEW    = 0;
  localparam int KIND_WOKEN  = 1;
  localparam int KIND_RSP    = 2;
  localparam int KIND_VICTIM = 3;

  typedef struct packed {
    logic        valid;
    logic [39:0] line;
    logic [21:0] entry;
    logic [31:0] written;
    logic [31:0] order;
    logic [1:0]  slot;      // 2 while the physical slot is not known
    logic [1:0]  single;    // 0 clean, 1 maybe, 2 certain
  } dir_slot_t;

  typedef struct packed {
    dir_slot_t [1:0] slots;
    logic [1:0]      residue_lo;
    logic [1:0]      residue_hi;
    logic            fresh_valid;
    logic [39:0]     fresh_line;
    logic [21:0]     fresh_entry;
    logic [31:0]     fresh_written;
    logic [31:0]     touched;     // last update merged into the word, removals and scrubs included
  } dir_word_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [39:0] line;
    dir_word_t   word;
  } snapshot_t;

  class count_event;
    int lo;
    int hi;
    int weight;
    bit definite;
    int seen;
  endclass

  class message;
    int           seq;
    logic [143:0] data;
    logic [39:0]  line;
    int           accepted;
    bit           response;
    int           expect_kind;
    int           latency_bound;
    count_event   lookup;
  endclass

  // Cycles below are response acceptance cycles with an empty queue
  class transaction;
    int          index;
    logic [39:0] line;
    int          kind;
    int          start;       // first cycle that may see the transaction
    int          sure;        // first cycle that surely sees the line busy
    int          named;       // first cycle that surely sees this transaction
    transaction  waker;       // completed transaction that woke this one
    int          dispatched;
    int          completed;
    int          left;        // credit pulse of its completion
    bit          writes;      // its completion updates the directory
  endclass

  // Request channel entry
  class channel_entry;
    int address;              // -1 for a request
    int accepted;
    int left;
  endclass

  class victim_note;
    logic [39:0] line;
    logic [21:0] entry;
    int          evicted;
    int          slot;        // 2 while not known
    int          ecc_lo;
    int          ecc_hi;
  endclass

  class claim;
    logic [39:0] line;
    int          index;
    int          hi;
    int          made;
  endclass

  class line_state;
    logic [39:0] line;
    int          waiting[$];
    int          waiting_cycle[$];
    transaction  active;
    transaction  history[$];
    bit          wake_ready;
    logic [21:0] wake_entry;
    int          wake_cycle;
    victim_note  victims[$];
    bit          dropped;
    bit          overtaken;
    int          hold_until;
  endclass

  class word_history;
    snapshot_t snaps[$];
  endclass

  // Update that may have taken an injection, with the word it leaves in the other case
  class inject_candidate;
    int          key;
    int          cycle;
    dir_word_t   other;
    bit          injected;
  endclass

  class hsc_model;

    // Results
    int    errors;
    string first_error;
    int    now;

    // Outstanding work
    message      messages[int];
    int          responses[$];
    line_state   lines[longint];
    word_history words[int];
    transaction  in_use[128];
    int          set_busy[64];
    int          set_last_new[64];
    claim        claims[$];
    int          victims_pending;
    int          active_count;
    int          active_requests;

    // Table entries held. A request counts from its credit pulse and a victim from its dispatch, each until its
    // completion is sent, so the counts never exceed what the block holds.
    int          requests_issued;
    int          requests_done;
    int          victims_held;
    int          peak_held;
    int          peak_victims_full;

    // Configuration registers
    int          inject_value;
    channel_entry inject_write;
    int          last_write;
    int          last_write_left;
    int          writes_queued;
    transaction  injected;
    int          injected_value;
    bit          inject_choice;
    inject_candidate candidates[$];
    channel_entry clears[$];
    channel_entry request_channel[$];
    transaction  completion_channel[$];
    int          request_initial;
    int          completion_initial;
    count_event  count_events[$];

    int          write_order;

    // Dispatch statistics
    int          last_kind;
    int          last_latency;
    int          last_wake_latency;
    int          dispatched_victims;
    int          evictions;
    int          drops;
    int          hits;
    int          misses;
    int          ecc_single_seen;
    int          ecc_double_seen;
    int          response_checks;
    int          exact_active_checks;    // responses with one allowed active index
    int          injections;

    bit          latency_bounds;
    bit          verbose;

    function new();
      reset_state();
      errors = 0;
      first_error = "";
      latency_bounds = 0;
      verbose = 0;
    endfunction

    function void reset_state();
      messages.delete();
      responses.delete();
      lines.delete();
      words.delete();
      foreach (in_use[i]) in_use[i] = null;
      foreach (set_busy[i]) set_busy[i] = 0;
      foreach (set_last_new[i]) set_last_new[i] = -1;
      claims.delete();
      victims_pending = 0;
      active_count = 0;
      active_requests = 0;
      requests_issued = 0;
      requests_done = 0;
      victims_held = 0;
      inject_value = 0;
      inject_write = null;
      last_write = EARLY;
      last_write_left = EARLY;
      writes_queued = 0;
      injected = null;
      injected_value = 0;
      inject_choice = 0;
      candidates.delete();
      clears.delete();
      request_channel.delete();
      completion_channel.delete();
      request_initial = 8;
      completion_initial = 4;
      count_events.delete();
      write_order = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = $sformatf("cycle %0d: %s", now, text);
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    // Reset of the block: every message, transaction and directory entry is lost
    function void block_reset(int cycle);
      now = cycle;
      reset_state();
    endfunction

    function line_state get_line(logic [39:0] line);
      longint key = longint'(line);
      if (!lines.exists(key)) begin
        line_state created = new;
        created.line = line;
        created.active = null;
        created.wake_ready = 0;
        created.wake_entry = '0;
        created.wake_cycle = EARLY;
        created.dropped = 0;
        created.overtaken = 0;
        created.hold_until = EARLY;
        lines[key] = created;
      end
      return lines[key];
    endfunction

    function word_history get_word(logic [39:0] line);
      int key = int'(line[9:0]);
      if (!words.exists(key)) begin
        word_history created = new;
        snapshot_t base;
        base = '0;
        base.cycle = EARLY;
        base.word.touched = EARLY;
        base.word.slots[0].slot = 2;
        base.word.slots[1].slot = 2;
        created.snaps.push_back(base);
        words[key] = created;
      end
      return words[key];
    endfunction

    // Queries for the stimulus
    function bit line_idle(logic [39:0] line);
      line_state state = get_line(line);
      return state.active == null && state.waiting.size() == 0 && state.victims.size() == 0;
    endfunction

    function bit line_active(logic [39:0] line);
      line_state state = get_line(line);
      return state.active != null;
    endfunction

    function bit line_blocked(logic [39:0] line);
      line_state state = get_line(line);
      return state.victims.size() != 0;
    endfunction

    function int hold_until(logic [39:0] line);
      line_state state = get_line(line);
      return state.hold_until;
    endfunction

    // Only a write settles a victim that a request overtook, whether it was dropped or still waits
    function bit line_overtaken(logic [39:0] line);
      line_state state = get_line(line);
      return state.overtaken;
    endfunction

    function bit line_dropped(logic [39:0] line);
      line_state state = get_line(line);
      return state.dropped;
    endfunction

    function int outstanding();
      return messages.size() + active_count + victims_pending;
    endfunction

    // Tell whether a completion would write the directory and evict a line whose state is unsure
    function bit write_unsafe(logic [39:0] line, bit is_release, logic [21:0] entry);
      word_history history;
      dir_word_t   word;
      int          older;
      line_state   evicted;
      if (is_release && !line_dropped(line)) return 0;
      if (entry[21:20] == 0) return 0;
      history = get_word(line);
      word = history.snaps[$].word;
      for (int p = 0; p < 2; p++)
        if (word.slots[p].valid && word.slots[p].line == line) return 0;
      if (!(word.slots[0].valid && word.slots[1].valid)) return 0;
      older = (word.slots[0].order < word.slots[1].order) ? 0 : 1;
      evicted = get_line(word.slots[older].line);
      return eviction_kind(evicted) == 2;
    endfunction

    // Eviction outcome (0 victim, 1 drop, 2 unknown)
    function int eviction_kind(line_state state);
      transaction last;
      if (state.victims.size() != 0) return 2;
      if (state.active != null) return 1;
      if (state.waiting.size() == 0) return 0;
      if (state.history.size() == 0) return 0;
      last = state.history[$];
      if (last.left == NEVER) return 2;
      foreach (state.waiting_cycle[i]) if (state.waiting_cycle[i] < last.left - 1) return 2;
      return 0;
    endfunction

    // Acceptance of a message at the ingress
    function void accept(bit response, logic [143:0] data, int cycle, int expect_kind, int latency_bound);
      message    record;
      line_state state;
      now = cycle;
      if (!response && data[143:138] == 6'h3f) begin
        configure(data, cycle);
        return;
      end
      if (!response) begin
        channel_entry entry = new;
        entry.address = -1;
        entry.accepted = cycle;
        entry.left = NEVER;
        request_channel.push_back(entry);
      end
      record = new;
      record.seq = int'(data[87:56]);
      record.data = data;
      record.line = data[127:88];
      record.accepted = cycle;
      record.response = response;
      record.expect_kind = expect_kind;
      record.latency_bound = latency_bound;
      record.lookup = null;
      if (messages.exists(record.seq)) begin
        fail($sformatf("bench: sequence number %0d used twice", record.seq));
        return;
      end
      messages[record.seq] = record;
      if (word_may_hold_double(record.line)) add_possible_lookup(record, cycle);
      if (response) begin
        responses.push_back(record.seq);
      end else begin
        state = get_line(record.line);
        state.waiting.push_back(record.seq);
        state.waiting_cycle.push_back(cycle);
      end
    endfunction

    function void configure(logic [143:0] data, int cycle);
      channel_entry entry = new;
      entry.address = int'(data[87:80]);
      entry.accepted = cycle;
      entry.left = NEVER;
      request_channel.push_back(entry);
      case (data[87:80])
        8'h00: begin
          if (inject_value != 0) fail("bench: ECC_INJECT written while an injection is pending");
          inject_value = int'(data[1:0]);
          inject_write = entry;
          if (data[1:0] != 0 && update_may_wait(cycle))
            fail("bench: ECC_INJECT sent while an update may wait");
        end
        8'h01: clears.push_back(entry);
        default: ;
      endcase
    endfunction

    // Map credit pulses to queued messages. Past the credits of reset, each pulse means that the oldest message
    // has left its queue.
    function void request_credit(int cycle);
      if (request_initial > 0) begin
        request_initial--;
        return;
      end
      if (request_channel.size() == 0) begin
        fail("request credit with no request in the queue");
        return;
      end
      request_channel[0].left = cycle;
      if (verbose && request_channel[0].address >= 0)
        $display("trace %0d configuration write of cycle %0d has left its queue", cycle, request_channel[0].accepted);
      if (request_channel[0].address < 0) begin
        requests_issued++;
        check_table();
      end
      void'(request_channel.pop_front());
    endfunction

    function int requests_held();
      return requests_issued - requests_done;
    endfunction

    // Requests take an entry only while more than 8 are free and victims only while more than 4 are free
    function void check_table();
      int requests = requests_held();
      if (requests + victims_held > peak_held) peak_held = requests + victims_held;
      if (requests == 120 && victims_held > peak_victims_full) peak_victims_full = victims_held;
      if (requests > 120) fail($sformatf("%0d requests hold table entries, at most 120 may", requests));
      if (requests + victims_held > 124)
        fail($sformatf("%0d requests and %0d victims hold table entries, leaving fewer than 4 for responses",
                       requests, victims_held));
    endfunction

    function void completion_credit(int cycle);
      if (completion_initial > 0) begin
        completion_initial--;
        return;
      end
      if (completion_channel.size() == 0) begin
        fail("completion credit with no completion in the queue");
        return;
      end
      completion_channel[0].left = cycle;
      if (completion_channel[0].writes) begin
        writes_queued--;
        last_write_left = cycle;
      end
      void'(completion_channel.pop_front());
    endfunction

    // Updates have no merge deadline, so an update counts as waiting until SETTLE cycles after it left its queue
    function bit update_may_wait(int cycle);
      return writes_queued != 0 || last_write_left > cycle - SETTLE || victims_pending != 0;
    endfunction

    // The injected update may still wait, so an update of another bank could be merged first
    function bit injection_open(int cycle);
      return injected != null && (injected.left == NEVER || cycle < injected.left + SETTLE);
    endfunction

    function bit inject_blocks(logic [39:0] line, int cycle);
      return !inject_choice && injection_open(cycle) && line[1:0] != injected.line[1:0];
    endfunction

    // An injection is certain to apply to a completion sent from two cycles after it left its queue
    function bit inject_settled(int cycle);
      if (inject_value == 0 || inject_write == null) return 1;
      return inject_write.left != NEVER && cycle >= inject_write.left + 2;
    endfunction

    // The array may still hold a word that a young update replaces, so earlier words count as well
    function bit word_may_hold_double(logic [39:0] line);
      word_history history = get_word(line);
      for (int i = history.snaps.size() - 1; i >= 0; i--) begin
        dir_word_t word = history.snaps[i].word;
        if (word.residue_hi != 0 || (word.fresh_valid && int'(word.fresh_written) > now - YOUNG)) return 1;
        if (int'($signed(history.snaps[i].cycle)) <= now - YOUNG) break;
      end
      return 0;
    endfunction

    function void add_possible_lookup(message record, int cycle);
      count_event event_record = new;
      event_record.lo = cycle + 1;
      event_record.hi = NEVER;
      event_record.weight = 1;
      event_record.definite = 0;
      event_record.seen = NEVER;
      record.lookup = event_record;
      count_events.push_back(event_record);
    endfunction

    // Completion sent by the handler engines
    function void completion(logic [79:0] data, int cycle);
      int          index = int'(data[77:71]);
      logic [39:0] line = data[70:31];
      logic [21:0] entry = data[30:9];
      bit          is_release = data[79:78] == 2'd1;
      transaction  done = in_use[index];
      line_state   state = get_line(line);
      bit          writes;
      now = cycle;
      if (done == null) begin
        fail($sformatf("bench: completion for entry %0d that is not active", index));
        return;
      end
      if (done.line != line) begin
        fail($sformatf("bench: completion for entry %0d line %h that is not active", index, line));
        return;
      end
      done.completed = cycle;
      completion_channel.push_back(done);
      in_use[index] = null;
      state.active = null;
      active_count--;
      if (done.kind == KIND_VICTIM) begin
        victims_held--;
      end else begin
        active_requests--;
        requests_done++;
      end
      set_busy[line[5:0]]--;
      state.wake_ready = 1;
      state.wake_entry = entry;
      state.wake_cycle = cycle;
      writes = !is_release || state.dropped;
      done.writes = writes;
      if (writes) writes_queued++;
      state.dropped = 0;
      state.overtaken = 0;
      if (count_events.size() != 0) add_replay_lookup(line, cycle);
      if (writes) write_directory(line, entry, cycle, done);
    endfunction

    // A line of a set going idle may replay one parked request, which looks up again
    function void add_replay_lookup(logic [39:0] line, int cycle);
      foreach (messages[seq])
        if (!messages[seq].response && messages[seq].line[5:0] == line[5:0] && messages[seq].lookup != null) begin
          count_event event_record = new;
          event_record.lo = cycle;
          event_record.hi = cycle + 256;
          event_record.weight = 1;
          event_record.definite = 0;
          event_record.seen = NEVER;
          count_events.push_back(event_record);
          return;
        end
    endfunction

    function void write_directory(logic [39:0] line, logic [21:0] entry, int cycle, transaction done);
      word_history     history = get_word(line);
      dir_word_t       word = history.snaps[$].word;
      dir_word_t       chosen;
      snapshot_t       snap;
      inject_candidate candidate;
      int              own = -1;
      int              position = -1;
      int              inject = 0;
      logic [1:0]      slot = 2;
      int              read_lo = 0;
      int              read_hi = 0;

      for (int p = 0; p < 2; p++)
        if (word.slots[p].valid && word.slots[p].line == line) own = p;
      last_write = cycle;

      // Note the ECC status of the word as this update reads it
      for (int p = 0; p < 2; p++) begin
        if (word.slots[p].valid && word.slots[p].single == 2) read_lo = 1;
        if (word.slots[p].valid && word.slots[p].single != 0) read_hi = 1;
      end
      if (candidates.size() != 0) begin
        read_lo = 0;
        read_hi = 1;
      end

      // Take a pending injection, which an update of stable state 0 leaves armed
      if (inject_value != 0 && entry[21:20] != 0) begin
        if (!inject_settled(cycle))
          fail("bench: directory write too close to ECC_INJECT");
        inject = inject_value;
        inject_value = 0;
        injections++;
      end

      // Rewrite the whole word: singles corrected, double-error entries cleared
      for (int p = 0; p < 2; p++) word.slots[p].single = 0;
      word.residue_lo = 0;
      word.residue_hi = 0;

      // Choose the slot
      if (entry[21:20] != 0) begin
        if (own >= 0) begin
          position = own;
          slot = word.slots[own].slot;
        end else if (!word.slots[0].valid || !word.slots[1].valid) begin
          position = word.slots[0].valid ? 1 : 0;
          if (!word.slots[1 - position].valid) slot = 2'd0;
          else if (word.slots[1 - position].slot != 2) slot = 2'd1 - word.slots[1 - position].slot;
        end else begin
          position = (word.slots[0].order < word.slots[1].order) ? 0 : 1;
          slot = word.slots[position].slot;
          evict(word.slots[position], cycle, read_lo, read_hi);
        end
        write_order++;
      end

      // Decide which update carries the injection
      if (inject != 0) begin
        injected = done;
        injected_value = inject;
        candidates.delete();
        chosen = placed(word, line, entry, cycle, own, position, slot, inject);
        if (inject >= 2) add_double_lookups(line, cycle);
        if (inject_choice) begin
          candidate = new;
          candidate.key = int'(line[9:0]);
          candidate.cycle = cycle;
          candidate.other = placed(word, line, entry, cycle, own, position, slot, 0);
          candidate.injected = 1;
          candidates.push_back(candidate);
        end
      end else begin
        chosen = placed(word, line, entry, cycle, own, position, slot, 0);
        if (injection_open(cycle) && line[1:0] != injected.line[1:0]) begin
          if (!inject_choice || entry[21:20] == 0 || candidates.size() == 0) begin
            fail($sformatf("bench: update of line %h while the injected update of bank %0d may wait", line,
                           injected.line[1:0]));
          end else begin
            candidate = new;
            candidate.key = int'(line[9:0]);
            candidate.cycle = cycle;
            candidate.other = placed(word, line, entry, cycle, own, position, slot, injected_value);
            candidate.injected = 0;
            candidates.push_back(candidate);
            if (injected_value >= 2) add_double_lookups(line, cycle);
          end
        end
      end

      snap.cycle = cycle;
      snap.line = line;
      snap.word = chosen;
      history.snaps.push_back(snap);
      if (history.snaps.size() > 64) void'(history.snaps.pop_front());
    endfunction

    // Word after an update, with the injection flipping one or two bits of the written entry
    function dir_word_t placed(dir_word_t word, logic [39:0] line, logic [21:0] entry, int cycle, int own,
                               int position, logic [1:0] slot, int inject);
      int valid_after;
      word.touched = cycle;
      if (entry[21:20] == 0) begin
        if (own >= 0) word.slots[own].valid = 0;
      end else begin
        word.slots[position].valid = 1;
        word.slots[position].line = line;
        word.slots[position].entry = entry;
        word.slots[position].written = cycle;
        word.slots[position].order = write_order;
        word.slots[position].slot = slot;
        word.slots[position].single = (inject == 1) ? 2 : 0;
        if (inject >= 2) begin
          word.slots[position].valid = 0;
          word.fresh_valid = 1;
          word.fresh_line = line;
          word.fresh_entry = entry;
          word.fresh_written = cycle;
          word.residue_lo = 1;
          word.residue_hi = 1;
        end
      end
      valid_after = int'(word.slots[0].valid) + int'(word.slots[1].valid);
      if (int'(word.residue_hi) > 2 - valid_after) word.residue_hi = 2 - valid_after;
      if (word.residue_lo > word.residue_hi) word.residue_lo = word.residue_hi;
      return word;
    endfunction

    // Move the injection to the update of another bank when a lookup shows it there
    function bit swap_candidates(int key);
      int mine = -1;
      int target = -1;
      foreach (candidates[i]) begin
        word_history history = words[candidates[i].key];
        if (int'($signed(history.snaps[$].cycle)) != candidates[i].cycle) return 0;
        if (candidates[i].key == key) mine = i;
      end
      if (mine < 0 || candidates.size() < 2) return 0;
      if (!candidates[mine].injected) target = mine;
      else if (candidates.size() == 2) target = 1 - mine;
      else return 0;
      foreach (candidates[i])
        if (candidates[i].injected != (i == target)) begin
          word_history history = words[candidates[i].key];
          dir_word_t   other = candidates[i].other;
          candidates[i].other = history.snaps[$].word;
          history.snaps[$].word = other;
          candidates[i].injected = i == target;
        end
      return 1;
    endfunction

    function void add_double_lookups(logic [39:0] line, int cycle);
      foreach (messages[seq])
        if (messages[seq].line[9:0] == line[9:0] && messages[seq].lookup == null)
          add_possible_lookup(messages[seq], cycle);
    endfunction

    function void evict(dir_slot_t slot, int cycle, int read_lo, int read_hi);
      line_state state = get_line(slot.line);
      int        outcome = eviction_kind(state);
      evictions++;
      if (verbose)
        $display("trace %0d eviction of line %h entry %h outcome %0d", cycle, slot.line, slot.entry, outcome);
      if (outcome == 0) begin
        victim_note note = new;
        note.line = slot.line;
        note.entry = slot.entry;
        note.evicted = cycle;
        note.slot = int'(slot.slot);
        note.ecc_lo = read_lo;
        note.ecc_hi = read_hi;
        state.victims.push_back(note);
        victims_pending++;
      end else if (outcome == 1) begin
        drops++;
        state.dropped = 1;
        state.hold_until = cycle + SETTLE;
      end else begin
        fail($sformatf("bench: eviction of line %h in an unsure state", slot.line));
      end
    endfunction

    // Dispatch taken by the handler engines
    function void dispatch(logic [223:0] data, int first, int cycle);
      int           kind = int'(data[223:222]);
      int           index = int'(data[221:215]);
      logic [27:0]  result = data[214:187];
      int           active_index = int'(data[186:180]);
      logic [143:0] body = data[179:36];
      bit           active_valid = data[35];
      int           count = int'(data[34:27]);
      int           seq;
      message       record;
      line_state    state;
      transaction   started;

      now = cycle;
      last_kind = kind;
      last_latency = -1;
      last_wake_latency = -1;
      if (data[26:0] != 0) fail($sformatf("dispatch spare bits [26:0] not zero: %h", data[26:0]));
      if (result[1:0] != 0) fail($sformatf("directory result spare bits not zero: %b", result[1:0]));

      if (kind != KIND_RSP && (active_valid || active_index != 0))
        fail($sformatf("dispatch of kind %0d with active valid %0d and active index %0d", kind, active_valid,
                       active_index));

      if (kind == KIND_VICTIM) begin
        check_victim(data, first);
        check_count(count, EARLY, first);
        return;
      end

      seq = int'(body[87:56]);
      if (!messages.exists(seq)) begin
        fail($sformatf("dispatch of a message never accepted or already dispatched (kind %0d, seq %0d, line %h)",
                       kind, seq, body[127:88]));
        return;
      end
      record = messages[seq];
      messages.delete(seq);
      if (body !== record.data)
        fail($sformatf("message %0d changed: sent %h dispatched %h", seq, record.data, body));
      state = get_line(record.line);
      if (kind != KIND_WOKEN) begin
        last_latency = first - record.accepted;
        if (latency_bounds && record.latency_bound < 0 && last_latency > 7)
          fail($sformatf("message %0d latency %0d above 7", seq, last_latency));
        if (record.latency_bound >= 0 && last_latency > record.latency_bound)
          fail($sformatf("message %0d latency %0d above %0d", seq, last_latency, record.latency_bound));
      end

      if (record.response) begin
        if (kind != KIND_RSP) fail($sformatf("response %0d dispatched as kind %0d", seq, kind));
        if (responses.size() == 0 || responses[0] != seq)
          fail($sformatf("response %0d overtook an older response", seq));
        remove_value(responses, seq);
        if (in_use[index] != null)
          fail($sformatf("response %0d has table index %0d, in use by line %h", seq, index, in_use[index].line));
        check_active(record, state, active_valid, active_index, first);
        if (response_sees_idle(record, state, first)) begin
          response_checks++;
          check_directory(record, result, first);
        end
        update_lookup(record, kind, result, first);
        check_count(count, record.accepted, first, 1'b1);
        return;
      end

      if (kind != KIND_NEW && kind != KIND_WOKEN)
        fail($sformatf("request %0d dispatched as kind %0d", seq, kind));
      if (record.expect_kind >= 0 && kind != record.expect_kind)
        fail($sformatf("request %0d to line %h dispatched as kind %0d, expected %0d", seq, record.line, kind,
                       record.expect_kind));
      if (state.waiting.size() == 0 || state.waiting[0] != seq)
        fail($sformatf("request %0d to line %h overtook an older request of its line", seq, record.line));
      for (int i = 0; i < state.waiting.size(); i++)
        if (state.waiting[i] == seq) begin
          state.waiting.delete(i);
          state.waiting_cycle.delete(i);
          break;
        end
      if (in_use[index] != null)
        fail($sformatf("request %0d has table index %0d, in use by line %h", seq, index, in_use[index].line));
      if (state.active != null)
        fail($sformatf("request %0d dispatched while line %h has active entry %0d", seq, record.line,
                       state.active.index));

      started = new;
      started.index = index;
      started.line = record.line;
      started.kind = kind;
      started.dispatched = first;
      started.completed = NEVER;
      started.left = NEVER;
      started.waker = null;
      if (kind == KIND_WOKEN) begin
        logic [27:0] expected;
        transaction  waker = (state.history.size() != 0) ? state.history[$] : null;
        if (!state.wake_ready)
          fail($sformatf("request %0d to line %h woken without a completion of its line", seq, record.line));
        else if (waker != null && waker.left != NEVER && record.accepted > waker.left - 2)
          fail($sformatf("request %0d to line %h accepted in cycle %0d woken by entry %0d, which left in cycle %0d",
                         seq, record.line, record.accepted, waker.index, waker.left));
        expected = woken_result(state.wake_entry);
        if (result !== expected)
          fail($sformatf("woken request %0d to line %h: directory result %h, completion gives %h", seq,
                         record.line, result, expected));
        last_wake_latency = first - state.wake_cycle;
        if (latency_bounds && last_wake_latency > 6)
          fail($sformatf("woken request %0d latency %0d above 6", seq, last_wake_latency));
        started.start = state.wake_cycle;
        started.sure = state.wake_cycle;
        started.named = NEVER;
        started.waker = waker;
      end else begin
        int set = int'(record.line[5:0]);
        if (state.victims.size() != 0) take_evicted(record, state, result);
        else check_directory(record, result, first);
        if (set_last_new[set] > seq)
          fail($sformatf("new request %0d of set %0d dispatched after younger request %0d of that set", seq, set,
                         set_last_new[set]));
        else
          set_last_new[set] = seq;
        started.start = record.accepted + 1;
        started.sure = first - 1;
        started.named = first - 1;
      end
      start_transaction(state, started);
      update_lookup(record, kind, result, first);
      check_count(count, record.accepted, first);
    endfunction

    function void remove_value(ref int values[$], input int value);
      for (int i = 0; i < values.size(); i++)
        if (values[i] == value) begin
          values.delete(i);
          return;
        end
    endfunction

    function logic [27:0] woken_result(logic [21:0] entry);
      logic [27:0] result = '0;
      if (entry[21:20] != 0) begin
        result[27] = 1'b1;
        result[25:4] = entry;
      end
      return result;
    endfunction

    function void start_transaction(line_state state, transaction started);
      int set = int'(state.line[5:0]);
      in_use[started.index] = started;
      state.active = started;
      state.wake_ready = 0;
      state.history.push_back(started);
      if (state.history.size() > 16) void'(state.history.pop_front());
      active_count++;
      if (started.kind != KIND_VICTIM) active_requests++;
      set_busy[set]++;
      if (set_busy[set] > 4) fail($sformatf("set %0d holds %0d busy lines", set, set_busy[set]));
      resolve_claims(state, started);
    endfunction

    function void check_victim(logic [223:0] data, int first);
      logic [143:0] body = data[179:36];
      logic [39:0]  line = body[127:88];
      logic [27:0]  result = data[214:187];
      int           index = int'(data[221:215]);
      line_state    state = get_line(line);
      victim_note   note;
      transaction   started;
      if (body !== {6'd0, 4'd0, 6'd0, line, 88'd0})
        fail($sformatf("victim message field %h is not opcode 0, source 0, line, zero data", body));
      if (state.victims.size() == 0) begin
        fail($sformatf("victim of line %h that no update evicted", line));
        return;
      end
      note = state.victims.pop_front();
      victims_pending--;
      dispatched_victims++;
      victims_held++;
      check_table();
      if (result[27] !== 1'b1 || result[25:4] !== note.entry || result[3:2] > 1)
        fail($sformatf("victim of line %h: directory result %h, evicted entry %h", line, result, note.entry));
      if (note.slot != 2 && int'(result[26]) != note.slot)
        fail($sformatf("victim of line %h: way %0d, evicted from slot %0d", line, result[26], note.slot));
      if (int'(result[3:2]) < note.ecc_lo || int'(result[3:2]) > note.ecc_hi)
        fail($sformatf("victim of line %h: ECC status %0d, the evicting update read %0d to %0d", line, result[3:2],
                       note.ecc_lo, note.ecc_hi));
      if (in_use[index] != null)
        fail($sformatf("victim of line %h has table index %0d, in use by line %h", line, index, in_use[index].line));
      if (state.active != null)
        fail($sformatf("victim of line %h dispatched while entry %0d is active", line, state.active.index));
      started = new;
      started.index = index;
      started.line = line;
      started.kind = KIND_VICTIM;
      started.dispatched = first;
      started.completed = NEVER;
      started.left = NEVER;
      started.waker = null;
      started.start = note.evicted + 1;
      started.sure = first - 1;
      started.named = first - 1;
      start_transaction(state, started);
    endfunction

    // Check a new request that overtook a victim
    function void take_evicted(message record, line_state state, logic [27:0] result);
      victim_note note = state.victims[0];
      if (result[27]) hits++; else misses++;
      if (result[27] !== 1'b1 || result[25:4] !== note.entry || result[3:2] == 3) begin
        // Keep the victim, which the block evidently still holds, to limit the errors that follow
        fail($sformatf("new request %0d to line %h ahead of its victim: directory result %s, evicted entry %h",
                       record.seq, record.line, show_result(result), note.entry));
        return;
      end
      if (note.slot != 2 && int'(result[26]) != note.slot && result[26] !== 1'b0)
        fail($sformatf("new request %0d to line %h ahead of its victim: way %0d, the entry was in slot %0d", record.seq,
                       record.line, result[26], note.slot));
      void'(state.victims.pop_front());
      victims_pending--;
      drops++;
      state.dropped = 1;
      state.overtaken = 1;
      state.hold_until = now + SETTLE;
    endfunction

    // Response window of a transaction. A completion takes effect in its busy stage, the cycle before its credit
    // pulse, so a response accepted four or more cycles before the pulse names the completed entry and one accepted
    // later names the woken entry.
    function int named_from(transaction item);
      if (item.kind != KIND_WOKEN) return item.named;
      if (item.waker == null || item.waker.left == NEVER) return NEVER;
      return item.waker.left - 3;
    endfunction

    function int named_until(transaction item);
      return (item.left == NEVER) ? NEVER : item.left - 4;
    endfunction

    // Looser end for the directory check of a response, which is skipped while the line may still be busy
    function int seen_until(transaction item);
      return (item.left == NEVER) ? NEVER : item.left - 2;
    endfunction

    // Active index of a response against the transactions of its line. A dispatch comes at least three cycles after
    // its busy stage, so the response counts as accepted between its acceptance and six cycles before its dispatch.
    function void check_active(message record, line_state state, bit active_valid, int active_index, int first);
      int  lo = record.accepted;
      int  hi = first - 6;
      int  covered_to;
      bit  busy_throughout;
      bit  matched = 0;
      transaction sole = null;
      transaction ordered[$];

      foreach (state.history[i]) ordered.push_back(state.history[i]);
      ordered.sort() with (item.sure);

      // Find whether the line was busy over the whole window
      covered_to = lo - 1;
      foreach (ordered[i]) begin
        int busy_to = named_until(ordered[i]);
        if (ordered[i].sure <= covered_to + 1 && busy_to > covered_to) covered_to = busy_to;
        if (named_from(ordered[i]) <= lo && busy_to >= hi) sole = ordered[i];
      end
      busy_throughout = covered_to >= hi;

      if (!active_valid) begin
        if (active_index != 0)
          fail($sformatf("response %0d: active valid 0 with active index %0d", record.seq, active_index));
        if (busy_throughout)
          fail($sformatf("response %0d to line %h: active valid 0, line busy with entry %0d", record.seq, record.line,
                         (sole != null) ? sole.index : -1));
        return;
      end

      if (sole != null) begin
        exact_active_checks++;
        if (active_index != sole.index)
          fail($sformatf("response %0d to line %h: active index %0d, active entry %0d", record.seq, record.line,
                         active_index, sole.index));
        return;
      end
      foreach (ordered[i])
        if (ordered[i].index == active_index && ordered[i].start <= hi && named_until(ordered[i]) >= lo)
          matched = 1;
      if (matched) return;
      if (undispatched_before(state, hi)) begin
        claim pending = new;
        pending.line = record.line;
        pending.index = active_index;
        pending.hi = hi;
        pending.made = record.seq;
        claims.push_back(pending);
        return;
      end
      fail($sformatf("response %0d to line %h: active index %0d names no transaction of the line", record.seq,
                     record.line, active_index));
    endfunction

    function bit undispatched_before(line_state state, int hi);
      foreach (state.waiting_cycle[i]) if (state.waiting_cycle[i] <= hi) return 1;
      foreach (state.victims[i]) if (state.victims[i].evicted <= hi) return 1;
      return 0;
    endfunction

    function void resolve_claims(line_state state, transaction started);
      for (int i = claims.size() - 1; i >= 0; i--) begin
        if (claims[i].line != state.line) continue;
        if (claims[i].index == started.index && started.start <= claims[i].hi) begin
          claims.delete(i);
        end else if (!undispatched_before(state, claims[i].hi)) begin
          fail($sformatf("response %0d to line %h: active index %0d named no transaction of the line",
                         claims[i].made, state.line, claims[i].index));
          claims.delete(i);
        end
      end
    endfunction

    // Directory result of a new request against the reference directory
    function void check_directory(message record, logic [27:0] result, int first);
      word_history history = get_word(record.line);
      int          a = record.accepted;
      int          kmin = 0;
      int          kmax = 0;
      int          last = history.snaps.size() - 1;
      int          upper = (a + WINDOW > first + 3) ? a + WINDOW : first + 3;
      bit          found;

      for (int i = 1; i <= last; i++) begin
        int c = int'($signed(history.snaps[i].cycle));
        if (c <= a - WINDOW || (history.snaps[i].line == record.line && c < first)) kmin = i;
        if (c < upper) kmax = i;
      end
      if (kmax < kmin) kmax = kmin;
      found = fits_between(history, record, result, kmin, kmax);

      // Try the injection on the other candidate update
      if (!found && swap_candidates(int'(record.line[9:0]))) begin
        found = fits_between(history, record, result, kmin, kmax);
        if (!found) void'(swap_candidates(int'(record.line[9:0])));
        else if (verbose) $display("trace %0d injection moved to the update of line %h", now, record.line);
      end

      if (result[27]) hits++; else misses++;
      if (result[3:2] == 1) ecc_single_seen++;
      if (result[3:2] == 2) ecc_double_seen++;
      if (!found) begin
        string what = "new request";
        if (record.response) what = "response";
        fail($sformatf("%s %0d to line %h: directory result %s, reference %s", what, record.seq, record.line,
                       show_result(result), show_expected(history.snaps[kmax].word, record.line)));
        return;
      end
      if (kmin == kmax && kmax == last) learn(history, record.line, a, result);
    endfunction

    function bit fits_between(word_history history, message record, logic [27:0] result, int kmin, int kmax);
      for (int k = kmin; k <= kmax; k++)
        if (result_fits(history.snaps[k].word, record.line, record.accepted, result,
                        stale_worst(history, k, record.accepted))) return 1;
      return 0;
    endfunction

    // A response sees its line idle when no transaction, waiter or victim of the line can be in its window
    function bit response_sees_idle(message record, line_state state, int first);
      int lo = record.accepted;
      int hi = first - 2;
      if (state.victims.size() != 0 || lo < state.hold_until) return 0;
      if (undispatched_before(state, hi)) return 0;
      foreach (state.history[i])
        if (state.history[i].start <= hi && seen_until(state.history[i]) >= lo) return 0;
      return 1;
    endfunction

    function string show_result(logic [27:0] result);
      return $sformatf("hit %0d way %0d state %0d presence %h owner %0d ecc %0d", result[27], result[26],
                       result[25:24], result[23:8], result[7:4], result[3:2]);
    endfunction

    function string show_expected(dir_word_t word, logic [39:0] line);
      string text = "miss";
      for (int p = 0; p < 2; p++)
        if (word.slots[p].valid && word.slots[p].line == line)
          text = $sformatf("hit slot %0d state %0d presence %h owner %0d", word.slots[p].slot,
                           word.slots[p].entry[21:20], word.slots[p].entry[19:4], word.slots[p].entry[3:0]);
      return $sformatf("%s, residues %0d..%0d, singles %0d/%0d", text, word.residue_lo, word.residue_hi,
                       word.slots[0].single, word.slots[1].single);
    endfunction

    // Worst ECC status of the word states that the bank may still hold behind the write buffer
    function int stale_worst(word_history history, int k, int a);
      int worst = 0;
      for (int i = k; i >= 0; i--) begin
        dir_word_t word = history.snaps[i].word;
        int        this_worst = 0;
        for (int p = 0; p < 2; p++)
          if (word.slots[p].valid && word.slots[p].single != 0) this_worst = 1;
        if (word.residue_hi != 0) this_worst = 2;
        if (this_worst > worst) worst = this_worst;
        if (int'($signed(history.snaps[i].cycle)) <= a - YOUNG) break;
      end
      return worst;
    endfunction

    function bit result_fits(dir_word_t word, logic [39:0] line, int a, logic [27:0] result, int stale);
      bit   hit = result[27];
      int   way = int'(result[26]);
      int   ecc = int'(result[3:2]);
      bit   young = 0;
      int   own = -1;
      int   worst;
      bit   single_any = 0;
      bit   single_sure = 0;
      bit   ecc_ok;

      for (int p = 0; p < 2; p++) begin
        if (word.slots[p].valid && int'(word.slots[p].written) > a - YOUNG) young = 1;
        if (word.slots[p].valid && word.slots[p].line == line) own = p;
        if (word.slots[p].valid && word.slots[p].single != 0) single_any = 1;
        if (word.slots[p].valid && word.slots[p].single == 2) single_sure = 1;
      end
      if (word.fresh_valid && int'(word.fresh_written) > a - YOUNG) young = 1;
      if (int'($signed(word.touched)) > a - YOUNG) young = 1;

      // ECC status of the word
      worst = (word.residue_hi != 0) ? 2 : (single_any ? 1 : 0);
      if (ecc == 3) ecc_ok = 0;
      else if (young) ecc_ok = ecc <= ((stale > worst) ? stale : worst);
      else if (word.residue_lo != 0) ecc_ok = ecc == 2;
      else if (ecc == 2) ecc_ok = word.residue_hi != 0;
      else if (ecc == 1) ecc_ok = single_any;
      else ecc_ok = !single_sure;
      if (!ecc_ok) return 0;

      if (own >= 0) begin
        bit entry_young = int'(word.slots[own].written) > a - YOUNG;
        if (!hit || result[25:4] !== word.slots[own].entry) return 0;
        if (word.slots[own].slot != 2 && way != int'(word.slots[own].slot) && !(entry_young && way == 0)) return 0;
        return 1;
      end
      if (hit) begin
        return word.fresh_valid && word.fresh_line == line && int'(word.fresh_written) > a - YOUNG &&
               result[25:4] === word.fresh_entry;
      end
      return result[25:4] == 0;
    endfunction

    // Narrow the unknowns of the current word from an unambiguous result
    function void learn(word_history history, logic [39:0] line, int a, logic [27:0] result);
      dir_word_t word = history.snaps[$].word;
      bit        young = 0;
      int        ecc = int'(result[3:2]);
      for (int p = 0; p < 2; p++)
        if (word.slots[p].valid && int'(word.slots[p].written) > a - YOUNG) young = 1;
      if (word.fresh_valid && int'(word.fresh_written) > a - YOUNG) young = 1;
      if (int'($signed(word.touched)) > a - YOUNG) young = 1;
      for (int p = 0; p < 2; p++)
        if (word.slots[p].valid && word.slots[p].line == line && word.slots[p].slot == 2 &&
            (result[26] || !young)) begin
          word.slots[p].slot = {1'b0, result[26]};
          if (word.slots[1 - p].valid) word.slots[1 - p].slot = {1'b0, ~result[26]};
        end
      if (!young) begin
        if (ecc == 2 && word.residue_lo == 0) word.residue_lo = 1;
        if (ecc < 2) word.residue_hi = 0;
        if (ecc == 0) begin
          word.slots[0].single = 0;
          word.slots[1].single = 0;
        end
      end
      history.snaps[$].word = word;
    endfunction

    // Error count: lookups that found a double error
    function void update_lookup(message record, int kind, logic [27:0] result, int first);
      if (record.lookup != null) begin
        record.lookup.hi = first - 1;
        if (kind == KIND_NEW && first - record.accepted <= 7) record.lookup.weight = 0;
        else record.lookup.weight = 1;
      end
      if (kind == KIND_NEW && result[3:2] == 2) begin
        count_event event_record = new;
        event_record.lo = record.accepted + 1;
        event_record.hi = first - 1;
        event_record.weight = 1;
        event_record.definite = 1;
        event_record.seen = first;
        count_events.push_back(event_record);
      end
    endfunction

    // A request sees every earlier clear, a response only one that had left its queue
    function void check_count(int count, int accepted, int first, bit response = 1'b0);
      int sure_clear = EARLY;
      int maybe_clear = EARLY;
      int lo = 0;
      int hi = 0;
      foreach (clears[i]) begin
        int effect = clears[i].accepted + 3;
        if (response ? clears[i].left <= accepted : clears[i].accepted < accepted) sure_clear = effect;
        if (effect < first) begin
          int latest = (clears[i].left == NEVER || clears[i].left + 2 > first) ? first : clears[i].left + 2;
          if (latest > maybe_clear) maybe_clear = latest;
        end
      end
      foreach (count_events[i]) begin
        count_event e = count_events[i];
        if (e.definite && e.lo > maybe_clear && e.seen <= first - 8) lo++;
        if (e.hi >= sure_clear && e.lo < first) hi += e.weight;
      end
      if (lo > 255) lo = 255;
      if (hi > 255) hi = 255;
      if (count < lo || count > hi) begin
        fail($sformatf("error count %0d in dispatch, reference allows %0d to %0d", count, lo, hi));
        if (verbose)
          foreach (count_events[i])
            $display("  lookup %0d..%0d weight %0d definite %0d seen %0d", count_events[i].lo, count_events[i].hi,
                     count_events[i].weight, count_events[i].definite, count_events[i].seen);
      end
    endfunction

    // Checks once every message has been dispatched and every transaction completed
    function void final_checks();
      if (messages.size() != 0) begin
        foreach (messages[seq]) begin
          fail($sformatf("message %0d to line %h accepted in cycle %0d never dispatched", seq, messages[seq].line,
                         messages[seq].accepted));
          break;
        end
      end
      if (victims_pending != 0) fail($sformatf("%0d evicted lines never dispatched as victims", victims_pending));
      if (active_count != 0) fail($sformatf("bench: %0d transactions never completed", active_count));
      foreach (claims[i])
        fail($sformatf("response %0d to line %h: active index %0d named no transaction of the line",
                       claims[i].made, claims[i].line, claims[i].index));
    endfunction

  endclass

endpackage
