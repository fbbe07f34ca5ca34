diff -ruN a/rtl/kittiwake.sv b/rtl/kittiwake.sv
--- a/rtl/kittiwake.sv
+++ b/rtl/kittiwake.sv
@@ -74,12 +74,14 @@
   assign scan_out = '0;
 
   // RING NODE AND CONFIGURATION
-  logic    config_valid_west;
-  config_t config_west;
-  logic    config_valid;
-  config_t config_core;
-  events_t events;
-  events_t events_west;
+  logic       config_valid_west;
+  config_t    config_west;
+  logic [3:0] budget_zero_west;
+  logic       config_valid;
+  config_t    config_core;
+  logic [3:0] budget_zero;
+  events_t    events;
+  events_t    events_west;
 
   kw_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -95,15 +97,16 @@
     .scan_en        (scan_en),
     .config_valid   (config_valid_west),
     .config_out     (config_west),
+    .budget_zero    (budget_zero_west),
     .events         (events_west)
   );
 
   // Configuration and events cross the strip in two stages each way.
-  kw_pipe #(.WIDTH($bits(config_t) + 1), .STAGES(2)) u_config_pipe (
+  kw_pipe #(.WIDTH($bits(config_t) + 5), .STAGES(2)) u_config_pipe (
     .clk   (core_clk),
     .reset (core_reset),
-    .d     ({config_valid_west, config_west}),
-    .q     ({config_valid, config_core})
+    .d     ({config_valid_west, budget_zero_west, config_west}),
+    .q     ({config_valid, budget_zero, config_core})
   );
 
   kw_pipe #(.WIDTH($bits(events_t)), .STAGES(2)) u_events_pipe (
@@ -212,6 +215,7 @@
       .scan_done        (scan_done[bank]),
       .root_key         (root_key),
       .root_full        (root_full),
+      .budget_zero      (budget_zero),
       .cand_valid       (bank_cand_valid[bank]),
       .cand             (bank_cand[bank]),
       .cand_credit      (bank_cand_credit[bank]),
@@ -261,6 +265,7 @@
   // HOT-LIST
   logic       pop_valid;
   candidate_t pop;
+  logic [7:0] pop_host_count;
   logic       pop_ready;
 
   kw_heap #(.FLOP_LEVELS(HEAP_FLOP_LEVELS)) u_heap (
@@ -276,6 +281,7 @@
     .idle           (heap_idle),
     .pop_valid      (pop_valid),
     .pop            (pop),
+    .pop_host_count (pop_host_count),
     .pop_ready      (pop_ready),
     .root_key       (root_key),
     .root_full      (root_full),
@@ -306,8 +312,11 @@
     .migrate_threshold (config_core.migrate_threshold),
     .dense_threshold   (config_core.dense_threshold),
     .quarantine        (config_core.quarantine),
+    .token_budgets     (config_core.token_budgets),
+    .drain             (drain),
     .pop_valid         (pop_valid),
     .pop               (pop),
+    .pop_host_count    (pop_host_count),
     .pop_ready         (pop_ready),
     .idle              (migrate_idle),
     .probe_valid       (probe_valid),
@@ -343,7 +352,10 @@
     .event_fill        (events.fill),
     .event_completion  (events.completion),
     .event_drop        (events.drop),
-    .event_error       (events.error)
+    .event_error       (events.error),
+    .event_token       (events.token),
+    .event_denied      (events.denied),
+    .event_host        (events.decision_host)
   );
 
   // LINE-CACHE BANKS
diff -ruN a/rtl/kw_config_mirror.sv b/rtl/kw_config_mirror.sv
--- a/rtl/kw_config_mirror.sv
+++ b/rtl/kw_config_mirror.sv
@@ -2,17 +2,18 @@
 module kw_config_mirror
   import kw_pkg::*;
 (
-  input  logic    clk,
-  input  logic    reset,
-  input  logic    request,        // ring_clk flop
-  input  config_t hold,           // ring_clk flops, stable while request is high
-  output logic    acknowledge,
-  output logic    config_valid,
-  output config_t config_out
+  input  logic       clk,
+  input  logic       reset,
+  input  logic       request,        // ring_clk flop
+  input  config_t    hold,           // ring_clk flops, stable while request is high
+  output logic       acknowledge,
+  output logic       config_valid,
+  output config_t    config_out,
+  output logic [3:0] budget_zero     // hosts whose token budget is zero
 );
 
   // Register reset values, in config_t order
