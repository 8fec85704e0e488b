// Four-state reset check of pfl_top

`timescale 1ns/1ps

module pfl_xcheck_tb;

  localparam realtime CLK_HALF = 0.34ns;
  localparam realtime PCLK_HALF = 5ns;
  localparam int  TILES = 8;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  APB_RESET_CYCLES = 4;
  localparam int  SETTLE_CYCLES = 60;

  // Registers in address order, with the reset values of the thresholds
  localparam int REGISTERS = 15;
  localparam logic [11:0] ADDRESSES [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058
  };
  localparam logic [31:0] THRESHOLD_RESET [4] = '{32'd400, 32'd900, 32'd400, 32'd8};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;

  logic          cand_valid;
  logic          cand_first;
  logic          cand_last;
  logic          cand_error;
  logic [7:0]    cand_region;
  logic [255:0]  cand_data;
  logic [16:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // No traffic: streams idle, scan and test mode off
  pfl_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk_valid  (1'b0),
    .trk_first  (1'b0),
    .trk_last   (1'b0),
    .trk_tag    (8'd0),
    .trk_data   (128'd0),
    .calo_valid (1'b0),
    .calo_first (1'b0),
    .calo_last  (1'b0),
    .calo_tag   (8'd0),
    .calo_data  (128'd0),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .cand_error (cand_error),
    .cand_region(cand_region),
    .cand_data  (cand_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // Control outputs of every tile
  logic [5:0] tile_controls [TILES];

  for (genvar column = 0; column < TILES / 2; column++) begin : gen_column
    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign tile_controls[2 * column + side] = {
        dut.gen_column[column].gen_tile[side].u_tile.region_release,
        dut.gen_column[column].gen_tile[side].u_tile.record_valid,
        dut.gen_column[column].gen_tile[side].u_tile.out_wr_en,
        dut.gen_column[column].gen_tile[side].u_tile.trk_rd_en,
        dut.gen_column[column].gen_tile[side].u_tile.calo_rd_en,
        dut.gen_column[column].gen_tile[side].u_tile.event_parity_error
      };
    end
  end

  localparam int REPORTED_ERRORS = 20;

  int  errors = 0;
  bit  core_watch = 1'b0;
  bit  apb_watch = 1'b0;
  string phase = "power-up";

  function automatic void fault(string text);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $error("xcheck: %s: %s at %0.2f ns", phase, text, $realtime);
  endfunction

  // Watch the control outputs on every edge of their clock while their domain is out of reset
  always @(posedge clk) begin
    if (core_watch) begin
      if ($isunknown({cand_valid, cand_first, cand_last, cand_error}))
        fault("a candidate control output is unknown");
      for (int tile = 0; tile < TILES; tile++)
        if ($isunknown(tile_controls[tile]))
          fault($sformatf("a control output of tile %0d is unknown (%b)", tile, tile_controls[tile]));
    end
  end

  always @(posedge pclk) begin
    if (apb_watch && $isunknown({pready, pslverr}))
      fault("pready or pslverr is unknown");
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;

    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1 penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 100);
    if (pready !== 1'b1)
      fault($sformatf("no pready for address 0x%03h", address));
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Read every register and expect known data
  task automatic read_all(input bit thresholds_at_reset);
    logic [31:0] data;
    logic        error;

    for (int index = 0; index < REGISTERS; index++) begin
      apb_transfer(1'b0, ADDRESSES[index], 32'd0, data, error);
      if ($isunknown({data, error}))
        fault($sformatf("register 0x%03h reads %h with pslverr %b", ADDRESSES[index], data, error));
      else if (thresholds_at_reset && index < 4 && data !== THRESHOLD_RESET[index])
        fault($sformatf("register 0x%03h reads %0d, not its reset value %0d", ADDRESSES[index], data,
                        THRESHOLD_RESET[index]));
    end
    $display("xcheck: %s: read %0d registers", phase, REGISTERS);
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_watch = 1'b1;
  endtask

  task automatic release_apb();
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_watch = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;

    // Power-up: both resets from an unknown state
    $display("xcheck: %s: both resets from an unknown state", phase);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    fork
      release_core();
      release_apb();
    join
    read_all(1'b1);
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // Core reset alone, with the APB domain running
    phase = "core reset alone";
    $display("xcheck: %s", phase);
    @(negedge clk);
    rst_n = 1'b0;
    core_watch = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    release_core();
    @(posedge pclk);
    read_all(1'b0);
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // APB reset alone, after new thresholds are written
    phase = "APB reset alone";
    $display("xcheck: %s", phase);
    for (int index = 0; index < 4; index++)
      apb_transfer(1'b1, ADDRESSES[index], 32'h55 + index, data, error);
    @(negedge pclk);
    presetn = 1'b0;
    apb_watch = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    release_apb();
    read_all(1'b1);
    repeat (SETTLE_CYCLES) @(posedge pclk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or wrong values", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    fault("the watchdog expired");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
