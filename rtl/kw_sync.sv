// Multi-flop synchronizer for one level signal.
module kw_sync #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule

// Reset synchronizer that asserts with the pin and releases through STAGES flops of its clock. The pin clears every
// stage at once, so the domain's logic is reset from the first clock edge after the pin falls, and a short low pulse is
// never missed. These flops are the only ones with an asynchronous clear, and no scan chain passes through them.
module kw_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n_sync = stage[STAGES-1];

endmodule