-  localparam config_t CONFIG_RESET = {1'b1, 1'b1, 1'b1, 8'd16, 8'd16, 7'd32, 32'd65536, 16'd4096};
+  localparam config_t CONFIG_RESET = {1'b1, 1'b1, 1'b1, 8'd16, 8'd16, 7'd32, 32'd65536, 16'd4096, 32'hFFFF_FFFF};
 
   logic request_sync;
   logic capture;
@@ -43,4 +44,19 @@
     end
   end
 
+  // Taken from the core's copy, never from the held ring data, so the crossing stays a plain capture.
+  logic [31:0] budgets;
+
+  assign budgets = config_out.token_budgets;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      budget_zero <= '0;
+    end else begin
+      for (int host = 0; host < HOSTS; host++) begin
+        budget_zero[host] <= budgets[8*host +: 8] == 8'd0;
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/kw_counter_bank.sv b/rtl/kw_counter_bank.sv
--- a/rtl/kw_counter_bank.sv
+++ b/rtl/kw_counter_bank.sv
@@ -8,7 +8,7 @@
   input  events_t     events,
   output logic        alive,
   input  logic        request,    // ring_clk flop
-  input  logic [3:0]  index,      // ring_clk flops, stable while request is high
+  input  logic [4:0]  index,      // ring_clk flops, stable while request is high
   output logic        acknowledge,
   output logic [31:0] value
 );
@@ -29,6 +29,10 @@
     increment[8] = 3'(events.drop);
     increment[9] = 3'(events.error);
     increment[10] = 3'(events.epoch);
+    for (int host = 0; host < HOSTS; host++) begin
+      increment[11 + host] = 3'(events.token && events.decision_host == 2'(host));
+      increment[15 + host] = 3'(events.denied && events.decision_host == 2'(host));
+    end
   end
 
   // COUNTERS
@@ -74,7 +78,7 @@
   // READ HANDSHAKE
   logic       request_sync;
   logic       index_taken;
-  logic [3:0] index_core;
+  logic [4:0] index_core;
   logic       settled;
 
   kw_sync u_request_sync (
@@ -85,7 +89,7 @@
   );
 
   // The responder runs through a core reset, so a read in flight still completes and returns the cleared count. The
-  // index is taken first and the counter a cycle later, so the eleven-way mux starts from a core flop.
+  // index is taken first and the counter a cycle later, so the wide read mux starts from a core flop.
   always_ff @(posedge clk) begin
     if (reset) begin
       alive <= 1'b0;
@@ -94,7 +98,7 @@
     end
   end
 
-  assign settled = index_core >= 4'(COUNTERS) || !carry_pending[index_core];
+  assign settled = index_core >= 5'(COUNTERS) || !carry_pending[index_core];
 
   always_ff @(posedge clk) begin
     if (!request_sync) begin
@@ -112,7 +116,7 @@
       index_core <= index;
     end
     if (index_taken && !acknowledge && settled) begin
-      value <= index_core < 4'(COUNTERS) ? count[index_core] : '0;
+      value <= index_core < 5'(COUNTERS) ? count[index_core] : '0;
     end
   end
 
diff -ruN a/rtl/kw_heap.sv b/rtl/kw_heap.sv
--- a/rtl/kw_heap.sv
+++ b/rtl/kw_heap.sv
@@ -16,6 +16,7 @@
   output logic       idle,
   output logic       pop_valid,
   output candidate_t pop,
+  output logic [7:0] pop_host_count,
   input  logic       pop_ready,
   output logic [7:0] root_key,
   output logic       root_full,
@@ -31,25 +32,31 @@
   // Flop stages below the root take two cycles, which stays within it.
   localparam int ISSUE_INTERVAL = 6;
 
+  // The key is {count 8, density 2, host 2}.
   typedef struct packed {
     logic        drained;
     logic        valid;
-    logic [7:0]  key;
+    logic [11:0] key;
     logic [26:0] page;
   } entry_t;
 
   typedef struct packed {
-    logic [7:0]  key;
+    logic [11:0] key;
     logic [26:0] page;
   } payload_t;
 
-  localparam entry_t DRAINED_ENTRY = {1'b1, 1'b0, 8'd0, 27'd0};
+  localparam entry_t DRAINED_ENTRY = {1'b1, 1'b0, 12'd0, 27'd0};
 
   // The key is masked by valid, so all invalid entries rank equal and lowest and all drained
   // entries rank equal and highest, whatever stale key they hold.
   // verilator lint_off UNUSEDSIGNAL
-  function automatic logic [9:0] rank(entry_t entry);
-    return {entry.drained, entry.valid, entry.key & {8{entry.valid}}};
+  function automatic logic [13:0] rank(entry_t entry);
+    return {entry.drained, entry.valid, entry.key & {12{entry.valid}}};
+  endfunction
+
+  // One page can be listed once for each host.
+  function automatic logic [28:0] listed_page(entry_t entry);
+    return {entry.key[1:0], entry.page};
   endfunction
   // verilator lint_on UNUSEDSIGNAL
 
@@ -74,21 +81,23 @@
   payload_t   file_write_data [3];
 
   // ISSUE
