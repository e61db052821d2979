package btb_ref_pkg;

  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int STACK_DEPTH = 32;
  localparam int QUEUE_DEPTH = 64;
  localparam int LIVE_WINDOW = 32;
  localparam int FETCH_BUFFER = 5;
  localparam int FULL_TARGET_DEPTH = 32;
  localparam int WIDEST_WAY_BITS = 25;
  localparam int REDIRECT_LATENCY_LIMIT = 6;

  // an accepted update is taken as written after this many cycles. The update
  // queue holds 8 entries of at most two table writes each, so 128 is generous.
  localparam int UPDATE_SETTLE_CYCLES = 128;

  // the prefetcher may still load a line of a discarded entry for a few cycles
  // after the request that discards it is taken.
  localparam int PROBE_DISCARD_CYCLES = 8;

  // An entry is probed within 2k + 3 counted cycles of its send, for the k
  // entries that the prefetcher still has to consider up to and including it.
  localparam int PROBE_FILTER_DEPTH = 16;
  localparam int PROBE_CYCLES_PER_ENTRY = 2;
  localparam int PROBE_PIPELINE_CYCLES = 3;

  // an exempt entry may still be probed, so its line is looked for this long
  localparam int PROBE_EXEMPT_WAIT = 200;

  typedef bit [45:0] address_t;
  typedef bit [1:0] branch_kind_t;

  localparam branch_kind_t KIND_CONDITIONAL = 2'd0;
  localparam branch_kind_t KIND_JUMP = 2'd1;
  localparam branch_kind_t KIND_CALL = 2'd2;
  localparam branch_kind_t KIND_RETURN = 2'd3;

  // address fields

  function automatic bit [2:0] slot_of(address_t address);
    return address[2:0];
  endfunction

  function automatic bit [7:0] set_of(address_t address);
    return address[10:3];
  endfunction

  function automatic bit [11:0] tag_of(address_t address);
    return address[22:11] ^ address[34:23] ^ {1'b0, address[45:35]};
  endfunction

  function automatic bit [39:0] line_of(address_t address);
    return address[45:6];
  endfunction

  function automatic address_t next_block(address_t start);
    return {start[45:3] + 43'd1, 3'd0};
  endfunction

  function automatic address_t branch_address(address_t start, bit [2:0] slot);
    return {start[45:3], slot};
  endfunction

  function automatic int way_bits(int way);
    case (way)
      0: return 0;
      1: return 4;
      2: return 5;
      3: return 7;
      4: return 9;
      5: return 11;
      6: return 19;
      default: return 25;
    endcase
  endfunction

  function automatic int needed_bits(address_t pc, address_t target);
    for (int bits = 0; bits < 46; bits++) begin
      if ((pc >> bits) == (target >> bits))
        return bits;
    end
    return 46;
  endfunction

  function automatic address_t join_target(address_t pc, address_t stored, int bits);
    address_t low_mask;
    low_mask = (46'd1 << bits) - 46'd1;
    return (pc & ~low_mask) | (stored & low_mask);
  endfunction

  // table and lookup

  typedef struct {
    bit           valid;
    bit [11:0]    tag;
    bit [2:0]     slot;
    branch_kind_t kind;
    address_t     target;
  } way_entry_t;

  typedef struct {
    bit           valid;
    bit [11:0]    tag;
    bit [7:0]     set;
    bit [2:0]     slot;
    branch_kind_t kind;
    address_t     target;
  } full_entry_t;

  typedef struct {
    bit           hit;
    bit           full_target;
    int           way;
    bit [2:0]     end_slot;
    bit           taken;
    branch_kind_t kind;
    address_t     target;
  } lookup_t;

  class btb_table;
    way_entry_t  ways [SETS][WAYS];
    full_entry_t full [FULL_TARGET_DEPTH];
    bit [2:0]    age [SETS][WAYS];
    bit          age_known [SETS];
    bit          contents_known [SETS];
    int unsigned way_writes;
    int          last_way;
    int          full_depth;

    function new();
      full_depth = FULL_TARGET_DEPTH;
      clear();
      way_writes = 0;
    endfunction

    // state after the initialization sweep
    function void clear();
      foreach (ways[set, way]) begin
        ways[set][way].valid = 0;
        age[set][way] = 3'(way);
      end
      foreach (full[index])
        full[index].valid = 0;
      foreach (age_known[set]) begin
        age_known[set] = 1;
        contents_known[set] = 1;
      end
      last_way = -1;
    endfunction

    function void forget();
      foreach (contents_known[set]) begin
        contents_known[set] = 0;
        age_known[set] = 0;
      end
    endfunction

    function int full_index(bit [7:0] set);
      return set % full_depth;
    endfunction

    function bit eligible(int way, int bits, branch_kind_t kind);
      if (way == 0)
        return kind == KIND_RETURN;
      return way_bits(way) >= bits;
    endfunction

    // first hit at or after lowest_slot; the full-target table wins a tie, then the lower way
    function lookup_t lookup(address_t start, int lowest_slot);
      lookup_t     result;
      bit [7:0]    set;
      bit [11:0]   tag;
      full_entry_t candidate;
      int          best_slot;

      set = set_of(start);
      tag = tag_of(start);
      if (lowest_slot < int'(slot_of(start)))
        lowest_slot = int'(slot_of(start));
      result.hit = 0;
      result.full_target = 0;
      result.way = -1;
      result.end_slot = 3'd7;
      result.taken = 0;
      result.kind = KIND_CONDITIONAL;
      result.target = next_block(start);
      best_slot = 8;

      candidate = full[full_index(set)];
      if (candidate.valid && candidate.tag == tag && candidate.set == set && int'(candidate.slot) >= lowest_slot) begin
        best_slot = int'(candidate.slot);
        result.hit = 1;
        result.full_target = 1;
        result.kind = candidate.kind;
        result.target = candidate.target;
      end

      for (int way = 0; way < WAYS; way++) begin
        way_entry_t entry;
        entry = ways[set][way];
        if (entry.valid && entry.tag == tag && int'(entry.slot) >= lowest_slot && int'(entry.slot) < best_slot) begin
          best_slot = int'(entry.slot);
          result.hit = 1;
          result.full_target = 0;
          result.way = way;
          result.kind = entry.kind;
          result.target = join_target(branch_address(start, entry.slot), entry.target, way_bits(way));
        end
      end

      if (result.hit) begin
        result.end_slot = 3'(best_slot);
        result.taken = 1;
      end
      return result;
    endfunction

    function void make_youngest(bit [7:0] set, int way);
      bit [2:0] old_age;
      old_age = age[set][way];
      for (int other = 0; other < WAYS; other++) begin
        if (age[set][other] < old_age)
          age[set][other] = age[set][other] + 3'd1;
      end
      age[set][way] = 3'd0;
    endfunction

    function void update(address_t pc, address_t target, branch_kind_t kind);
      bit [7:0]  set;
      bit [11:0] tag;
      bit [2:0]  slot;
      int        bits;
      int        victim;
      int        eligible_count;
      int        index;

      set = set_of(pc);
      tag = tag_of(pc);
      slot = slot_of(pc);
      bits = (kind == KIND_RETURN) ? 0 : needed_bits(pc, target);
      index = full_index(set);
      last_way = -1;

      if (bits > WIDEST_WAY_BITS) begin
        full[index].valid = 1;
        full[index].tag = tag;
        full[index].set = set;
        full[index].slot = slot;
        full[index].kind = kind;
        full[index].target = target;
        return;
      end

      // victim: lowest invalid eligible way, else the oldest eligible one
      victim = -1;
      eligible_count = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (eligible(way, bits, kind)) begin
          eligible_count++;
          if (victim < 0 && !ways[set][way].valid)
            victim = way;
        end
      end
      if (victim < 0) begin
        for (int way = 0; way < WAYS; way++) begin
          if (eligible(way, bits, kind) && (victim < 0 || age[set][way] > age[set][victim]))
            victim = way;
        end
        if (eligible_count > 1 && !age_known[set])
          contents_known[set] = 0;
      end

      ways[set][victim].valid = 1;
      ways[set][victim].tag = tag;
      ways[set][victim].slot = slot;
      ways[set][victim].kind = kind;
      ways[set][victim].target = target;
      way_writes++;
      last_way = victim;
      make_youngest(set, victim);

      // duplicate copy in another way
      for (int way = 0; way < WAYS; way++) begin
        if (way != victim && ways[set][way].valid && ways[set][way].tag == tag && ways[set][way].slot == slot) begin
          ways[set][way].valid = 0;
          way_writes++;
        end
      end

      if (full[index].valid && full[index].tag == tag && full[index].set == set && full[index].slot == slot)
        full[index].valid = 0;
    endfunction

    function void record_hit(bit [7:0] set);
      age_known[set] = 0;
    endfunction

    function bit holds(address_t pc, int way);
      bit [7:0] set;
      set = set_of(pc);
      return ways[set][way].valid && ways[set][way].tag == tag_of(pc) && ways[set][way].slot == slot_of(pc);
    endfunction
  endclass

  // return stack

  class btb_return_stack;
    address_t entry [STACK_DEPTH];
    bit       known [STACK_DEPTH];
    int       pointer;
    int       depth;
    bit       depth_known;

    function new();
      clear();
    endfunction

    function void clear();
      pointer = 0;
      depth = 0;
      depth_known = 1;
      foreach (known[index])
        known[index] = 0;
    endfunction

    function void forget();
      foreach (known[index])
        known[index] = 0;
    endfunction

    function void push(address_t value);
      pointer = (pointer + 1) % STACK_DEPTH;
      entry[pointer] = value;
      known[pointer] = 1;
      if (depth < STACK_DEPTH)
        depth++;
    endfunction

    // a return on an empty stack goes to the next block and leaves the stack alone
    function void pop();
      if (depth == 0)
        return;
      pointer = (pointer + STACK_DEPTH - 1) % STACK_DEPTH;
      depth--;
    endfunction

    function bit top_known();
      return depth_known && (depth == 0 || known[pointer]);
    endfunction

    function address_t return_target(address_t start);
      if (depth == 0)
        return next_block(start);
      return entry[pointer];
    endfunction
  endclass

  // scoreboard

  typedef struct {
    bit [5:0] id;
    address_t start;
    bit [2:0] end_slot;
    bit       taken;
    int       pointer_before;
    int       depth_before;
    bit       depth_known_before;
    longint   cycle;
    longint   send_number;
    bit       next_known;
    address_t next_start;
    bit       kind_known;
    branch_kind_t kind;
  } sent_entry_t;

  // an accepted update, with what the table gave for its branch just before
  typedef struct {
    longint       cycle;
    address_t     pc;
    address_t     target;
    branch_kind_t kind;
    bit           held;
    address_t     held_target;
    branch_kind_t held_kind;
  } table_write_t;

  typedef enum int {RESTART_NONE, RESTART_REDIRECT, RESTART_OVERRIDE} restart_kind_t;
  typedef enum int {DECISION_OPEN, DECISION_AGREE, DECISION_DISAGREE} decision_t;

  typedef enum int {PROBE_REQUIRED, PROBE_DISCARDED, PROBE_LEFT_WINDOW, PROBE_PREFETCH_OFF, PROBE_DISABLED,
                    PROBE_RESUMED} probe_exempt_t;

  // a sent entry, or a restart at which lines of discarded entries may be skipped
  typedef struct {
    bit            restart;
    bit [39:0]     line;
    bit [5:0]      id;
    longint        cycle;
    longint        counted;
    int            visible;
    longint        number;
    longint        oldest_number;
    probe_exempt_t exempt;
    bit            left;
    longint        left_counted;
    int            read_before_off;
    int            skip_below;
    bit            skip_one_more;
    bit            offer_at_second;
    bit            settled;
  } probe_item_t;

  typedef struct {
    bit [39:0] line;
    longint    visible_cycle;
    bit        taken;
    longint    taken_cycle;
    longint    taken_counted;
    int        item;
  } probe_offer_t;

  class btb_scoreboard;
    btb_table        tables;
    btb_return_stack stack;

    bit predict_enable;
    bit prefetch_enable;
    longint enable_change_cycle;

    // Sent entries on the current path, oldest first, and the live window:
    // the newest 32 of them, where an entry that has left the window stays out.
    sent_entry_t path [$];
    sent_entry_t live [$];
    longint      sent_total;
    longint      retired_below;
    int          window_before_cut;

    // what the next entry must be
    bit        next_known;
    address_t  next_start;
    address_t  next_candidates [$];
    bit [5:0]  next_id;
    bit        next_id_known;
    bit        stream_open;
    bit        awaiting_first_redirect;
    longint    segment_cycle;

    // pending restart after a redirect or an override
    restart_kind_t restart;
    longint    restart_cycle;
    bit [5:0]  restart_id;
    address_t  restart_start;
    bit        restart_start_known;
    bit        restart_expected_known;
    lookup_t   restart_expected;
    decision_t override_decision;
    bit        superseded;
    bit [5:0]  superseded_id;
    address_t  superseded_start;
    bit        superseded_known;
    bit        agree_start_known;
    address_t  agree_starts [$];
    branch_kind_t agree_kinds [$];
    bit        agree_kinds_known [$];
    int        agree_lowest;
    bit        agree_return_known;
    address_t  agree_return_start;
    bit        superseded_other;
    bit [5:0]  superseded_other_id;
    address_t  superseded_other_starts [$];
    bit        superseded_other_known;
    bit        copy_waiting;
    bit        copy_known;
    bit [2:0]  copy_end_slot;
    bit        copy_taken;
    bit        resend_pending;
    bit [5:0]  resend_id;
    address_t  resend_start;
    bit        resend_known;
    lookup_t   resend_expected;
    bit        resend_sent;
    longint    override_credit_cycle;
    sent_entry_t override_entry;

    longint    set_change_cycle [SETS];
    address_t  installed [address_t][$];
    branch_kind_t installed_kind [address_t][$];
    table_write_t recent_writes [$];

    bit [39:0] probe_history [$];
    longint    probe_pending_cycle [bit [39:0]];
    longint    probe_pending_offer [bit [39:0]];
    longint    seen_line_cycle [bit [39:0]];
    longint    forgive_cycle;

    // Lines probed in order against the entries sent. Each state is the
    // position in probe_offers of the next probe that the entries judged so
    // far leave unexplained, and more than one state stands where the ports
    // cannot tell two histories apart.
    probe_item_t  probe_items [$];
    probe_offer_t probe_offers [$];
    int           probe_next;
    int           probe_states [$];
    int           probe_latest_restart;
    longint       probe_counted;
    longint       probe_rewind_cycle;
    bit           probe_valid_last;
    bit           probe_taken_last;
    bit           probe_off;
    bit           probe_control_open;
    bit           probe_control_rising;
    int           probe_off_bound;
    int           probe_enable_prefix;
    longint       probe_enable_cycle;

    int unsigned  probe_judged;
    int unsigned  probe_in_time;
    int unsigned  probe_filtered;
    int unsigned  probe_exempt_discarded;
    int unsigned  probe_exempt_window;
    int unsigned  probe_exempt_off;
    int unsigned  probe_disabled;
    int unsigned  probe_skipped;
    int unsigned  probe_missed;
    int           probe_margin_min;

    int unsigned errors;
    int unsigned entries;
    int unsigned exact_checks;
    int unsigned probes;
    int unsigned redirects_dropped;
    int unsigned overrides_agreed;
    int unsigned overrides_corrected;
    int unsigned overrides_dropped;
    int          redirect_latency_max;
    int          override_latency_max;
    int          last_redirect_latency;
    bit          first_entry_exact;

    function new();
      tables = new();
      stack = new();
      errors = 0;
      core_reset(0);
      probe_judged = 0;
      probe_in_time = 0;
      probe_filtered = 0;
      probe_exempt_discarded = 0;
      probe_exempt_window = 0;
      probe_exempt_off = 0;
      probe_disabled = 0;
      probe_skipped = 0;
      probe_missed = 0;
      probe_margin_min = 1000;
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void core_reset(longint cycle);
      tables.clear();
      stack.clear();
      path.delete();
      live.delete();
      sent_total = 0;
      retired_below = 0;
      installed.delete();
      installed_kind.delete();
      recent_writes.delete();
      probe_history.delete();
      probe_pending_cycle.delete();
      seen_line_cycle.delete();
      probe_clear();
      probe_off = 0;
      probe_control_open = 0;
      probe_control_rising = 0;
      probe_off_bound = 0;
      probe_enable_prefix = 0;
      foreach (set_change_cycle[set])
        set_change_cycle[set] = -1000000;
      predict_enable = 1;
      prefetch_enable = 1;
      enable_change_cycle = cycle;
      next_known = 0;
      next_candidates.delete();
      next_id_known = 0;
      stream_open = 0;
      awaiting_first_redirect = 1;
      segment_cycle = cycle;
      restart = RESTART_NONE;
      superseded = 0;
      resend_pending = 0;
      resend_sent = 0;
      override_credit_cycle = 0;
      forgive_cycle = cycle;
      entries = 0;
      exact_checks = 0;
      probes = 0;
      redirects_dropped = 0;
      overrides_agreed = 0;
      overrides_corrected = 0;
      overrides_dropped = 0;
      redirect_latency_max = 0;
      override_latency_max = 0;
      last_redirect_latency = -1;
    endfunction

    // entering mbist mode discards the queue and the lookup in progress
    function void mbist_entry(longint cycle);
      path.delete();
      live.delete();
      next_known = 0;
      next_id_known = 0;
      stream_open = 0;
      restart = RESTART_NONE;
      superseded = 0;
      resend_pending = 0;
      resend_sent = 0;
      forgive_cycle = cycle;
      tables.forget();
      probe_clear();
    endfunction

    // leaving mbist mode sweeps the tables and waits for a redirect
    function void mbist_exit(longint cycle);
      tables.clear();
      stack.clear();
      installed.delete();
      installed_kind.delete();
      recent_writes.delete();
      probe_history.delete();
      probe_pending_cycle.delete();
      foreach (set_change_cycle[set])
        set_change_cycle[set] = -1000000;
      awaiting_first_redirect = 1;
      segment_cycle = cycle;
      forgive_cycle = cycle;
    endfunction

    // a CONTROL write takes effect in the core before its answer returns, and
    // both settings are allowed from the moment it is sent
    function void control_sent(longint cycle, bit predict, bit prefetch);
      if (prefetch != prefetch_enable || !prefetch)
        probe_control_change(prefetch);
      enable_change_cycle = cycle;
      if (predict != predict_enable)
        stack.forget();
      predict_enable = predict_enable | predict;
      prefetch_enable = prefetch_enable | prefetch;
    endfunction

    function void set_control(longint cycle, bit predict, bit prefetch);
      probe_control_done(cycle, prefetch);
      if (predict != predict_enable || prefetch != prefetch_enable)
        enable_change_cycle = cycle;
      if (predict != predict_enable)
        stack.forget();
      predict_enable = predict;
      prefetch_enable = prefetch;
    endfunction

    function void refresh_live();
      live.delete();
      foreach (path[index])
        if (path[index].send_number >= retired_below)
          live.push_back(path[index]);
      while (live.size() > LIVE_WINDOW) begin
        retired_below = live[0].send_number + 1;
        void'(live.pop_front());
      end
    endfunction

    function int path_position(bit [5:0] id);
      for (int index = path.size() - 1; index >= 0; index--)
        if (path[index].id == id)
          return index;
      return -1;
    endfunction

    // keep the path up to and including an entry, or before it
    function void cut_path(int position);
      window_before_cut = live.size();
      while (path.size() > position + 1)
        void'(path.pop_back());
      refresh_live();
    endfunction

    // an entry already on its way when a restart is taken still enters the
    // window before the restart's discard removes it, and can push the oldest
    // entry out for good
    function void old_path_sent();
      sent_total++;
      window_before_cut++;
      if (window_before_cut > LIVE_WINDOW && live.size() > 0) begin
        retired_below = live[0].send_number + 1;
        window_before_cut--;
        refresh_live();
      end
    endfunction

    function int live_position(bit [5:0] id);
      foreach (live[index]) begin
        if (live[index].id == id)
          return index;
      end
      return -1;
    endfunction

    function bit is_live(bit [5:0] id);
      return live_position(id) >= 0;
    endfunction

    // updates

    function void update_accepted(longint cycle, address_t pc, address_t target, branch_kind_t kind, bit taken);
      bit [7:0]     set;
      lookup_t      held;
      table_write_t write;
      if (!taken)
        return;
      set = set_of(pc);
      spoil_ahead(cycle);
      held = tables.lookup(pc, 0);
      write = '{cycle: cycle, pc: pc, target: target, kind: kind, held: held.taken && held.end_slot == slot_of(pc),
                held_target: held.target, held_kind: held.kind};
      tables.update(pc, target, kind);
      set_change_cycle[set] = cycle;
      // a full-target write also changes what every set on its index sees
      if (kind != KIND_RETURN && needed_bits(pc, target) > WIDEST_WAY_BITS)
        foreach (set_change_cycle[other])
          if (tables.full_index(8'(other)) == tables.full_index(set))
            set_change_cycle[other] = cycle;
      installed[pc].push_back(target);
      installed_kind[pc].push_back(kind);
      while (recent_writes.size() > 0 && recent_writes[0].cycle + UPDATE_SETTLE_CYCLES <= cycle)
        void'(recent_writes.pop_front());
      recent_writes.push_back(write);
      late_override_write(cycle, pc, target, kind);
    endfunction

    // the lookup runs ahead of fetch, and hits on entries not yet seen may
    // already have moved LRU ages and the return stack. Follow the predicted
    // path for a queue's length and mark what it may have touched.
    function void spoil_ahead(longint cycle);
      address_t        start;
      btb_return_stack shadow;
      if (!predict_enable)
        return;
      if (!next_known) begin
        stack.forget();
        forget_ages();
        return;
      end
      shadow = new();
      shadow.entry = stack.entry;
      shadow.known = stack.known;
      shadow.pointer = stack.pointer;
      shadow.depth = stack.depth;
      shadow.depth_known = stack.depth_known;
      start = next_start;
      for (int step = 0; step < QUEUE_DEPTH; step++) begin
        lookup_t result;
        bit [7:0] set;
        set = set_of(start);
        if (!lookup_known(cycle, set)) begin
          stack.forget();
          forget_ages();
          return;
        end
        result = tables.lookup(start, 0);
        if (!result.taken) begin
          start = next_block(start);
          continue;
        end
        tables.record_hit(set);
        if (result.kind == KIND_CALL) begin
          address_t value;
          value = branch_address(start, result.end_slot) + 46'd1;
          shadow.push(value);
          if (stack.entry[shadow.pointer] != value)
            stack.known[shadow.pointer] = 0;
          start = result.target;
        end
        else if (result.kind == KIND_RETURN) begin
          if (!shadow.top_known()) begin
            stack.forget();
            return;
          end
          start = shadow.return_target(start);
          shadow.pop();
        end
        else begin
          start = result.target;
        end
      end
    endfunction

    // an unknown path can record a hit only in a set that holds a valid way
    function void forget_ages();
      foreach (tables.age_known[set])
        for (int way = 0; way < WAYS; way++)
          if (tables.ways[set][way].valid)
            tables.age_known[set] = 0;
    endfunction

    function bit lookup_known(longint cycle, bit [7:0] set);
      longint lower_bound;
      // an entry waits unsent for as long as fetch is stalled. it was looked up
      // after the send of the entry 64 places before it on the path, because
      // at most 63 entries are live or unsent ahead of a lookup.
      lower_bound = segment_cycle;
      if (path.size() >= QUEUE_DEPTH && path[path.size() - QUEUE_DEPTH].cycle > lower_bound)
        lower_bound = path[path.size() - QUEUE_DEPTH].cycle;
      if (!tables.contents_known[set])
        return 0;
      if (set_change_cycle[set] + UPDATE_SETTLE_CYCLES > lower_bound)
        return 0;
      if (enable_change_cycle + UPDATE_SETTLE_CYCLES > lower_bound)
        return 0;
      return 1;
    endfunction

    // redirect and override, accepted together when both arrive in one cycle

    function void requests_accepted(longint cycle,
                                    bit redirect_valid, bit [5:0] redirect_id, address_t redirect_target,
                                    bit override_valid, bit [5:0] override_id, bit [2:0] override_slot,
                                    bit override_taken);
      bit redirect_live;
      bit override_live;

      if (awaiting_first_redirect) begin
        if (override_valid)
          overrides_dropped++;
        if (redirect_valid)
          start_redirect(cycle, redirect_id, redirect_target, 1);
        return;
      end

      // in one cycle the older id wins and the other request is dropped; a redirect wins a tie
      redirect_live = redirect_valid && is_live(redirect_id);
      override_live = override_valid && is_live(override_id);
      if (redirect_live && override_live) begin
        if (live_position(override_id) < live_position(redirect_id))
          redirect_live = 0;
        else
          override_live = 0;
      end
      if (redirect_valid && !redirect_live)
        redirects_dropped++;
      if (override_valid && !override_live)
        overrides_dropped++;
      if (override_live)
        start_override(cycle, override_id, override_slot, override_taken);
      if (redirect_live)
        start_redirect(cycle, redirect_id, redirect_target, 0);
    endfunction

    // an open override could still send either its corrected entry or the next one
    function void keep_superseded();
      superseded = restart != RESTART_NONE;
      superseded_id = restart_id;
      superseded_start = restart_start;
      superseded_known = restart_start_known;
      superseded_other = 0;
      if (restart == RESTART_OVERRIDE && override_decision == DECISION_OPEN) begin
        superseded_id = override_entry.id;
        superseded_start = override_entry.start;
        superseded_known = 1;
        superseded_other = 1;
        superseded_other_id = override_entry.id + 6'd1;
        superseded_other_starts = agree_starts;
        superseded_other_known = agree_start_known;
      end
    endfunction

    function void start_redirect(longint cycle, bit [5:0] id, address_t target, bit first);
      int position;
      spoil_ahead(cycle);
      resend_pending = 0;
      if (first) begin
        stack.clear();
        path.delete();
        refresh_live();
      end
      else begin
        // A corrected copy of the named entry that is still to come may go out
        // first, unless the override's lookup was still running and is abandoned.
        if (restart == RESTART_OVERRIDE && override_decision != DECISION_AGREE && override_entry.id == id) begin
          resend_pending = 1;
          resend_id = id;
          resend_start = override_entry.start;
          resend_known = override_decision == DECISION_DISAGREE && restart_expected_known;
          resend_expected = restart_expected;
        end
        position = path_position(id);
        stack.pointer = path[position].pointer_before;
        stack.depth = path[position].depth_before;
        stack.depth_known = path[position].depth_known_before;
        cut_path(position);
      end
      awaiting_first_redirect = 0;
      keep_superseded();
      restart = RESTART_REDIRECT;
      restart_cycle = cycle;
      restart_id = id + 6'd1;
      restart_start = target;
      restart_start_known = 1;
      restart_expected_known = 0;
      forgive_cycle = cycle + PROBE_DISCARD_CYCLES;
    endfunction

    // same set, slot and partial tag, so the same table entries
    function bit same_branch(address_t pc, address_t other);
      return set_of(pc) == set_of(other) && slot_of(pc) == slot_of(other) && tag_of(pc) == tag_of(other);
    endfunction

    function void add_agree_start(address_t start, branch_kind_t kind, bit kind_known);
      foreach (agree_starts[index])
        if (agree_starts[index] == start && agree_kinds[index] == kind && agree_kinds_known[index] == kind_known)
          return;
      agree_starts.push_back(start);
      agree_kinds.push_back(kind);
      agree_kinds_known.push_back(kind_known);
    endfunction

    // a return takes the stack's top at the entry's checkpoint, whatever target the table holds
    function void add_agree_branch(branch_kind_t kind, address_t target);
      if (kind == KIND_RETURN) begin
        if (!agree_return_known)
          agree_start_known = 0;
        add_agree_start(agree_return_start, kind, 1);
      end
      else begin
        add_agree_start(target, kind, 1);
      end
    endfunction

    // After an agreeing override, lookup continues from the next address of
    // the override's own lookup, with that lookup's stack operation. The
    // lookup sees a table write to the branch only once it has landed, and
    // the model cannot tell whether a write still in the update queue has.
    // It then accepts what the branch held before the oldest such write and
    // after each of them, and nothing else.
    function void agree_next_addresses(longint cycle, lookup_t result);
      address_t branch;
      address_t agree_start;
      int       first_write;
      bit       model_agrees;

      branch = branch_address(override_entry.start, override_entry.end_slot);
      // the stack entries are not restored, so a return may now find another address
      agree_return_known = stack.top_known();
      agree_return_start = stack.return_target(branch);
      agree_start_known = override_entry.next_known;
      agree_start = override_entry.next_start;
      if (override_entry.taken && override_entry.kind_known && override_entry.kind == KIND_RETURN) begin
        agree_start_known = agree_return_known;
        agree_start = agree_return_start;
      end
      agree_starts.delete();
      agree_kinds.delete();
      agree_kinds_known.delete();
      if (!override_entry.taken) begin
        add_agree_start(agree_start, KIND_CONDITIONAL, 1);
        return;
      end

      first_write = -1;
      foreach (recent_writes[index])
        if (first_write < 0 && same_branch(recent_writes[index].pc, branch) && recent_writes[index].cycle + UPDATE_SETTLE_CYCLES > cycle)
          first_write = index;
      model_agrees = result.taken && result.end_slot == override_entry.end_slot;

      // what the branch held before the oldest write that may not have landed,
      // else the entry's own next address. a write to another branch of the
      // set or of the full-target index can also still be queued, and the
      // lookup then gives what the entry's own lookup gave.
      if (first_write >= 0 && recent_writes[first_write].pc == branch && recent_writes[first_write].held) begin
        agree_start_known = 1;
        add_agree_branch(recent_writes[first_write].held_kind, recent_writes[first_write].held_target);
      end
      else if (first_write >= 0 || !model_agrees || set_change_cycle[set_of(branch)] + UPDATE_SETTLE_CYCLES > cycle) begin
        add_agree_start(agree_start, override_entry.kind, override_entry.kind_known);
      end
      else begin
        agree_start_known = 1;
      end
      if (first_write >= 0)
        foreach (recent_writes[index])
          if (index >= first_write && recent_writes[index].pc == branch)
            add_agree_branch(recent_writes[index].kind, recent_writes[index].target);
      if (model_agrees)
        add_agree_branch(result.kind, result.target);
    endfunction

    // A full-target update taken in the cycle of an override or the next can
    // still be written before the override's lookup reads the table. Where an
    // agreement is already settled, the stack operation is then unknown.
    function void late_override_write(longint cycle, address_t pc, address_t target, branch_kind_t kind);
      lookup_t  result;
      address_t branch;
      int       known_count;
      if (restart != RESTART_OVERRIDE || override_decision == DECISION_DISAGREE || cycle > restart_cycle + 1 || !override_entry.taken)
        return;
      if (kind == KIND_RETURN || needed_bits(pc, target) <= WIDEST_WAY_BITS)
        return;
      branch = branch_address(override_entry.start, override_entry.end_slot);
      if (!same_branch(pc, branch))
        return;
      known_count = agree_starts.size();
      if (pc == branch)
        add_agree_branch(kind, target);
      result = tables.lookup(override_entry.start, agree_lowest);
      if (result.taken && result.end_slot == override_entry.end_slot)
        add_agree_branch(result.kind, result.target);
      if (override_decision == DECISION_AGREE && agree_starts.size() != known_count) begin
        stack.forget();
        stack.depth_known = 0;
      end
    endfunction

    // push, pop or neither
    function int stack_operation(branch_kind_t kind);
      return kind == KIND_CALL ? 1 : kind == KIND_RETURN ? -1 : 0;
    endfunction

    // The stack operation of the candidates that give the start seen, or of
    // every candidate when no start has been seen. Where they differ, the
    // stack is unknown.
    function void agree_stack(bit start_seen, address_t start);
      int chosen [$];
      int operation;
      bit known;
      foreach (agree_starts[index])
        if (start_seen && agree_starts[index] == start)
          chosen.push_back(index);
      if (chosen.size() == 0)
        foreach (agree_starts[index])
          chosen.push_back(index);
      known = 1;
      operation = stack_operation(agree_kinds[chosen[0]]);
      foreach (chosen[index])
        if (!agree_kinds_known[chosen[index]] || stack_operation(agree_kinds[chosen[index]]) != operation)
          known = 0;
      if (!override_entry.taken)
        return;
      if (!known) begin
        stack.forget();
        stack.depth_known = 0;
      end
      else if (operation > 0) begin
        stack.push(branch_address(override_entry.start, override_entry.end_slot) + 46'd1);
      end
      else if (operation < 0) begin
        stack.pop();
      end
    endfunction

    // An accepted override discards every younger entry at once and looks its
    // entry up again. The outcome is decided here when the model knows the
    // table, otherwise by the entry that follows.
    function void start_override(longint cycle, bit [5:0] id, bit [2:0] slot, bit taken);
      int      position;
      lookup_t result;
      int      lowest;
      bit      waiting;
      keep_superseded();
      position = path_position(id);

      // an entry whose corrected copy has not reached fetch is judged against
      // the correction. that copy can still arrive, and a second copy follows
      // it when this override disagrees with it.
      waiting = restart == RESTART_OVERRIDE && override_decision != DECISION_AGREE && override_entry.id == id;
      copy_known = waiting && override_decision == DECISION_DISAGREE && restart_expected_known;
      copy_end_slot = restart_expected.end_slot;
      copy_taken = restart_expected.taken;
      override_entry = path[position];
      copy_waiting = waiting;
      if (waiting) begin
        override_entry.kind_known = 0;
        override_entry.next_known = 0;
        if (copy_known) begin
          override_entry.end_slot = restart_expected.end_slot;
          override_entry.taken = restart_expected.taken;
          if (!restart_expected.hit) begin
            override_entry.next_known = 1;
            override_entry.next_start = next_block(override_entry.start);
          end
          else if (restart_expected.kind != KIND_RETURN) begin
            override_entry.kind_known = 1;
            override_entry.kind = restart_expected.kind;
            override_entry.next_known = 1;
            override_entry.next_start = restart_expected.target;
          end
        end
      end
      spoil_ahead(cycle);
      stack.pointer = override_entry.pointer_before;
      stack.depth = override_entry.depth_before;
      stack.depth_known = override_entry.depth_known_before;
      cut_path(position);
      resend_pending = 0;
      override_credit_cycle = 0;
      lowest = taken ? int'(slot) : int'(slot) + 1;
      result = tables.lookup(override_entry.start, lowest);
      agree_lowest = lowest;
      agree_next_addresses(cycle, result);
      restart = RESTART_OVERRIDE;
      restart_cycle = cycle;
      restart_expected = result;
      restart_expected_known = 0;
      override_decision = DECISION_OPEN;
      if (lookup_known(cycle, set_of(override_entry.start)) && predict_enable && !(waiting && !copy_known)) begin
        restart_expected_known = 1;
        if (result.end_slot == override_entry.end_slot && result.taken == override_entry.taken)
          settle_override(DECISION_AGREE, 0, '0);
        else
          settle_override(DECISION_DISAGREE, 0, '0);
      end
      forgive_cycle = cycle + PROBE_DISCARD_CYCLES;
    endfunction

    // an agreeing override sends the entries from ovr_id + 1 again, after the
    // stack operation of its lookup; a disagreeing one sends its entry again
    function void settle_override(decision_t decision, bit start_seen, address_t start);
      override_decision = decision;
      if (decision == DECISION_AGREE) begin
        overrides_agreed++;
        restart_id = override_entry.id + 6'd1;
        restart_start = agree_starts[0];
        restart_start_known = agree_start_known;
        agree_stack(start_seen, start);
      end
      else begin
        overrides_corrected++;
        restart_id = override_entry.id;
        restart_start = override_entry.start;
        restart_start_known = 1;
      end
    endfunction

    // A corrected copy waits for a credit only when fetch has kept the credits
    // it owes, and its latency then counts from the first credit returned.
    function void credit_returned(longint cycle);
      if (override_credit_cycle == 0)
        override_credit_cycle = cycle;
    endfunction

    function void note_redirect_latency(longint cycle, address_t start, int latency);
      last_redirect_latency = latency;
      if (latency > redirect_latency_max)
        redirect_latency_max = latency;
      if (latency > REDIRECT_LATENCY_LIMIT)
        fail(cycle, $sformatf("redirect to %h took %0d cycles to reach fq (limit %0d)", start, latency, REDIRECT_LATENCY_LIMIT));
    endfunction

    function bit restart_matches(bit [5:0] id, address_t start);
      if (restart == RESTART_OVERRIDE && override_decision == DECISION_OPEN) begin
        if (id == override_entry.id && start == override_entry.start) begin
          restart_expected_known = 0;
          settle_override(DECISION_DISAGREE, 0, '0);
          return 1;
        end
        if (id == override_entry.id + 6'd1 && (!agree_start_known || start inside {agree_starts})) begin
          settle_override(DECISION_AGREE, 1, start);
          return 1;
        end
        return 0;
      end
      if (restart == RESTART_OVERRIDE && override_decision == DECISION_AGREE)
        return id == restart_id && (!agree_start_known || start inside {agree_starts});
      return id == restart_id && (!restart_start_known || start == restart_start);
    endfunction

    function string restart_expectation();
      string starts;
      if (restart != RESTART_OVERRIDE || override_decision == DECISION_DISAGREE)
        return $sformatf("id %0d start %h", restart_id, restart_start);
      starts = "";
      foreach (agree_starts[index])
        starts = {starts, index > 0 ? " or " : "", $sformatf("%h", agree_starts[index])};
      if (override_decision == DECISION_AGREE)
        return $sformatf("id %0d start %s", restart_id, starts);
      return $sformatf("id %0d start %h or id %0d start %s", override_entry.id, override_entry.start,
                       override_entry.id + 6'd1, starts);
    endfunction

    // entries at fq

    function void entry_observed(longint cycle, address_t start, bit [2:0] end_slot, bit taken, bit [5:0] id,
                                 output bit first_after_restart);
      lookup_t     expected;
      bit          exact;
      bit [7:0]    set;
      sent_entry_t record;
      address_t    branch;
      bit          corrected;
      bit [5:0]    named_id;
      bit          early;

      first_after_restart = 0;
      corrected = 0;
      entries++;
      set = set_of(start);

      if (awaiting_first_redirect) begin
        fail(cycle, $sformatf("entry id %0d start %h sent before the first redirect", id, start));
        return;
      end

      // a corrected copy that goes out ahead of the redirect naming it counts as its first entry
      if (resend_pending && id == resend_id && start == resend_start) begin
        int latency;
        resend_pending = 0;
        resend_sent = 1;
        first_after_restart = 1;
        latency = int'(cycle - (override_credit_cycle > restart_cycle ? override_credit_cycle : restart_cycle));
        note_redirect_latency(cycle, start, latency);
        if (resend_known) begin
          exact_checks++;
          if (end_slot != resend_expected.end_slot || taken != resend_expected.taken)
            fail(cycle, $sformatf("corrected entry id %0d start %h sent ahead of a redirect: end slot %0d taken %0d, model %0d taken %0d",
                                  id, start, end_slot, taken, resend_expected.end_slot, resend_expected.taken));
        end
        record = path[path.size() - 1];
        record.end_slot = end_slot;
        record.taken = taken;
        record.cycle = cycle;
        record.send_number = sent_total;
        sent_total++;
        void'(path.pop_back());
        path.push_back(record);
        refresh_live();
        return;
      end

      // the corrected copy that an override of the same entry overtook
      if (restart == RESTART_OVERRIDE && copy_waiting && copy_known && id == override_entry.id
          && start == override_entry.start && end_slot == copy_end_slot && taken == copy_taken) begin
        copy_waiting = 0;
        record = path[path.size() - 1];
        record.end_slot = end_slot;
        record.taken = taken;
        record.cycle = cycle;
        record.send_number = sent_total;
        sent_total++;
        void'(path.pop_back());
        path.push_back(record);
        refresh_live();
        return;
      end

      if (restart != RESTART_NONE) begin
        // fetch drops an entry younger than the named id at the edge after the
        // request, so it is never the restart's first, even when it looks the same.
        named_id = restart == RESTART_REDIRECT ? restart_id - 6'd1 : override_entry.id;
        early = cycle <= restart_cycle + 1 && 6'(id - named_id) inside {[1:31]};
        if (!early && restart_matches(id, start)) begin
          int latency;
          latency = int'(cycle - restart_cycle);
          first_after_restart = !resend_sent;
          if (restart == RESTART_REDIRECT && !resend_sent)
            note_redirect_latency(cycle, start, latency);
          else if (latency > override_latency_max) begin
            override_latency_max = latency;
          end
          resend_sent = 0;
          resend_pending = 0;
          corrected = restart == RESTART_OVERRIDE && override_decision == DECISION_DISAGREE;
          if (corrected)
            cut_path(path_position(id) - 1);
          restart = RESTART_NONE;
          superseded = 0;
          // the path's lookups may have run as soon as the request was taken
          segment_cycle = restart_cycle;
          next_known = 1;
          next_start = start;
          next_candidates.delete();
          next_id = id;
          next_id_known = 1;
          stream_open = 1;
        end
        else if (cycle <= restart_cycle + 1) begin
          // Entries that left the block before it saw the request may arrive in
          // the next cycle, and fetch drops them. So may the first entry of a
          // restart that this one overtook.
          old_path_sent();
          if (superseded && ((id == superseded_id && (!superseded_known || start == superseded_start))
                             || (superseded_other && id == superseded_other_id
                                 && (!superseded_other_known || start inside {superseded_other_starts})))) begin
            superseded = 0;
            stream_open = 1;
          end
          else begin
            check_continuity(cycle, start, id);
          end
          next_id = id + 6'd1;
          advance_old_path(start, end_slot, taken);
          return;
        end
        else begin
          fail(cycle, $sformatf("expected %s after the %s at cycle %0d, got id %0d start %h",
                                restart_expectation(), restart == RESTART_REDIRECT ? "redirect" : "override",
                                restart_cycle, id, start));
          restart = RESTART_NONE;
          resend_pending = 0;
          next_known = 0;
          next_id_known = 0;
        end
      end
      else begin
        check_continuity(cycle, start, id);
      end

      // the id must not be live already
      if (is_live(id))
        fail(cycle, $sformatf("id %0d reused while still live", id));

      // basic shape
      if (end_slot < slot_of(start))
        fail(cycle, $sformatf("id %0d start %h ends at slot %0d before its start slot", id, start, end_slot));
      if (!taken && end_slot != 3'd7)
        fail(cycle, $sformatf("id %0d start %h not taken but ends at slot %0d", id, start, end_slot));

      // prediction against the model, or a corrected entry against the override's lookup
      if (corrected) begin
        exact = restart_expected_known;
        expected = restart_expected;
      end
      else begin
        exact = predict_enable ? lookup_known(cycle, set) : (enable_change_cycle + UPDATE_SETTLE_CYCLES <= segment_cycle);
        if (predict_enable)
          expected = tables.lookup(start, 0);
        else
          expected = tables.lookup(start, 8);
      end
      if (first_after_restart)
        first_entry_exact = exact;
      if (exact) begin
        exact_checks++;
        if (end_slot != expected.end_slot || taken != expected.taken)
          fail(cycle, $sformatf("%s id %0d start %h: end slot %0d taken %0d, model %0d taken %0d%s",
                                corrected ? "corrected entry" : "entry", id, start, end_slot, taken, expected.end_slot, expected.taken,
                                expected.hit ? (expected.full_target ? " (full-target hit)" : $sformatf(" (way %0d hit)", expected.way)) : ""));
      end

      record.id = id;
      record.start = start;
      record.end_slot = end_slot;
      record.taken = taken;
      record.pointer_before = stack.pointer;
      record.depth_before = stack.depth;
      record.depth_known_before = stack.depth_known;
      record.cycle = cycle;
      record.kind_known = 0;
      record.kind = KIND_CONDITIONAL;

      // next address and return stack
      next_id = id + 6'd1;
      next_id_known = 1;
      next_candidates.delete();
      if (!taken) begin
        next_known = 1;
        next_start = next_block(start);
      end
      else begin
        branch = branch_address(start, end_slot);
        tables.record_hit(set);
        if (exact && (expected.end_slot == end_slot && expected.taken)) begin
          record.kind_known = 1;
          record.kind = expected.kind;
          follow_branch(cycle, branch, expected.kind, expected.target);
        end
        else if (!installed.exists(branch)) begin
          // tags are partial, so another installed branch of the same set, slot and tag can hit
          if (!installed_alias(branch))
            fail(cycle, $sformatf("id %0d predicts a taken branch at %h, which was never installed", id, branch));
          stack.forget();
          stack.depth_known = 0;
          next_known = 0;
        end
        else begin
          branch_kind_t kinds [$];
          kinds = installed_kind[branch].unique();
          if (kinds.size() == 1) begin
            record.kind_known = 1;
            record.kind = kinds[0];
            if (kinds[0] == KIND_RETURN) begin
              follow_branch(cycle, branch, KIND_RETURN, '0);
            end
            else begin
              address_t targets [$];
              targets = installed[branch].unique();
              if (kinds[0] == KIND_CALL)
                stack.push(branch + 46'd1);
              if (targets.size() == 1) begin
                next_known = 1;
                next_start = targets[0];
              end
              else begin
                next_known = 0;
                next_candidates = targets;
              end
            end
          end
          else begin
            // a call, a return or neither: the depth is lost too
            stack.forget();
            stack.depth_known = 0;
            next_known = 0;
            next_candidates = installed[branch].unique();
          end
        end
      end

      record.next_known = next_known;
      record.next_start = next_start;
      record.send_number = sent_total;
      sent_total++;
      path.push_back(record);
      while (path.size() > QUEUE_DEPTH)
        void'(path.pop_front());
      refresh_live();
      seen_line_cycle[line_of(start)] = cycle;
      if (probe_pending_cycle.exists(line_of(start)))
        probe_pending_cycle.delete(line_of(start));
    endfunction

    // continuity of entries that a pending restart will discard, which leave
    // the model's stack and live window alone
    function void advance_old_path(address_t start, bit [2:0] end_slot, bit taken);
      address_t targets [$];
      address_t branch;
      next_candidates.delete();
      if (!taken) begin
        next_known = 1;
        next_start = next_block(start);
        return;
      end
      branch = branch_address(start, end_slot);
      next_known = 0;
      if (installed.exists(branch) && !(KIND_RETURN inside {installed_kind[branch]}))
        next_candidates = installed[branch].unique();
    endfunction

    function void follow_branch(longint cycle, address_t branch, branch_kind_t kind, address_t target);
      if (kind == KIND_RETURN) begin
        if (stack.top_known()) begin
          next_known = 1;
          next_start = stack.return_target(branch);
        end
        else begin
          next_known = 0;
        end
        stack.pop();
      end
      else begin
        if (kind == KIND_CALL)
          stack.push(branch + 46'd1);
        next_known = 1;
        next_start = target;
      end
    endfunction

    function bit installed_alias(address_t branch);
      foreach (installed[pc])
        if (set_of(pc) == set_of(branch) && slot_of(pc) == slot_of(branch) && tag_of(pc) == tag_of(branch))
          return 1;
      return 0;
    endfunction

    function void check_continuity(longint cycle, address_t start, bit [5:0] id);
      if (!stream_open) begin
        fail(cycle, $sformatf("entry id %0d start %h with no open stream", id, start));
        return;
      end
      if (next_id_known && id != next_id)
        fail(cycle, $sformatf("id %0d follows id %0d", id, next_id - 6'd1));
      if (next_known && start != next_start)
        fail(cycle, $sformatf("id %0d starts at %h, the previous entry leads to %h", id, start, next_start));
      if (!next_known && next_candidates.size() > 0) begin
        bit found;
        found = 0;
        foreach (next_candidates[index])
          if (next_candidates[index] == start)
            found = 1;
        if (!found)
          fail(cycle, $sformatf("id %0d starts at %h, which no installed target of the previous branch gives", id, start));
      end
    endfunction

    // probes

    function void probe_observed(longint cycle, bit [39:0] probe_line);
      probes++;
      if (!prefetch_enable && cycle > enable_change_cycle + 64)
        fail(cycle, $sformatf("probe for line %h while prefetch is disabled", probe_line));
      foreach (probe_history[index]) begin
        if (probe_history[index] == probe_line)
          fail(cycle, $sformatf("probe for line %h repeats one of the last 16 probes", probe_line));
      end
      probe_history.push_back(probe_line);
      while (probe_history.size() > 16)
        void'(probe_history.pop_front());
      if (!(seen_line_cycle.exists(probe_line) && seen_line_cycle[probe_line] + 1024 > cycle)) begin
        probe_pending_cycle[probe_line] = cycle;
        // a line offered before a rewind may wait for pf_ready well past it
        probe_pending_offer[probe_line] = probe_valid_last && !probe_taken_last && probe_offers.size() > 0
                                          ? probe_offers[probe_offers.size() - 1].visible_cycle : cycle;
      end
    endfunction

    // probes ahead of fetch must be matched by an entry unless a restart discarded them
    function void check_probes(longint cycle, int age_limit);
      bit [39:0] settled [$];
      foreach (probe_pending_cycle[probe_line]) begin
        if (probe_pending_offer[probe_line] <= forgive_cycle) begin
          settled.push_back(probe_line);
        end
        else if (probe_pending_cycle[probe_line] + age_limit < cycle) begin
          fail(cycle, $sformatf("probe for line %h at cycle %0d matches no entry sent since", probe_line, probe_pending_cycle[probe_line]));
          settled.push_back(probe_line);
        end
      end
      foreach (settled[index])
        probe_pending_cycle.delete(settled[index]);
    endfunction

    function void forgive_probes(longint cycle);
      forgive_cycle = cycle + PROBE_DISCARD_CYCLES;
    endfunction

    // probe order and deadline

    function void probe_clear();
      probe_items.delete();
      probe_offers.delete();
      probe_next = 0;
      probe_states.delete();
      probe_states.push_back(0);
      probe_latest_restart = -1;
      probe_rewind_cycle = -10;
      probe_valid_last = 0;
      probe_taken_last = 0;
      probe_off_bound = 0;
    endfunction

    function void probe_exempt_pending(probe_exempt_t reason);
      for (int index = probe_next; index < probe_items.size(); index++)
        if (!probe_items[index].restart && (probe_items[index].exempt == PROBE_REQUIRED
                                            || probe_items[index].exempt == PROBE_RESUMED))
          probe_items[index].exempt = reason;
    endfunction

    // The bench sees neither edge at which prefetch_enable changes, only the
    // CONTROL write and its answer. While a write that clears the enable is
    // open, an entry may or may not be probed. Once it has been answered, an
    // entry still waiting or sent while the enable is low is never probed, but
    // for a line read before the fall: one of the offers made by then, or the
    // line held behind the last of them while it is offered or was just taken.
    function void probe_control_change(bit prefetch);
      probe_control_open = 1;
      probe_control_rising = prefetch;
      if (!prefetch && !probe_off)
        probe_exempt_pending(PROBE_PREFETCH_OFF);
    endfunction

    // When the enable rises, the prefetcher starts from the first entry written
    // at or after the last edge at which it was low. An entry sent since the
    // write was sent may lie on either side of that entry, and so may each of
    // the next queue's worth of entries after the answer, up to a restart that
    // follows the answer.
    function void probe_control_done(longint cycle, bit prefetch);
      if (!prefetch) begin
        probe_off_bound = probe_offers.size();
        if (probe_valid_last || (probe_offers.size() > 0 && probe_offers[probe_offers.size() - 1].taken
                                 && probe_offers[probe_offers.size() - 1].taken_cycle >= cycle - 1))
          probe_off_bound++;
        for (int index = probe_next; index < probe_items.size(); index++)
          if (!probe_items[index].restart && probe_items[index].exempt != PROBE_DISCARDED) begin
            probe_items[index].exempt = PROBE_DISABLED;
            probe_items[index].read_before_off = probe_off_bound;
          end
        probe_off = 1;
        probe_enable_prefix = 0;
      end
      else if (probe_off || probe_control_open) begin
        probe_off = 0;
        probe_enable_prefix = QUEUE_DEPTH;
        probe_enable_cycle = cycle;
      end
      probe_control_open = 0;
      probe_control_rising = 0;
    endfunction

    // called after entry_observed, so restart still pending means the entry
    // left the block before it saw the latest request
    function void probe_entry_sent(longint cycle, address_t start, bit [5:0] id);
      probe_item_t item;
      bit          early;
      item.restart = 0;
      item.line = line_of(start);
      item.id = id;
      item.cycle = cycle;
      item.counted = probe_counted;
      item.visible = probe_offers.size();
      item.number = sent_total - 1;
      item.oldest_number = live.size() > 0 ? live[0].send_number : item.number;
      item.exempt = PROBE_REQUIRED;
      item.left = 0;
      item.left_counted = 0;
      item.read_before_off = probe_off_bound;
      item.skip_below = 0;
      item.skip_one_more = 0;
      item.offer_at_second = 0;
      item.settled = 0;
      early = restart != RESTART_NONE;
      if ((probe_control_open && probe_control_rising) || probe_enable_prefix > 0) begin
        item.exempt = PROBE_RESUMED;
        if (probe_enable_prefix > 0)
          probe_enable_prefix--;
      end
      else if (probe_off) begin
        item.exempt = PROBE_DISABLED;
      end
      else if (probe_control_open) begin
        item.exempt = PROBE_PREFETCH_OFF;
      end
      if (early && !(resend_sent && id == resend_id && start == resend_start) && item.exempt != PROBE_DISABLED)
        item.exempt = PROBE_DISCARDED;
      if (early && probe_latest_restart >= probe_next) begin
        probe_items.insert(probe_latest_restart, item);
        probe_latest_restart++;
      end
      else begin
        if (early && item.exempt != PROBE_DISABLED)
          item.exempt = PROBE_DISCARDED;
        probe_items.push_back(item);
      end

      // entries pushed out of the live window
      for (int index = probe_next; index < probe_items.size(); index++)
        if (!probe_items[index].restart && !probe_items[index].left && probe_items[index].number < retired_below) begin
          probe_items[index].left = 1;
          probe_items[index].left_counted = probe_counted;
        end
    endfunction

    // an accepted redirect or override that names a live id
    function void probe_restart(longint cycle);
      probe_item_t item;
      longint      kept;
      if (restart == RESTART_NONE || restart_cycle != cycle)
        return;
      kept = path.size() > 0 ? path[path.size() - 1].send_number : -1;
      for (int index = probe_next; index < probe_items.size(); index++)
        if (!probe_items[index].restart && probe_items[index].number > kept
            && (probe_items[index].exempt == PROBE_REQUIRED || probe_items[index].exempt == PROBE_RESUMED))
          probe_items[index].exempt = PROBE_DISCARDED;
      item.restart = 1;
      item.line = '0;
      item.id = '0;
      item.cycle = cycle;
      item.counted = probe_counted;
      item.visible = 0;
      item.number = -1;
      item.oldest_number = live.size() > 0 ? live[0].send_number : sent_total;
      item.exempt = PROBE_REQUIRED;
      item.left = 0;
      item.left_counted = 0;
      item.read_before_off = 0;
      item.skip_below = 0;
      item.skip_one_more = 0;
      item.offer_at_second = 0;
      item.settled = 0;
      probe_latest_restart = probe_items.size();
      probe_items.push_back(item);
      probe_rewind_cycle = cycle;
      if (cycle > probe_enable_cycle && !probe_off && !probe_control_open)
        probe_enable_prefix = 0;
    endfunction

    // Lines loaded before the rewind that the entries up to the restart do not
    // explain belong to discarded entries. Those are the probes offered by
    // edge d + 3 of a request taken at edge d, and one more when a probe was
    // still offered at d + 2: the line held behind it, offered two edges after
    // its transfer, may be old or new.
    function void probe_settle_restarts(longint cycle, bit valid);
      for (int index = probe_next; index < probe_items.size(); index++) begin
        longint request;
        int     held;
        if (!probe_items[index].restart || probe_items[index].settled)
          continue;
        request = probe_items[index].cycle;
        if (cycle == request + 2)
          probe_items[index].offer_at_second = valid;
        if (cycle == request + 3) begin
          probe_items[index].skip_below = probe_offers.size();
          probe_items[index].settled = !probe_items[index].offer_at_second;
        end
        else if (cycle > request + 3) begin
          held = probe_items[index].skip_below - 1;
          if (probe_offers[held].taken && cycle >= probe_offers[held].taken_cycle + 2) begin
            probe_items[index].skip_one_more = probe_offers.size() > probe_items[index].skip_below
              && probe_offers[probe_items[index].skip_below].visible_cycle == probe_offers[held].taken_cycle + 2;
            probe_items[index].settled = 1;
          end
        end
      end
    endfunction

    // each edge, after the entries and requests of the edge
    function void probe_edge(longint cycle, bit running, bit valid, bit ready, bit [39:0] line);
      bit counts;
      if (valid && (!probe_valid_last || probe_taken_last)) begin
        probe_offer_t offer;
        offer.line = line;
        offer.visible_cycle = cycle;
        offer.taken = 0;
        offer.taken_cycle = 0;
        offer.taken_counted = 0;
        offer.item = 1 << 30;
        probe_offers.push_back(offer);
        for (int index = probe_next; index < probe_items.size(); index++)
          if (!probe_items[index].restart && probe_items[index].cycle == cycle)
            probe_items[index].visible = probe_offers.size();
      end

      // a cycle counts when the prefetcher can move: prefetch on, no stall on
      // the probe link, no rewind and no override in progress
      counts = running && prefetch_enable && !probe_off && !probe_control_open && !(valid && !ready)
               && cycle != probe_rewind_cycle + 1 && restart != RESTART_OVERRIDE;
      if (counts)
        probe_counted++;
      if (valid && ready) begin
        probe_offers[probe_offers.size() - 1].taken = 1;
        probe_offers[probe_offers.size() - 1].taken_cycle = cycle;
        probe_offers[probe_offers.size() - 1].taken_counted = probe_counted;
      end
      probe_valid_last = valid;
      probe_taken_last = valid && ready;

      probe_settle_restarts(cycle, valid);
      while (probe_next < probe_items.size() && probe_step(cycle))
        probe_next++;
    endfunction

    function bit probe_filter_holds(int position, bit [39:0] line);
      for (int index = position - 1; index >= 0 && index >= position - PROBE_FILTER_DEPTH; index--)
        if (probe_offers[index].line == line)
          return 1;
      return 0;
    endfunction

    // entries still to be considered at the send: the live ones after the
    // entry of the last line offered by then
    function int probe_limit(int index, int position);
      int from;
      int count;
      int steps;
      if (probe_items[index].visible > position)
        return PROBE_PIPELINE_CYCLES;
      from = probe_items[index].visible > 0 ? probe_offers[probe_items[index].visible - 1].item : -1;
      count = 0;
      steps = 0;
      for (int other = index; other > from && count < LIVE_WINDOW && steps < 4 * QUEUE_DEPTH; other--) begin
        steps++;
        if (!probe_items[other].restart && probe_items[other].number >= probe_items[index].oldest_number
            && probe_items[other].number <= probe_items[index].number)
          count++;
      end
      return PROBE_CYCLES_PER_ENTRY * count + PROBE_PIPELINE_CYCLES;
    endfunction

    // exemption of an entry that the prefetcher considers
    function probe_exempt_t probe_exemption(int index, int limit);
      if (probe_items[index].exempt != PROBE_REQUIRED && probe_items[index].exempt != PROBE_RESUMED)
        return probe_items[index].exempt;
      if (probe_items[index].left && probe_items[index].left_counted - probe_items[index].counted <= limit)
        return PROBE_LEFT_WINDOW;
      return PROBE_REQUIRED;
    endfunction

    // A state is a position in probe_offers, with a flag that is set once an
    // entry sent after an enable was sent has been considered. Entries before
    // that point in such a run were written while the enable was low.
    function int probe_state(int position, bit considering);
      return position | (int'(considering) << 30);
    endfunction

    function int probe_position(int state);
      return state & ((1 << 30) - 1);
    endfunction

    function bit probe_considering(int state);
      return state[30];
    endfunction

    function void probe_skip(int from, int to, bit count);
      for (int index = from; index < to; index++) begin
        if (probe_offers[index].item > probe_next)
          probe_offers[index].item = probe_next;
        if (count)
          probe_skipped++;
      end
    endfunction

    function void probe_keep(ref int states [$], input int state);
      foreach (states[index])
        if (states[index] == state)
          return;
      states.push_back(state);
    endfunction

    // an entry that the prefetcher does not consider may still match a line
    // read before the enable fell
    function bit probe_read_before_off(int position, probe_item_t item);
      return position < item.read_before_off && position < probe_offers.size()
             && probe_offers[position].taken && probe_offers[position].line == item.line;
    endfunction

    // judge the next item in every state, or wait
    function bit probe_step(longint cycle);
      probe_item_t   item;
      int            next_states [$];
      bit            probed;
      bit            filtered;
      bit            disabled;
      probe_exempt_t exempt;
      int            margin;
      string         reason;

      item = probe_items[probe_next];
      if (item.restart) begin
        if (!item.settled)
          return 0;
        if (probe_next == probe_latest_restart && restart != RESTART_NONE && cycle <= item.cycle + QUEUE_DEPTH)
          return 0;
        foreach (probe_states[index]) begin
          int position;
          bit considering;
          position = probe_position(probe_states[index]);
          considering = probe_considering(probe_states[index]);
          if (position < item.skip_below) begin
            probe_skip(position, item.skip_below, index == 0);
            probe_keep(next_states, probe_state(item.skip_below, considering));
          end
          else begin
            probe_keep(next_states, probe_states[index]);
          end
          if (item.skip_one_more && position <= item.skip_below) begin
            probe_skip(item.skip_below, item.skip_below + 1, 0);
            probe_keep(next_states, probe_state(item.skip_below + 1, considering));
          end
        end
        probe_states = next_states;
        return 1;
      end

      // wait while some state can neither place the entry nor give it up
      foreach (probe_states[index]) begin
        int position;
        int limit;
        position = probe_position(probe_states[index]);
        limit = probe_limit(probe_next, position);
        if (item.exempt == PROBE_DISABLED && position >= item.read_before_off)
          continue;
        if (probe_filter_holds(position, item.line))
          continue;
        if (position < probe_offers.size() && (probe_offers[position].taken || probe_offers[position].line != item.line))
          continue;
        if (probe_counted - item.counted > limit)
          continue;
        if (probe_exemption(probe_next, limit) != PROBE_REQUIRED && cycle > item.cycle + PROBE_EXEMPT_WAIT)
          continue;
        return 0;
      end

      probed = 0;
      filtered = 0;
      disabled = 0;
      exempt = PROBE_REQUIRED;
      margin = 1 << 30;
      reason = "";
      foreach (probe_states[index]) begin
        int            position;
        bit            considering;
        int            limit;
        probe_exempt_t state_exempt;
        position = probe_position(probe_states[index]);
        considering = probe_considering(probe_states[index]);
        limit = probe_limit(probe_next, position);

        // not considered: written while the enable was low, or waiting when it fell
        if (item.exempt == PROBE_DISABLED || (item.exempt == PROBE_RESUMED && !considering)) begin
          disabled = 1;
          considering = 0;
          if (probe_read_before_off(position, item)) begin
            probed = 1;
            if (probe_offers[position].item > probe_next)
              probe_offers[position].item = probe_next;
            probe_keep(next_states, probe_state(position + 1, considering));
          end
          probe_keep(next_states, probe_state(position, considering));
          if (item.exempt == PROBE_DISABLED)
            continue;
        end

        // considered
        if (item.exempt == PROBE_RESUMED)
          considering = 1;
        else if (item.exempt == PROBE_REQUIRED)
          considering = 0;
        state_exempt = probe_exemption(probe_next, limit);
        if (probe_filter_holds(position, item.line)) begin
          filtered = 1;
          probe_keep(next_states, probe_state(position, considering));
          continue;
        end
        if (position < probe_offers.size() && probe_offers[position].taken && probe_offers[position].line == item.line) begin
          int used;
          used = position < item.visible ? 0 : int'(probe_offers[position].taken_counted - item.counted);
          if (used <= limit) begin
            probed = 1;
            if (limit - used < margin)
              margin = limit - used;
            if (probe_offers[position].item > probe_next)
              probe_offers[position].item = probe_next;
            probe_keep(next_states, probe_state(position + 1, considering));
          end
          else if (reason == "") begin
            reason = $sformatf("taken at cycle %0d, %0d counted cycles after the send, limit %0d",
                               probe_offers[position].taken_cycle, used, limit);
          end
        end
        else if (reason == "") begin
          if (position < probe_offers.size())
            reason = $sformatf("the next probe is line %h at cycle %0d, and the line is not among the 16 before it",
                               probe_offers[position].line, probe_offers[position].visible_cycle);
          else
            reason = $sformatf("not probed within %0d counted cycles", limit);
        end
        if (state_exempt != PROBE_REQUIRED) begin
          exempt = state_exempt;
          probe_keep(next_states, probe_state(position, considering));
        end
      end

      // where the states disagree, the entry is counted once, in this order
      probe_judged++;
      if (probed && margin < probe_margin_min)
        probe_margin_min = margin;
      if (filtered) begin
        probe_filtered++;
      end
      else if (probed) begin
        probe_in_time++;
      end
      else if (exempt == PROBE_DISCARDED) begin
        probe_exempt_discarded++;
      end
      else if (exempt == PROBE_LEFT_WINDOW) begin
        probe_exempt_window++;
      end
      else if (exempt == PROBE_PREFETCH_OFF) begin
        probe_exempt_off++;
      end
      else if (disabled) begin
        probe_disabled++;
      end
      if (next_states.size() == 0) begin
        probe_missed++;
        fail(cycle, $sformatf("line %h of entry id %0d sent at cycle %0d: %s", item.line, item.id, item.cycle, reason));
        return 1;
      end
      probe_states = next_states;
      return 1;
    endfunction

    function void probe_report();
      $display("bench: probe check judged %0d sent entries: %0d probed in time, %0d among the last 16 probes, exempt %0d discarded, %0d past the live window, %0d during a write that clears prefetch_enable; %0d not considered with the enable low; %0d missed; %0d probes of discarded entries passed over; least margin %0d cycles",
               probe_judged, probe_in_time, probe_filtered, probe_exempt_discarded, probe_exempt_window, probe_exempt_off,
               probe_disabled, probe_missed, probe_skipped, probe_margin_min);
    endfunction
  endclass

endpackage
