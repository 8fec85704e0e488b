// Element stream input registers

module pfl_top_input (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         trk_valid,
  input  logic         trk_first,
  input  logic         trk_last,
  input  logic [7:0]   trk_tag,
  input  logic [127:0] trk_data,
  input  logic         calo_valid,
  input  logic         calo_first,
  input  logic         calo_last,
  input  logic [7:0]   calo_tag,
  input  logic [127:0] calo_data,

  output logic         trk_valid_q,
  output logic         trk_first_q,
  output logic         trk_last_q,
  output logic [7:0]   trk_tag_q,
  output logic [127:0] trk_data_q,
  output logic [7:0]   trk_chunk_parity_q,
  output logic         calo_valid_q,
  output logic         calo_first_q,
  output logic         calo_last_q,
  output logic [7:0]   calo_tag_q,
  output logic [127:0] calo_data_q,
  output logic [7:0]   calo_chunk_parity_q
);

  // Parity of each 16-bit chunk of both words, leaving out the incoming parity bits; a word's parity
  // then takes only two more levels in the feeder
  function automatic logic [7:0] chunk_parity(input logic [125:0] payload);
    logic [7:0] result;
    for (int word = 0; word < 2; word++) begin
      result[4*word] = ^payload[63*word +: 16];
      result[4*word+1] = ^payload[63*word+16 +: 16];
      result[4*word+2] = ^payload[63*word+32 +: 16];
      result[4*word+3] = ^payload[63*word+48 +: 15];
    end
    return result;
  endfunction

  logic         trk_port_clk;
  logic         calo_port_clk;
  logic         trk_clk;
  logic         calo_clk;
  logic         trk_port_valid_q;
  logic         trk_port_first_q;
  logic         trk_port_last_q;
  logic [7:0]   trk_port_tag_q;
  logic [125:0] trk_port_payload_q;
  logic         calo_port_valid_q;
  logic         calo_port_first_q;
  logic         calo_port_last_q;
  logic [7:0]   calo_port_tag_q;
  logic [125:0] calo_port_payload_q;
  logic [125:0] trk_payload_q;
  logic [125:0] calo_payload_q;

  // Port stage. Keep logic out of these flops' inputs, because the 270 ps input budget leaves the
  // pins too little of the cycle for the parity trees. Only the valid pin gates the payload clock.
  always_ff @(posedge clk) begin
    trk_port_valid_q <= trk_valid;
    trk_port_first_q <= trk_first;
    trk_port_last_q <= trk_last;
    calo_port_valid_q <= calo_valid;
    calo_port_first_q <= calo_first;
    calo_port_last_q <= calo_last;
  end

  pfl_clock_gate u_trk_port_gate (
    .clk      (clk),
    .enable   (trk_valid),
    .scan_en  (scan_en),
    .gated_clk(trk_port_clk)
  );

  always_ff @(posedge trk_port_clk) begin
    trk_port_tag_q <= trk_tag;
    trk_port_payload_q <= {trk_data[126:64], trk_data[62:0]};
  end

  pfl_clock_gate u_calo_port_gate (
    .clk      (clk),
    .enable   (calo_valid),
    .scan_en  (scan_en),
    .gated_clk(calo_port_clk)
  );

  always_ff @(posedge calo_port_clk) begin
    calo_port_tag_q <= calo_tag;
    calo_port_payload_q <= {calo_data[126:64], calo_data[62:0]};
  end

  // Chunk parity stage
  always_ff @(posedge clk) begin
    trk_valid_q <= trk_port_valid_q;
    trk_first_q <= trk_port_first_q;
    trk_last_q <= trk_port_last_q;
    calo_valid_q <= calo_port_valid_q;
    calo_first_q <= calo_port_first_q;
    calo_last_q <= calo_port_last_q;
  end

  pfl_clock_gate u_trk_gate (
    .clk      (clk),
    .enable   (trk_port_valid_q),
    .scan_en  (scan_en),
    .gated_clk(trk_clk)
  );

  always_ff @(posedge trk_clk) begin
    trk_tag_q <= trk_port_tag_q;
    trk_payload_q <= trk_port_payload_q;
    trk_chunk_parity_q <= chunk_parity(trk_port_payload_q);
  end

  pfl_clock_gate u_calo_gate (
    .clk      (clk),
    .enable   (calo_port_valid_q),
    .scan_en  (scan_en),
    .gated_clk(calo_clk)
  );

  always_ff @(posedge calo_clk) begin
    calo_tag_q <= calo_port_tag_q;
    calo_payload_q <= calo_port_payload_q;
    calo_chunk_parity_q <= chunk_parity(calo_port_payload_q);
  end

  // Drop the incoming parity bits; the feeder writes its own
  logic unused_parity;

  assign unused_parity = ^{trk_data[127], trk_data[63], calo_data[127], calo_data[63]};
  assign trk_data_q = {1'b0, trk_payload_q[125:63], 1'b0, trk_payload_q[62:0]};
  assign calo_data_q = {1'b0, calo_payload_q[125:63], 1'b0, calo_payload_q[62:0]};

endmodule