-  entry_t     root;
-  logic [2:0] issue_wait;
-  logic       issue_open;
-  logic       candidate_wins;
-  logic       insert;
-  logic       refuse;
-  logic       discard;
-  logic       extract;
+  entry_t      root;
+  logic [11:0] cand_key;
+  logic [2:0]  issue_wait;
+  logic        issue_open;
+  logic        candidate_wins;
+  logic        insert;
+  logic        refuse;
+  logic        discard;
+  logic        extract;
 
   assign root = flop_view[1];
+  assign cand_key = {cand.count, cand.density, cand.host};
   assign issue_open = issue_wait == 3'd0;
 
   // The root key only rises while candidates arrive, so a refusal is safe against a root that an
   // operation in flight has not yet replaced, and refusals need no issue slot.
-  assign candidate_wins = !root.valid || cand.count > root.key;
+  assign candidate_wins = !root.valid || cand_key > root.key;
   assign cand_ready = !drain && !clear && (issue_open || !candidate_wins);
   assign insert = cand_valid && cand_ready && candidate_wins;
   assign refuse = cand_valid && cand_ready && !candidate_wins;
@@ -99,7 +108,7 @@
   assign extract = (pop_valid && pop_ready) || discard;
 
   assign stage_load[0] = insert || extract;
-  assign stage_load_entry[0] = insert ? {1'b0, 1'b1, cand.count, cand.page} : DRAINED_ENTRY;
+  assign stage_load_entry[0] = insert ? {1'b0, 1'b1, cand_key, cand.page} : DRAINED_ENTRY;
   assign stage_load_position[0] = '0;
 
   always_ff @(posedge clk) begin
@@ -124,13 +133,34 @@
     end else begin
       idle            <= !(|stage_busy) && !stage_load[0];
       drained         <= !clear && (drained || (drain && root.drained && !(|stage_busy)));
-      root_key        <= root.key & {8{root.valid}};
+      root_key        <= root.key[11:4] & {8{root.valid}};
       root_full       <= root.valid;
       event_candidate <= cand_valid && cand_ready;
       event_eviction  <= refuse || (insert && root.valid);
     end
   end
 
+  // HOST COUNTS
+  // An invalid entry keeps the host of an earlier epoch, so only valid entries are counted down.
+  logic [7:0] host_count [HOSTS];
+  logic       root_leaves;
+
+  assign root_leaves = (insert && root.valid) || (pop_valid && pop_ready);
+  assign pop_host_count = host_count[root.key[1:0]];
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      for (int host = 0; host < HOSTS; host++) begin
+        host_count[host] <= '0;
+      end
+    end else begin
+      for (int host = 0; host < HOSTS; host++) begin
+        host_count[host] <= host_count[host] + 8'(insert && cand.host == 2'(host))
+                            - 8'(root_leaves && root.key[1:0] == 2'(host));
+      end
+    end
+  end
+
   // STAGES
   for (genvar level = 0; level < LEVELS; level++) begin : g_stage
     localparam int WIDTH = (level == 0) ? 1 : level;
@@ -293,13 +323,13 @@
                     && rank(level_write_entry[level]) <= rank(second)));
 
       assert property (@(posedge clk) disable iff (reset)
-        !(finish && first.valid && second.valid) || first.page != second.page);
+        !(finish && first.valid && second.valid) || listed_page(first) != listed_page(second));
 
       assert property (@(posedge clk) disable iff (reset)
-        !(finish && sift_entry.valid && first.valid) || sift_entry.page != first.page);
+        !(finish && sift_entry.valid && first.valid) || listed_page(sift_entry) != listed_page(first));
 
       assert property (@(posedge clk) disable iff (reset)
-        !(finish && sift_entry.valid && second.valid) || sift_entry.page != second.page);
+        !(finish && sift_entry.valid && second.valid) || listed_page(sift_entry) != listed_page(second));
     end
 
     if (level > 0) begin : g_overrun_check
@@ -429,9 +459,9 @@
     .write_data    (64'(file_write_data[2]))
   );
 
-  assign file_read_data[0] = level5_read_data[34:0];
-  assign file_read_data[1] = level6_read_data[34:0];
-  assign file_read_data[2] = level7_read_data[34:0];
+  assign file_read_data[0] = level5_read_data[38:0];
+  assign file_read_data[1] = level6_read_data[38:0];
+  assign file_read_data[2] = level7_read_data[38:0];
 
   // ASSERTIONS
   // Heap order holds at every cycle, also while operations are in flight.
@@ -445,10 +475,15 @@
     for (genvar second_number = first_number + 1; second_number < FLOP_ENTRIES; second_number++) begin : g_pair
       assert property (@(posedge clk) disable iff (reset)
         !(!(|stage_busy) && flop_view[first_number].valid && flop_view[second_number].valid)
-        || flop_view[first_number].page != flop_view[second_number].page);
+        || listed_page(flop_view[first_number]) != listed_page(flop_view[second_number]));
     end
   end
 
