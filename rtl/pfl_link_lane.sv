// PFL link lane

module pfl_link_lane (
  input  logic        lane_clk,

  input  logic [9:0]  trk_eta,
  input  logic [9:0]  trk_phi,
  input  logic [9:0]  calo_eta,
  input  logic [9:0]  calo_phi,
  input  logic [20:0] threshold,

  output logic        close
);

  // Take absolute differences from both subtractions
  logic [10:0] eta_diff;
  logic [9:0]  eta_back;
  logic [10:0] phi_diff;
  logic [9:0]  phi_back;
  logic [9:0]  eta_abs_q;
  logic [9:0]  phi_abs_q;

  assign eta_diff = {trk_eta[9], trk_eta} - {calo_eta[9], calo_eta};
  assign eta_back = calo_eta - trk_eta;
  assign phi_diff = {trk_phi[9], trk_phi} - {calo_phi[9], calo_phi};
  assign phi_back = calo_phi - trk_phi;

  always_ff @(posedge lane_clk) begin
    eta_abs_q <= eta_diff[10] ? eta_back : eta_diff[9:0];
    phi_abs_q <= phi_diff[10] ? phi_back : phi_diff[9:0];
  end

  // Square in halves: (32h + l)^2 = 1024 h^2 + 64 hl + l^2
  logic [9:0] eta_high_q;
  logic [9:0] eta_cross_q;
  logic [9:0] eta_low_q;
  logic [9:0] phi_high_q;
  logic [9:0] phi_cross_q;
  logic [9:0] phi_low_q;

  always_ff @(posedge lane_clk) begin
    eta_high_q  <= eta_abs_q[9:5] * eta_abs_q[9:5];
    eta_cross_q <= eta_abs_q[9:5] * eta_abs_q[4:0];
    eta_low_q   <= eta_abs_q[4:0] * eta_abs_q[4:0];
    phi_high_q  <= phi_abs_q[9:5] * phi_abs_q[9:5];
    phi_cross_q <= phi_abs_q[9:5] * phi_abs_q[4:0];
    phi_low_q   <= phi_abs_q[4:0] * phi_abs_q[4:0];
  end

  // Compare the squared distance
  logic [20:0] distance;

  assign distance = {1'b0, eta_high_q, 10'd0} + {1'b0, phi_high_q, 10'd0} +
                    {5'd0, eta_cross_q, 6'd0} + {5'd0, phi_cross_q, 6'd0} +
                    {11'd0, eta_low_q} + {11'd0, phi_low_q};
  assign close    = distance <= threshold;

endmodule
