// Parity error injection, core side

module pfl_core_inject
  import pfl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 apb_rst,

  input  logic [2:0]           inject_req,
  output logic [2:0]           inject_ack,

  output logic                 arm_trk,
  output logic                 arm_calo,
  output logic                 arm_out,
  input  logic                 done_trk,
  input  logic                 done_calo,
  input  logic [NUM_TILES-1:0] done_out
);

  // Gather the flips reported by the tiles' ring stops
  logic done_out_q;
  logic [2:0] done;

  always_ff @(posedge clk) begin
    if (rst)
      done_out_q <= 1'b0;
    else
      done_out_q <= |done_out;
  end

  assign done = {done_out_q, done_calo, done_trk};

  // One handshake per class: arm once, acknowledge after the flip
  logic [2:0] req_sync;
  logic [2:0] pending;
  logic [2:0] start;
  logic [2:0] arm;

  for (genvar class_index = 0; class_index < 3; class_index++) begin : gen_class
    pfl_sync u_req_sync (
      .clk(clk),
      .rst(apb_rst),
      .d  (inject_req[class_index]),
      .q  (req_sync[class_index])
    );

    assign start[class_index] = req_sync[class_index] & ~inject_ack[class_index]
                              & ~pending[class_index] & ~rst;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[class_index] <= 1'b0;
        arm[class_index] <= 1'b0;
      end else begin
        pending[class_index] <= start[class_index] | (pending[class_index] & ~done[class_index]);
        arm[class_index] <= start[class_index];
      end
    end

    // No reset, so that a core reset does not repeat a flip the APB block has not yet seen acknowledged
    always_ff @(posedge clk)
      inject_ack[class_index] <= req_sync[class_index]
                               & (inject_ack[class_index] | (pending[class_index] & done[class_index]));
  end

  assign arm_trk = arm[0];
  assign arm_calo = arm[1];
  assign arm_out = arm[2];

endmodule