+  for (genvar host = 0; host < HOSTS; host++) begin : g_host_count_check
+    assert property (@(posedge clk) disable iff (reset)
+      !(root_leaves && root.key[1:0] == 2'(host) && !(insert && cand.host == 2'(host))) || host_count[host] != '0);
+  end
+
   // A read in the cycle of a write to the same word would return the old entry.
   for (genvar file = 0; file < 3; file++) begin : g_file_check
     assert property (@(posedge clk) disable iff (reset)
diff -ruN a/rtl/kw_migrate.sv b/rtl/kw_migrate.sv
--- a/rtl/kw_migrate.sv
+++ b/rtl/kw_migrate.sv
@@ -11,10 +11,16 @@
   input  logic [7:0]          migrate_threshold,
   input  logic [6:0]          dense_threshold,
   input  logic [15:0]         quarantine,
+  input  logic [31:0]         token_budgets,
 
   // HOT-LIST DRAIN
+  input  logic                drain,
   input  logic                pop_valid,
+  // The density class ranks a page in the hot-list only.
+  // verilator lint_off UNUSEDSIGNAL
   input  candidate_t          pop,
+  // verilator lint_on UNUSEDSIGNAL
+  input  logic [7:0]          pop_host_count,
   output logic                pop_ready,
   output logic                idle,
 
@@ -58,7 +64,10 @@
   output logic                event_fill,
   output logic                event_completion,
   output logic [1:0]          event_drop,
-  output logic                event_error
+  output logic                event_error,
+  output logic                event_token,
+  output logic                event_denied,
+  output logic [1:0]          event_host
 );
 
   localparam int IDS = 32;
@@ -180,6 +189,8 @@
   page_state_t page_state_next;
   logic [26:0] page;
   logic [7:0]  key;
+  logic [1:0]  host;
+  logic [7:0]  host_pages;        // the host's pages in the hot-list at the pop, this one included
   logic        found;
   logic [63:0] remaining;         // lines of the page still to fill
   logic [3:0]  byte_count [8];
@@ -188,6 +199,9 @@
   logic [1:0]  settle_count;
   logic [1:0]  probe_credits [PT_BANKS];
   logic        page_drop;
+  logic        token_spend;
+  logic        token_deny;
+  logic [7:0]  bucket [HOSTS];
   logic        probe_read_send;
   logic        alloc_send;
   logic        command_load;
@@ -240,6 +254,8 @@
   always_comb begin
     page_state_next = page_state;
     page_drop = 1'b0;
+    token_spend = 1'b0;
+    token_deny = 1'b0;
     command_load = 1'b0;
     case (page_state)
       PAGE_IDLE: begin
@@ -251,7 +267,12 @@
         if (quarantine_active || !migrate_enable || key < migrate_threshold) begin
           page_drop = 1'b1;
           page_state_next = PAGE_IDLE;
+        end else if (host_pages > bucket[host]) begin
+          page_drop = 1'b1;
+          token_deny = 1'b1;
+          page_state_next = PAGE_IDLE;
         end else begin
+          token_spend = 1'b1;
           page_state_next = PAGE_PROBE;
         end
       end
@@ -334,6 +355,8 @@
     if (page_state == PAGE_IDLE && pop_valid) begin
       page <= pop.page;
       key <= pop.count;
+      host <= pop.host;
+      host_pages <= pop_host_count;
     end
     if (page_state == PAGE_RESULT && result_valid) begin
       found <= result.found;
@@ -357,6 +380,29 @@
     end
   end
 
