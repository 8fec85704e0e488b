// PFL label minimum of four

module pfl_label_min #(
  parameter int COUNT = 4
) (
  input  logic [COUNT-1:0][4:0] values,
  output logic [4:0]            minimum
);

  // Pad unused inputs with the largest label
  logic [3:0][4:0] value;

  for (genvar i = 0; i < 4; i++) begin : g_pad
    if (i < COUNT) begin : g_value
      assign value[i] = values[i];
    end else begin : g_none
      assign value[i] = 5'h1f;
    end
  end

  // Compare all pairs at once, then pick every input no larger than the rest
  logic [3:0] lowest;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < 4; j++)
        if (j != i) lowest[i] = lowest[i] && value[i] <= value[j];
    end
  end

  // Equal inputs may both be picked; their OR is the same value
  always_comb begin
    minimum = '0;
    for (int i = 0; i < 4; i++)
      if (lowest[i]) minimum = minimum | value[i];
  end

endmodule
