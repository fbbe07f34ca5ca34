// One bank of the page table, 2-way with 256 sets.
module kw_pt_bank
  import kw_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  output logic          init_done,
  input  logic [7:0]    hot_threshold,
  input  logic          req_valid,
  input  pt_request_t   req,
  output logic          credit,
  input  logic          scan_start,
  output logic          scan_done,
  input  logic [7:0]    root_key,
  input  logic          root_full,
  output logic          cand_valid,
  output candidate_t    cand,
  input  logic          cand_credit,
  input  logic          probe_valid,
  input  probe_t        probe,
  output logic          probe_credit,
  output logic          result_valid,
  output probe_result_t result,
  output logic          event_allocation
);

  localparam logic [1:0] BANK_ID = 2'(BANK);
  localparam int         QUEUE_DEPTH = 8;
  localparam int         FORCE_SLOTS = 8;

  typedef struct packed {
    logic [4:0]  spare;
    logic        moved;
    logic [7:0]  count;
    logic        valid;
    logic [16:0] tag;
  } way_t;

  typedef struct packed {
    logic [16:0] tag;
    logic [7:0]  set;
    logic [5:0]  line;
  } lookup_t;

  // INPUT REGISTERS
  logic       request_in_valid;
  lookup_t    request_in;
  logic       probe_in_valid;
  probe_t     probe_in;
  logic       scan_start_in;
  logic       cand_credit_in;
  logic [7:0] threshold;
  logic [7:0] root_key_in;
  logic       root_full_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_in_valid <= 1'b0;
      probe_in_valid   <= 1'b0;
      scan_start_in    <= 1'b0;
      cand_credit_in   <= 1'b0;
    end else begin
      request_in_valid <= req_valid;
      probe_in_valid   <= probe_valid;
      scan_start_in    <= scan_start;
      cand_credit_in   <= cand_credit;
    end
  end

  always_ff @(posedge clk) begin
    request_in   <= {req.tag, req.set, req.line};
    probe_in     <= probe;
    threshold    <= hot_threshold;
    root_key_in  <= root_key;
    root_full_in <= root_full;
  end

  // The host ID is not tracked in the single-host stepping.
  logic unused_host;
  assign unused_host = ^req.host;

  // SLOT PHASE AND CLEARING WALK
  logic       phase;        // 0 read slot, 1 write slot
  logic       walking;
  logic       read_slot;
  logic       write_slot;
  logic [7:0] sweep_set;    // clearing walk, then scan walk
  logic       scan_active;
  logic       select_request;
  logic       select_probe;
  logic       select_scan;

  assign walking    = ~init_done;
  assign read_slot  = init_done & ~phase;
  assign write_slot = init_done & phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= 1'b0;
      init_done   <= 1'b0;
      sweep_set   <= '0;
      scan_active <= 1'b0;
    end else begin
      phase <= ~phase;

      if (walking) begin
        sweep_set <= sweep_set + 8'd1;
        init_done <= sweep_set == 8'd255;
      end else if (scan_start_in) begin
        sweep_set   <= '0;
        scan_active <= 1'b1;
      end else if (select_scan) begin
        sweep_set   <= sweep_set + 8'd1;
        scan_active <= sweep_set != 8'd255;
      end
    end
  end

  // REQUEST QUEUE
  lookup_t    request_queue [QUEUE_DEPTH];
  logic [2:0] request_head;
  logic [2:0] request_tail;
  logic [3:0] request_count;
  lookup_t    request_next;

  assign request_next = request_queue[request_head];

  always_ff @(posedge clk) begin
    if (request_in_valid) begin
      request_queue[request_tail] <= request_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
    end else begin
      if (request_in_valid) begin
        request_tail <= request_tail + 3'd1;
      end
      if (select_request) begin
        request_head <= request_head + 3'd1;
      end
      request_count <= request_count + 4'(request_in_valid) - 4'(select_request);
    end
  end

  // PROBE QUEUE
  probe_t     probe_queue [2];
  logic       probe_head;
  logic       probe_tail;
  logic [1:0] probe_count;
  probe_t     probe_next;

  assign probe_next = probe_queue[probe_head];

  always_ff @(posedge clk) begin
    if (probe_in_valid) begin
      probe_queue[probe_tail] <= probe_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_head  <= 1'b0;
      probe_tail  <= 1'b0;
      probe_count <= '0;
    end else begin
      if (probe_in_valid) begin
        probe_tail <= ~probe_tail;
      end
      if (select_probe) begin
        probe_head <= ~probe_head;
      end
      probe_count <= probe_count + 2'(probe_in_valid) - 2'(select_probe);
    end
  end

  // SLOT SELECTION
  logic        request_waiting;
  logic        probe_waiting;
  logic        scan_waiting;
  logic [3:0]  probe_wait_slots;
  logic [3:0]  scan_wait_slots;
  logic [1:0]  cand_credits;
  logic        hold_valid;
  logic        probe_forced;
  logic        scan_forced;
  logic [7:0]  selected_set;
  logic [16:0] selected_tag;

  // A scan may offer both ways of its set, so it waits for both credits.
  assign request_waiting = request_count != '0;
  assign probe_waiting   = probe_count != '0;
  assign scan_waiting    = scan_active & (cand_credits == 2'd2) & ~cand_valid & ~hold_valid;
  assign probe_forced    = probe_wait_slots >= 4'(FORCE_SLOTS);
  assign scan_forced     = scan_wait_slots >= 4'(FORCE_SLOTS);

  always_comb begin
    select_request = 1'b0;
    select_probe   = 1'b0;
    select_scan    = 1'b0;
    if (read_slot) begin
      if (probe_waiting && probe_forced) begin
        select_probe = 1'b1;
      end else if (scan_waiting && scan_forced) begin
        select_scan = 1'b1;
      end else if (request_waiting) begin
        select_request = 1'b1;
      end else if (probe_waiting) begin
        select_probe = 1'b1;
      end else if (scan_waiting) begin
        select_scan = 1'b1;
      end
    end
  end

  always_comb begin
    selected_set = sweep_set;
    selected_tag = request_next.tag;
    if (select_request) begin
      selected_set = request_next.set;
    end else if (select_probe) begin
      selected_set = probe_next.set;
      selected_tag = probe_next.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_wait_slots <= '0;
      scan_wait_slots  <= '0;
    end else if (read_slot) begin
      if (select_probe) begin
        probe_wait_slots <= '0;
      end else if (probe_waiting && !probe_forced) begin
        probe_wait_slots <= probe_wait_slots + 4'd1;
      end

      if (select_scan) begin
        scan_wait_slots <= '0;
      end else if (scan_waiting && !scan_forced) begin
        scan_wait_slots <= scan_wait_slots + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit       <= 1'b0;
      probe_credit <= 1'b0;
    end else begin
      credit       <= select_request;
      probe_credit <= select_probe;
    end
  end

  // MACRO PORT
  logic         write_pending;
  logic [7:0]   write_set;
  way_t [1:0]   write_tags;
  logic [127:0] write_bitmaps;
  logic [63:0]  tags_read;
  logic [127:0] bitmaps_read;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;

  // The walk writes the zeroed write register to every set, one per cycle.
  assign macro_enable  = walking | select_request | select_probe | select_scan | (write_slot & write_pending);
  assign macro_write   = walking | write_slot;
  assign macro_address = walking ? sweep_set : (read_slot ? selected_set : write_set);

  kw_sram_256x64 u_tags (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_tags),
    .read_data  (tags_read)
  );

  kw_sram_256x128 u_bitmaps (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_bitmaps),
    .read_data  (bitmaps_read)
  );

  // OPERATION REGISTER
  logic        op_lookup;
  logic        op_scan;
  logic        op_read;
  logic        op_mark;
  logic        op_bypass;
  logic [16:0] op_tag;
  logic [7:0]  op_set;
  logic [5:0]  op_line;

  // The set compare for the bypass is done a cycle early, against the write register that will be on the macro
  // pins while this operation evaluates.
  always_ff @(posedge clk) begin
    if (reset) begin
      op_lookup <= 1'b0;
      op_scan   <= 1'b0;
      op_read   <= 1'b0;
      op_mark   <= 1'b0;
    end else begin
      op_lookup <= select_request;
      op_scan   <= select_scan;
      op_read   <= select_probe & (probe_next.op == PROBE_READ);
      op_mark   <= select_probe & (probe_next.op == PROBE_MARK_MOVED);
    end
  end

  always_ff @(posedge clk) begin
    op_bypass <= write_set == selected_set;
    op_tag    <= selected_tag;
    op_set    <= selected_set;
    op_line   <= request_next.line;
  end

  // EVALUATE
  way_t [1:0]        way;
  logic [1:0][63:0]  bitmap;
  logic [63:0]       line_bit;
  logic [1:0]        hit;
  logic              victim_one;
  logic [1:0]        touch;
  logic [1:0]        replace;
  logic [1:0][7:0]   count_up;
  logic [1:0]        offer;
  way_t [1:0]        next_way;
  logic [1:0][63:0]  next_bitmap;
  candidate_t [1:0]  offered;

  assign way      = op_bypass ? write_tags : tags_read;
  assign bitmap   = op_bypass ? write_bitmaps : bitmaps_read;
  assign line_bit = 64'd1 << op_line;

  // Replacement takes an invalid way, way 0 first, then the lower count, way 0 on a tie.
  assign victim_one = way[0].valid && (!way[1].valid || (way[1].count < way[0].count));
  assign touch[0]   = op_lookup && (hit[0] || (!hit[1] && !victim_one));
  assign touch[1]   = op_lookup && !(hit[0] || (!hit[1] && !victim_one));
  assign replace    = touch & ~hit;

  for (genvar w = 0; w < 2; w++) begin : g_way
    way_t next;

    assign hit[w]      = way[w].valid && (way[w].tag == op_tag);
    assign count_up[w] = (way[w].count == 8'd255) ? 8'd255 : way[w].count + 8'd1;
    assign offer[w]    = op_scan && way[w].valid && !way[w].moved && (way[w].count >= threshold)
                         && !(root_full_in && (way[w].count <= root_key_in));

    always_comb begin
      next       = way[w];
      next.spare = '0;

      if (op_scan) begin
        next.count = {1'b0, way[w].count[7:1]};
        next.moved = way[w].moved && (way[w].count[7:1] != '0);
      end

      if (op_mark && hit[w]) begin
        next.moved = 1'b1;
      end

      if (touch[w]) begin
        next.count = hit[w] ? count_up[w] : 8'd1;
      end

      if (replace[w]) begin
        next.tag   = op_tag;
        next.valid = 1'b1;
        next.moved = 1'b0;
      end
    end

    assign next_way[w]    = next;
    assign next_bitmap[w] = (bitmap[w] & {64{!replace[w]}}) | (line_bit & {64{touch[w]}});
    assign offered[w]     = {way[w].tag, op_set, BANK_ID, way[w].count};
  end

  // WRITE REGISTER
  logic write_load;
  logic write_clock;

  assign write_load = op_lookup | op_scan | op_mark;

  kw_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | reset | walking),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Zero data for set 0 matches the cleared macro, so the bypass needs no valid bit after reset.
  always_ff @(posedge write_clock) begin
    if (reset || walking) begin
      write_set     <= '0;
      write_tags    <= '0;
      write_bitmaps <= '0;
    end else begin
      write_set     <= op_set;
      write_tags    <= next_way;
      write_bitmaps <= next_bitmap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (phase) begin
      write_pending <= write_load;
    end
  end

  // PROBE RESULT AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid     <= 1'b0;
      event_allocation <= 1'b0;
    end else begin
      result_valid     <= op_read;
      event_allocation <= op_lookup && (hit == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    result.found  <= op_read && (hit != 2'b00);
    result.bitmap <= (bitmap[0] & {64{op_read && hit[0]}}) | (bitmap[1] & {64{op_read && hit[1]}});
  end

  // CANDIDATES
  // A candidate's bank bits are this bank's number, so only the rest is stored.
  logic [32:0] cand_stored;   // {tag, set, count}
  logic [32:0] hold;

  assign cand = {cand_stored[32:8], BANK_ID, cand_stored[7:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid   <= 1'b0;
      hold_valid   <= 1'b0;
      cand_credits <= 2'd2;
    end else begin
      cand_valid <= (offer != 2'b00) || hold_valid;
      hold_valid <= offer == 2'b11;

      if (cand_valid && !cand_credit_in) begin
        cand_credits <= cand_credits - 2'd1;
      end else if (!cand_valid && cand_credit_in) begin
        cand_credits <= cand_credits + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer != 2'b00) begin
      cand_stored <= offer[0] ? {offered[0].page[26:2], offered[0].count} : {offered[1].page[26:2], offered[1].count};
      hold        <= {offered[1].page[26:2], offered[1].count};
    end else if (hold_valid) begin
      cand_stored <= hold;
    end
  end

  // The clear uses the raw scan_start so that scan_done is low from the cycle after the pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_done <= 1'b1;
    end else if (scan_start) begin
      scan_done <= 1'b0;
    end else if (!scan_start_in && !scan_active && !op_scan && !hold_valid && !cand_valid) begin
      scan_done <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      request_overflow: assert (!(request_in_valid && request_count == 4'(QUEUE_DEPTH)));
      probe_overflow: assert (!(probe_in_valid && probe_count == 2'd2));
      candidate_credit: assert (!(cand_valid && cand_credits == 2'd0));
      credit_return: assert (!(cand_credit_in && cand_credits == 2'd2 && !cand_valid));
      duplicate_tag: assert (!((op_lookup || op_read || op_mark) && hit == 2'b11));
      ordered_offers: assert (!(op_scan && hold_valid));
    end
  end

endmodule
