// Four-state reset bench
`timescale 1ns / 1ps
module xcheck_tb;

  localparam real CLK_PERIOD  = 8.4005;
  localparam real PCLK_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES  = 200;
  localparam logic [31:0] BLOCK_ID = 32'h4750_0100;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;

  wire        re_tready;
  wire        job_ready;
  wire [31:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  gyrfalcon_pucch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .re_tdata    (64'd0),
    .re_tuser    (4'd0),
    .re_tvalid   (1'b0),
    .re_tlast    (1'b0),
    .re_tready   (re_tready),
    .job_data    (64'd0),
    .job_valid   (1'b0),
    .job_ready   (job_ready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // pclk runs with an offset, as it is asynchronous to clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // watch every output from the release of the resets on
  reg watching = 1'b0;

  output_watch #(.NAME("re_tready"))          watch_re_tready   (clk, pclk, watching, re_tready);
  output_watch #(.NAME("job_ready"))          watch_job_ready   (clk, pclk, watching, job_ready);
  output_watch #(.NAME("res_tvalid"))         watch_res_tvalid  (clk, pclk, watching, res_tvalid);
  output_watch #(.NAME("res_tlast"))          watch_res_tlast   (clk, pclk, watching, res_tlast);
  output_watch #(.NAME("apb_pready"))         watch_apb_pready  (clk, pclk, watching, apb_pready);
  output_watch #(.NAME("apb_pslverr"))        watch_apb_pslverr (clk, pclk, watching, apb_pslverr);
  output_watch #(.NAME("res_tdata"), .WIDTH(32))  watch_res_tdata  (clk, pclk, watching, res_tdata);
  output_watch #(.NAME("apb_prdata"), .WIDTH(32)) watch_apb_prdata (clk, pclk, watching, apb_prdata);
  output_watch #(.NAME("scan_out"), .WIDTH(8))    watch_scan_out   (clk, pclk, watching, scan_out);

  integer errors = 0;

  // APB transfers, zero wait states
  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      if (apb_pready !== 1'b1) begin
        $display("xcheck: ERROR write to 0x%03h saw apb_pready %b", address, apb_pready);
        errors = errors + 1;
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address, output [31:0] data);
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_paddr = address;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      data = apb_prdata;
      if (apb_pready !== 1'b1) begin
        $display("xcheck: ERROR read of 0x%03h saw apb_pready %b", address, apb_pready);
        errors = errors + 1;
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  integer     cycle;
  integer     ready_cycle;
  integer     unknown;
  reg  [31:0] value;
  reg  [11:0] address;

  initial begin
    if ($test$plusargs("netlist")) begin
      $display("xcheck: netlist");
    end else begin
      $display("xcheck: RTL");
    end

    // Let the unknown start state settle with both resets high, then hold
    // each reset low for its minimum length. rst_n needs RESET_CYCLES cycles
    // of both clocks, and pclk is the slower.
    repeat (3) @(posedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    watching = 1'b1;
    $display("xcheck: resets held %0d pclk cycles and released at %.1f ns", RESET_CYCLES, $realtime);

    // idle inputs until the configuration copy has opened the input ports
    ready_cycle = -1;
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      if (ready_cycle < 0 && re_tready === 1'b1 && job_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    if (ready_cycle < 0) begin
      $display("xcheck: note: re_tready and job_ready still low after %0d clk cycles", IDLE_CYCLES);
    end else begin
      $display("xcheck: re_tready and job_ready high %0d clk cycles after release", ready_cycle);
    end

    // short burst of APB reads and writes
    apb_read(12'h000, value);
    if (value !== BLOCK_ID) begin
      $display("xcheck: ERROR ID read as %h", value);
      errors = errors + 1;
    end
    for (address = 12'h004; address <= 12'h03c; address = address + 12'h004) begin
      apb_read(address, value);
    end
    apb_write(12'h004, 32'h0000_0000);
    apb_write(12'h008, 32'h0000_01f7);
    apb_write(12'h00c, 32'h0000_2345);
    apb_write(12'h000, 32'hffff_ffff);
    apb_write(12'h100, 32'h0000_0001);
    apb_read(12'h008, value);
    apb_read(12'h100, value);
    $display("xcheck: APB burst done at %.1f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);

    // sum up
    unknown = watch_re_tready.unknown + watch_job_ready.unknown + watch_res_tvalid.unknown
            + watch_res_tlast.unknown + watch_apb_pready.unknown + watch_apb_pslverr.unknown
            + watch_res_tdata.unknown + watch_apb_prdata.unknown + watch_scan_out.unknown;
    $display("xcheck: %0d samples with an unknown output, %0d other errors", unknown, errors);
    if (unknown > 0 || errors > 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

// Count the samples, at each falling clock edge, in which an output has an X or Z bit
module output_watch #(
  parameter NAME  = "",
  parameter WIDTH = 1
) (
  input             clk,
  input             pclk,
  input             enable,
  input [WIDTH-1:0] value
);

  integer unknown = 0;

  always @(negedge clk or negedge pclk) begin
    if (enable && ((^value) === 1'bx)) begin
      if (unknown == 0) begin
        $display("xcheck: ERROR %0s is %b at %.1f ns", NAME, value, $realtime);
      end
      unknown = unknown + 1;
    end
  end

endmodule