+  // TOKEN BUCKETS
+  // The buckets fill in the cycle in which drain rises and a page reaches PAGE_CHECK a cycle after its pop, so the
+  // first decision of a drain sees full buckets.
+  logic drain_before;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      drain_before <= 1'b0;
+      for (int h = 0; h < HOSTS; h++) begin
+        bucket[h] <= '0;
+      end
+    end else begin
+      drain_before <= drain;
+      for (int h = 0; h < HOSTS; h++) begin
+        if (drain && !drain_before) begin
+          bucket[h] <= token_budgets[8*h +: 8];
+        end else if (token_spend && host == 2'(h)) begin
+          bucket[h] <= bucket[h] - 8'd1;
+        end
+      end
+    end
+  end
+
   // ALLOCATION
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -430,10 +476,11 @@
   command_entry_t command_next;
   logic           completed_op;
 
+  // A migrate keeps its page's host in the way field, so its moved mark finds the right entry.
   always_comb begin
     command_next.op = page_state == PAGE_SETTLE ? OP_FILL : OP_MIGRATE;
     command_next.line = page_state == PAGE_SETTLE ? line : {page, 6'd0};
-    command_next.way = page_state == PAGE_SETTLE ? way : 2'd0;
+    command_next.way = page_state == PAGE_SETTLE ? way : host;
   end
 
   always_ff @(posedge clk) begin
@@ -621,11 +668,13 @@
       probe.op <= PROBE_READ;
       probe.tag <= page[26:10];
       probe.set <= page[9:2];
+      probe.host <= host;
     end else if (mark_send) begin
       probe_bank <= head_entry.line[7:6];
       probe.op <= PROBE_MARK_MOVED;
       probe.tag <= head_entry.line[32:16];
       probe.set <= head_entry.line[15:8];
+      probe.host <= head_entry.way;
     end
   end
 
@@ -652,15 +701,23 @@
       event_completion <= 1'b0;
       event_error <= 1'b0;
       event_drop <= '0;
+      event_token <= 1'b0;
+      event_denied <= 1'b0;
     end else begin
       event_migration <= command_sent && cmd_op == OP_MIGRATE;
       event_fill <= command_sent && cmd_op == OP_FILL;
       event_completion <= completion_known;
       event_error <= completion_known && completion_error;
       event_drop <= 2'(page_drop) + 2'(completion_valid && !completion_known);
+      event_token <= token_spend;
+      event_denied <= token_deny;
     end
   end
 
+  always_ff @(posedge clk) begin
+    event_host <= host;
+  end
+
   // CHECKS
   always_ff @(posedge clk) begin
     if (!reset) begin
diff -ruN a/rtl/kw_pkg.sv b/rtl/kw_pkg.sv
--- a/rtl/kw_pkg.sv
+++ b/rtl/kw_pkg.sv
@@ -3,7 +3,8 @@
 
   localparam int PT_BANKS = 4;
   localparam int LC_BANKS = 2;
-  localparam int COUNTERS = 11;
+  localparam int HOSTS = 4;
+  localparam int COUNTERS = 19;
 
   // RING NODE
   localparam logic [5:0] RING_NODE = 6'h10;
@@ -16,9 +17,12 @@
     logic [1:0]  host;
   } pt_request_t;
 
+  // The low 12 bits are the hot-list key {count, density, host}.
   typedef struct packed {
-    logic [26:0] page;   // {tag, set, bank}
+    logic [26:0] page;      // {tag, set, bank}
     logic [7:0]  count;
+    logic [1:0]  density;   // class of bitmap bits set, by sixteens
+    logic [1:0]  host;
   } candidate_t;
 
   typedef enum logic {
@@ -30,6 +34,7 @@
     probe_op_t   op;
     logic [16:0] tag;
     logic [7:0]  set;
+    logic [1:0]  host;
   } probe_t;
 
   typedef struct packed {
@@ -55,6 +60,7 @@
     logic [6:0]  dense_threshold;
     logic [31:0] epoch_length;
     logic [15:0] quarantine;
+    logic [31:0] token_budgets;   // one byte per host, host 0 lowest
   } config_t;
 
   // EVENTS
@@ -70,6 +76,9 @@
     logic [1:0] drop;         // a drained page and a completion can drop in one cycle
     logic       error;
     logic       epoch;
+    logic       token;
+    logic       denied;
+    logic [1:0] decision_host;   // host of the token or denial
   } events_t;
 
 endpackage
diff -ruN a/rtl/kw_pt_bank.sv b/rtl/kw_pt_bank.sv
--- a/rtl/kw_pt_bank.sv
+++ b/rtl/kw_pt_bank.sv
@@ -16,6 +16,7 @@
   output logic          scan_done,
   input  logic [7:0]    root_key,
   input  logic          root_full,
+  input  logic [3:0]    budget_zero,
   output logic          cand_valid,
   output candidate_t    cand,
   input  logic          cand_credit,
@@ -32,7 +33,8 @@
   localparam int         FORCE_SLOTS = 8;
 
   typedef struct packed {
-    logic [4:0]  spare;
+    logic [2:0]  spare;
+    logic [1:0]  host;
     logic        moved;
     logic [7:0]  count;
     logic        valid;
@@ -43,8 +45,38 @@
     logic [16:0] tag;
     logic [7:0]  set;
     logic [5:0]  line;
+    logic [1:0]  host;
   } lookup_t;
 
