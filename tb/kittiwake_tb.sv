// Self-checking top-level testbench of Kittiwake-MTE.
`timescale 1ns/1ps

module kittiwake_tb;
  import kw_model::*;

  // CLOCKS AND PINS
  real core_period = 1.25;
  real ring_period = 4.002;
  string test = "workload";
  int seed = 1;
  bit trace = 0;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  logic        obs_valid = 0;
  logic        obs_ready;
  logic [32:0] obs_addr = 0;
  logic        obs_write = 0;
  logic [1:0]  obs_host = 0;
  logic [15:0] obs_tag = 0;
  logic        rdr_valid;
  logic [15:0] rdr_tag;
  logic        rdr_hit;
  logic [10:0] rdr_slot;
  logic        cmd_valid;
  logic        cmd_ready = 0;
  logic        cmd_op;
  logic [32:0] cmd_addr;
  logic [10:0] cmd_slot;
  logic [4:0]  cmd_id;
  logic        cpl_valid = 0;
  logic        cpl_ready;
  logic [4:0]  cpl_id = 0;
  logic        cpl_error = 0;
  logic        ring_in_valid = 0;
  logic        ring_in_ready;
  logic [47:0] ring_in_data = 0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1;
  logic [47:0] ring_out_data;
  logic        scan_en = 0;
  logic [8:0]  scan_in = 0;
  logic [8:0]  scan_out;

  kittiwake dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_addr(obs_addr),
    .obs_write(obs_write),
    .obs_host(obs_host),
    .obs_tag(obs_tag),
    .rdr_valid(rdr_valid),
    .rdr_tag(rdr_tag),
    .rdr_hit(rdr_hit),
    .rdr_slot(rdr_slot),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_slot(cmd_slot),
    .cmd_id(cmd_id),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_id(cpl_id),
    .cpl_error(cpl_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kw_reference model = new();

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  // The ring clock runs 2 ps slow, within the 1% that sign-off allows, so its phase drifts through every core clock phase.
  initial begin
    #0.1;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // CORE CYCLE AND RESET BOOKKEEPING
  longint cycle = 0;
  longint core_assert_at = -1000000;
  longint core_release_at = -1000000;
  longint quarantine_end = 0;
  longint epoch_start_min = 0;
  longint epoch_start_max = 0;
  longint epoch_floor = 0;                      // the running epoch started at or after this cycle
  longint length_floor = 65536;                 // shortest EPOCH_LENGTH in force since then
  longint length_ceiling = 65536;
  bit length_deferred = 0;                      // EPOCH_LENGTH writes fall in the three steps
  longint length_before_write = 65536;
  localparam int STEPS_BOUND = 5000;            // scan, hot-list and drain of an idle block with a few pages
  bit started = 0;

  function automatic void fail(string text);
    model.fail(cycle, text);
    if (model.errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", model.errors);
      $finish;
    end
  endfunction

  // OBSERVATION DRIVER
  typedef struct {
    longint line;
    bit write;
    longint at;
  } request_t;

  typedef struct {
    longint t;
    bit [15:0] tag;
    longint line;
    bit write;
    bit lost;                                   // accepted after the reset pin fell
    bit may_cancel;
    bit must_cancel;
  } inflight_t;

  request_t requests[$];
  inflight_t inflight[$];
  bit [15:0] next_tag = 0;
  bit presenting = 0;
  bit generate_on = 0;

  // throughput windows
  bit measuring = 0;
  longint measure_cycles = 0;
  longint measure_accepts = 0;
  bit measure_broken = 0;
  int max_latency = 0;
  longint hits_seen = 0;

  // COMMAND MONITOR AND FRONT END
  kw_command current = null;
  int ready_percent = 100;
  int latency_min = 20;
  int latency_max = 60;
  bit error_line[longint];
  bit error_page[longint];
  int hold_line[longint];
  int write_after[longint];                     // cycles from a fill's completion to a write of its line
  bit write_on_send[longint];
  bit burst_line[longint];                      // completions held until burst_release
  bit burst_release = 0;
  longint completed_at[longint];
  longint command_count = 0;
  longint command_log_addr[$];
  bit command_log_op[$];
  int command_log_id[$];
  longint command_log_time[$];

  typedef struct {
    int id;
    bit error;
    longint due;
    longint line;
    bit fill;
    bit burst;
  } completion_t;

  completion_t completions[$];
  bit completing = 0;
  completion_t presented;

  function automatic void schedule_completion(kw_command command);
    completion_t item;
    int latency = $urandom_range(latency_min, latency_max);
    item.id = command.id;
    item.line = command.addr;
    item.fill = command.op;
    item.error = error_line.exists(command.addr) || error_page.exists(page_of(command.addr));
    if (hold_line.exists(command.addr))
      latency = hold_line[command.addr];
    item.due = cycle + latency;
    item.burst = burst_line.exists(command.addr);
    completions.push_back(item);
  endfunction

  function automatic void inject_completion(int id, bit error, longint due);
    completion_t item;
    item.id = id;
    item.error = error;
    item.due = due;
    item.line = -1;
    item.fill = 0;
    item.burst = 0;
    completions.push_back(item);
  endfunction

  function automatic bit front_end_idle();
    return completions.size() == 0 && !completing;
  endfunction

  // WORKLOAD GENERATORS
  longint hot_dense[$];
  longint hot_sparse[$];
  int sparse_lines[longint][$];
  int dense_next[longint];
  int write_percent_cold = 30;
  int write_percent_hot = 3;
  int hot_percent = 30;
  int sparse_percent = 12;
  int single_bank = -1;
  int even_lines = 0;
  int bank0_percent = 0;
  longint stream_lines[$];

  // Tags are spread over all 17 bits so that every address bit toggles on its way through the block.
  function automatic longint page_number(int bank, int set, longint tag);
    longint spread = ((tag * 'h9E37) ^ 'h15A5A) & 'h1FFFF;
    return (spread << 10) | (longint'(set) << 2) | longint'(bank);
  endfunction

  function automatic longint line_of(longint page, int l);
    return (page << 6) | longint'(l);
  endfunction

  function automatic request_t generate_request();
    request_t item;
    int pick = $urandom_range(0, 99);
    item.at = -1;
    item.write = 0;
    if (stream_lines.size() > 0) begin
      item.line = stream_lines[$urandom_range(0, stream_lines.size() - 1)];
      return item;
    end
    if (pick < hot_percent && hot_dense.size() > 0) begin
      longint page = hot_dense[$urandom_range(0, hot_dense.size() - 1)];
      item.line = line_of(page, dense_next[page]);
      dense_next[page] = (dense_next[page] + 1) % 64;
      item.write = ($urandom_range(0, 99) < 20);
    end else if (pick < hot_percent + sparse_percent && hot_sparse.size() > 0) begin
      longint page = hot_sparse[$urandom_range(0, hot_sparse.size() - 1)];
      item.line = line_of(page, sparse_lines[page][$urandom_range(0, sparse_lines[page].size() - 1)]);
      item.write = ($urandom_range(0, 999) < write_percent_hot * 10);
    end else begin
      int bank = (single_bank >= 0) ? single_bank : (bank0_percent > 0 ? $urandom_range(1, 3) : $urandom_range(0, 3));
      int set = $urandom_range(64, 255);
      int l = $urandom_range(0, 63);
      if (even_lines)
        l = l & 62;
      item.line = line_of(page_number(bank, set, 1000 + $urandom_range(0, 15)), l);
      item.write = even_lines ? 0 : ($urandom_range(0, 99) < write_percent_cold);
    end
    return item;
  endfunction

  // CORE-SIDE PROCESS
  always @(posedge core_clk) begin
    bit accepted;

    // reset windows
    if (started) begin
      if (cycle >= core_assert_at + 3 && (core_assert_at > core_release_at || cycle < core_release_at + 2 + 256)) begin
        if (obs_ready === 1'b1)
          fail($sformatf("obs_ready high in reset or clearing walk (reset pin %0d..%0d)", core_assert_at, core_release_at));
      end
      if ((core_assert_at > core_release_at && cycle >= core_assert_at + 3) || (core_assert_at <= core_release_at && cycle <= core_release_at + 1 && cycle >= core_assert_at + 3)) begin
        if (cpl_ready !== 1'b0)
          fail("cpl_ready high while the core is in reset");
        if (rdr_valid !== 1'b0)
          fail("rdr_valid high while the core is in reset");
      end
      if (core_assert_at <= core_release_at && cycle >= core_release_at + 4 && cpl_ready !== 1'b1)
        fail("cpl_ready low while the core is out of reset");
      if (core_assert_at > core_release_at && cycle < core_assert_at + 2 && cycle >= core_release_at + 4 && cpl_ready !== 1'b1)
        fail("cpl_ready low while the core is out of reset");
      if (cmd_valid === 1'b1 && ((core_assert_at > core_release_at && cycle >= core_assert_at + 3) || cycle < quarantine_end))
        fail($sformatf("cmd_valid high in reset or quarantine (quarantine ends at %0d)", quarantine_end));
      if (obs_ready === 1'bx || rdr_valid === 1'bx || cmd_valid === 1'bx || cpl_ready === 1'bx)
        fail("unknown value on a handshake output");
    end

    // observation transfer
    accepted = obs_valid && obs_ready === 1'b1;
    if (trace)
      $display("cycle %0d: obs_valid %b obs_ready %b addr %s write %b | rdr %b tag %h hit %b slot %0d | cmd %b ready %b op %b addr %s slot %0d id %0d | cpl %b ready %b id %0d error %b",
               cycle, obs_valid, obs_ready, hex(obs_addr), obs_write, rdr_valid, rdr_tag, rdr_hit, rdr_slot,
               cmd_valid, cmd_ready, cmd_op, hex(cmd_addr), cmd_slot, cmd_id, cpl_valid, cpl_ready, cpl_id, cpl_error);
    if (measuring) begin
      if (!obs_valid)
        measure_broken = 1;
      measure_cycles++;
      if (accepted)
        measure_accepts++;
    end
    if (accepted) begin
      automatic inflight_t entry;
      automatic request_t item = requests.pop_front();
      entry.t = cycle;
      entry.tag = obs_tag;
      entry.line = obs_addr;
      entry.write = obs_write;
      entry.lost = core_assert_at > core_release_at || (cycle >= core_assert_at && cycle < core_assert_at + 4);
      entry.may_cancel = entry.lost;
      entry.must_cancel = entry.lost;
      if (item.line != longint'(obs_addr))
        fail("bench request queue out of step");
      inflight.push_back(entry);
      if (!entry.lost)
        model.accept(cycle, obs_addr, obs_write);
      presenting = 0;
    end

    // redirects
    if (started && rdr_valid === 1'b1) begin
      if (inflight.size() > 0 && cycle - inflight[0].t > max_latency)
        max_latency = int'(cycle - inflight[0].t);
      while (inflight.size() > 0 && inflight[0].t + REDIRECT_LATENCY < cycle) begin
        if (!inflight[0].may_cancel)
          fail($sformatf("no redirect for tag 0x%0h accepted at cycle %0d", inflight[0].tag, inflight[0].t));
        void'(inflight.pop_front());
      end
      if (inflight.size() == 0 || inflight[0].t + REDIRECT_LATENCY != cycle)
        fail($sformatf("rdr_valid with tag 0x%0h and no request accepted 4 cycles before", rdr_tag));
      else begin
        automatic inflight_t entry = inflight.pop_front();
        if (rdr_hit)
          hits_seen++;
        if (entry.must_cancel)
          fail($sformatf("redirect of tag 0x%0h (accepted %0d) after the core reset at %0d", entry.tag, entry.t, core_assert_at));
        else if (rdr_tag !== entry.tag)
          fail($sformatf("rdr_tag 0x%0h, expected 0x%0h (accepted at cycle %0d)", rdr_tag, entry.tag, entry.t));
        else if (rdr_hit === 1'bx || ^rdr_slot === 1'bx)
          fail("unknown rdr_hit or rdr_slot");
        else if (!entry.lost)
          model.redirect(cycle, entry.t, entry.line, entry.write, rdr_hit, rdr_slot);
      end
    end
    while (inflight.size() > 0 && inflight[0].t + REDIRECT_LATENCY <= cycle) begin
      if (!inflight[0].may_cancel)
        fail($sformatf("no redirect for tag 0x%0h accepted at cycle %0d", inflight[0].tag, inflight[0].t));
      void'(inflight.pop_front());
    end
    model.tick(cycle);

    // commands
    if (started && cmd_valid === 1'b1 && !(core_assert_at > core_release_at && cycle >= core_assert_at + 2)) begin
      if (current == null) begin
        current = new();
        current.op = cmd_op;
        current.addr = cmd_addr;
        current.slot = cmd_slot;
        current.id = cmd_id;
        current.present = cycle;
        current.fill = null;
        if (!(core_assert_at > core_release_at))
          model.command_presented(cycle, current);
        if (!(core_assert_at > core_release_at) && cycle < epoch_floor + length_floor)
          fail($sformatf("command id %0d presented at cycle %0d, before EPOCH_LENGTH %0d had passed since the epoch start at %0d or later",
                         cmd_id, cycle, length_floor, epoch_floor));
      end else if (current.op != cmd_op || current.addr != longint'(cmd_addr) || current.slot != cmd_slot || current.id != cmd_id)
        fail($sformatf("command payload changed before its transfer (id %0d, address %s)", current.id, hex(current.addr)));
      if (cmd_ready) begin
        if (!(core_assert_at > core_release_at))
          model.command_sent(cycle, current);
        if (current.op && write_on_send.exists(current.addr))
          send(current.addr, 1);
        schedule_completion(current);
        command_count++;
        command_log_addr.push_back(current.addr);
        command_log_op.push_back(current.op);
        command_log_id.push_back(current.id);
        command_log_time.push_back(cycle);
        current = null;
      end
    end else if (current != null) begin
      if (!(core_assert_at > core_release_at))
        fail($sformatf("cmd_valid fell before the transfer of command id %0d", current.id));
      current = null;
    end

    // completions
    if (started && completing && cpl_ready === 1'b1) begin
      if (!(core_assert_at > core_release_at))
        model.completion(cycle, presented.id, presented.error);
      if (presented.line >= 0)
        completed_at[presented.line] = cycle;
      completing = 0;
    end

    // front end drive
    cmd_ready <= ($urandom_range(0, 99) < ready_percent);
    if (!completing) begin
      automatic int chosen = -1;
      foreach (completions[i])
        if (chosen < 0 && (completions[i].burst ? burst_release : completions[i].due <= cycle + 1))
          chosen = i;
      if (chosen >= 0) begin
        presented = completions[chosen];
        completions.delete(chosen);
        completing = 1;
        if (presented.fill && write_after.exists(presented.line)) begin
          request_t item;
          item.line = presented.line;
          item.write = 1;
          item.at = cycle + 1 + write_after[presented.line];
          requests.push_back(item);
        end
      end
    end
    cpl_valid <= completing;
    cpl_id <= completing ? 5'(presented.id) : 5'(0);
    cpl_error <= completing ? presented.error : 1'b0;

    cycle++;

    // observation drive
    if (!presenting && requests.size() == 0 && generate_on)
      requests.push_back(generate_request());
    if (!presenting && requests.size() > 0 && requests[0].at <= cycle) begin
      presenting = 1;
      obs_addr <= requests[0].line[32:0];
      obs_write <= requests[0].write;
      obs_tag <= next_tag;
      obs_host <= 2'(next_tag);
      next_tag++;
    end
    obs_valid <= presenting;
  end

  // RING SIDE
  typedef struct {
    int id;
    bit [47:0] flit;
    bit own;
    int kind;                                   // 0 pass, 1 exact, 2 counter, 3 raw
    bit [31:0] expected;
    int counter;
    longint request_at;
    bit lost_ok;
    bit check;
  } flit_t;

  localparam int KIND_PASS = 0;
  localparam int KIND_EXACT = 1;
  localparam int KIND_COUNTER = 2;
  localparam int KIND_RAW = 3;

  flit_t ring_send[$];
  flit_t ring_expect[$];
  bit [31:0] ring_value[int];
  longint ring_request_time[int];
  longint ring_response_time[int];
  int ring_next_id = 0;
  int ring_ready_percent = 100;
  longint ring_cycle = 0;
  longint ring_assert_at = -1000000;
  longint ring_release_at = -1000000;
  bit ring_presenting = 0;
  localparam int COUNTER_SLACK = 40;

  always @(posedge ring_clk) begin
    automatic bit in_reset = ring_assert_at > ring_release_at ? ring_cycle >= ring_assert_at + 1 : ring_cycle <= ring_release_at + 1 && ring_cycle >= ring_assert_at + 1;

    if (started && in_reset && (ring_in_ready === 1'b1 || ring_out_valid === 1'b1))
      fail("ring_in_ready or ring_out_valid high while the ring is in reset");

    // flits leaving
    if (started && ring_out_valid === 1'b1 && ring_out_ready) begin
      while (ring_expect.size() > 0 && ring_expect[0].lost_ok && !flit_matches(ring_expect[0], ring_out_data))
        void'(ring_expect.pop_front());
      if (ring_expect.size() == 0)
        fail($sformatf("unexpected ring flit 0x%012h", ring_out_data));
      else begin
        automatic flit_t item = ring_expect.pop_front();
        check_flit(item, ring_out_data);
      end
    end

    // flits arriving
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      automatic flit_t item = ring_send.pop_front();
      item.request_at = cycle;
      item.lost_ok = ring_assert_at > ring_release_at;
      ring_request_time[item.id] = cycle;
      if (item.own) begin
        automatic int register = int'(item.flit[39:32]);
        if (item.flit[47]) begin
          model.registers.write(register, item.flit[31:0], cycle);
          if (register == REG_EPOCH && !length_deferred) begin
            length_before_write = length_floor;
            if (model.registers.epoch_length < length_floor)
              length_floor = model.registers.epoch_length;
            if (model.registers.epoch_length > length_ceiling)
              length_ceiling = model.registers.epoch_length;
          end
        end
        if (register <= REG_QUARANTINE) begin
          item.kind = KIND_EXACT;
          item.expected = model.registers.read(register);
        end else if (register >= REG_COUNTER && register < REG_COUNTER + COUNTERS) begin
          item.kind = item.check ? KIND_COUNTER : KIND_RAW;
          item.counter = register - REG_COUNTER;
        end else if (register == REG_STATUS)
          item.kind = KIND_RAW;
        else begin
          item.kind = KIND_EXACT;
          item.expected = 0;
        end
      end
      ring_expect.push_back(item);
      ring_presenting = 0;
    end

    ring_cycle++;
    ring_out_ready <= ($urandom_range(0, 99) < ring_ready_percent);
    if (!ring_presenting && ring_send.size() > 0 && ring_rst_n) begin
      ring_presenting = 1;
      ring_in_data <= ring_send[0].flit;
    end
    ring_in_valid <= ring_presenting;
  end

  function automatic bit flit_matches(flit_t item, bit [47:0] data);
    if (!item.own)
      return data == item.flit;
    return data[47:32] == {item.flit[47], 1'b1, item.flit[45:32]};
  endfunction

  function automatic void check_flit(flit_t item, bit [47:0] data);
    bit [31:0] value = data[31:0];
    if (!item.own) begin
      if (data != item.flit)
        fail($sformatf("ring flit 0x%012h passed on as 0x%012h", item.flit, data));
      ring_value[item.id] = value;
      ring_response_time[item.id] = cycle;
      return;
    end
    if (data[47:32] != {item.flit[47], 1'b1, item.flit[45:32]})
      fail($sformatf("ring response header 0x%04h for request 0x%012h", data[47:32], item.flit));
    if (item.flit[47] && int'(item.flit[39:32]) <= REG_QUARANTINE)
      model.registers.changed_at = cycle;

    // A new length that reaches the core before the old one expires replaces it.
    if (item.flit[47] && int'(item.flit[39:32]) == REG_EPOCH && !length_deferred
        && cycle + CONFIG_SETTLE < epoch_floor + length_before_write)
      length_floor = value;
    case (item.kind)
      KIND_EXACT:
        if (value != item.expected)
          fail($sformatf("register 0x%02h %s returned 0x%0h, expected 0x%0h", item.flit[39:32], item.flit[47] ? "write" : "read", value, item.expected));
      KIND_COUNTER:
        if (!model.counters.allowed(item.counter, item.request_at - COUNTER_SLACK, cycle, value))
          fail($sformatf("counter %s read %0d between cycles %0d and %0d, model held%s", counter_name(item.counter), value,
                         item.request_at, cycle, model.counters.span(item.counter, item.request_at - COUNTER_SLACK, cycle)));
      default: ;
    endcase
    ring_value[item.id] = value;
    ring_response_time[item.id] = cycle;
  endfunction

  // RING TASKS
  function automatic int ring_post(bit [47:0] flit, bit own);
    flit_t item;
    int id = ring_next_id;
    ring_next_id++;
    item.id = id;
    item.flit = flit;
    item.own = own;
    item.check = 1;
    item.kind = KIND_PASS;
    item.lost_ok = 0;
    ring_send.push_back(item);
    return id;
  endfunction

  task automatic ring_wait(int id);
    longint start = cycle;
    while (!ring_value.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no ring response for flit %0d", id));
        return;
      end
    end
  endtask

  task automatic ring_transfer(bit [47:0] flit, bit own, bit check, output bit [31:0] value);
    flit_t item;
    int id = ring_next_id;
    longint start = cycle;
    ring_next_id++;
    item.id = id;
    item.flit = flit;
    item.own = own;
    item.check = check;
    item.kind = KIND_PASS;
    item.lost_ok = 0;
    ring_send.push_back(item);
    while (!ring_value.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no ring response for flit 0x%012h", flit));
        value = 0;
        return;
      end
    end
    value = ring_value[id];
  endtask

  function automatic bit [47:0] request_flit(bit write, int register, bit [31:0] data);
    return {write, 1'b0, NODE, 8'(register), data};
  endfunction

  task automatic ring_write(int register, bit [31:0] data);
    bit [31:0] value;
    ring_transfer(request_flit(1, register, data), 1, 1, value);
  endtask

  task automatic ring_read(int register, output bit [31:0] value);
    ring_transfer(request_flit(0, register, 0), 1, 1, value);
  endtask

  task automatic ring_read_raw(int register, output bit [31:0] value, output longint request_at);
    int id = ring_next_id;
    ring_transfer(request_flit(0, register, 0), 1, 0, value);
    request_at = ring_request_time.exists(id) ? ring_request_time[id] : cycle;
  endtask

  task automatic expect_register(int register, bit [31:0] expected);
    bit [31:0] value;
    ring_read(register, value);
    if (value != expected)
      fail($sformatf("register 0x%02h read 0x%0h, expected 0x%0h", register, value, expected));
  endtask

  task automatic wait_configured();
    bit [31:0] value;
    longint request_at;
    longint start = cycle;
    do begin
      ring_read_raw(REG_STATUS, value, request_at);
      if (cycle - start > 3000) begin
        fail("STATUS never showed the configuration held by the core");
        return;
      end
    end while (value != 1);
  endtask

  task automatic configure(int register, bit [31:0] data);
    ring_write(register, data);
    wait_configured();
  endtask

  // Counters outside the mask are read without a check, for runs where the model can't place the epoch end. A bank may
  // withhold an offer that the hot-list would refuse, so CANDIDATES and EVICTIONS are checked by their difference.
  task automatic check_counters(string label, bit [COUNTERS-1:0] mask = '1);
    bit [31:0] value;
    bit [31:0] candidates;
    bit [31:0] evictions;
    longint request_at;
    for (int i = 0; i < COUNTERS; i++)
      if (mask[i] && i != CANDIDATES && i != EVICTIONS)
        ring_read(REG_COUNTER + i, value);
      else begin
        ring_read_raw(REG_COUNTER + i, value, request_at);
        if (i == CANDIDATES)
          candidates = value;
        if (i == EVICTIONS)
          evictions = value;
        if (!mask[i])
          $display("cycle %0d %s: %s reads %0d", cycle, label, counter_name(i), value);
      end
    if (mask[CANDIDATES] && mask[EVICTIONS]) begin
      if (candidates - evictions != model.kept_total || candidates > model.counters.value[CANDIDATES]
          || evictions > model.counters.value[EVICTIONS])
        fail($sformatf("%s: CANDIDATES %0d and EVICTIONS %0d, expected at most %0d and %0d with %0d pages kept", label,
                       candidates, evictions, model.counters.value[CANDIDATES], model.counters.value[EVICTIONS], model.kept_total));
    end
    $display("cycle %0d %s: counters checked, LOOKUPS %0d LC_HITS %0d PT_ALLOCATIONS %0d CANDIDATES %0d EVICTIONS %0d MIGRATIONS %0d FILLS %0d COMPLETIONS %0d DROPS %0d ERRORS %0d EPOCHS %0d",
             cycle, label, model.counters.value[LOOKUPS], model.counters.value[LC_HITS], model.counters.value[PT_ALLOCATIONS],
             model.counters.value[CANDIDATES], model.counters.value[EVICTIONS], model.counters.value[MIGRATIONS], model.counters.value[FILLS],
             model.counters.value[COMPLETIONS], model.counters.value[DROPS], model.counters.value[ERRORS], model.counters.value[EPOCHS]);
  endtask

  // CORE TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(longint line, bit write = 0);
    request_t item;
    item.line = line;
    item.write = write;
    item.at = -1;
    requests.push_back(item);
  endtask

  task automatic wait_requests(int limit = 200000);
    longint start = cycle;
    while (requests.size() > 0 || presenting || inflight.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("requests were not accepted in time");
        return;
      end
    end
  endtask

  task automatic wait_commands(int limit = 20000);
    longint start = cycle;
    while (model.outstanding_count() > 0 || current != null || !front_end_idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("commands still outstanding after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    wait_requests();
    wait_cycles(40);
    wait_commands();
  endtask

  function automatic longint time_left();
    return epoch_start_min + length_floor - cycle;
  endfunction

  task automatic need_time(longint cycles, string label);
    if (time_left() < cycles + 300)
      fail($sformatf("bench timing: %s needs %0d cycles but the scan may start in %0d", label, cycles, time_left()));
  endtask

  // Runs the model's epoch end in a quiet window before the scan. A second HOT_THRESHOLD is for a write during the scan,
  // and a second MIGRATE_THRESHOLD or DENSE_THRESHOLD for a write during the drain.
  task automatic plan_epoch(string label, bit quarantined = 0, int other_hot = -1, int other_migrate = -1, int other_dense = -1);
    wait_quiet();
    if (time_left() < 150)
      fail($sformatf("bench timing: %s reached the quiet window %0d cycles before the scan", label, time_left()));
    model.end_epoch(cycle, quarantined, other_hot, other_migrate, other_dense);
    $display("cycle %0d %s: epoch end planned,%s", cycle, label, model.describe_plan());
  endtask

  // Waits for the block to end the epoch and finish the planned commands.
  task automatic finish_epoch(string label, int limit = 80000);
    bit [31:0] value;
    longint request_at;
    longint previous_request = cycle;
    longint start = cycle;
    forever begin
      ring_read_raw(REG_COUNTER + EPOCHS, value, request_at);
      if (value == model.counters.value[EPOCHS]) begin
        if (!model.plan_done())
          fail($sformatf("%s: the epoch ended before its drain sent every command, %s", label, model.plan_unfinished()));
        break;
      end
      if (value > model.counters.value[EPOCHS])
        fail($sformatf("EPOCHS read %0d, expected %0d", value, model.counters.value[EPOCHS]));
      previous_request = request_at;
      if (cycle - start > limit) begin
        fail($sformatf("%s: the epoch did not end", label));
        return;
      end
      wait_cycles(40);
    end
    if (cycle < epoch_start_min + length_floor)
      fail($sformatf("%s: the epoch ended by cycle %0d, before EPOCH_LENGTH from its start at %0d or later", label, cycle, epoch_start_min));
    if (previous_request > epoch_start_max + length_ceiling + 10000)
      fail($sformatf("%s: the epoch ended after cycle %0d, more than 10000 cycles past EPOCH_LENGTH from its start by %0d", label, previous_request, epoch_start_max));
    epoch_start_min = previous_request;
    epoch_start_max = cycle;

    // the epoch ends after its last command and at most 16 cycles before EPOCHS counts it
    epoch_floor = previous_request - 16;
    if (command_log_time.size() > 0 && command_log_time[$] > epoch_floor)
      epoch_floor = command_log_time[$];
    length_floor = model.registers.epoch_length;
    length_ceiling = model.registers.epoch_length;
    length_deferred = 0;
    $display("cycle %0d %s: epoch ended after cycle %0d", cycle, label, previous_request);
    start = cycle;
    while (!model.plan_done() || model.outstanding_count() > 0 || current != null || !front_end_idle()) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: drain unfinished, %s", label, model.plan_unfinished()));
        break;
      end
    end
    wait_cycles(20);
    model.resolve_open(cycle);
    model.resolve_judged(cycle);
    check_counters(label);
  endtask

  task automatic settle_epoch(string label);
    plan_epoch(label);
    finish_epoch(label);
  endtask

  // Polls the epoch counter without a plan, for runs whose traffic never stops.
  longint epoch_seen_at[$];
  bit [31:0] epochs_seen = 0;

  task automatic poll_epochs();
    bit [31:0] value;
    longint request_at;
    ring_read_raw(REG_COUNTER + EPOCHS, value, request_at);
    while (epochs_seen < value) begin
      epochs_seen++;
      epoch_seen_at.push_back(cycle);
      model.end_epoch_loose(cycle);
      $display("cycle %0d: epoch %0d ended", cycle, epochs_seen);
    end
  endtask

  // The first epoch after a core reset counts from the end of the clearing walk.
  function automatic void restart_epoch();
    epoch_start_min = cycle + 258;
    epoch_start_max = cycle + 5000;
    epoch_floor = epoch_start_min;
    length_floor = model.registers.epoch_length;
    length_ceiling = model.registers.epoch_length;
    length_deferred = 0;
  endfunction

  // Asserts the core reset pin now, which must be mid-cycle, and releases it the given number of cycles later.
  task automatic core_reset(int cycles_low, real phase = 0.4);
    core_rst_n = 0;
    core_assert_at = cycle;
    model.core_reset(cycle);
    foreach (inflight[i]) begin
      if (inflight[i].t + REDIRECT_LATENCY >= core_assert_at + 3)
        inflight[i].must_cancel = 1;
      if (inflight[i].t + REDIRECT_LATENCY >= core_assert_at + 2)
        inflight[i].may_cancel = 1;
    end
    wait_cycles(cycles_low);
    #(core_period * phase);
    core_rst_n = 1;
    core_release_at = cycle;
    quarantine_end = cycle + 2 + model.registers.quarantine;
    restart_epoch();
    $display("cycle %0d: core reset pin low from cycle %0d", cycle, core_assert_at);
  endtask

  // Waits for the edge and moves to the given phase of the new cycle.
  task automatic next_cycle(real phase = 0.3);
    @(posedge core_clk);
    #(core_period * phase);
  endtask

  task automatic wait_ready(int limit = 5000);
    longint start = cycle;
    while (obs_ready !== 1'b1) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      if (cycle - start > limit) begin
        fail("obs_ready never rose");
        return;
      end
    end
    if (cycle - core_release_at < 2000)
      epoch_start_max = cycle;
  endtask

  task automatic ring_reset(int cycles_low);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 0;
    ring_assert_at = ring_cycle;
    foreach (ring_expect[i])
      ring_expect[i].lost_ok = 1;
    model.registers.reset(cycle);
    if (length_ceiling < 65536)
      length_ceiling = 65536;
    repeat (cycles_low) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    ring_release_at = ring_cycle;
    repeat (4) @(posedge ring_clk);
    model.registers.changed_at = cycle;
    foreach (ring_expect[i])
      if (ring_expect[i].lost_ok)
        ring_value[ring_expect[i].id] = 0;
    ring_expect.delete();
  endtask

  // Both resets, then the ring is configured while the core is held, then the core is released.
  task automatic bring_up(bit [31:0] epoch_length, bit [31:0] quarantine, int hot, int migrate, int dense);
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    ring_release_at = ring_cycle;
    core_assert_at = cycle;
    model.core_reset(cycle);
    repeat (4) @(posedge ring_clk);
    started = 1;
    ring_write(REG_EPOCH, epoch_length);
    ring_write(REG_QUARANTINE, quarantine);
    ring_write(REG_HOT, hot);
    ring_write(REG_MIGRATE, migrate);
    ring_write(REG_DENSE, dense);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    core_release_at = cycle;
    quarantine_end = cycle + 2 + quarantine;
    restart_epoch();
    wait_ready();
    wait_configured();
  endtask

  task automatic measure_begin();
    measure_cycles = 0;
    measure_accepts = 0;
    measure_broken = 0;
    measuring = 1;
  endtask

  function automatic real measure_end();
    measuring = 0;
    if (measure_broken)
      fail("obs_valid fell inside a throughput window");
    return measure_cycles > 0 ? real'(measure_accepts) / real'(measure_cycles) : 0.0;
  endfunction

  // Accesses a page n times, cycling over the given number of lines from the first.
  task automatic touch(longint page, int count, int lines = 1, int first = 0, int stride = 1);
    for (int i = 0; i < count; i++)
      send(line_of(page, (first + (i % lines) * stride) % 64));
  endtask

  // Shuffles the queued requests that have not been presented yet.
  task automatic shuffle_requests();
    int start = presenting ? 1 : 0;
    for (int i = requests.size() - 1; i > start; i--) begin
      int j = $urandom_range(start, i);
      request_t swap = requests[i];
      requests[i] = requests[j];
      requests[j] = swap;
    end
  endtask

  function automatic int commands_of(longint page, bit op);
    int total = 0;
    foreach (command_log_addr[i])
      if (page_of(command_log_addr[i]) == page && command_log_op[i] == op)
        total++;
    return total;
  endfunction

  function automatic longint last_command_time(longint line);
    longint found = -1;
    foreach (command_log_addr[i])
      if (command_log_addr[i] == line)
        found = command_log_time[i];
    return found;
  endfunction

  // BACKGROUND PROCESSES
  bit polling = 0;
  bit dripping = 0;
  longint drip_page = 0;

  task automatic background_polls(int interval);
    bit [31:0] value;
    while (polling) begin
      wait_cycles(interval);
      if (!polling)
        break;
      poll_epochs();
      ring_read(REG_COUNTER + LOOKUPS, value);
      ring_read(REG_COUNTER + LC_HITS, value);
    end
  endtask

  task automatic drip();
    int i = 0;
    while (dripping) begin
      if (requests.size() == 0) begin
        send(line_of(drip_page, i % 64));
        i++;
      end
      wait_cycles(8);
    end
  endtask

  // One access just before the earliest cycle at which the scan may start.
  task automatic late_access(longint page);
    need_time(0, "late access");
    while (time_left() > 240)
      wait_cycles(1);
    send(line_of(page, 0));
  endtask

  task automatic expect_hits(longint hits_start, longint expected, string label);
    if (hits_seen - hits_start != expected)
      fail($sformatf("%s: %0d hits, expected %0d", label, hits_seen - hits_start, expected));
  endtask

  localparam bit [COUNTERS-1:0] PORT_COUNTERS = (1 << LOOKUPS) | (1 << LC_HITS) | (1 << EVICTIONS) | (1 << MIGRATIONS)
                                               | (1 << FILLS) | (1 << COMPLETIONS) | (1 << DROPS) | (1 << ERRORS);

  // WORKLOAD
  // Dense pages change every phase, sparse pages stay hot for two phases so that their filled lines are read again.
  task automatic set_hot_pages(int phase);
    hot_dense.delete();
    while (hot_sparse.size() > 24)
      void'(hot_sparse.pop_front());
    for (int j = 0; j < 24; j++) begin
      longint page = page_number(j % 4, 16 * phase + j / 4, 100 + 50 * phase + j);
      hot_dense.push_back(page);
      dense_next[page] = 0;
      model.eligible[page] = 1;
    end
    for (int j = 0; j < 24; j++) begin
      longint page = page_number(j % 4, 16 * phase + 6 + j / 4, 125 + 50 * phase + j);
      int first = $urandom_range(0, 63);
      hot_sparse.push_back(page);
      model.eligible[page] = 1;
      sparse_lines[page].delete();
      for (int k = 0; k < 4; k++)
        sparse_lines[page].push_back((first + k * 17) % 64);
    end
  endtask

  task automatic test_workload();
    real rate;
    int moved_pages = 0;
    int dense_pages = 0;
    model.exact = 0;
    bring_up(4096, 64, 16, 16, 32);
    ready_percent = 85;
    latency_min = 30;
    latency_max = 300;
    hot_percent = 30;
    sparse_percent = 12;
    write_percent_cold = 30;
    write_percent_hot = 3;
    polling = 1;
    fork
      background_polls(700);
    join_none

    for (int phase = 0; phase < 6; phase++) begin
      set_hot_pages(phase);
      if (phase == 0) begin
        generate_on = 1;
        wait_cycles(500);
        measure_begin();
        wait_cycles(4500);
      end else
        wait_cycles(5000);
    end
    rate = measure_end();
    generate_on = 0;
    polling = 0;
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE redirect_latency_cycles %0d", max_latency);
    if (rate < 0.9)
      fail($sformatf("mixed workload sustained %0.3f lookups per cycle, below 0.9", rate));
    if (max_latency != REDIRECT_LATENCY)
      fail($sformatf("redirect latency reached %0d cycles", max_latency));

    wait_quiet();
    wait_cycles(200);
    wait_commands();
    check_counters("workload", PORT_COUNTERS);

    // every phase but the last two had time for its dense pages to be moved
    for (int phase = 0; phase < 4; phase++)
      for (int j = 0; j < 24; j++) begin
        longint page = page_number(j % 4, 16 * phase + j / 4, 100 + 50 * phase + j);
        dense_pages++;
        if (model.migrated.exists(page))
          moved_pages++;
      end
    $display("workload: %0d epochs, %0d commands, %0d hits, %0d of %0d dense pages moved",
             epochs_seen, command_count, hits_seen, moved_pages, dense_pages);
    if (epochs_seen < 2)
      fail($sformatf("only %0d epochs ended in the workload", epochs_seen));
    if (model.counters.value[MIGRATIONS] == 0 || model.counters.value[FILLS] == 0 || hits_seen == 0)
      fail("the workload moved no page, filled no line or hit no line");
    if (moved_pages * 4 < dense_pages * 3)
      fail($sformatf("only %0d of %0d dense hot pages were migrated", moved_pages, dense_pages));
  endtask

  // RESETS
  task automatic test_resets();
    longint page = page_number(0, 4, 3);
    longint refill = page_number(2, 8, 6);
    longint commands_before;
    int outstanding_before;
    int refill_fills;
    longint hits_start;
    bit [31:0] value;
    longint request_at;
    int ids[$];
    bit reset_done;
    real rate;
    bring_up(4096, 64, 16, 16, 64);

    // four filled lines that hit before the resets
    touch(page, 20, 4);
    settle_epoch("resets fill");
    wait_cycles(MUST_HIT_AGE + 50);
    hits_start = hits_seen;
    touch(page, 8, 4);
    wait_requests();
    expect_hits(hits_start, 8, "filled lines before the resets");

    // core reset in each of the four cycles after an acceptance, with traffic on at release
    hot_sparse.delete();
    hot_sparse.push_back(page);
    sparse_lines[page] = '{0, 1, 2, 3};
    hot_percent = 0;
    sparse_percent = 40;
    write_percent_hot = 10;
    for (int k = 0; k < 4; k++) begin
      longint accepted_at;
      generate_on = 1;
      wait_cycles(80);
      do
        next_cycle(0.3);
      while (!(obs_valid && obs_ready === 1'b1));
      accepted_at = cycle;
      repeat (k)
        next_cycle(0.3);
      core_reset(3 + k);
      wait_ready();
      wait_cycles(300);
      generate_on = 0;
      wait_requests();
      check_counters($sformatf("core reset %0d cycles after the acceptance at %0d", k, accepted_at));
    end

    // counters read as zero while the core is held
    wait_quiet();
    next_cycle(0.3);
    reset_done = 0;
    fork
      begin
        core_reset(400);
        reset_done = 1;
      end
    join_none
    wait_cycles(20);
    for (int i = 0; i < COUNTERS; i++) begin
      ring_read(REG_COUNTER + i, value);
      if (value != 0)
        fail($sformatf("counter %s read %0d during a core reset", counter_name(i), value));
      if (!(core_assert_at > core_release_at))
        fail($sformatf("counter %s read during a core reset was answered only after the reset", counter_name(i)));
    end
    ring_read_raw(REG_STATUS, value, request_at);
    if (value[0] != 0)
      fail("STATUS shows a configuration held during a core reset");
    expect_register(REG_HOT, 16);
    expect_register(REG_QUARANTINE, 64);
    while (!reset_done)
      wait_cycles(1);
    wait_ready();
    wait_configured();

    // counter reads crossing to the core when the reset pin falls are answered inside the reset
    for (int k = 0; k < 16; k++) begin
      int read_id = ring_post(request_flit(0, REG_COUNTER + (k % COUNTERS), 0), 1);
      int pass_id = ring_post({1'b0, 1'b0, 6'h21, 8'(k), 32'hBEEF_0000 + 32'(k)}, 0);
      wait_cycles(k);
      next_cycle(0.3);
      reset_done = 0;
      fork
        begin
          core_reset(150);
          reset_done = 1;
        end
      join_none
      ring_wait(read_id);
      ring_wait(pass_id);
      if (reset_done)
        fail($sformatf("a counter read posted %0d cycles before the core reset was answered only after the reset", k));
      while (!reset_done)
        wait_cycles(1);
      wait_ready();
      wait_configured();
    end
    check_counters("counter reads across core resets");

    // two-cycle core reset in mid-traffic, during a drain with fills outstanding
    need_time(1200, "two-cycle reset drain");
    touch(refill, 40, 20);
    plan_epoch("two-cycle reset drain");
    ready_percent = 30;
    latency_min = 1500;
    latency_max = 1500;
    commands_before = command_count;
    while (command_count < commands_before + 8 && cycle < epoch_start_max + 20000)
      wait_cycles(1);
    generate_on = 1;
    wait_cycles(20);
    next_cycle(0.5);
    outstanding_before = model.outstanding_count();
    core_reset(2, 0.5);
    wait_ready();
    wait_cycles(300);
    generate_on = 0;
    wait_requests();
    while (!front_end_idle())
      wait_cycles(10);
    ready_percent = 100;
    latency_min = 20;
    latency_max = 60;
    $display("cycle %0d: %0d commands of the drain before the two-cycle reset, %0d outstanding", cycle, command_count - commands_before, outstanding_before);
    if (command_count - commands_before >= 20 || outstanding_before == 0)
      fail("bench timing: the two-cycle reset did not fall inside the drain");
    check_counters("two-cycle core reset");
    refill_fills = commands_of(refill, 1);

    // the page table was cleared, so the page is not hot again
    touch(refill, 10, 4);
    settle_epoch("after the two-cycle reset");
    if (commands_of(refill, 1) != refill_fills)
      fail("a page drained before the two-cycle reset was filled again");

    // ring resets of three and two cycles alone, with redirects turned off beforehand
    write_percent_hot = 0;
    touch(page, 20, 4);
    settle_epoch("resets refill");
    for (int low = 3; low >= 2; low--) begin
      ids.delete();
      configure(REG_CONTROL, 3);
      configure(REG_HOT, 40);
      wait_cycles(CONFIG_SETTLE + 10);
      need_time(600, "ring reset");
      hits_start = hits_seen;
      generate_on = 1;
      wait_cycles(60);
      expect_hits(hits_start, 0, "reads with REDIRECT_ENABLE at 0");
      for (int i = 0; i < 3; i++)
        ids.push_back(ring_post({1'b0, 1'b0, 6'h22, 8'(i), 32'hCAFE_0000 + 32'(i)}, 0));
      ids.push_back(ring_post(request_flit(0, REG_HOT, 0), 1));
      measure_begin();
      ring_reset(low);
      rate = measure_end();
      if (rate < 0.5)
        fail($sformatf("the core took %0.2f requests per cycle during the ring reset", rate));
      foreach (ids[i])
        ring_wait(ids[i]);
      expect_register(REG_CONTROL, 7);
      expect_register(REG_HOT, 16);
      expect_register(REG_MIGRATE, 16);
      expect_register(REG_DENSE, 32);
      expect_register(REG_EPOCH, 65536);
      expect_register(REG_QUARANTINE, 4096);
      wait_configured();
      hits_start = hits_seen;
      wait_cycles(CONFIG_SETTLE + MUST_HIT_AGE);
      generate_on = 0;
      wait_requests();
      if (hits_seen == hits_start)
        fail($sformatf("no hit after the %0d-cycle ring reset restored REDIRECT_ENABLE", low));
      check_counters($sformatf("%0d-cycle ring reset", low));
    end
  endtask

  // QUARANTINE
  task automatic test_quarantine();
    longint first = page_number(0, 10, 1);
    longint second = page_number(1, 10, 1);
    longint third = page_number(2, 10, 1);
    longint fourth = page_number(3, 10, 1);
    longint fifth = page_number(0, 11, 2);
    longint commands_before;
    longint ready_at;
    int late;
    bring_up(4096, 300, 16, 16, 64);

    // 40 fills against 32 IDs, two of them completed early, one with an error
    latency_min = 1500;
    latency_max = 1500;
    hold_line[line_of(first, 7)] = 400;
    hold_line[line_of(first, 9)] = 500;
    error_line[line_of(first, 9)] = 1;
    touch(first, 20, 20);
    touch(second, 21, 20);
    shuffle_requests();
    settle_epoch("forty fills");
    if (command_log_time.size() < 40 || command_log_time[32] < command_log_time[0] + 400)
      fail("more than 32 commands were outstanding");

    // core reset with commands outstanding, late completions inside the quarantine
    hold_line.delete();
    error_line.delete();
    configure(REG_QUARANTINE, 9000);
    latency_min = 2500;
    latency_max = 2500;
    touch(third, 25, 25);
    plan_epoch("reset with commands outstanding");
    commands_before = command_count;
    while (command_count < commands_before + 20) begin
      wait_cycles(1);
      if (time_left() < -20000) begin
        fail("commands of the second epoch never came");
        break;
      end
    end
    next_cycle(0.3);
    core_reset(8);
    late = completions.size() + completing;
    $display("cycle %0d: %0d completions will arrive inside the quarantine", cycle, late);
    wait_ready();
    ready_at = cycle;
    latency_min = 20;
    latency_max = 60;

    // a page drained inside the quarantine is dropped
    touch(fourth, 20, 4);
    touch(page_number(1, 0, 78), 19, 4);
    wait_requests();
    while (!front_end_idle())
      wait_cycles(10);
    late_access(page_number(1, 0, 78));
    if (model.counters.value[DROPS] != late)
      fail($sformatf("model counted %0d dropped completions, expected %0d", model.counters.value[DROPS], late));
    plan_epoch("drain inside the quarantine", 1);
    finish_epoch("drain inside the quarantine");
    if (cycle >= core_release_at + 2 + 9000)
      fail("bench timing: the first epoch after the reset did not end inside the quarantine");

    // a page drained after the quarantine is moved
    touch(fifth, 20, 4);
    if (epoch_start_min + longint'(model.registers.epoch_length) < ready_at + 9000 + 100)
      fail("bench timing: the second epoch after the reset may drain inside the quarantine");
    settle_epoch("after the quarantine");
    if (commands_of(fifth, 1) != 4)
      fail("the page drained after the quarantine was not filled");

    // completion of an ID that is not outstanding
    inject_completion(17, 0, cycle + 5);
    wait_cycles(40);
    check_counters("unknown completion");
  endtask

  // RING REGISTERS
  task automatic test_ring();
    bit [31:0] value;
    longint request_at;
    longint hits_start;
    int ids[$];
    bit [31:0] dense_values[$] = '{65, 100, 127, 64, 0, 40, 32'hFFFF_FFC1, 7};
    bit [31:0] epoch_values[$] = '{0, 4095, 4096, 4097, 70000, 32'hFFFF_FFFF, 100};
    bit [31:0] quarantine_values[$] = '{32'h12345, 32'hFFFF_0000, 32'h0000_FFFF};
    int unused[$] = '{'h07, 'h0F, 'h1B, 'h80, 'hFF};
    longint a = page_number(0, 1, 5);
    longint b = page_number(1, 1, 5);
    longint c = page_number(2, 1, 5);
    longint d = page_number(3, 1, 5);
    longint e = page_number(0, 2, 7);
    longint f = page_number(0, 3, 9);
    longint g = page_number(1, 3, 9);
    ring_ready_percent = 70;

    // ring out of reset while the core is held
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    ring_release_at = ring_cycle;
    core_assert_at = cycle;
    model.core_reset(cycle);
    repeat (4) @(posedge ring_clk);
    started = 1;

    // reset values
    for (int r = REG_CONTROL; r <= REG_QUARANTINE; r++)
      ring_read(r, value);
    ring_read_raw(REG_STATUS, value, request_at);
    if (value != 0)
      fail($sformatf("STATUS reads 0x%0h while the core is in reset", value));
    for (int i = 0; i < COUNTERS; i++)
      ring_read(REG_COUNTER + i, value);
    foreach (unused[i])
      ring_read(unused[i], value);

    // writes with clamps, read-only and unused registers
    ring_write(REG_CONTROL, 32'hFFFF_FFF8);
    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
    ring_write(REG_HOT, 32'h0000_1234);
    ring_write(REG_MIGRATE, 32'hFFFF_FF05);
    foreach (dense_values[i])
      ring_write(REG_DENSE, dense_values[i]);
    foreach (epoch_values[i])
      ring_write(REG_EPOCH, epoch_values[i]);
    foreach (quarantine_values[i])
      ring_write(REG_QUARANTINE, quarantine_values[i]);
    ring_transfer(request_flit(1, REG_STATUS, 1), 1, 0, value);
    if (value != 0)
      fail($sformatf("write to STATUS returned 0x%0h", value));
    foreach (unused[i])
      ring_write(unused[i], 32'hFFFF_FFFF);
    ring_write(REG_COUNTER + LOOKUPS, 123);
    ring_write(REG_COUNTER + EPOCHS, 32'hFFFF_FFFF);
    for (int r = REG_CONTROL; r <= REG_QUARANTINE; r++)
      ring_read(r, value);
    ring_read(REG_COUNTER + LOOKUPS, value);
    ring_read(REG_COUNTER + EPOCHS, value);

    // flits for other nodes and responses pass through in order among own requests
    for (int i = 0; i < 60; i++) begin
      int kind = $urandom_range(0, 3);
      int node = $urandom_range(0, 62);
      bit [47:0] flit;
      if (node >= 16)
        node++;
      case (kind)
        0: flit = {1'($urandom), 1'b0, 6'(node), 8'($urandom), 32'($urandom)};
        1: flit = {1'($urandom), 1'b1, NODE, 8'($urandom), 32'($urandom)};
        2: flit = request_flit(0, $urandom_range(REG_CONTROL, REG_QUARANTINE), 0);
        default: flit = request_flit(0, REG_COUNTER + $urandom_range(0, COUNTERS - 1), 0);
      endcase
      ids.push_back(ring_post(flit, kind >= 2));
    end
    foreach (ids[i])
      ring_wait(ids[i]);
    ids.delete();

    // working configuration, then the core is released
    ring_write(REG_EPOCH, 8192);
    ring_write(REG_QUARANTINE, 100);
    ring_write(REG_HOT, 16);
    ring_write(REG_MIGRATE, 20);
    ring_write(REG_DENSE, 8);
    ring_write(REG_CONTROL, 7);
    next_cycle(0.4);
    core_rst_n = 1;
    core_release_at = cycle;
    quarantine_end = cycle + 2 + 100;
    restart_epoch();
    wait_ready();
    wait_configured();

    // one epoch that exercises every counter
    error_page[d] = 1;
    error_line[line_of(c, 3)] = 1;
    touch(a, 20, 10);
    touch(b, 18, 3);
    touch(c, 25, 2, 2);
    touch(d, 22, 8);
    touch(e, 3, 3);
    shuffle_requests();
    ring_read(REG_COUNTER + LOOKUPS, value);
    for (int i = 0; i < 16; i++)
      ids.push_back(ring_post({1'b1, 1'b0, 6'h3F, 8'(i), 32'(i)}, 0));
    ring_read(REG_COUNTER + PT_ALLOCATIONS, value);
    foreach (ids[i])
      ring_wait(ids[i]);
    ids.delete();
    settle_epoch("ring epoch 1");
    inject_completion(29, 0, cycle + 5);
    wait_cycles(MUST_HIT_AGE + 50);
    hits_start = hits_seen;
    touch(c, 5, 1, 2);
    touch(c, 3, 1, 3);
    wait_requests();
    expect_hits(hits_start, 5, "filled line and errored line");

    // REDIRECT_ENABLE off and on
    configure(REG_CONTROL, 3);
    wait_cycles(CONFIG_SETTLE + 10);
    hits_start = hits_seen;
    touch(c, 4, 1, 2);
    wait_requests();
    expect_hits(hits_start, 0, "reads with REDIRECT_ENABLE at 0");
    configure(REG_CONTROL, 7);
    wait_cycles(CONFIG_SETTLE + 10);
    hits_start = hits_seen;
    touch(c, 4, 1, 2);
    wait_requests();
    expect_hits(hits_start, 4, "reads with REDIRECT_ENABLE back at 1");

    // TRACK_ENABLE off, then MIGRATE_ENABLE off
    configure(REG_CONTROL, 6);
    wait_cycles(CONFIG_SETTLE + 10);
    touch(f, 20, 4);
    wait_requests();
    configure(REG_CONTROL, 5);
    wait_cycles(CONFIG_SETTLE + 10);
    need_time(400, "MIGRATE_ENABLE traffic");
    touch(g, 30, 10);
    settle_epoch("ring epoch 2");
    if (model.page_table.find(f) >= 0)
      fail("bench: untracked page entered the model");
    configure(REG_CONTROL, 7);
    check_counters("ring end");
  endtask

  // HOT-LIST SELECTION AND DRAIN ORDER
  task automatic test_hotlist();
    longint pages[300];
    longint hottest;
    longint refused;
    longint requalify;
    longint threshold_write;
    bring_up(8192, 64, 16, 16, 1);
    for (int i = 0; i < 300; i++)
      pages[i] = page_number(i % 4, i / 4, i);
    hottest = pages[297];
    refused = pages[296];
    requalify = pages[298];

    // 299 offers: the hottest page heats early and late, 32 pages per key from 18 to 25, 42 below
    need_time(7300, "hot-list traffic");
    touch(hottest, 16, 16);
    for (int i = 0; i < 256; i++)
      touch(pages[i], 18 + (i % 8), 8, i % 64);
    for (int i = 256; i < 296; i++)
      touch(pages[i], 16 + (i % 2), 4);
    touch(refused, 17, 4);
    touch(requalify, 17, 4);
    shuffle_requests_from(16);
    touch(hottest, 200, 64);
    plan_epoch("more than 255 offers");
    fork
      evict_before_probe(pages[7], page_number(3, 1, 500), page_number(3, 1, 501));
    join_none
    finish_epoch("more than 255 offers");
    ring_write(REG_EPOCH, 4096);
    if (commands_of(hottest, 0) != 1)
      fail("the page that kept heating was not migrated once");

    // refused pages are offered again with their current counts
    touch(refused, 10, 4);
    touch(requalify, 8, 4);
    settle_epoch("refused pages again");
    if (commands_of(refused, 0) != 1 || commands_of(requalify, 0) != 1)
      fail("a page refused at the first scan was not migrated at the second");
    if (commands_of(hottest, 0) != 1)
      fail("a moved page was migrated again");

    // HOT_THRESHOLD raised from 6 to 10 during a scan, over 96 sets that each hold two pages between the two values
    ring_write(REG_EPOCH, 8192);
    configure(REG_HOT, 6);
    configure(REG_MIGRATE, 1);
    need_time(2500, "threshold traffic");
    for (int k = 0; k < 96; k++) begin
      touch(page_number(k % 4, 80 + 7 * (k / 4), 700 + k), 6 + k % 4, 4);
      touch(page_number(k % 4, 80 + 7 * (k / 4), 800 + k), 9 - k % 4, 4);
    end
    for (int k = 0; k < 8; k++) begin
      touch(page_number(k % 4, 81 + 21 * k, 900 + k), 10 + k % 4, 4);
      touch(page_number(k % 4, 82 + 21 * k, 900 + k), 3 + k % 3, 4);
    end
    shuffle_requests();
    plan_epoch("threshold written in a scan", 0, 10);

    // About half of the sets are scanned by the time the core uses the new value.
    while (cycle < epoch_start_max + length_floor + 700)
      wait_cycles(1);
    threshold_write = cycle;
    ring_write(REG_HOT, 10);
    $display("cycle %0d: HOT_THRESHOLD 10 written from cycle %0d", cycle, threshold_write);
    finish_epoch("threshold written in a scan");
    $display("cycle %0d: %0d sets scanned with HOT_THRESHOLD 6, %0d with 10", cycle, model.open_lower, model.open_higher);
    if (model.open_lower == 0 || model.open_higher == 0)
      fail("bench timing: the HOT_THRESHOLD write did not fall inside the scan");
  endtask

  // Once the drain has begun, a page with one of the highest keys is pushed out of the table before its probe.
  task automatic evict_before_probe(longint page, longint keeper, longint intruder);
    longint commands_before = command_count;
    while (command_count == commands_before)
      wait_cycles(1);
    touch(keeper, 16);
    touch(intruder, 1);
    model.drop_from_plan(page, cycle);
  endtask

  task automatic shuffle_requests_from(int first);
    int start = presenting ? (first > 1 ? first : 1) : first;
    for (int i = requests.size() - 1; i > start; i--) begin
      int j = $urandom_range(start, i);
      request_t swap = requests[i];
      requests[i] = requests[j];
      requests[j] = swap;
    end
  endtask

  // DRAIN, THRESHOLDS AND REPLACEMENT
  task automatic test_drain();
    longint dense_page[40];
    longint fresh[10];
    longint low18 = page_number(0, 40, 1);
    longint low19 = page_number(1, 40, 1);
    longint sparse7 = page_number(2, 40, 1);
    longint dense8 = page_number(3, 40, 1);
    longint errored = page_number(2, 41, 1);
    longint hottest = page_number(3, 50, 1);
    longint a = page_number(0, 60, 1);
    longint b = page_number(0, 60, 2);
    longint c = page_number(0, 60, 3);
    longint d = page_number(0, 61, 1);
    longint e = page_number(0, 61, 2);
    longint f = page_number(0, 61, 3);
    longint g = page_number(0, 62, 1);
    longint h = page_number(0, 62, 2);
    longint marker = page_number(2, 0, 77);
    longint decaying = page_number(1, 100, 79);
    longint burst_page[16];
    longint filler[24];
    longint commands_before;
    bring_up(4096, 64, 16, 20, 8);

    // 40 dense pages with keys 20 to 59, two below MIGRATE_THRESHOLD, the dense threshold either side, one errored
    need_time(3600, "drain traffic");
    for (int n = 0; n < 40; n++) begin
      dense_page[n] = page_number(n % 4, 20 + n / 4, 40 + n);
      touch(dense_page[n], 20 + n, 16, n);
    end
    touch(low18, 18, 8);
    touch(low19, 19, 8);
    touch(sparse7, 61, 7);
    touch(dense8, 62, 8);
    touch(errored, 30, 8);
    touch(hottest, 200, 64);
    shuffle_requests();

    // replacement: lower count, equal counts, empty way
    touch(a, 20, 8);
    touch(b, 3, 8);
    touch(c, 1);
    touch(b, 25, 8);
    touch(d, 5, 5);
    touch(e, 5, 5);
    touch(f, 1);
    touch(e, 15, 8);
    touch(g, 1);
    touch(h, 1, 1, 1);
    touch(g, 19, 8);
    error_page[errored] = 1;

    // the hottest page is read on through the epoch end
    drip_page = hottest;
    dripping = 1;
    fork
      drip();
    join_none
    settle_epoch("forty pages and the hottest");
    if (commands_of(hottest, 0) != 1)
      fail("the hottest page, read through the epoch end, was not migrated once");
    ring_write(REG_EPOCH, 'h1800);

    // next epoch: the errored page again, moved pages stay moved, ten new pages
    error_page.delete();
    touch(errored, 5, 8);
    for (int n = 30; n < 40; n++)
      touch(dense_page[n], 10, 16);
    for (int n = 0; n < 10; n++) begin
      fresh[n] = page_number(n % 4, 70 + n / 4, 90 + n);
      touch(fresh[n], 20 + n, 16);
    end
    shuffle_requests();

    // a moved page that leaves the table and comes back has lost its moved flag
    touch(c, 1);
    touch(a, 21, 8);

    // a page that turns hot just before the scan shows that the epoch lasted its full length
    touch(marker, 19, 8);
    late_access(marker);
    settle_epoch("next epoch");
    if (commands_of(a, 0) != 2)
      fail("a moved page that left the table and came back hot was not migrated again");
    if (commands_of(marker, 0) != 1)
      fail("the page that turned hot just before the scan was not migrated");

    dripping = 0;
    if (commands_of(errored, 0) != 2)
      fail("the page whose migration failed was not migrated again");
    if (commands_of(dense_page[35], 0) != 1 || commands_of(hottest, 0) != 1)
      fail("a moved page was migrated again");

    // the moved flag clears when the count halves to zero
    configure(REG_HOT, 1);
    configure(REG_MIGRATE, 1);
    configure(REG_DENSE, 1);
    configure(REG_EPOCH, 4096);
    touch(decaying, 2, 2);
    settle_epoch("moved flag set");
    settle_epoch("moved flag cleared");
    touch(decaying, 1);
    settle_epoch("page offered again");
    if (commands_of(decaying, 0) != 2)
      fail("a moved page whose count halved to zero was not migrated again");

    // a burst of migrate completions for one page-table bank while lookups saturate it during the drain
    configure(REG_HOT, 16);
    configure(REG_MIGRATE, 16);
    configure(REG_DENSE, 8);
    need_time(1500, "burst traffic");
    for (int n = 0; n < 16; n++) begin
      burst_page[n] = page_number(0, 1 + n, 60 + n);
      touch(burst_page[n], 20 + n, 8);
      burst_line[line_of(burst_page[n], 0)] = 1;
    end
    for (int n = 0; n < 24; n++) begin
      filler[n] = page_number(1 + n % 3, 180 + n, 61);
      touch(filler[n], 40 + n, 8);
    end
    shuffle_requests();
    plan_epoch("burst of migrate completions");
    ready_percent = 10;
    commands_before = command_count;
    while (command_count == commands_before && time_left() > -20000)
      wait_cycles(1);
    hot_percent = 0;
    sparse_percent = 0;
    single_bank = 0;
    generate_on = 1;
    while (burst_sent() < 16 && time_left() > -20000)
      wait_cycles(1);
    wait_cycles(10);
    $display("cycle %0d: migrate completions of %0d pages released, %0d of 24 filler pages sent", cycle, burst_sent(), filler_sent(filler));
    if (filler_sent(filler) > 20)
      fail("bench timing: the completion burst came after the drain");
    burst_release = 1;
    while (filler_sent(filler) < 24 && time_left() > -20000)
      wait_cycles(1);
    generate_on = 0;
    single_bank = -1;
    ready_percent = 100;
    finish_epoch("burst of migrate completions");
    burst_release = 0;
    burst_line.delete();

    // every page of the burst is moved, so it is not offered again while hot
    for (int n = 0; n < 16; n++)
      touch(burst_page[n], 20, 8);
    settle_epoch("after the completion burst");
    for (int n = 0; n < 16; n++)
      if (commands_of(burst_page[n], 0) != 1)
        fail($sformatf("page %s of the completion burst was migrated %0d times", hex(burst_page[n]), commands_of(burst_page[n], 0)));
    wait_cycles(40);
  endtask

  function automatic int burst_sent();
    int total = 0;
    foreach (burst_line[line])
      if (last_command_time(line) >= 0)
        total++;
    return total;
  endfunction

  function automatic int filler_sent(longint pages[24]);
    int total = 0;
    foreach (pages[n])
      total += commands_of(pages[n], 0);
    return total;
  endfunction

  // THRESHOLDS WRITTEN IN A DRAIN
  function automatic int pages_started(longint pages[$]);
    int total = 0;
    foreach (pages[n])
      if (commands_of(pages[n], 0) + commands_of(pages[n], 1) > 0)
        total++;
    return total;
  endfunction

  // MIGRATE_THRESHOLD goes from 10 to 40 while the pages with keys between the two drain, then DENSE_THRESHOLD from 8
  // to 4 while the pages with 6 lines drain. The front end is slowed, and each write is posted once a few of those
  // pages have sent commands, so that the core's copy changes among them.
  task automatic test_drain_thresholds();
    localparam int MIGRATE_OLD = 10;
    localparam int MIGRATE_NEW = 40;
    localparam int DENSE_OLD = 8;
    localparam int DENSE_NEW = 4;
    longint key_pages[$];                       // keys 12 to 35: moved under the old MIGRATE_THRESHOLD, dropped under the new
    longint line_pages[$];                      // keys 40 to 55: 6 lines filled under the old DENSE_THRESHOLD, migrated under the new
    longint dropped_after = page_number(0, 30, 5200);
    longint filled_after = page_number(1, 30, 5201);
    longint migrated_after = page_number(2, 30, 5202);
    bring_up(8192, 64, 8, MIGRATE_OLD, DENSE_OLD);

    // keys 12 to 35 with 12 or 3 lines, keys 40 to 55 with 6, 10 or 2 lines, and two keys below both thresholds
    need_time(3000, "drain threshold traffic");
    for (int n = 0; n < 24; n++) begin
      key_pages.push_back(page_number(n % 4, 20 + n / 4, 5000 + n));
      touch(key_pages[n], 12 + n, (n % 3 == 2) ? 3 : 12, (5 * n) % 64);
    end
    for (int n = 0; n < 16; n++) begin
      line_pages.push_back(page_number(n % 4, 40 + n / 4, 5100 + n));
      touch(line_pages[n], 40 + n, (n % 4 == 3) ? 10 : (n % 8 == 1) ? 2 : 6, (7 * n) % 64);
    end
    touch(page_number(3, 30, 5203), 8, 8);
    touch(page_number(0, 31, 5204), 9, 8);
    shuffle_requests();
    plan_epoch(.label("thresholds written in a drain"), .other_migrate(MIGRATE_NEW), .other_dense(DENSE_NEW));

    // MIGRATE_THRESHOLD after seven of the pages between its values, DENSE_THRESHOLD after four pages with keys 40 and up
    ready_percent = 10;
    while (pages_started(key_pages) < 7 && time_left() > -20000)
      wait_cycles(1);
    model.migrate_posted = cycle;
    ring_write(REG_MIGRATE, MIGRATE_NEW);
    $display("cycle %0d: MIGRATE_THRESHOLD %0d written from cycle %0d, %0d of %0d pages between the values had sent commands",
             cycle, MIGRATE_NEW, model.migrate_posted, pages_started(key_pages), key_pages.size());
    while (pages_started(line_pages) < 4 && time_left() > -20000)
      wait_cycles(1);
    model.dense_posted = cycle;
    ring_write(REG_DENSE, DENSE_NEW);
    $display("cycle %0d: DENSE_THRESHOLD %0d written from cycle %0d, %0d of %0d pages with keys 40 to 55 had sent commands",
             cycle, DENSE_NEW, model.dense_posted, pages_started(line_pages), line_pages.size());
    wait_cycles(CONFIG_SETTLE + 20);
    ready_percent = 100;
    finish_epoch("thresholds written in a drain");
    $display("cycle %0d: MIGRATE_THRESHOLD %0d decided %0d pages and %0d decided %0d", cycle, MIGRATE_OLD,
             model.judged_migrate[0], MIGRATE_NEW, model.judged_migrate[1]);
    $display("cycle %0d: DENSE_THRESHOLD %0d decided %0d pages and %0d decided %0d", cycle, DENSE_OLD,
             model.judged_dense[0], DENSE_NEW, model.judged_dense[1]);
    if (model.judged_migrate[0] == 0 || model.judged_migrate[1] == 0)
      fail("bench timing: the MIGRATE_THRESHOLD write did not fall among the pages that it decides");
    if (model.judged_dense[0] == 0 || model.judged_dense[1] == 0)
      fail("bench timing: the DENSE_THRESHOLD write did not fall among the pages that it decides");

    // the next drain uses both written values alone
    touch(dropped_after, 39, 8);
    touch(filled_after, 41, 3);
    touch(migrated_after, 42, 5);
    settle_epoch("written thresholds");
    if (commands_of(dropped_after, 0) + commands_of(dropped_after, 1) != 0 || commands_of(filled_after, 1) != 3
        || commands_of(migrated_after, 0) != 1)
      fail("the drain after the writes did not use MIGRATE_THRESHOLD 40 and DENSE_THRESHOLD 4");
  endtask

  // EPOCH TIMER
  // A scan that starts early reads a marker page before its last access, so the marker stays below MIGRATE_THRESHOLD.
  task automatic test_epoch();
    longint hot_page[6];
    longint marker[4];
    longint write_at;
    longint write_done;
    longint first_command;
    bring_up(10240, 64, 16, 20, 8);
    for (int n = 0; n < 6; n++)
      hot_page[n] = page_number(n % 4, 120 + n, 20 + n);
    for (int n = 0; n < 4; n++)
      marker[n] = page_number((n + 2) % 4, 140 + n, 30 + n);

    // lengths with bit 11 set, from the reset and from an epoch end
    touch(hot_page[0], 30, 8);
    touch(marker[0], 19, 8);
    late_access(marker[0]);
    settle_epoch("EPOCH_LENGTH 10240 after the reset");
    ring_write(REG_EPOCH, 6144);
    touch(hot_page[1], 30, 8);
    touch(marker[1], 19, 8);
    late_access(marker[1]);
    settle_epoch("EPOCH_LENGTH 6144");

    // a length below the count already reached expires the timer at once
    ring_write(REG_EPOCH, 65536);
    touch(hot_page[2], 30, 8);
    plan_epoch("EPOCH_LENGTH cut to 4096");
    while (cycle < epoch_start_max + 9000)
      wait_cycles(10);
    write_at = cycle;
    ring_write(REG_EPOCH, 4096);
    write_done = cycle;
    finish_epoch("EPOCH_LENGTH cut to 4096");
    first_command = -1;
    foreach (command_log_time[i])
      if (first_command < 0 && command_log_time[i] > write_at)
        first_command = command_log_time[i];
    $display("cycle %0d: EPOCH_LENGTH cut at cycle %0d, first command at cycle %0d", cycle, write_done, first_command);
    if (first_command < 0 || first_command > write_done + CONFIG_SETTLE + STEPS_BOUND)
      fail($sformatf("the drain after EPOCH_LENGTH was cut below the count began at cycle %0d, the write ended at %0d", first_command, write_done));

    // a longer length written in the drain applies to the next epoch only
    touch(hot_page[3], 30, 8);
    plan_epoch("EPOCH_LENGTH written in the drain");
    ready_percent = 0;
    while (current == null && cycle < epoch_start_max + 20000)
      wait_cycles(1);
    length_deferred = 1;
    ring_write(REG_EPOCH, 12288);
    wait_cycles(CONFIG_SETTLE + 10);
    ready_percent = 100;
    finish_epoch("EPOCH_LENGTH written in the drain");
    touch(hot_page[4], 30, 8);
    touch(marker[2], 19, 8);
    late_access(marker[2]);

    // a shorter length written in the scan, below the count, applies to the next epoch only
    plan_epoch("EPOCH_LENGTH written in the scan");
    ready_percent = 0;
    while (cycle < epoch_start_max + 12288 + 100)
      wait_cycles(1);
    if (current != null)
      $display("cycle %0d: the drain had begun before the write", cycle);
    length_deferred = 1;
    ring_write(REG_EPOCH, 4096);
    wait_cycles(CONFIG_SETTLE + 10);
    ready_percent = 100;
    finish_epoch("EPOCH_LENGTH written in the scan");
    touch(hot_page[5], 30, 8);
    touch(marker[3], 19, 8);
    late_access(marker[3]);
    settle_epoch("EPOCH_LENGTH 4096 from the next epoch");

    foreach (marker[n])
      if (commands_of(marker[n], 0) != 1)
        fail($sformatf("marker page %s, hot just before its scan, was not migrated", hex(marker[n])));
  endtask

  // LINE CACHE
  task automatic test_linecache();
    longint lpage[5];
    longint npage[4];
    longint upage[6];
    longint m = page_number(0, 10, 1);
    longint x = page_number(0, 12, 2);
    longint y = page_number(0, 14, 2);
    longint wpage = page_number(1, 30, 1);
    longint epage = page_number(2, 30, 1);
    longint zpage = page_number(3, 30, 1);
    longint even_page = page_number(3, 31, 5);
    longint odd_page = page_number(3, 29, 5);
    longint crowd[5];
    real rate;
    longint hits_start;
    bring_up(4096, 64, 16, 16, 64);
    for (int k = 1; k <= 4; k++)
      lpage[k] = page_number(0, 2 * k, 1);
    for (int k = 1; k <= 3; k++)
      npage[k] = page_number(0, 2 * k, 2);
    for (int k = 1; k <= 5; k++)
      upage[k] = page_number(0, 14 + 2 * k, 3);

    // first fills: a full set, three ways of another, writes after completions, an errored fill
    need_time(600, "line-cache traffic");
    for (int k = 1; k <= 4; k++)
      touch(lpage[k], 20, 1, 10);
    for (int k = 1; k <= 3; k++)
      touch(npage[k], 20, 1, 19);
    touch(wpage, 27, 9);
    touch(epage, 20, 2, 5);
    send(line_of(zpage, 40), 1);
    touch(zpage, 17, 2, 40);
    touch(even_page, 26, 13, 0, 2);
    touch(odd_page, 26, 13, 1, 2);
    shuffle_requests_from(1);
    for (int k = 0; k <= 8; k++)
      write_after[line_of(wpage, k)] = k;
    error_line[line_of(epage, 5)] = 1;
    settle_epoch("line-cache fills");
    write_after.delete();
    wait_cycles(MUST_HIT_AGE);

    // each line against the hit rules, with tracking off so the page counts stay put
    configure(REG_CONTROL, 6);
    wait_cycles(CONFIG_SETTLE + 10);
    hits_start = hits_seen;
    for (int r = 0; r < 3; r++) begin
      for (int k = 1; k <= 4; k++)
        send(line_of(lpage[k], 10));
      for (int k = 1; k <= 3; k++)
        send(line_of(npage[k], 19));
      for (int k = 0; k <= 8; k++)
        send(line_of(wpage, k));
      send(line_of(epage, 5));
      send(line_of(epage, 6));
      send(line_of(zpage, 40));
      send(line_of(zpage, 41));
    end
    wait_requests();
    expect_hits(hits_start, 30, "reads after the first fills");

    // thirteen write hits back to back into an empty update queue, in each line-cache bank, then every line misses
    for (int side = 0; side < 2; side++) begin
      longint target = side ? odd_page : even_page;
      hits_start = hits_seen;
      for (int k = 0; k < 13; k++)
        send(line_of(target, 2 * k + side));
      wait_requests();
      expect_hits(hits_start, 13, $sformatf("filled lines in line-cache bank %0d", side));
      wait_cycles(100);
      hits_start = hits_seen;
      for (int k = 0; k < 13; k++)
        send(line_of(target, 2 * k + side), 1);
      for (int r = 0; r < 3; r++)
        for (int k = 0; k < 13; k++)
          send(line_of(target, 2 * k + side));
      wait_requests();
      wait_cycles(50);
      for (int k = 0; k < 13; k++)
        send(line_of(target, 2 * k + side));
      wait_requests();
      expect_hits(hits_start, 0, $sformatf("reads after thirteen write hits in line-cache bank %0d", side));
    end

    // write hits in a full read stream to one line-cache bank, back to back and each read again in every following cycle
    hits_start = hits_seen;
    for (int r = 0; r < 120; r++)
      send(line_of(lpage[1 + r % 4], 10));
    send(line_of(lpage[1], 10), 1);
    send(line_of(lpage[2], 10), 1);
    for (int r = 0; r < 16; r++)
      send(line_of(lpage[1 + r % 2], 10));
    for (int r = 0; r < 40; r++)
      send(line_of(lpage[3 + r % 2], 10));
    send(line_of(lpage[3], 10), 1);
    for (int r = 0; r < 20; r++)
      send(line_of(lpage[3], 10));
    for (int r = 0; r < 40; r++)
      send(line_of(lpage[1 + r % 4], 10));
    wait_requests();
    expect_hits(hits_start, 120 + 40 + 10, "read stream around three write hits");
    configure(REG_CONTROL, 7);

    // second fills: refills, a victim in a full set, a cancelled fill, a fill that must wait
    need_time(900, "second line-cache traffic");
    touch(lpage[1], 10, 1, 10);
    touch(lpage[2], 10, 1, 10);
    touch(lpage[3], 10, 1, 10);
    touch(m, 25, 1, 10);
    touch(x, 21, 1, 19);
    touch(y, 30, 1, 19);
    for (int k = 1; k <= 4; k++)
      touch(upage[k], 22, 1, 41);
    touch(upage[5], 31, 1, 41);
    shuffle_requests();
    wait_requests();
    configure(REG_CONTROL, 6);
    wait_cycles(CONFIG_SETTLE + 10);
    hold_line[line_of(x, 19)] = 1500;
    write_on_send[line_of(x, 19)] = 1;
    for (int k = 1; k <= 4; k++)
      hold_line[line_of(upage[k], 41)] = 1200;
    write_on_send[line_of(upage[1], 41)] = 1;
    plan_epoch("line-cache victims");
    stream_lines = '{line_of(lpage[3], 10), line_of(lpage[4], 10), line_of(npage[1], 19), line_of(npage[2], 19),
                     line_of(npage[3], 19), line_of(x, 19), line_of(m, 10), line_of(y, 19)};
    generate_on = 1;
    finish_epoch("line-cache victims");
    generate_on = 0;
    stream_lines.delete();
    wait_requests();
    hold_line.delete();
    write_on_send.delete();
    wait_cycles(MUST_HIT_AGE + 50);

    // every line of the three sets read once more
    hits_start = hits_seen;
    for (int k = 1; k <= 4; k++)
      send(line_of(lpage[k], 10));
    send(line_of(m, 10));
    for (int k = 1; k <= 3; k++)
      send(line_of(npage[k], 19));
    send(line_of(x, 19));
    send(line_of(y, 19));
    for (int k = 1; k <= 5; k++)
      send(line_of(upage[k], 41));
    wait_requests();
    expect_hits(hits_start, 4 + 3 + 4, "reads after the second fills");

    // each line written and read again at once, among reads of the others
    stream_lines = '{line_of(lpage[1], 10), line_of(lpage[2], 10), line_of(lpage[3], 10), line_of(lpage[4], 10), line_of(m, 10),
                     line_of(npage[1], 19), line_of(npage[2], 19), line_of(npage[3], 19), line_of(y, 19),
                     line_of(upage[2], 41), line_of(upage[3], 41), line_of(upage[4], 41), line_of(upage[5], 41)};
    foreach (stream_lines[i]) begin
      send(stream_lines[i], 1);
      send(stream_lines[i]);
      send(stream_lines[(i + 1) % stream_lines.size()]);
      send(stream_lines[i]);
    end
    stream_lines.delete();
    wait_requests();
    configure(REG_CONTROL, 7);
    check_counters("line cache end");

    // five fills for one set while the first four are held: the fifth waits for the first completion
    need_time(600, "five fills for one set");
    for (int k = 0; k < 5; k++) begin
      crowd[k] = page_number(2, 40 + 2 * k, 4);
      touch(crowd[k], 20 + k);
    end
    hold_line[line_of(crowd[0], 0)] = 600;
    for (int k = 1; k < 4; k++)
      hold_line[line_of(crowd[k], 0)] = 3000;
    plan_epoch("five fills for one set");
    while (commands_of(crowd[3], 1) == 0 && time_left() > -20000)
      wait_cycles(1);
    for (int r = 0; r < 40; r++) begin
      send(line_of(crowd[r % 5], 0));
      send(line_of(page_number(r % 4, 200 + r, 8), r % 64), r % 3 == 0);
    end
    wait_requests(3000);
    finish_epoch("five fills for one set");
    hold_line.delete();
    if (!completed_at.exists(line_of(crowd[0], 0)) || !completed_at.exists(line_of(crowd[1], 0)))
      fail("the held fills did not complete");
    else begin
      longint fifth = last_command_time(line_of(crowd[4], 0));
      $display("cycle %0d: first fill completed at %0d, fifth fill sent at %0d, second completed at %0d", cycle,
               completed_at[line_of(crowd[0], 0)], fifth, completed_at[line_of(crowd[1], 0)]);
      if (fifth <= completed_at[line_of(crowd[0], 0)] || fifth >= completed_at[line_of(crowd[1], 0)])
        fail("the fifth fill of a full set did not follow the first completion");
    end

    // lookups run at full rate again
    for (int r = 0; r < 400; r++)
      send(line_of(page_number(r % 4, 220 + (r / 4) % 30, 9), r % 64));
    wait_cycles(4);
    measure_begin();
    wait_cycles(350);
    rate = measure_end();
    wait_requests();
    $display("cycle %0d: %0.3f lookups per cycle after the five fills", cycle, rate);
    if (rate < 0.9)
      fail($sformatf("lookups ran at %0.3f per cycle after the five fills", rate));
    check_counters("five fills for one set");
  endtask

  // SATURATION
  task automatic test_saturate();
    real rate;
    real slowest;
    int epochs_before;
    longint hits_before;
    model.exact = 0;
    bring_up(4096, 64, 16, 16, 32);
    polling = 1;
    fork
      background_polls(500);
    join_none

    // one page-table bank at its full rate
    hot_dense.delete();
    hot_sparse.delete();
    for (int j = 0; j < 16; j++) begin
      longint page = page_number(0, j, 5 + j);
      hot_sparse.push_back(page);
      model.eligible[page] = 1;
      sparse_lines[page] = '{(8 * j) % 64, (8 * j + 2) % 64, (8 * j + 4) % 64, (8 * j + 6) % 64};
    end
    hot_percent = 0;
    sparse_percent = 30;
    single_bank = 0;
    even_lines = 1;
    generate_on = 1;
    wait_cycles(300);
    measure_begin();
    wait_cycles(9000);
    rate = measure_end();
    $display("FIGURE single_bank_lookups_per_cycle %0.3f", rate);
    if (rate < 0.45)
      fail($sformatf("one bank took %0.3f lookups per cycle", rate));

    // line-cache bank 0 on every cycle, page-table bank 0 near its rate, through epoch ends with fills
    for (int j = 0; j < 16; j++) begin
      longint page = page_number(0, 16 + j, 30 + j);
      hot_sparse.push_back(page);
      model.eligible[page] = 1;
      sparse_lines[page] = '{(8 * j + 16) % 64, (8 * j + 18) % 64, (8 * j + 20) % 64, (8 * j + 22) % 64};
    end
    single_bank = -1;
    bank0_percent = 45;
    sparse_percent = 45;
    epochs_before = epochs_seen;
    hits_before = hits_seen;
    wait_cycles(9000);
    measure_begin();
    wait_cycles(2500);
    rate = measure_end();
    $display("saturate: %0.3f lookups per cycle after the fills, %0d epochs, %0d hits", rate, epochs_seen - epochs_before, hits_seen - hits_before);
    if (rate < 0.85)
      fail($sformatf("throughput did not recover after the fills: %0.3f lookups per cycle", rate));
    if (epochs_seen == epochs_before)
      fail("no epoch ended under saturating traffic");
    if (hits_seen == hits_before)
      fail("lines filled under saturating traffic never hit");

    // page-table bank 3 at its full rate through a whole scan, which forces one slot after every 8 lookups
    single_bank = 3;
    bank0_percent = 0;
    sparse_percent = 0;
    slowest = 1.0;
    epochs_before = epochs_seen;
    while (epochs_seen < epochs_before + 2) begin
      measure_begin();
      wait_cycles(900);
      rate = measure_end();
      if (rate < slowest)
        slowest = rate;
      if (cycle > epoch_seen_at[$] + 4096 + 15000) begin
        fail($sformatf("no epoch ended in %0d cycles while one bank was saturated", cycle - epoch_seen_at[$]));
        break;
      end
    end
    $display("FIGURE scan_bank_lookups_per_cycle %0.3f", slowest);
    if (slowest < 0.43)
      fail($sformatf("one bank took %0.3f lookups per cycle during a scan, below 8 in 18 cycles", slowest));
    generate_on = 0;
    polling = 0;
    wait_quiet();
    for (int i = 1; i < epoch_seen_at.size(); i++)
      if (epoch_seen_at[i] - epoch_seen_at[i - 1] < 4096 - 600 || epoch_seen_at[i] - epoch_seen_at[i - 1] > 4096 + 15000)
        fail($sformatf("epoch %0d lasted about %0d cycles", i + 1, epoch_seen_at[i] - epoch_seen_at[i - 1]));
    check_counters("saturate", PORT_COUNTERS);
  endtask

  // MAIN
  initial begin
    automatic int limit_us = 100;
    #0.2;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog at %0d us, cycle %0d", limit_us, cycle);
        $finish;
      end
    join_none
    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "quarantine": test_quarantine();
      "ring": test_ring();
      "hotlist": test_hotlist();
      "drain": test_drain();
      "linecache": test_linecache();
      "saturate": test_saturate();
      "epoch": test_epoch();
      "drain_thresholds": test_drain_thresholds();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first after cycle %0d: %s", model.errors, cycle, model.last_error);
    $finish;
  end

endmodule
