// Four-state check that no control output of kittiwake is unknown after reset, in two release orders from
// power-up: +order=ring_first (the default) releases the ring reset first and the core reset a core cycle later;
// +order=core_first releases the core reset after two core cycles and holds the ring reset past the clearing walk,
// and obs_ready must then stay low until the ring reset has ended.
`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int SIGNALS = 15;
  // core_first: the ring reset is held for this many core cycles after the core reset ends, past the 256-cycle walk.
  localparam int RING_HOLD_CYCLES = 480;
  // The ring reset ends two ring cycles after its pin rises, so obs_ready may not rise before then.
  localparam real RING_RELEASE_NS = 8.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        obs_valid = 1'b0;
  logic [32:0] obs_addr = '0;
  logic [15:0] obs_tag = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;

  wire         obs_ready;
  wire         rdr_valid;
  wire  [15:0] rdr_tag;
  wire         rdr_hit;
  wire  [10:0] rdr_slot;
  wire         cmd_valid;
  wire         cmd_op;
  wire  [32:0] cmd_addr;
  wire  [10:0] cmd_slot;
  wire  [4:0]  cmd_id;
  wire         cpl_ready;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [8:0]  scan_out;

  kittiwake dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .obs_valid      (obs_valid),
    .obs_ready      (obs_ready),
    .obs_addr       (obs_addr),
    .obs_write      (1'b0),
    .obs_host       (2'd0),
    .obs_tag        (obs_tag),
    .rdr_valid      (rdr_valid),
    .rdr_tag        (rdr_tag),
    .rdr_hit        (rdr_hit),
    .rdr_slot       (rdr_slot),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b1),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_slot       (cmd_slot),
    .cmd_id         (cmd_id),
    .cpl_valid      (1'b0),
    .cpl_ready      (cpl_ready),
    .cpl_id         (5'd0),
    .cpl_error      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // ring_clk is offset by 0.3 ns, so its edges never meet those of core_clk.
  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // Core outputs are sampled at the falling core_clk edge, ring outputs and the ring
  // chain's scan_out[8] at the falling ring_clk edge.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   core_checked = 0;
  int   ring_checked = 0;
  int   unknowns [SIGNALS];
  real  first_ns [SIGNALS];
  logic first_value [SIGNALS];

  function automatic string signal_name(int index);
    case (index)
      0: return "obs_ready";
      1: return "rdr_valid";
      2: return "cmd_valid";
      3: return "cpl_ready";
      4: return "ring_in_ready";
      5: return "ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  task automatic sample(int index, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns[index] == 0) begin
        first_ns[index] = $realtime;
        first_value[index] = value;
      end
      unknowns[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      sample(0, obs_ready);
      sample(1, rdr_valid);
      sample(2, cmd_valid);
      sample(3, cpl_ready);
      for (int chain = 0; chain < 8; chain++) begin
        sample(6 + chain, scan_out[chain]);
      end
      core_checked++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      sample(4, ring_in_ready);
      sample(5, ring_out_valid);
      sample(14, scan_out[8]);
      ring_checked++;
    end
  end

  // OBS_READY BEFORE THE RING'S COPY
  // While the ring is in reset it sends no configuration, so the core, which holds none after its own reset, must keep
  // obs_ready low.
  string order;
  real   ring_release_ns = -1.0;
  int    early_ready = 0;
  real   early_ready_ns;

  always @(negedge core_clk) begin
    if (core_checking && obs_ready !== 1'b0 && (ring_release_ns < 0.0 || $realtime < ring_release_ns + RING_RELEASE_NS)
        && order == "core_first") begin
      if (early_ready == 0) begin
        early_ready_ns = $realtime;
      end
      early_ready++;
    end
  end

  // Outputs are checked from the fourth cycle of each clock after the core reset ends.
  task automatic start_checking();
    fork
      begin
        repeat (4) @(negedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_checking = 1'b1;
      end
    join
  endtask

  // STIMULUS
  int   accepted_after = -1;
  int   redirect_delay = -1;
  logic ring_response = 1'b0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknowns[index] = 0;
    end

    // RESET
    if (!$value$plusargs("order=%s", order)) begin
      order = "ring_first";
    end
    if (order == "ring_first") begin
      // Both resets are held for six ring cycles, about nineteen core cycles.
      repeat (6) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      start_checking();
    end else if (order == "core_first") begin
      // The core reset ends after two core cycles and a fraction; the ring reset is held while the core clears its
      // tables, so the ring's ports are checked while it is in reset too.
      #3.0;
      core_rst_n = 1'b1;
      start_checking();
      repeat (RING_HOLD_CYCLES) @(negedge core_clk);
      ring_rst_n = 1'b1;
      ring_release_ns = $realtime;
    end else begin
      $display("RESULT FAIL: unknown order '%0s'", order);
      $finish;
    end

    // IDLE
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // ONE REQUEST
    // A read, held until obs_ready is seen high at a falling edge, so it transfers on
    // the next rising edge. The redirect is looked for at the falling edge after each
    // later rising edge.
    obs_valid = 1'b1;
    obs_addr = 33'h0_2468_ace1;
    obs_tag = 16'h5a3c;
    for (int cycles = 0; cycles < 4000 && accepted_after < 0; cycles++) begin
      if (obs_ready === 1'b1) begin
        accepted_after = IDLE_CYCLES + cycles + (order == "ring_first" ? 4 : 0);
      end else begin
        @(negedge core_clk);
      end
    end
    @(posedge core_clk);
    @(negedge core_clk);
    obs_valid = 1'b0;
    for (int edges = 1; edges <= 16 && accepted_after >= 0 && redirect_delay < 0; edges++) begin
      @(negedge core_clk);
      if (rdr_valid === 1'b1 && rdr_tag === 16'h5a3c) begin
        redirect_delay = edges;
      end
    end

    // ONE RING FLIT
    // A read of STATUS (register 0x06) at node 0x10.
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, 6'h10, 8'h06, 32'd0};
    for (int cycles = 0; cycles < 200 && ring_in_valid; cycles++) begin
      if (ring_in_ready === 1'b1) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end else begin
        @(negedge ring_clk);
      end
    end
    for (int cycles = 0; cycles < 200 && !ring_response; cycles++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[47:32] === {1'b0, 1'b1, 6'h10, 8'h06}) begin
        ring_response = 1'b1;
      end
      @(negedge ring_clk);
    end
    repeat (200) @(negedge core_clk);

    // RESULT
    begin
      string problems;
      string unknown;
      problems = "";
      unknown = "";
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknowns[index] > 0) begin
          $display("%s is %b in %0d samples from %0.3f ns", signal_name(index), first_value[index], unknowns[index],
                   first_ns[index]);
          unknown = {unknown, unknown == "" ? "" : " ", signal_name(index)};
        end
      end
      if (unknown != "") begin
        problems = {"unknown after reset: ", unknown};
      end
      if (early_ready > 0) begin
        problems = {problems, problems == "" ? "" : "; ",
                    $sformatf("obs_ready not low in %0d samples from %0.3f ns, before the ring reset ended", early_ready,
                              early_ready_ns)};
      end
      if (accepted_after < 0) begin
        problems = {problems, problems == "" ? "" : "; ", $sformatf("request never accepted, obs_ready %b", obs_ready)};
      end else if (redirect_delay < 0) begin
        problems = {problems, problems == "" ? "" : "; ", "no redirect for the request"};
      end
      if (ring_in_valid) begin
        problems = {problems, problems == "" ? "" : "; ", $sformatf("ring flit never accepted, ring_in_ready %b", ring_in_ready)};
      end else if (!ring_response) begin
        problems = {problems, problems == "" ? "" : "; ", "no response to the STATUS read"};
      end
      if (problems == "") begin
        $display("RESULT PASS: %0s, %0d core and %0d ring cycles checked, request accepted %0d cycles after the last reset, redirect in cycle t+%0d",
                 order, core_checked, ring_checked, accepted_after, redirect_delay + 1);
      end else begin
        $display("RESULT FAIL: %0s", problems);
      end
    end
    $finish;
  end

endmodule