+  // Density class from a population count as an adder tree, with bounds at 16, 32 and 48 bits set
+  // verilator lint_off UNUSEDSIGNAL
+  function automatic logic [1:0] density_class(input logic [63:0] bits);
+    logic [1:0] pair [32];
+    logic [2:0] quad [16];
+    logic [3:0] octet [8];
+    logic [4:0] sixteen [4];
+    logic [5:0] half [2];
+    logic [6:0] ones;
+    for (int i = 0; i < 32; i++) begin
+      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
+    end
+    for (int i = 0; i < 16; i++) begin
+      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
+    end
+    for (int i = 0; i < 8; i++) begin
+      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      sixteen[i] = 5'(octet[2*i]) + 5'(octet[2*i+1]);
+    end
+    for (int i = 0; i < 2; i++) begin
+      half[i] = 6'(sixteen[2*i]) + 6'(sixteen[2*i+1]);
+    end
+    ones = 7'(half[0]) + 7'(half[1]);
+    density_class = {ones[6] | ones[5], ones[6] | ones[4]};
+  endfunction
+  // verilator lint_on UNUSEDSIGNAL
+
   // INPUT REGISTERS
   logic       request_in_valid;
   lookup_t    request_in;
@@ -55,6 +87,7 @@
   logic [7:0] threshold;
   logic [7:0] root_key_in;
   logic       root_full_in;
+  logic [3:0] budget_zero_in;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -71,17 +104,14 @@
   end
 
   always_ff @(posedge clk) begin
-    request_in   <= {req.tag, req.set, req.line};
-    probe_in     <= probe;
-    threshold    <= hot_threshold;
-    root_key_in  <= root_key;
-    root_full_in <= root_full;
+    request_in     <= {req.tag, req.set, req.line, req.host};
+    probe_in       <= probe;
+    threshold      <= hot_threshold;
+    root_key_in    <= root_key;
+    root_full_in   <= root_full;
+    budget_zero_in <= budget_zero;
   end
 
-  // The host ID is not tracked in the single-host stepping.
-  logic unused_host;
-  assign unused_host = ^req.host;
-
   // SLOT PHASE AND CLEARING WALK
   logic       phase;        // 0 read slot, 1 write slot
   logic       walking;
@@ -188,16 +218,18 @@
   logic [3:0]  probe_wait_slots;
   logic [3:0]  scan_wait_slots;
   logic [1:0]  cand_credits;
+  logic        offer_pending;
   logic        hold_valid;
   logic        probe_forced;
   logic        scan_forced;
   logic [7:0]  selected_set;
   logic [16:0] selected_tag;
+  logic [1:0]  selected_host;
 
   // A scan may offer both ways of its set, so it waits for both credits.
   assign request_waiting = request_count != '0;
   assign probe_waiting   = probe_count != '0;
