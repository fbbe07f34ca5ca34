// Register ring node with the configuration registers and the crossings to the core.
module kw_ring_node
  import kw_pkg::*;
(
  // RING
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  // CORE
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        config_valid,
  output config_t     config_out,
  input  events_t     events
);

  typedef struct packed {
    logic        write;
    logic        response;
    logic [5:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
  } flit_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_t;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_HOT_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_MIGRATE_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_DENSE_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_EPOCH_LENGTH = 8'h04;
  localparam logic [7:0] REG_QUARANTINE = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_COUNTER_FIRST = 8'h10;
  localparam logic [7:0] REG_COUNTER_LAST = 8'h1A;

  // CORE SIDE
  logic        config_request;
  config_t     config_hold;
  logic        config_acknowledge;
  logic        core_alive;
  logic        count_request;
  logic [3:0]  count_index;
  logic        count_acknowledge;
  logic [31:0] count_value;

  kw_config_mirror u_config_mirror (
    .clk          (core_clk),
    .reset        (core_reset),
    .request      (config_request),
    .hold         (config_hold),
    .acknowledge  (config_acknowledge),
    .config_valid (config_valid),
    .config_out   (config_out)
  );

  kw_counter_bank u_counter_bank (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .events      (events),
    .alive       (core_alive),
    .request     (count_request),
    .index       (count_index),
    .acknowledge (count_acknowledge),
    .value       (count_value)
  );

  // SYNCHRONIZERS
  // These follow the core through a ring reset, so the handshakes restart from the core's real state.
  logic config_acknowledge_sync;
  logic config_valid_sync;
  logic core_alive_sync;
  logic count_acknowledge_sync;

  kw_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  kw_sync u_config_valid_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (config_valid),
    .q     (config_valid_sync)
  );

  kw_sync u_core_alive_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  kw_sync u_count_acknowledge_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (count_acknowledge),
    .q     (count_acknowledge_sync)
  );

  // INPUT REGISTER
  logic  in_valid;
  flit_t in_flit;
  logic  in_take;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else if (ring_in_valid && ring_in_ready) begin
      in_valid <= 1'b1;
    end else if (in_take) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      in_flit <= ring_in_data;
    end
  end

  // CONFIGURATION REGISTERS
  logic [2:0]  control;
  logic [7:0]  hot_threshold;
  logic [7:0]  migrate_threshold;
  logic [6:0]  dense_threshold;
  logic [31:0] epoch_length;
  logic [15:0] quarantine;
  logic        config_pending;
  logic        status;

  logic        local_request;
  logic        counter_access;
  logic        config_write;
  logic [31:0] write_value;
  logic [31:0] read_value;

  assign local_request = !in_flit.response && in_flit.node == RING_NODE;
  assign counter_access = in_flit.address >= REG_COUNTER_FIRST && in_flit.address <= REG_COUNTER_LAST;
  assign config_write = in_take && local_request && in_flit.write && in_flit.address <= REG_QUARANTINE;

  // Clamp to the legal range before storing, so the response shows the stored value.
  always_comb begin
    case (in_flit.address)
      REG_CONTROL:           write_value = {29'd0, in_flit.data[2:0]};
      REG_HOT_THRESHOLD:     write_value = {24'd0, in_flit.data[7:0]};
      REG_MIGRATE_THRESHOLD: write_value = {24'd0, in_flit.data[7:0]};
      REG_DENSE_THRESHOLD:   write_value = in_flit.data > 32'd64 ? 32'd64 : {25'd0, in_flit.data[6:0]};
      REG_EPOCH_LENGTH:      write_value = in_flit.data < 32'd4096 ? 32'd4096 : in_flit.data;
      REG_QUARANTINE:        write_value = {16'd0, in_flit.data[15:0]};
      default:               write_value = '0;
    endcase
  end

  always_comb begin
    case (in_flit.address)
      REG_CONTROL:           read_value = {29'd0, control};
      REG_HOT_THRESHOLD:     read_value = {24'd0, hot_threshold};
      REG_MIGRATE_THRESHOLD: read_value = {24'd0, migrate_threshold};
      REG_DENSE_THRESHOLD:   read_value = {25'd0, dense_threshold};
      REG_EPOCH_LENGTH:      read_value = epoch_length;
      REG_QUARANTINE:        read_value = {16'd0, quarantine};
      REG_STATUS:            read_value = {31'd0, status};
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= 3'b111;
      hot_threshold <= 8'd16;
      migrate_threshold <= 8'd16;
      dense_threshold <= 7'd32;
      epoch_length <= 32'd65536;
      quarantine <= 16'd4096;
    end else if (config_write) begin
      case (in_flit.address)
        REG_CONTROL:           control <= write_value[2:0];
        REG_HOT_THRESHOLD:     hot_threshold <= write_value[7:0];
        REG_MIGRATE_THRESHOLD: migrate_threshold <= write_value[7:0];
        REG_DENSE_THRESHOLD:   dense_threshold <= write_value[6:0];
        REG_EPOCH_LENGTH:      epoch_length <= write_value;
        default:               quarantine <= write_value[15:0];
      endcase
    end
  end

  // CONFIGURATION COPY
  // A copy starts after every configuration write, after a ring reset, and whenever the core reports that it holds
  // none. The handshake starts from the release phase after a ring reset, because the core may still acknowledge a
  // request from before it.
  handshake_t config_state;
  logic       config_start;

  assign config_start = config_state == HANDSHAKE_IDLE && (config_pending || !config_valid_sync);
  assign status = config_state == HANDSHAKE_IDLE && !config_pending && config_valid_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_state <= HANDSHAKE_RELEASE;
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      if (config_write) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end
      case (config_state)
        HANDSHAKE_IDLE: begin
          if (config_start) begin
            config_request <= 1'b1;
            config_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (config_acknowledge_sync) begin
            config_request <= 1'b0;
            config_state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          if (!config_acknowledge_sync) begin
            config_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_hold.track_enable <= control[0];
      config_hold.migrate_enable <= control[1];
      config_hold.redirect_enable <= control[2];
      config_hold.hot_threshold <= hot_threshold;
      config_hold.migrate_threshold <= migrate_threshold;
      config_hold.dense_threshold <= dense_threshold;
      config_hold.epoch_length <= epoch_length;
      config_hold.quarantine <= quarantine;
    end
  end

  // COUNTER READS
  // A read waits for its own handshake. When the core is seen in reset the read is answered with zero at once, and a
  // handshake already started runs to its end in the background with its value discarded.
  handshake_t  count_state;
  logic        count_waiting;       // a counter read owes its response
  logic        count_launched;      // the running handshake belongs to that read
  logic        count_answer;        // count_value_ring is ready to send
  logic        count_start;
  logic        count_zero;
  flit_t       count_flit;
  logic [31:0] count_value_ring;

  assign count_start = count_state == HANDSHAKE_IDLE && count_waiting && !count_launched && core_alive_sync;
  assign count_zero = count_waiting && !count_answer && !core_alive_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count_state <= HANDSHAKE_RELEASE;
      count_request <= 1'b0;
      count_launched <= 1'b0;
      count_answer <= 1'b0;
    end else begin
      count_answer <= 1'b0;
      if (count_zero || count_answer) begin
        count_launched <= 1'b0;
      end
      case (count_state)
        HANDSHAKE_IDLE: begin
          if (count_start) begin
            count_request <= 1'b1;
            count_launched <= 1'b1;
            count_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (count_acknowledge_sync) begin
            count_request <= 1'b0;
            count_state <= HANDSHAKE_RELEASE;
            if (count_launched && !count_zero) begin
              count_answer <= 1'b1;
            end
          end
        end
        default: begin
          if (!count_acknowledge_sync) begin
            count_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (count_start) begin
      count_index <= 4'(count_flit.address - REG_COUNTER_FIRST);
    end
    if (count_state == HANDSHAKE_REQUEST && count_acknowledge_sync) begin
      count_value_ring <= count_value;
    end
  end

  // FLIT PROCESSING
  flit_t out_flit;
  flit_t skid_flit;
  logic  out_valid;
  logic  skid_valid;
  logic  out_take;
  logic  enqueue;
  flit_t enqueue_flit;
  logic  fifo_room;
  logic  count_accept;

  assign out_take = out_valid && ring_out_ready;
  assign fifo_room = !skid_valid || out_take;
  assign in_take = in_valid && !count_waiting && fifo_room;
  assign count_accept = in_take && local_request && counter_access && core_alive_sync;

  always_comb begin
    enqueue = 1'b0;
    enqueue_flit = in_flit;
    if (count_answer || count_zero) begin
      enqueue = 1'b1;
      enqueue_flit = count_flit;
      enqueue_flit.response = 1'b1;
      enqueue_flit.data = count_answer ? count_value_ring : '0;
    end else if (in_take && !count_accept) begin
      enqueue = 1'b1;
      if (local_request) begin
        enqueue_flit.response = 1'b1;
        if (counter_access) begin
          enqueue_flit.data = '0;
        end else if (config_write) begin
          enqueue_flit.data = write_value;
        end else begin
          enqueue_flit.data = read_value;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count_waiting <= 1'b0;
    end else if (count_accept) begin
      count_waiting <= 1'b1;
    end else if (count_answer || count_zero) begin
      count_waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (count_accept) begin
      count_flit <= in_flit;
    end
  end

  // OUTPUT QUEUE
  // Two places, so a flit can enter while the one ahead of it is refused by the next node.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid && out_take) begin
        out_valid <= 1'b1;
        skid_valid <= enqueue;
      end else if (enqueue && (!out_valid || out_take)) begin
        out_valid <= 1'b1;
      end else if (enqueue) begin
        skid_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (skid_valid && out_take) begin
      out_flit <= skid_flit;
    end else if (enqueue && (!out_valid || out_take)) begin
      out_flit <= enqueue_flit;
    end
    if (enqueue && ((skid_valid && out_take) || (out_valid && !out_take))) begin
      skid_flit <= enqueue_flit;
    end
  end

  // Ports come from flops alone: the ring reset asserts asynchronously, and these flops are cleared at the first edge.
  assign ring_out_valid = out_valid;
  assign ring_out_data = out_flit;

  // INPUT READY
  // Ready is a register, so it looks one flit ahead: the input register, the output queue and a waiting counter read
  // must leave a place free after this cycle.
  logic [2:0] occupancy_next;
  logic       input_ready;

  assign ring_in_ready = input_ready;

  assign occupancy_next = 3'(in_valid && !in_take) + 3'(ring_in_valid && ring_in_ready)
                          + 3'(out_valid) + 3'(skid_valid) + 3'(enqueue) - 3'(out_take);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= occupancy_next <= 3'd2 && !(count_accept || (count_waiting && !count_answer && !count_zero));
    end
  end

  // CHECKS
  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      assert (!(enqueue && skid_valid && !out_take));
      assert (!(ring_in_valid && ring_in_ready && in_valid && !in_take));
    end
  end

endmodule
