// Top level of the Kittiwake-MTE memory tiering engine.
module kittiwake
  import kw_pkg::*;
#(
  parameter int HEAP_FLOP_LEVELS = 5
) (
  // NORTH: TRANSACTION LAYER
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        obs_valid,
  output logic        obs_ready,
  input  logic [32:0] obs_addr,
  input  logic        obs_write,
  input  logic [1:0]  obs_host,
  input  logic [15:0] obs_tag,
  output logic        rdr_valid,
  output logic [15:0] rdr_tag,
  output logic        rdr_hit,
  output logic [10:0] rdr_slot,

  // SOUTH: DDR5 FRONT END
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_op,
  output logic [32:0] cmd_addr,
  output logic [10:0] cmd_slot,
  output logic [4:0]  cmd_id,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [4:0]  cpl_id,
  input  logic        cpl_error,

  // WEST: REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // EAST: SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_reset;
  logic ring_reset;

  kw_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (core_rst_n),
    .q     (core_rst_n_sync)
  );

  // The ring reset asserts at once, so the ring node can start no copy or counter read after the pin falls, and the core
  // takes no request that the node started before its reset.
  kw_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign ring_reset = ~ring_rst_n_sync;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RING NODE AND CONFIGURATION
  logic    config_valid_west;
  config_t config_west;
  logic    config_valid;
  config_t config_core;
  events_t events;
  events_t events_west;

  kw_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .config_valid   (config_valid_west),
    .config_out     (config_west),
    .events         (events_west)
  );

  // Configuration and events cross the strip in two stages each way.
  kw_pipe #(.WIDTH($bits(config_t) + 1), .STAGES(2)) u_config_pipe (
    .clk   (core_clk),
    .reset (core_reset),
    .d     ({config_valid_west, config_west}),
    .q     ({config_valid, config_core})
  );

  kw_pipe #(.WIDTH($bits(events_t)), .STAGES(2)) u_events_pipe (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (events),
    .q     (events_west)
  );

  // INGRESS
  logic [PT_BANKS-1:0] pt_valid;
  pt_request_t         pt_request;
  logic [PT_BANKS-1:0] pt_credit;
  logic [LC_BANKS-1:0] lc_lookup_valid;
  logic                lc_lookup_write;
  logic [7:0]          lc_lookup_set;
  logic [23:0]         lc_lookup_tag;
  logic [LC_BANKS-1:0] lc_hit;
  logic [1:0]          lc_hit_way [LC_BANKS];
  logic [LC_BANKS-1:0] lc_room;
  logic [LC_BANKS-1:0] lc_hold;
  logic [PT_BANKS-1:0] pt_init_done;
  logic [LC_BANKS-1:0] lc_init_done;

  kw_ingress u_ingress (
    .clk             (core_clk),
    .reset           (core_reset),
    .obs_valid       (obs_valid),
    .obs_ready       (obs_ready),
    .obs_addr        (obs_addr),
    .obs_write       (obs_write),
    .obs_host        (obs_host),
    .obs_tag         (obs_tag),
    .rdr_valid       (rdr_valid),
    .rdr_tag         (rdr_tag),
    .rdr_hit         (rdr_hit),
    .rdr_slot        (rdr_slot),
    .config_valid    (config_valid),
    .track_enable    (config_core.track_enable),
    .redirect_enable (config_core.redirect_enable),
    .init_done       (&{pt_init_done, lc_init_done}),
    .pt_valid        (pt_valid),
    .pt_request      (pt_request),
    .pt_credit       (pt_credit),
    .lc_lookup_valid (lc_lookup_valid),
    .lc_lookup_write (lc_lookup_write),
    .lc_lookup_set   (lc_lookup_set),
    .lc_lookup_tag   (lc_lookup_tag),
    .lc_hit          (lc_hit),
    .lc_hit_way      (lc_hit_way),
    .lc_room         (lc_room),
    .lc_hold         (lc_hold),
    .event_lookup    (events.lookup),
    .event_lc_hit    (events.lc_hit)
  );

  // EPOCH CONTROL
  logic                scan_start;
  logic [PT_BANKS-1:0] scan_done;
  logic                gather_empty;
  logic                heap_idle;
  logic                drain;
  logic                heap_drained;
  logic                heap_clear;
  logic                migrate_idle;

  kw_epoch u_epoch (
    .clk          (core_clk),
    .reset        (core_reset),
    .enable       (config_valid & (&{pt_init_done, lc_init_done})),
    .epoch_length (config_core.epoch_length),
    .scan_start   (scan_start),
    .scan_done    (scan_done),
    .gather_empty (gather_empty),
    .heap_idle    (heap_idle),
    .drain        (drain),
    .heap_drained (heap_drained),
    .migrate_idle (migrate_idle),
    .heap_clear   (heap_clear),
    .event_epoch  (events.epoch)
  );

  // PAGE-TABLE BANKS
  logic [7:0]          root_key;
  logic                root_full;
  logic [PT_BANKS-1:0] bank_cand_valid;
  candidate_t          bank_cand [PT_BANKS];
  logic [PT_BANKS-1:0] bank_cand_credit;
  logic [PT_BANKS-1:0] bank_probe_valid;
  probe_t              bank_probe;
  logic [PT_BANKS-1:0] bank_probe_credit;
  logic [PT_BANKS-1:0] bank_result_valid;
  probe_result_t       bank_result [PT_BANKS];

  for (genvar bank = 0; bank < PT_BANKS; bank++) begin : g_pt_bank
    kw_pt_bank #(.BANK(bank)) u_pt_bank (
      .clk              (core_clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .init_done        (pt_init_done[bank]),
      .hot_threshold    (config_core.hot_threshold),
      .req_valid        (pt_valid[bank]),
      .req              (pt_request),
      .credit           (pt_credit[bank]),
      .scan_start       (scan_start),
      .scan_done        (scan_done[bank]),
      .root_key         (root_key),
      .root_full        (root_full),
      .cand_valid       (bank_cand_valid[bank]),
      .cand             (bank_cand[bank]),
      .cand_credit      (bank_cand_credit[bank]),
      .probe_valid      (bank_probe_valid[bank]),
      .probe            (bank_probe),
      .probe_credit     (bank_probe_credit[bank]),
      .result_valid     (bank_result_valid[bank]),
      .result           (bank_result[bank]),
      .event_allocation (events.allocation[bank])
    );
  end

  // GATHER
  logic          heap_cand_valid;
  candidate_t    heap_cand;
  logic          heap_cand_ready;
  logic          probe_valid;
  logic [1:0]    probe_bank;
  probe_t        probe;
  logic [PT_BANKS-1:0] probe_credit;
  logic          result_valid;
  probe_result_t result;

  kw_gather u_gather (
    .clk               (core_clk),
    .reset             (core_reset),
    .bank_cand_valid   (bank_cand_valid),
    .bank_cand         (bank_cand),
    .bank_cand_credit  (bank_cand_credit),
    .bank_probe_valid  (bank_probe_valid),
    .bank_probe        (bank_probe),
    .bank_probe_credit (bank_probe_credit),
    .bank_result_valid (bank_result_valid),
    .bank_result       (bank_result),
    .heap_cand_valid   (heap_cand_valid),
    .heap_cand         (heap_cand),
    .heap_cand_ready   (heap_cand_ready),
    .probe_valid       (probe_valid),
    .probe_bank        (probe_bank),
    .probe             (probe),
    .probe_credit      (probe_credit),
    .result_valid      (result_valid),
    .result            (result),
    .empty             (gather_empty)
  );

  // HOT-LIST
  logic       pop_valid;
  candidate_t pop;
  logic       pop_ready;

  kw_heap #(.FLOP_LEVELS(HEAP_FLOP_LEVELS)) u_heap (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .cand_valid     (heap_cand_valid),
    .cand           (heap_cand),
    .cand_ready     (heap_cand_ready),
    .drain          (drain),
    .drained        (heap_drained),
    .clear          (heap_clear),
    .idle           (heap_idle),
    .pop_valid      (pop_valid),
    .pop            (pop),
    .pop_ready      (pop_ready),
    .root_key       (root_key),
    .root_full      (root_full),
    .event_candidate(events.candidate),
    .event_eviction (events.eviction)
  );

  // MIGRATION GENERATOR
  logic [LC_BANKS-1:0] alloc_valid;
  logic [7:0]          alloc_set;
  logic [23:0]         alloc_tag;
  logic [LC_BANKS-1:0] alloc_ready;
  logic [LC_BANKS-1:0] alloc_done;
  logic [LC_BANKS-1:0] alloc_present;
  logic [1:0]          alloc_way [LC_BANKS];
  logic [LC_BANKS-1:0] validate_valid;
  logic [7:0]          validate_set;
  logic [1:0]          validate_way;
  logic [23:0]         validate_tag;
  logic                validate_error;
  logic [LC_BANKS-1:0] validate_ready;

  kw_migrate u_migrate (
    .clk               (core_clk),
    .reset             (core_reset),
    .config_valid      (config_valid),
    .migrate_enable    (config_core.migrate_enable),
    .migrate_threshold (config_core.migrate_threshold),
    .dense_threshold   (config_core.dense_threshold),
    .quarantine        (config_core.quarantine),
    .pop_valid         (pop_valid),
    .pop               (pop),
    .pop_ready         (pop_ready),
    .idle              (migrate_idle),
    .probe_valid       (probe_valid),
    .probe_bank        (probe_bank),
    .probe             (probe),
    .probe_credit      (probe_credit),
    .result_valid      (result_valid),
    .result            (result),
    .alloc_valid       (alloc_valid),
    .alloc_set         (alloc_set),
    .alloc_tag         (alloc_tag),
    .alloc_ready       (alloc_ready),
    .alloc_done        (alloc_done),
    .alloc_present     (alloc_present),
    .alloc_way         (alloc_way),
    .validate_valid    (validate_valid),
    .validate_set      (validate_set),
    .validate_way      (validate_way),
    .validate_tag      (validate_tag),
    .validate_error    (validate_error),
    .validate_ready    (validate_ready),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_addr          (cmd_addr),
    .cmd_slot          (cmd_slot),
    .cmd_id            (cmd_id),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_id            (cpl_id),
    .cpl_error         (cpl_error),
    .event_migration   (events.migration),
    .event_fill        (events.fill),
    .event_completion  (events.completion),
    .event_drop        (events.drop),
    .event_error       (events.error)
  );

  // LINE-CACHE BANKS
  for (genvar bank = 0; bank < LC_BANKS; bank++) begin : g_lc_bank
    kw_lc_bank #(.BANK(bank)) u_lc_bank (
      .clk            (core_clk),
      .reset          (core_reset),
      .init_done      (lc_init_done[bank]),
      .lookup_valid   (lc_lookup_valid[bank]),
      .lookup_write   (lc_lookup_write),
      .lookup_set     (lc_lookup_set),
      .lookup_tag     (lc_lookup_tag),
      .hit            (lc_hit[bank]),
      .hit_way        (lc_hit_way[bank]),
      .room           (lc_room[bank]),
      .hold           (lc_hold[bank]),
      .alloc_valid    (alloc_valid[bank]),
      .alloc_set      (alloc_set),
      .alloc_tag      (alloc_tag),
      .alloc_ready    (alloc_ready[bank]),
      .alloc_done     (alloc_done[bank]),
      .alloc_present  (alloc_present[bank]),
      .alloc_way      (alloc_way[bank]),
      .validate_valid (validate_valid[bank]),
      .validate_set   (validate_set),
      .validate_way   (validate_way),
      .validate_tag   (validate_tag),
      .validate_error (validate_error),
      .validate_ready (validate_ready[bank])
    );
  end

endmodule