-  assign scan_waiting    = scan_active & (cand_credits == 2'd2) & ~cand_valid & ~hold_valid;
+  assign scan_waiting    = scan_active & (cand_credits == 2'd2) & ~offer_pending & ~cand_valid & ~hold_valid;
   assign probe_forced    = probe_wait_slots >= 4'(FORCE_SLOTS);
   assign scan_forced     = scan_wait_slots >= 4'(FORCE_SLOTS);
 
@@ -221,13 +253,15 @@
   end
 
   always_comb begin
-    selected_set = sweep_set;
-    selected_tag = request_next.tag;
+    selected_set  = sweep_set;
+    selected_tag  = request_next.tag;
+    selected_host = request_next.host;
     if (select_request) begin
       selected_set = request_next.set;
     end else if (select_probe) begin
-      selected_set = probe_next.set;
-      selected_tag = probe_next.tag;
+      selected_set  = probe_next.set;
+      selected_tag  = probe_next.tag;
+      selected_host = probe_next.host;
     end
   end
 
@@ -301,6 +335,7 @@
   logic        op_mark;
   logic        op_bypass;
   logic [16:0] op_tag;
+  logic [1:0]  op_host;
   logic [7:0]  op_set;
   logic [5:0]  op_line;
 
@@ -323,6 +358,7 @@
   always_ff @(posedge clk) begin
     op_bypass <= write_set == selected_set;
     op_tag    <= selected_tag;
+    op_host   <= selected_host;
     op_set    <= selected_set;
     op_line   <= request_next.line;
   end
@@ -339,7 +375,7 @@
   logic [1:0]        offer;
   way_t [1:0]        next_way;
   logic [1:0][63:0]  next_bitmap;
-  candidate_t [1:0]  offered;
+  logic [1:0][34:0]  offered;   // {tag, set, count, host}
 
   assign way      = op_bypass ? write_tags : tags_read;
   assign bitmap   = op_bypass ? write_bitmaps : bitmaps_read;
@@ -354,10 +390,13 @@
   for (genvar w = 0; w < 2; w++) begin : g_way
     way_t next;
 
-    assign hit[w]      = way[w].valid && (way[w].tag == op_tag);
+    // A way belongs to one host, so the host bits are part of the tag compare.
+    assign hit[w]      = way[w].valid && (way[w].tag == op_tag) && (way[w].host == op_host);
     assign count_up[w] = (way[w].count == 8'd255) ? 8'd255 : way[w].count + 8'd1;
+
+    // At the root's count the density and host can still rank above the root, so only a lower count is withheld.
     assign offer[w]    = op_scan && way[w].valid && !way[w].moved && (way[w].count >= threshold)
-                         && !(root_full_in && (way[w].count <= root_key_in));
+                         && !(root_full_in && (way[w].count < root_key_in)) && !budget_zero_in[way[w].host];
 
     always_comb begin
       next       = way[w];
@@ -378,6 +417,7 @@
 
       if (replace[w]) begin
         next.tag   = op_tag;
+        next.host  = op_host;
         next.valid = 1'b1;
         next.moved = 1'b0;
       end
@@ -385,7 +425,7 @@
 
     assign next_way[w]    = next;
     assign next_bitmap[w] = (bitmap[w] & {64{!replace[w]}}) | (line_bit & {64{touch[w]}});
-    assign offered[w]     = {way[w].tag, op_set, BANK_ID, way[w].count};
+    assign offered[w]     = {way[w].tag, op_set, way[w].count, way[w].host};
   end
 
   // WRITE REGISTER
@@ -440,19 +480,28 @@
 
   // CANDIDATES
   // A candidate's bank bits are this bank's number, so only the rest is stored.
-  logic [32:0] cand_stored;   // {tag, set, count}
-  logic [32:0] hold;
+  logic [34:0] cand_stored;   // {tag, set, count, host}
+  logic [34:0] hold;
+  logic        class_way;     // write-register way of the offer waiting for its class
+  logic        class_select;
+  logic [1:0]  cand_class;
 
-  assign cand = {cand_stored[32:8], BANK_ID, cand_stored[7:0]};
+  assign cand = {cand_stored[34:10], BANK_ID, cand_stored[9:2], cand_class, cand_stored[1:0]};
+
+  // The write register keeps the scan's bitmaps for the two cycles after its evaluate, so one population count
+  // serves both ways. The second way's class must be taken in the second of those cycles.
+  assign class_select = offer_pending ? class_way : 1'b1;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      cand_valid   <= 1'b0;
-      hold_valid   <= 1'b0;
-      cand_credits <= 2'd2;
+      offer_pending <= 1'b0;
+      cand_valid    <= 1'b0;
+      hold_valid    <= 1'b0;
+      cand_credits  <= 2'd2;
     end else begin
-      cand_valid <= (offer != 2'b00) || hold_valid;
-      hold_valid <= offer == 2'b11;
+      offer_pending <= offer != 2'b00;
+      cand_valid    <= offer_pending || hold_valid;
+      hold_valid    <= (offer == 2'b11) || (hold_valid && offer_pending);
 
       if (cand_valid && !cand_credit_in) begin
         cand_credits <= cand_credits - 2'd1;
@@ -464,11 +513,16 @@
 
   always_ff @(posedge clk) begin
     if (offer != 2'b00) begin
-      cand_stored <= offer[0] ? {offered[0].page[26:2], offered[0].count} : {offered[1].page[26:2], offered[1].count};
-      hold        <= {offered[1].page[26:2], offered[1].count};
-    end else if (hold_valid) begin
+      cand_stored <= offer[0] ? offered[0] : offered[1];
+      hold        <= offered[1];
+      class_way   <= !offer[0];
+    end else if (hold_valid && !offer_pending) begin
       cand_stored <= hold;
     end
+
+    if (offer_pending || hold_valid) begin
+      cand_class <= density_class(write_bitmaps[64*class_select +: 64]);
+    end
   end
 
   // The clear uses the raw scan_start so that scan_done is low from the cycle after the pulse.
@@ -477,7 +531,7 @@
       scan_done <= 1'b1;
     end else if (scan_start) begin
       scan_done <= 1'b0;
-    end else if (!scan_start_in && !scan_active && !op_scan && !hold_valid && !cand_valid) begin
+    end else if (!scan_start_in && !scan_active && !op_scan && !offer_pending && !hold_valid && !cand_valid) begin
       scan_done <= 1'b1;
     end
   end
@@ -490,7 +544,7 @@
       candidate_credit: assert (!(cand_valid && cand_credits == 2'd0));
       credit_return: assert (!(cand_credit_in && cand_credits == 2'd2 && !cand_valid));
       duplicate_tag: assert (!((op_lookup || op_read || op_mark) && hit == 2'b11));
-      ordered_offers: assert (!(op_scan && hold_valid));
+      ordered_offers: assert (!(op_scan && (offer_pending || hold_valid || cand_valid)));
     end
   end
 
diff -ruN a/rtl/kw_ring_node.sv b/rtl/kw_ring_node.sv
--- a/rtl/kw_ring_node.sv
+++ b/rtl/kw_ring_node.sv
@@ -18,6 +18,7 @@
   input  logic        scan_en,
   output logic        config_valid,
   output config_t     config_out,
+  output logic [3:0]  budget_zero,
   input  events_t     events
 );
 
@@ -42,8 +43,9 @@
   localparam logic [7:0] REG_EPOCH_LENGTH = 8'h04;
   localparam logic [7:0] REG_QUARANTINE = 8'h05;
   localparam logic [7:0] REG_STATUS = 8'h06;
+  localparam logic [7:0] REG_TOKEN_BUDGETS = 8'h07;
   localparam logic [7:0] REG_COUNTER_FIRST = 8'h10;
-  localparam logic [7:0] REG_COUNTER_LAST = 8'h1A;
+  localparam logic [7:0] REG_COUNTER_LAST = 8'h22;
 
   // CORE SIDE
   logic        config_request;
@@ -51,7 +53,7 @@
   logic        config_acknowledge;
   logic        core_alive;
   logic        count_request;
-  logic [3:0]  count_index;
+  logic [4:0]  count_index;
   logic        count_acknowledge;
   logic [31:0] count_value;
 
@@ -62,7 +64,8 @@
     .hold         (config_hold),
     .acknowledge  (config_acknowledge),
     .config_valid (config_valid),
-    .config_out   (config_out)
+    .config_out   (config_out),
+    .budget_zero  (budget_zero)
   );
 
   kw_counter_bank u_counter_bank (
@@ -140,6 +143,7 @@
   logic [6:0]  dense_threshold;
   logic [31:0] epoch_length;
   logic [15:0] quarantine;
+  logic [31:0] token_budgets;
   logic        config_pending;
   logic        status;
 
@@ -151,7 +155,8 @@
 
   assign local_request = !in_flit.response && in_flit.node == RING_NODE;
   assign counter_access = in_flit.address >= REG_COUNTER_FIRST && in_flit.address <= REG_COUNTER_LAST;
-  assign config_write = in_take && local_request && in_flit.write && in_flit.address <= REG_QUARANTINE;
+  assign config_write = in_take && local_request && in_flit.write
+                        && (in_flit.address <= REG_QUARANTINE || in_flit.address == REG_TOKEN_BUDGETS);
 
   // Clamp to the legal range before storing, so the response shows the stored value.
   always_comb begin
@@ -162,6 +167,7 @@
       REG_DENSE_THRESHOLD:   write_value = in_flit.data > 32'd64 ? 32'd64 : {25'd0, in_flit.data[6:0]};
       REG_EPOCH_LENGTH:      write_value = in_flit.data < 32'd4096 ? 32'd4096 : in_flit.data;
       REG_QUARANTINE:        write_value = {16'd0, in_flit.data[15:0]};
+      REG_TOKEN_BUDGETS:     write_value = in_flit.data;
       default:               write_value = '0;
     endcase
   end
@@ -174,7 +180,8 @@
       REG_DENSE_THRESHOLD:   read_value = {25'd0, dense_threshold};
       REG_EPOCH_LENGTH:      read_value = epoch_length;
       REG_QUARANTINE:        read_value = {16'd0, quarantine};
-      REG_STATUS:            read_value = {31'd0, status};
+      REG_STATUS:            read_value = {30'd0, 1'b1, status};   // bit 1 marks the multi-host revision
+      REG_TOKEN_BUDGETS:     read_value = token_budgets;
       default:               read_value = '0;
     endcase
   end
@@ -187,6 +194,7 @@
       dense_threshold <= 7'd32;
       epoch_length <= 32'd65536;
       quarantine <= 16'd4096;
+      token_budgets <= 32'hFFFF_FFFF;
     end else if (config_write) begin
       case (in_flit.address)
         REG_CONTROL:           control <= write_value[2:0];
@@ -194,7 +202,8 @@
         REG_MIGRATE_THRESHOLD: migrate_threshold <= write_value[7:0];
         REG_DENSE_THRESHOLD:   dense_threshold <= write_value[6:0];
         REG_EPOCH_LENGTH:      epoch_length <= write_value;
-        default:               quarantine <= write_value[15:0];
+        REG_QUARANTINE:        quarantine <= write_value[15:0];
+        default:               token_budgets <= write_value;
       endcase
     end
   end
@@ -252,6 +261,7 @@
       config_hold.dense_threshold <= dense_threshold;
       config_hold.epoch_length <= epoch_length;
       config_hold.quarantine <= quarantine;
+      config_hold.token_budgets <= token_budgets;
     end
   end
 
@@ -309,7 +319,7 @@
 
   always_ff @(posedge ring_clk) begin
     if (count_start) begin
-      count_index <= 4'(count_flit.address - REG_COUNTER_FIRST);
+      count_index <= 5'(count_flit.address - REG_COUNTER_FIRST);
     end
     if (count_state == HANDSHAKE_REQUEST && count_acknowledge_sync) begin
       count_value_ring <= count_value;
