`timescale 1ns/1ps

module gate_read_tb;

  localparam realtime DSP_HALF = 9.435ns / 2;
  localparam realtime HCLK_HALF = 8ns;
  localparam realtime SAMPLE_LEAD = 1ns;      // read data is sampled this long before the edge that ends the data phase
  localparam int WAIT_LIMIT = 4;               // hclk cycles a transfer may wait for ahb_hready
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;

  // PORTS
  logic        dsp_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [31:0] ifft_tdata = '0;
  logic        ifft_tvalid = 1'b0;
  logic        ifft_tuser = 1'b0;
  wire         ifft_tready;
  wire  [63:0] afe_data;
  wire         afe_valid;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // The only slave on its bus sees its own ready.
  assign ahb_hready = ahb_hreadyout;

  txdfe dut (
    .dsp_clk       (dsp_clk),
    .dsp_rst_n     (dsp_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ifft_tdata    (ifft_tdata),
    .ifft_tvalid   (ifft_tvalid),
    .ifft_tuser    (ifft_tuser),
    .ifft_tready   (ifft_tready),
    .afe_data      (afe_data),
    .afe_valid     (afe_valid),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(DSP_HALF) dsp_clk = ~dsp_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // EXPECTED VALUES
  logic [31:0] expect_id = 32'h5458_4446;
  logic [31:0] expect_config;
  bit          config_given;
  int          reads = 0;
  int          misses = 0;
  int          faults = 0;

  // AHB MASTER
  // One NONSEQ word read, then IDLE in the next address phase. The netlist
  // runs without delays, so ready and read data are sampled before the clock
  // edge and never at it, where they race the flops.
  task automatic register_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    waits = 0;
    #(HCLK_HALF - SAMPLE_LEAD);
    while (ahb_hready !== 1'b1 && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      #(2 * HCLK_HALF - SAMPLE_LEAD);
      waits++;
    end
    if (ahb_hready !== 1'b1) begin
      $display("gate read: %s address phase without ready (ahb_hready %b)", name, ahb_hready);
      faults++;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      return;
    end
    @(posedge hclk);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    waits = 0;
    #(HCLK_HALF - SAMPLE_LEAD);
    while (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      #(2 * HCLK_HALF - SAMPLE_LEAD);
      waits++;
    end
    reads++;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        $display("gate read: %s answered ERROR", name);
      end else begin
        $display("gate read: %s data phase without OKAY (ahb_hreadyout %b, ahb_hresp %b)", name, ahb_hreadyout,
                 ahb_hresp);
      end
      faults++;
      @(posedge hclk);
      return;
    end
    read_data = ahb_hrdata;
    $display("gate read: %s reads %h, expected %h", name, read_data, expected);
    if ($isunknown(read_data)) begin
      faults++;
    end else if (read_data !== expected) begin
      misses++;
    end
    @(posedge hclk);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("expect_id=%h", expect_id));
    config_given = $value$plusargs("expect_config=%h", expect_config);
    if (!config_given) begin
      $display("gate read: no +expect_config given");
      finish();
    end

    // Both resets together, released apart
    #1ns;
    dsp_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    #3.3ns;
    dsp_rst_n = 1'b1;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge hclk);

    register_read("ID", ADDRESS_ID, expect_id);
    register_read("CONFIG", ADDRESS_CONFIG, expect_config);
    register_read("ID", ADDRESS_ID, expect_id);
    register_read("CONFIG", ADDRESS_CONFIG, expect_config);
    repeat (2) @(negedge hclk);
    finish();
  end

  task automatic finish();
    $display("gate read: %0d reads, %0d misses, %0d faults", reads, misses, faults);
    if (reads != 4 || misses != 0 || faults != 0) begin
      $error("GATE READ FAIL");
    end else begin
      $display("GATE READ PASS");
    end
    $finish;
  endtask

endmodule
