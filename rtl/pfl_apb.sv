// APB register block

module pfl_apb
  import pfl_pkg::*;
(
  input  logic             pclk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  output logic             apply_req,
  output logic [20:0]      applied_thr_em,
  output logic [20:0]      applied_thr_had,
  output logic [20:0]      applied_thr_mu,
  output logic [13:0]      applied_thr_neutral,
  output logic             snapshot_req,
  output logic [2:0]       inject_req,

  input  logic             apply_ack,
  input  logic             snapshot_ack,
  input  logic [2:0]       inject_ack,
  input  logic             core_reset_values,
  input  logic             core_generation,
  input  logic             core_reset,
  input  logic [6:0][15:0] snapshot
);

  localparam logic [9:0] ADDR_THR_EM = 10'h000;
  localparam logic [9:0] ADDR_THR_HAD = 10'h001;
  localparam logic [9:0] ADDR_THR_MU = 10'h002;
  localparam logic [9:0] ADDR_THR_NEUTRAL = 10'h003;
  localparam logic [9:0] ADDR_CONTROL = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_INJECT = 10'h006;
  localparam logic [9:0] ADDR_PARAMS = 10'h007;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'h016;

  // Core-domain levels
  logic       apply_ack_sync;
  logic       snapshot_ack_sync;
  logic [2:0] inject_ack_sync;
  logic       reset_values_sync;
  logic       generation_sync;
  logic       core_reset_sync;

  pfl_sync u_apply_ack_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (apply_ack),
    .q  (apply_ack_sync)
  );

  pfl_sync u_snapshot_ack_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (snapshot_ack),
    .q  (snapshot_ack_sync)
  );

  for (genvar class_index = 0; class_index < 3; class_index++) begin : gen_inject_sync
    pfl_sync u_inject_ack_sync (
      .clk(pclk),
      .rst(1'b0),
      .d  (inject_ack[class_index]),
      .q  (inject_ack_sync[class_index])
    );
  end

  pfl_sync u_reset_values_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (core_reset_values),
    .q  (reset_values_sync)
  );

  pfl_sync u_generation_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (core_generation),
    .q  (generation_sync)
  );

  pfl_sync u_core_reset_sync (
    .clk(pclk),
    .rst(1'b0),
    .d  (core_reset),
    .q  (core_reset_sync)
  );

  logic apply_busy;
  logic snapshot_busy;
  logic inject_busy;

  assign apply_busy = apply_req | apply_ack_sync;
  assign snapshot_busy = snapshot_req | snapshot_ack_sync;
  assign inject_busy = |(inject_req | inject_ack_sync);

  // Decode the first cycle of the access phase
  logic       access;
  logic [9:0] word_addr;
  logic       aligned;
  logic [3:0] is_shadow;
  logic       is_threshold;
  logic       is_control;
  logic       is_status;
  logic       is_inject;
  logic       is_params;
  logic       is_counter;
  logic       mapped;
  logic       read_only;
  logic       counters_hidden;
  logic       write_refused;
  logic       error;
  logic       write_ok;

  assign access = psel & penable & ~pready & ~rst;
  assign word_addr = paddr[11:2];
  assign aligned = paddr[1:0] == 2'd0;
  assign is_shadow[0] = aligned & (word_addr == ADDR_THR_EM);
  assign is_shadow[1] = aligned & (word_addr == ADDR_THR_HAD);
  assign is_shadow[2] = aligned & (word_addr == ADDR_THR_MU);
  assign is_shadow[3] = aligned & (word_addr == ADDR_THR_NEUTRAL);
  assign is_threshold = |is_shadow;
  assign is_control = aligned & (word_addr == ADDR_CONTROL);
  assign is_status = aligned & (word_addr == ADDR_STATUS);
  assign is_inject = aligned & (word_addr == ADDR_INJECT);
  assign is_params = aligned & (word_addr == ADDR_PARAMS);
  assign is_counter = aligned & (word_addr >= ADDR_COUNTER_FIRST) & (word_addr <= ADDR_COUNTER_LAST);
  assign mapped = is_threshold | is_control | is_status | is_inject | is_params | is_counter;
  assign read_only = is_status | is_params | is_counter;
  assign counters_hidden = snapshot_busy | core_reset_sync | reset_values_sync;
  assign write_refused = (is_control & ((pwdata[0] & apply_busy) | (pwdata[1] & snapshot_busy)))
                       | (is_inject & (|pwdata[2:0]) & inject_busy);
  assign error = ~mapped
               | (pwrite & (read_only | write_refused))
               | (~pwrite & is_counter & counters_hidden);
  assign write_ok = access & pwrite & ~error;

  logic       apply_command;
  logic       snapshot_command;
  logic [2:0] inject_command;

  assign apply_command = write_ok & is_control & pwdata[0];
  assign snapshot_command = write_ok & is_control & pwdata[1];
  assign inject_command = (write_ok & is_inject) ? pwdata[2:0] : 3'd0;

  // Threshold shadow registers; write data above a register's width is dropped
  logic unused_pwdata;

  assign unused_pwdata = ^pwdata[31:21];

  logic [3:0]  shadow_load;
  logic [20:0] shadow_thr_em;
  logic [20:0] shadow_thr_had;
  logic [20:0] shadow_thr_mu;
  logic [13:0] shadow_thr_neutral;
  logic [3:0]  shadow_clk;

  for (genvar index = 0; index < 4; index++) begin : gen_shadow_gate
    assign shadow_load[index] = (write_ok & is_shadow[index]) | rst;

    pfl_clock_gate u_gate (
      .clk      (pclk),
      .enable   (shadow_load[index]),
      .scan_en  (scan_en),
      .gated_clk(shadow_clk[index])
    );
  end

  always_ff @(posedge shadow_clk[0])
    shadow_thr_em <= rst ? RESET_THR_EM : pwdata[20:0];

  always_ff @(posedge shadow_clk[1])
    shadow_thr_had <= rst ? RESET_THR_HADRON : pwdata[20:0];

  always_ff @(posedge shadow_clk[2])
    shadow_thr_mu <= rst ? RESET_THR_MUON : pwdata[20:0];

  always_ff @(posedge shadow_clk[3])
    shadow_thr_neutral <= rst ? RESET_THR_NEUTRAL : pwdata[13:0];

  // Applied copy, held for the core while a request is up
  logic applied_clk;

  pfl_clock_gate u_applied_gate (
    .clk      (pclk),
    .enable   (apply_command | rst),
    .scan_en  (scan_en),
    .gated_clk(applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (rst) begin
      applied_thr_em <= RESET_THR_EM;
      applied_thr_had <= RESET_THR_HADRON;
      applied_thr_mu <= RESET_THR_MUON;
      applied_thr_neutral <= RESET_THR_NEUTRAL;
    end else begin
      applied_thr_em <= shadow_thr_em;
      applied_thr_had <= shadow_thr_had;
      applied_thr_mu <= shadow_thr_mu;
      applied_thr_neutral <= shadow_thr_neutral;
    end
  end

  // Requests to the core; a core that lost its configuration gets the applied copy again
  always_ff @(posedge pclk) begin
    if (rst) begin
      apply_req <= 1'b0;
      snapshot_req <= 1'b0;
      inject_req <= 3'd0;
    end else begin
      if (apply_ack_sync)
        apply_req <= 1'b0;
      else if (!apply_busy && (apply_command || reset_values_sync))
        apply_req <= 1'b1;
      if (snapshot_ack_sync)
        snapshot_req <= 1'b0;
      else if (snapshot_command)
        snapshot_req <= 1'b1;
      inject_req <= (inject_req & ~inject_ack_sync) | inject_command;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (is_counter) begin
      for (int index = 0; index < 7; index++)
        if (word_addr[2:0] == 3'(index))
          read_data = {16'd0, snapshot[index]};
    end else if (is_shadow[0])
      read_data = {11'd0, shadow_thr_em};
    else if (is_shadow[1])
      read_data = {11'd0, shadow_thr_had};
    else if (is_shadow[2])
      read_data = {11'd0, shadow_thr_mu};
    else if (is_shadow[3])
      read_data = {18'd0, shadow_thr_neutral};
    else if (is_status)
      read_data = {26'd0, inject_busy, core_reset_sync, snapshot_busy, generation_sync,
                   reset_values_sync, apply_busy};
    else if (is_params)
      read_data = {23'd0, 5'(RECORD_WORDS), 4'(NUM_TRACKS)};
  end

  // Response registers, one wait state
  logic response_clk;

  pfl_clock_gate u_response_gate (
    .clk      (pclk),
    .enable   (access | rst),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst)
      prdata <= 32'd0;
    else
      prdata <= (pwrite || error) ? 32'd0 : read_data;
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= access;
      pslverr <= access & error;
    end
  end

endmodule
