// Reference model of Kittiwake-MTE as seen at its ports and ring registers.
package kw_model;

  // RING REGISTERS
  localparam bit [5:0] NODE = 6'h10;
  localparam int REG_CONTROL = 'h00;
  localparam int REG_HOT = 'h01;
  localparam int REG_MIGRATE = 'h02;
  localparam int REG_DENSE = 'h03;
  localparam int REG_EPOCH = 'h04;
  localparam int REG_QUARANTINE = 'h05;
  localparam int REG_STATUS = 'h06;
  localparam int REG_COUNTER = 'h10;

  // COUNTERS
  localparam int COUNTERS = 11;
  localparam int LOOKUPS = 0;
  localparam int LC_HITS = 1;
  localparam int PT_ALLOCATIONS = 2;
  localparam int CANDIDATES = 3;
  localparam int EVICTIONS = 4;
  localparam int MIGRATIONS = 5;
  localparam int FILLS = 6;
  localparam int COMPLETIONS = 7;
  localparam int DROPS = 8;
  localparam int ERRORS = 9;
  localparam int EPOCHS = 10;

  localparam int HEAP_SIZE = 255;
  localparam int IDS = 32;
  localparam int REDIRECT_LATENCY = 4;
  localparam int MUST_HIT_AGE = 1024;
  localparam int ALLOCATION_LEAD = 128;
  localparam int CONFIG_SETTLE = 70;           // core cycles from a write's response until the core surely uses it

  typedef enum int {LC_INVALID, LC_FILLING, LC_VALID, LC_CANCELLED} lc_state_e;
  typedef enum int {ACT_DROP, ACT_MIGRATE, ACT_FILL} action_e;

  function automatic string counter_name(int index);
    case (index)
      LOOKUPS: return "LOOKUPS";
      LC_HITS: return "LC_HITS";
      PT_ALLOCATIONS: return "PT_ALLOCATIONS";
      CANDIDATES: return "CANDIDATES";
      EVICTIONS: return "EVICTIONS";
      MIGRATIONS: return "MIGRATIONS";
      FILLS: return "FILLS";
      COMPLETIONS: return "COMPLETIONS";
      DROPS: return "DROPS";
      ERRORS: return "ERRORS";
      EPOCHS: return "EPOCHS";
      default: return "?";
    endcase
  endfunction

  // ADDRESS FIELDS
  function automatic longint page_of(longint line);
    return line >> 6;
  endfunction

  function automatic int set_index(longint line);
    return int'(((line & 1) << 8) | ((line >> 1) & 'hff));
  endfunction

  function automatic int popcount(bit [63:0] bits);
    int total = 0;
    for (int i = 0; i < 64; i++)
      total += int'(bits[i]);
    return total;
  endfunction

  function automatic string hex(longint value);
    return $sformatf("0x%0h", value);
  endfunction

  function automatic string outcome_text(action_e action);
    case (action)
      ACT_MIGRATE: return "was migrated";
      ACT_FILL: return "was filled line by line";
      default: return "was dropped";
    endcase
  endfunction

  // CONFIGURATION
  class kw_registers;
    bit [31:0] control;
    bit [31:0] hot;
    bit [31:0] migrate;
    bit [31:0] dense;
    bit [31:0] epoch_length;
    bit [31:0] quarantine;
    longint changed_at;                         // core cycle of the last change, then of its response

    function new();
      reset(0);
    endfunction

    function void reset(longint now);
      control = 7;
      hot = 16;
      migrate = 16;
      dense = 32;
      epoch_length = 65536;
      quarantine = 4096;
      changed_at = now;
    endfunction

    function void write(int register, bit [31:0] data, longint now);
      case (register)
        REG_CONTROL: control = data & 7;
        REG_HOT: hot = data & 'hff;
        REG_MIGRATE: migrate = data & 'hff;
        REG_DENSE: dense = (data[6:0] > 64) ? 64 : 32'(data[6:0]);
        REG_EPOCH: epoch_length = (data < 4096) ? 4096 : data;
        REG_QUARANTINE: quarantine = data & 'hffff;
        default: return;
      endcase
      changed_at = now;
    endfunction

    function bit [31:0] read(int register);
      case (register)
        REG_CONTROL: return control;
        REG_HOT: return hot;
        REG_MIGRATE: return migrate;
        REG_DENSE: return dense;
        REG_EPOCH: return epoch_length;
        REG_QUARANTINE: return quarantine;
        default: return 0;
      endcase
    endfunction

    function bit settled(longint now);
      return now - changed_at > CONFIG_SETTLE;
    endfunction

    function bit track_enable();
      return control[0];
    endfunction

    function bit migrate_enable();
      return control[1];
    endfunction

    function bit redirect_enable();
      return control[2];
    endfunction
  endclass

  // COUNTERS WITH HISTORY
  class kw_counters;
    bit [31:0] value[COUNTERS];
    longint history_time[int][$];               // arrays of queues misbehave as class members in Verilator
    bit [31:0] history_value[int][$];

    function new();
      for (int i = 0; i < COUNTERS; i++) begin
        value[i] = 0;
        history_time[i].push_back(0);
        history_value[i].push_back(0);
      end
    endfunction

    function void record(int index, longint now);
      history_time[index].push_back(now);
      history_value[index].push_back(value[index]);
      forever begin
        if (history_time[index].size() <= 2)
          break;
        if (history_time[index][1] >= now - 4000)
          break;
        history_time[index].delete(0);
        history_value[index].delete(0);
      end
    endfunction

    function void add(int index, longint now, int amount = 1);
      if (amount == 0)
        return;
      value[index] += amount;
      record(index, now);
    endfunction

    function void clear(longint now);
      for (int i = 0; i < COUNTERS; i++) begin
        value[i] = 0;
        record(i, now);
      end
    endfunction

    // A read may return any value that the counter held from a little before the request up to the response.
    function bit allowed(int index, longint from, longint to, bit [31:0] seen);
      int n = history_time[index].size();
      for (int i = 0; i < n; i++) begin
        longint start = history_time[index][i];
        longint stop = (i + 1 < n) ? history_time[index][i + 1] : to + 1;
        if (stop > from && start <= to && history_value[index][i] == seen)
          return 1;
      end
      return 0;
    endfunction

    function string span(int index, longint from, longint to);
      string text = "";
      int n = history_time[index].size();
      for (int i = 0; i < n; i++) begin
        longint start = history_time[index][i];
        longint stop = (i + 1 < n) ? history_time[index][i + 1] : to + 1;
        if (stop > from && start <= to)
          text = {text, $sformatf(" %0d", history_value[index][i])};
      end
      return text;
    endfunction
  endclass

  // PAGE TABLE
  class kw_page_table;
    bit valid[4][256][2];
    bit [16:0] tag[4][256][2];
    int count[4][256][2];
    bit [63:0] bitmap[4][256][2];
    bit moved[4][256][2];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 2; w++) begin
            valid[b][s][w] = 0;
            tag[b][s][w] = 0;
            count[b][s][w] = 0;
            bitmap[b][s][w] = 0;
            moved[b][s][w] = 0;
          end
    endfunction

    function int find(longint page);
      int b = int'(page & 3);
      int s = int'((page >> 2) & 'hff);
      bit [16:0] t = 17'(page >> 10);
      for (int w = 0; w < 2; w++)
        if (valid[b][s][w] && tag[b][s][w] == t)
          return w;
      return -1;
    endfunction

    // Returns 1 when the page replaced a way.
    function bit access(longint line);
      longint page = page_of(line);
      int b = int'(page & 3);
      int s = int'((page >> 2) & 'hff);
      int w = find(page);
      int l = int'(line & 63);
      if (w >= 0) begin
        if (count[b][s][w] < 255)
          count[b][s][w]++;
        bitmap[b][s][w][l] = 1;
        return 0;
      end
      if (!valid[b][s][0])
        w = 0;
      else if (!valid[b][s][1])
        w = 1;
      else if (count[b][s][1] < count[b][s][0])
        w = 1;
      else
        w = 0;
      valid[b][s][w] = 1;
      tag[b][s][w] = 17'(page >> 10);
      count[b][s][w] = 1;
      bitmap[b][s][w] = 64'(1) << l;
      moved[b][s][w] = 0;
      return 1;
    endfunction

    function int count_of(longint page);
      int w = find(page);
      if (w < 0)
        return -1;
      return count[page & 3][(page >> 2) & 'hff][w];
    endfunction

    function bit [63:0] bitmap_of(longint page);
      int w = find(page);
      if (w < 0)
        return 0;
      return bitmap[page & 3][(page >> 2) & 'hff][w];
    endfunction

    function bit moved_of(longint page);
      int w = find(page);
      if (w < 0)
        return 0;
      return moved[page & 3][(page >> 2) & 'hff][w];
    endfunction

    function void set_moved(longint page);
      int w = find(page);
      if (w >= 0)
        moved[page & 3][(page >> 2) & 'hff][w] = 1;
    endfunction

    function longint page_at(int b, int s, int w);
      return (longint'(tag[b][s][w]) << 10) | (longint'(s) << 2) | longint'(b);
    endfunction

    function void halve();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 2; w++)
            if (valid[b][s][w]) begin
              count[b][s][w] = count[b][s][w] / 2;
              if (count[b][s][w] == 0)
                moved[b][s][w] = 0;
            end
    endfunction
  endclass

  // LINE CACHE
  class kw_fill;
    longint line;
    int slot;
    int id;
    longint present;                            // first cycle the command was presented
    longint sent;
    longint done;
    bit completed;
    bit error;
    bit forgotten;
    longint forgotten_at;
  endclass

  class kw_line_cache;
    lc_state_e state[2048];
    longint line[2048];
    longint since[2048];
    bit uncertain[2048];
    kw_fill fills[int][$];
    longint writes[longint][$];
    longint last_reset;

    function new();
      last_reset = -1000000;
      for (int s = 0; s < 2048; s++) begin
        state[s] = LC_INVALID;
        line[s] = -1;
        since[s] = -1000000;
        uncertain[s] = 0;
      end
    endfunction

    function void core_reset(longint now);
      last_reset = now;
      for (int s = 0; s < 2048; s++) begin
        state[s] = LC_INVALID;
        line[s] = -1;
        since[s] = now;
        uncertain[s] = 0;
      end
      foreach (fills[s])
        foreach (fills[s][i])
          if (!fills[s][i].forgotten) begin
            fills[s][i].forgotten = 1;
            fills[s][i].forgotten_at = now;
          end
    endfunction

    function bit written(longint l, longint from, longint to);
      if (!writes.exists(l))
        return 0;
      foreach (writes[l][i])
        if (writes[l][i] >= from && writes[l][i] < to)
          return 1;
      return 0;
    endfunction

    function void write(longint l, longint now);
      int base = set_index(l) * 4;
      writes[l].push_back(now);
      if (writes[l].size() > 8)
        void'(writes[l].pop_front());
      for (int w = 0; w < 4; w++)
        if (line[base + w] == l) begin
          if (state[base + w] == LC_VALID) begin
            state[base + w] = LC_INVALID;
            since[base + w] = now;
          end else if (state[base + w] == LC_FILLING) begin
            state[base + w] = LC_CANCELLED;
            since[base + w] = now;
          end
        end
    endfunction

    // Latest fill of a slot first presented at or before the given cycle.
    function kw_fill latest(int slot, longint at);
      if (!fills.exists(slot))
        return null;
      for (int i = fills[slot].size() - 1; i >= 0; i--)
        if (fills[slot][i].present <= at)
          return fills[slot][i];
      return null;
    endfunction

    function bit holds(longint l);
      int base = set_index(l) * 4;
      for (int w = 0; w < 4; w++)
        if (line[base + w] == l && state[base + w] != LC_INVALID)
          return 1;
      return 0;
    endfunction

    // Checks a fill command when first presented, then takes its allocation.
    function string allocate(kw_fill fill);
      int base = set_index(fill.line) * 4;
      longint p = fill.present;
      kw_fill previous;
      string problem = "";
      if (fill.slot / 4 != base / 4)
        return $sformatf("fill of line %s names slot %0d outside its set %0d", hex(fill.line), fill.slot, base / 4);
      previous = latest(fill.slot, p);
      if (previous != null) begin
        if (!previous.forgotten && (!previous.completed || previous.done >= p - 1))
          problem = $sformatf("fill of line %s takes slot %0d while the fill of line %s (id %0d) is outstanding",
                              hex(fill.line), fill.slot, hex(previous.line), previous.id);
      end
      for (int w = 0; w < 4; w++)
        if (problem == "" && line[base + w] == fill.line && state[base + w] != LC_INVALID && since[base + w] <= p - ALLOCATION_LEAD && !uncertain[base + w])
          problem = $sformatf("fill of line %s while the line is held in slot %0d (state %0d)", hex(fill.line), base + w, int'(state[base + w]));
      if (problem == "" && state[fill.slot] == LC_VALID && since[fill.slot] <= p - ALLOCATION_LEAD && !uncertain[fill.slot])
        for (int w = 0; w < 4; w++)
          if (base + w != fill.slot && state[base + w] == LC_INVALID && since[base + w] <= p - ALLOCATION_LEAD && !uncertain[base + w])
            problem = $sformatf("fill of line %s takes VALID slot %0d while slot %0d is INVALID", hex(fill.line), fill.slot, base + w);
      fills[fill.slot].push_back(fill);
      if (fills[fill.slot].size() > 4)
        void'(fills[fill.slot].pop_front());
      state[fill.slot] = LC_FILLING;
      line[fill.slot] = fill.line;
      since[fill.slot] = p;
      uncertain[fill.slot] = written(fill.line, p - ALLOCATION_LEAD, p + 1);
      return problem;
    endfunction

    function void complete(kw_fill fill, bit error, longint now);
      fill.completed = 1;
      fill.done = now;
      fill.error = error;
      if (latest(fill.slot, now) != fill || line[fill.slot] != fill.line)
        return;
      if (state[fill.slot] == LC_FILLING && !error)
        state[fill.slot] = LC_VALID;
      else if (state[fill.slot] == LC_FILLING || state[fill.slot] == LC_CANCELLED)
        state[fill.slot] = LC_INVALID;
      since[fill.slot] = now;
    endfunction

    // A hit is checked against the must-miss rules.
    function string check_hit(longint t, longint l, int slot);
      kw_fill fill;
      if (slot / 4 != set_index(l))
        return $sformatf("hit slot %0d is outside the set of line %s", slot, hex(l));
      fill = latest(slot, t + REDIRECT_LATENCY);
      if (fill == null)
        return $sformatf("hit of line %s on slot %0d that was never filled", hex(l), slot);
      if (fill.line != l)
        return $sformatf("hit of line %s on slot %0d, which was given to line %s at cycle %0d", hex(l), slot, hex(fill.line), fill.present);
      if (!fill.completed || fill.done >= t)
        return $sformatf("hit of line %s on slot %0d before its fill completed", hex(l), slot);
      if (fill.error)
        return $sformatf("hit of line %s on slot %0d after its fill completed with an error", hex(l), slot);
      if (fill.forgotten && fill.forgotten_at <= t)
        return $sformatf("hit of line %s on slot %0d filled before a core reset", hex(l), slot);
      if (written(l, fill.present, t))
        return $sformatf("hit of line %s on slot %0d after a write accepted since its fill command (cycle %0d)", hex(l), slot, fill.present);
      return "";
    endfunction

    // The fill that obliges a read of l at t to hit, or null.
    function kw_fill must_hit(longint t, longint l);
      int base = set_index(l) * 4;
      for (int w = 0; w < 4; w++) begin
        kw_fill fill = latest(base + w, t + REDIRECT_LATENCY);
        if (fill != null) begin
          if (fill.line == l && fill.completed && !fill.error && !fill.forgotten
              && fill.done <= t - MUST_HIT_AGE && last_reset < fill.present
              && !written(l, fill.present - ALLOCATION_LEAD, t))
            return fill;
        end
      end
      return null;
    endfunction
  endclass

  // DRAIN PLAN
  class kw_page_plan;
    longint page;
    int key;
    action_e action;
    int lines[$];
    int next;
    bit seen;
    bit open;                                   // offered under only one of two thresholds
    int population;                             // bitmap bits set at the scan
    action_e outcome[2][2];                     // by MIGRATE_THRESHOLD, then DENSE_THRESHOLD, old value first
    bit undecided;                              // the two values of a threshold give different outcomes

    function int commands();
      if (action == ACT_MIGRATE)
        return 1;
      if (action == ACT_FILL)
        return lines.size();
      return 0;
    endfunction

    function bit finished();
      return next == commands();
    endfunction
  endclass

  class kw_group;
    int key;
    int take;
    int taken;
    kw_page_plan pages[$];

    function bit visible();
      foreach (pages[i])
        if (pages[i].commands() == 0)
          return 0;
      return 1;
    endfunction

    function string unfinished();
      foreach (pages[i])
        if (pages[i].seen && !pages[i].finished())
          return $sformatf("page %s (key %0d) sent %0d of %0d commands", hex(pages[i].page), key, pages[i].next, pages[i].commands());
      if (take == pages.size()) begin
        foreach (pages[i])
          if (pages[i].commands() > 0 && !pages[i].seen && !pages[i].open && !pages[i].undecided)
            return $sformatf("page %s (key %0d) sent no command", hex(pages[i].page), key);
      end else if (visible() && taken != take)
        return $sformatf("%0d of the %0d pages with key %0d were moved, expected %0d", taken, pages.size(), key, take);
      return "";
    endfunction
  endclass

  // COMMANDS
  class kw_command;
    bit op;
    longint addr;
    int slot;
    int id;
    longint present;
    longint sent;
    kw_fill fill;
  endclass

  // WHOLE BLOCK
  class kw_reference;
    kw_registers registers;
    kw_counters counters;
    kw_page_table page_table;
    kw_line_cache cache;

    kw_command outstanding[IDS];

    // plan of the drain that is under way, in ascending key order
    kw_group plan[$];
    int plan_group;
    bit exact;                                  // commands must follow the plan
    longint kept_total;                         // pages kept for drains, CANDIDATES less EVICTIONS
    bit open_pending;                           // the plan has open pages still to be resolved
    int open_lower;                             // sets judged by the lower of the two thresholds
    int open_higher;
    bit eligible[longint];                      // pages that may be moved when not exact

    // MIGRATE_THRESHOLD and DENSE_THRESHOLD of a drain in which they are written, the value at the plan first
    int drain_migrate[2];
    int drain_dense[2];
    longint migrate_posted;                     // cycle at which the bench posted the write
    longint dense_posted;
    int judged_migrate[2];                      // pages whose outcome only the old, or only the new, value gives
    int judged_dense[2];

    // pending must-hit checks
    kw_fill pending_fill[$];
    longint pending_time[$];
    longint pending_line[$];

    // statistics
    int migrated[longint];
    int errors;
    string last_error;

    function new();
      registers = new();
      counters = new();
      page_table = new();
      cache = new();
      for (int i = 0; i < IDS; i++) begin
        outstanding[i] = null;
      end
      exact = 1;
      kept_total = 0;
      open_pending = 0;
      open_lower = 0;
      open_higher = 0;
      plan_group = 0;
      errors = 0;
    endfunction

    function void fail(longint now, string text);
      errors++;
      last_error = text;
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function int outstanding_count();
      int total = 0;
      for (int i = 0; i < IDS; i++)
        if (outstanding[i] != null)
          total++;
      return total;
    endfunction

    // OBSERVATION
    function void accept(longint now, longint line, bit write);
      counters.add(LOOKUPS, now);
      if (registers.track_enable())
        if (page_table.access(line))
          counters.add(PT_ALLOCATIONS, now);
      if (write)
        cache.write(line, now);
    endfunction

    function void redirect(longint now, longint t, longint line, bit write, bit hit, int slot);
      string problem;
      if (hit) begin
        // A redirect that leaves after the reset pin fell belongs to counters that the reset clears.
        if (!(t < cache.last_reset && now >= cache.last_reset))
          counters.add(LC_HITS, now);
        if (write) begin
          fail(now, $sformatf("write of line %s accepted at cycle %0d was redirected with a hit", hex(line), t));
          return;
        end
        if (!registers.redirect_enable() && registers.changed_at < t - CONFIG_SETTLE) begin
          fail(now, $sformatf("read of line %s accepted at cycle %0d hit while REDIRECT_ENABLE is 0", hex(line), t));
          return;
        end
        problem = cache.check_hit(t, line, slot);
        if (problem != "")
          fail(now, $sformatf("read accepted at cycle %0d: %s", t, problem));
        return;
      end
      if (slot != 0)
        fail(now, $sformatf("miss for line %s accepted at cycle %0d has rdr_slot %0d", hex(line), t, slot));
      if (!write && registers.redirect_enable() && registers.changed_at < t - CONFIG_SETTLE) begin
        kw_fill fill = cache.must_hit(t, line);
        if (fill != null) begin
          pending_fill.push_back(fill);
          pending_time.push_back(t);
          pending_line.push_back(line);
        end
      end
    endfunction

    // A required hit is excused when another line was given the slot by a command presented up to 128 cycles later.
    function void tick(longint now);
      while (pending_time.size() > 0 && pending_time[0] + ALLOCATION_LEAD <= now) begin
        kw_fill fill = pending_fill.pop_front();
        longint t = pending_time.pop_front();
        longint line = pending_line.pop_front();
        if (cache.latest(fill.slot, t + ALLOCATION_LEAD) == fill && cache.last_reset < t)
          fail(now, $sformatf("read of line %s accepted at cycle %0d missed, but slot %0d was filled (command at %0d, completed at %0d)",
                              hex(line), t, fill.slot, fill.present, fill.done));
      end
    endfunction

    // COMMANDS
    function void command_presented(longint now, kw_command command);
      if (outstanding[command.id] != null)
        fail(now, $sformatf("cmd_id %0d presented while outstanding", command.id));
      if (command.op == 0) begin
        if ((command.addr & 63) != 0)
          fail(now, $sformatf("migrate command address %s is not the first line of a page", hex(command.addr)));
        if (command.slot != 0)
          fail(now, $sformatf("migrate command of %s has cmd_slot %0d", hex(command.addr), command.slot));
      end else begin
        string problem;
        command.fill = new();
        command.fill.line = command.addr;
        command.fill.slot = command.slot;
        command.fill.id = command.id;
        command.fill.present = now;
        command.fill.sent = -1;
        problem = cache.allocate(command.fill);
        if (problem != "")
          fail(now, problem);
      end
    endfunction

    function void command_sent(longint now, kw_command command);
      longint page = page_of(command.addr);
      command.sent = now;
      outstanding[command.id] = command;
      if (command.op == 0) begin
        counters.add(MIGRATIONS, now);
        migrated[page]++;
      end else begin
        counters.add(FILLS, now);
        command.fill.sent = now;
      end
      if (exact)
        match_plan(now, command);
      else
        check_eligible(now, command);
    endfunction

    function void match_plan(longint now, kw_command command);
      longint page = page_of(command.addr);
      for (int g = plan_group; g < plan.size(); g++)
        foreach (plan[g].pages[i]) begin
          kw_page_plan item = plan[g].pages[i];
          if (item.page == page && (item.commands() > 0 || item.undecided)) begin
            for (int earlier = plan_group; earlier < g; earlier++) begin
              string gap;
              foreach (plan[earlier].pages[j])
                if (plan[earlier].pages[j].undecided && !plan[earlier].pages[j].seen)
                  judge(now, command.present, plan[earlier].pages[j], ACT_DROP);
              gap = plan[earlier].unfinished();
              if (gap != "")
                fail(now, $sformatf("command for page %s (key %0d) came while %s", hex(page), plan[g].key, gap));
            end
            plan_group = g;
            if (item.undecided)
              judge(now, command.present, item, command.op ? ACT_FILL : ACT_MIGRATE);
            if (!item.seen) begin
              item.seen = 1;
              plan[g].taken++;
              if (plan[g].taken > plan[g].take)
                fail(now, $sformatf("page %s moved beyond the %0d kept pages of key %0d", hex(page), plan[g].take, plan[g].key));
            end
            if (item.finished())
              fail(now, $sformatf("extra command for page %s (op %0d, address %s)", hex(page), command.op, hex(command.addr)));
            else if (item.action == ACT_MIGRATE) begin
              if (command.op != 0)
                fail(now, $sformatf("fill of %s for page %s, which is dense (migrate expected)", hex(command.addr), hex(page)));
              item.next++;
            end else begin
              longint expected = (page << 6) | item.lines[item.next];
              if (command.op != 1 || command.addr != expected)
                fail(now, $sformatf("command op %0d address %s for sparse page %s, expected the fill of %s",
                                    command.op, hex(command.addr), hex(page), hex(expected)));
              item.next++;
            end
            return;
          end
        end
      fail(now, $sformatf("unexpected command op %0d address %s (page %s)", command.op, hex(command.addr), hex(page)));
    endfunction

    function void check_eligible(longint now, kw_command command);
      longint page = page_of(command.addr);
      if (!eligible.exists(page)) begin
        fail(now, $sformatf("command op %0d for page %s, which never became hot", command.op, hex(page)));
        return;
      end
      if (page_table.find(page) < 0) begin
        fail(now, $sformatf("command op %0d for page %s, which is not in the page table", command.op, hex(page)));
        return;
      end
      if (command.op == 0) begin
        if (page_table.moved_of(page))
          fail(now, $sformatf("migrate of page %s, which was already moved", hex(page)));
        if (popcount(page_table.bitmap_of(page)) < registers.dense)
          fail(now, $sformatf("migrate of page %s with only %0d lines accessed", hex(page), popcount(page_table.bitmap_of(page))));
      end else if (!page_table.bitmap_of(page)[command.addr & 63])
        fail(now, $sformatf("fill of line %s, which was never accessed", hex(command.addr)));
    endfunction

    function string plan_unfinished();
      for (int g = plan_group; g < plan.size(); g++) begin
        string gap = plan[g].unfinished();
        if (gap != "")
          return gap;
        foreach (plan[g].pages[i])
          if (plan[g].take == plan[g].pages.size() && plan[g].pages[i].commands() > 0 && !plan[g].pages[i].seen
              && !plan[g].pages[i].open && !plan[g].pages[i].undecided)
            return $sformatf("page %s (key %0d) sent no command", hex(plan[g].pages[i].page), plan[g].key);
      end
      return "";
    endfunction

    function bit plan_done();
      return plan_unfinished() == "";
    endfunction

    // COMPLETIONS
    function void completion(longint now, int id, bit error);
      kw_command command = outstanding[id];
      if (command == null) begin
        counters.add(DROPS, now);
        return;
      end
      outstanding[id] = null;
      counters.add(COMPLETIONS, now);
      if (error)
        counters.add(ERRORS, now);
      if (command.op == 0) begin
        if (!error)
          page_table.set_moved(page_of(command.addr));
      end else
        cache.complete(command.fill, error, now);
    endfunction

    // RESETS
    function void core_reset(longint now);
      counters.clear(now);
      kept_total = 0;
      page_table.clear();
      cache.core_reset(now);
      for (int i = 0; i < IDS; i++) begin
        outstanding[i] = null;
      end
      plan.delete();
      plan_group = 0;
      open_pending = 0;
      pending_fill.delete();
      pending_time.delete();
      pending_line.delete();
    endfunction

    // EPOCH END
    // A drain that falls inside the quarantine after a core reset drops every kept page. With a second threshold, for
    // a HOT_THRESHOLD write during the scan, a page offered under only one of the two is open until its set is resolved.
    // Second MIGRATE_THRESHOLD and DENSE_THRESHOLD values are for writes during the drain, and a page whose outcome
    // depends on them is undecided until its commands, or those of a later page, show which value it met.
    function void end_epoch(longint now, bit quarantined = 0, int other_hot = -1, int other_migrate = -1, int other_dense = -1);
      kw_page_plan bucket[256][$];
      int offers = 0;
      int opened = 0;
      int kept = 0;
      int lower = (other_hot >= 0 && other_hot < int'(registers.hot)) ? other_hot : int'(registers.hot);
      int higher = (other_hot > int'(registers.hot)) ? other_hot : int'(registers.hot);
      plan.delete();
      plan_group = 0;
      open_pending = 0;
      drain_migrate[0] = int'(registers.migrate);
      drain_migrate[1] = (other_migrate >= 0) ? other_migrate : drain_migrate[0];
      drain_dense[0] = int'(registers.dense);
      drain_dense[1] = (other_dense >= 0) ? other_dense : drain_dense[0];
      migrate_posted = -1;
      dense_posted = -1;
      for (int v = 0; v < 2; v++) begin
        judged_migrate[v] = 0;
        judged_dense[v] = 0;
      end

      // scan
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 2; w++)
            if (page_table.valid[b][s][w] && page_table.count[b][s][w] >= lower && !page_table.moved[b][s][w]) begin
              kw_page_plan item = new();
              item.page = page_table.page_at(b, s, w);
              item.key = page_table.count[b][s][w];
              item.next = 0;
              item.seen = 0;
              item.open = item.key < higher;
              bucket[item.key].push_back(item);
              if (item.open)
                opened++;
              else
                offers++;
            end
      counters.add(CANDIDATES, now, offers);
      if (opened > 0 && offers + opened > HEAP_SIZE)
        fail(now, "bench: more pages may be offered than the hot-list holds, so open pages can't be resolved");
      else if (offers > HEAP_SIZE)
        counters.add(EVICTIONS, now, offers - HEAP_SIZE);
      open_pending = opened > 0;

      // hot-list, highest keys first
      for (int key = 255; key >= 0 && kept < HEAP_SIZE; key--)
        if (bucket[key].size() > 0) begin
          kw_group group = new();
          group.key = key;
          group.take = (kept + bucket[key].size() > HEAP_SIZE) ? HEAP_SIZE - kept : bucket[key].size();
          group.taken = 0;
          kept += group.take;
          foreach (bucket[key][i]) begin
            kw_page_plan item = bucket[key][i];
            bit [63:0] bits = page_table.bitmap_of(item.page);
            item.population = popcount(bits);
            for (int m = 0; m < 2; m++)
              for (int d = 0; d < 2; d++)
                if (quarantined || !registers.migrate_enable() || key < drain_migrate[m])
                  item.outcome[m][d] = ACT_DROP;
                else if (item.population >= drain_dense[d])
                  item.outcome[m][d] = ACT_MIGRATE;
                else
                  item.outcome[m][d] = ACT_FILL;
            item.action = item.outcome[0][0];
            item.undecided = item.outcome[0][1] != item.action || item.outcome[1][0] != item.action
                             || item.outcome[1][1] != item.action;
            for (int l = 0; l < 64; l++)
              if (bits[l] && !cache.holds((item.page << 6) | l))
                item.lines.push_back(l);
            if (item.open && item.commands() == 0)
              fail(now, $sformatf("bench: open page %s sends no command, so its offer can't be seen", hex(item.page)));
            if (item.undecided && (bucket[key].size() > 1 || item.open))
              fail(now, $sformatf("bench: page %s depends on a threshold written in the drain and shares its key", hex(item.page)));
            if (item.undecided && item.lines.size() == 0)
              fail(now, $sformatf("bench: page %s has no line to fill, so its fills can't be told from a drop", hex(item.page)));
            group.pages.push_back(item);
          end
          if (group.pages[0].action == ACT_DROP && !group.pages[0].undecided)
            counters.add(DROPS, now, group.take);
          plan.push_front(group);
        end

      kept_total += kept - opened;
      page_table.halve();
      counters.add(EPOCHS, now);
    endfunction

    // Epoch end where the scan order against traffic is unknown.
    function void end_epoch_loose(longint now);
      page_table.halve();
      counters.add(EPOCHS, now);
    endfunction

    // Every set decides by one threshold, so its open pages were all offered or none was.
    function void resolve_open(longint now);
      int offered[int];
      int withheld[int];
      int taken = 0;
      if (!open_pending)
        return;
      open_pending = 0;
      foreach (plan[g])
        foreach (plan[g].pages[i])
          if (plan[g].pages[i].open) begin
            int index = int'(plan[g].pages[i].page & 'h3ff);
            if (plan[g].pages[i].seen) begin
              offered[index]++;
              taken++;
            end else
              withheld[index]++;
          end
      foreach (offered[index])
        if (withheld.exists(index))
          fail(now, $sformatf("bank %0d set %0d offered %0d pages and withheld %0d that one HOT_THRESHOLD would treat alike",
                              index & 3, index >> 2, offered[index], withheld[index]));
      open_lower += offered.num();
      foreach (withheld[index])
        if (!offered.exists(index))
          open_higher++;
      counters.add(CANDIDATES, now, taken);
      kept_total += taken;
    endfunction

    // Takes the outcome that an undecided page showed by the given cycle, and counts the threshold values that give
    // it when only one of the two does.
    function void judge(longint now, longint decided, kw_page_plan item, action_e shown);
      bit by_migrate[2];
      bit by_dense[2];
      string text = $sformatf("page %s (key %0d, %0d lines) %s", hex(item.page), item.key, item.population, outcome_text(shown));
      item.undecided = 0;
      item.action = shown;
      for (int v = 0; v < 2; v++) begin
        by_migrate[v] = 0;
        by_dense[v] = 0;
      end
      for (int m = 0; m < 2; m++)
        for (int d = 0; d < 2; d++)
          if (item.outcome[m][d] == shown) begin
            by_migrate[m] = 1;
            by_dense[d] = 1;
          end
      if (!by_migrate[0] && !by_migrate[1]) begin
        fail(now, $sformatf("%s, which neither MIGRATE_THRESHOLD %0d or %0d nor DENSE_THRESHOLD %0d or %0d gives", text,
                            drain_migrate[0], drain_migrate[1], drain_dense[0], drain_dense[1]));
        return;
      end
      if (shown == ACT_DROP)
        counters.add(DROPS, now);
      if (by_migrate[0] != by_migrate[1]) begin
        judged_migrate[by_migrate[1]]++;
        if (by_migrate[1] && (migrate_posted < 0 || decided < migrate_posted))
          fail(now, $sformatf("%s by cycle %0d, as under MIGRATE_THRESHOLD %0d, which was not yet written", text, decided, drain_migrate[1]));
      end
      if (by_dense[0] != by_dense[1]) begin
        judged_dense[by_dense[1]]++;
        if (by_dense[1] && (dense_posted < 0 || decided < dense_posted))
          fail(now, $sformatf("%s by cycle %0d, as under DENSE_THRESHOLD %0d, which was not yet written", text, decided, drain_dense[1]));
      end
    endfunction

    // Undecided pages that sent no command by the end of the drain were dropped.
    function void resolve_judged(longint now);
      foreach (plan[g])
        foreach (plan[g].pages[i])
          if (plan[g].pages[i].undecided)
            judge(now, now, plan[g].pages[i], ACT_DROP);
    endfunction

    // A planned page that left the table before its probe is dropped instead.
    function void drop_from_plan(longint page, longint now);
      foreach (plan[g])
        foreach (plan[g].pages[i])
          if (plan[g].pages[i].page == page && plan[g].pages[i].action != ACT_DROP) begin
            plan[g].pages[i].action = ACT_DROP;
            plan[g].pages[i].lines.delete();
            counters.add(DROPS, now);
          end
    endfunction

    function string describe_plan();
      string text = "";
      foreach (plan[g])
        text = {text, $sformatf(" key %0d: %0d of %0d;", plan[g].key, plan[g].take, plan[g].pages.size())};
      return text;
    endfunction
  endclass

endpackage
