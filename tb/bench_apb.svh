// APB master and register checks

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_CELL_ID       = 12'h008;
  localparam logic [11:0] REG_DTX_THRESHOLD = 12'h00c;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_CNT_SUBFRAMES = 12'h020;
  localparam logic [11:0] REG_CNT_RESULTS   = 12'h024;
  localparam logic [11:0] REG_ERR_DESC      = 12'h02c;
  localparam logic [11:0] REG_ERR_INGEST    = 12'h030;

  localparam logic [31:0] ID_VALUE       = 32'h4750_0100;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK      = 32'h0000_0001;
  localparam logic [31:0] CELL_ID_MASK   = 32'h0000_01ff;
  localparam logic [31:0] DTX_MASK       = 32'h0000_ffff;
  localparam int          STATUS_BUSY    = 0;
  localparam int          STATUS_LOADED  = 1;

  // a written value reaches the core within 9 pclk plus 12 clk cycles, rounded up here
  localparam int COPY_PCLK_CYCLES = 20;

  string counter_names [7] = '{"CNT_SUBFRAMES", "CNT_RESULTS", "CNT_DTX", "ERR_DESC",
                               "ERR_INGEST", "ERR_PAIR", "ERR_HOP"};

  // zero wait states and known outputs out of reset, never ready in reset, reported once a reset
  bit apb_rule_seen = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_rule_seen = 1'b0;
    end
    if (apb_armed && !run_done) begin
      if (!presetn || apb_release_edges <= 2) begin
        if (apb_pready !== 1'b0 && !apb_rule_seen) begin
          fail("apb_pready high while the pclk domain is in reset");
          apb_rule_seen = 1'b1;
        end
      end else begin
        if (apb_pready !== 1'b1 && !apb_rule_seen) begin
          fail($sformatf("apb_pready %b %0d cycles after presetn", apb_pready, apb_release_edges));
          apb_rule_seen = 1'b1;
        end
        if ($isunknown({apb_pslverr, apb_prdata}) && !apb_rule_seen) begin
          fail($sformatf("unknown APB output: pslverr %b prdata %h", apb_pslverr, apb_prdata));
          apb_rule_seen = 1'b1;
        end
      end
    end
  end

  // One process serves every APB transfer, which keeps the Verilator build small because tasks
  // are inlined at every call.
  bit          apb_requested = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [31:0] apb_reply_rdata = '0;
  logic        apb_reply_slverr = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_requested       = 1'b1;
    wait (!apb_requested);
    rdata  = apb_reply_rdata;
    slverr = apb_reply_slverr;
  endtask

  // Like the streams, the master changes its outputs and samples the slave at the falling edge.
  // It finishes at the falling edge after the transfer, so that requests follow back to back.
  initial begin : apb_master
    bit ready;
    int wait_states;

    forever begin
      wait (apb_requested);

      // setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_write ? apb_request_wdata : random_word();
      @(posedge pclk);
      @(negedge pclk);

      // access phase, longer only while the slave is in reset
      apb_penable = 1'b1;
      wait_states = -1;
      do begin
        ready            = apb_pready === 1'b1;
        apb_reply_rdata  = apb_prdata;
        apb_reply_slverr = apb_pslverr;
        wait_states++;
        @(posedge pclk);
        @(negedge pclk);
      end while (!ready && wait_states < 8);
      if (!ready) begin
        fail($sformatf("APB %s of %03h: no apb_pready after %0d cycles",
                       apb_request_write ? "write" : "read", apb_request_address, wait_states));
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      last_progress = cycle;
      apb_requested = 1'b0;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write %08h to %03h: pslverr %b, expected %b", data, address, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    logic slverr;
    apb_access(1'b0, address, 32'd0, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, slverr, expect_error));
    end
  endtask

  // read and compare the given bits
  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = '1, input bit expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic check_config_registers(input logic [31:0] ctrl, input logic [31:0] cell_id,
                                        input logic [31:0] dtx_threshold);
    apb_check(REG_CTRL, ctrl, CTRL_MASK);
    apb_check(REG_CELL_ID, cell_id, CELL_ID_MASK);
    apb_check(REG_DTX_THRESHOLD, dtx_threshold, DTX_MASK);
  endtask

  // poll STATUS until the core holds a copy and none is in flight
  task automatic wait_config_loaded();
    logic [31:0] status;
    repeat (COPY_PCLK_CYCLES) @(posedge pclk);
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_LOADED] === 1'b1 && status[STATUS_BUSY] === 1'b0) begin
        return;
      end
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("STATUS %08h: the core never reported a loaded configuration", status));
  endtask

  task automatic configure_from_case();
    apb_write(REG_CELL_ID, meta_value(3));
    apb_write(REG_DTX_THRESHOLD, meta_value(4));
    apb_write(REG_CTRL, meta_value(5));
    wait_config_loaded();
  endtask

  function automatic bit case_config_is_reset();
    return (meta_value(3) & CELL_ID_MASK) == 0 && (meta_value(4) & DTX_MASK) == 0 &&
           (meta_value(5) & CTRL_MASK) == CTRL_RESET;
  endfunction

  task automatic read_counters(output logic [31:0] values [7]);
    for (int i = 0; i < 7; i++) begin
      apb_read(REG_CNT_SUBFRAMES + 12'(4 * i), values[i]);
    end
  endtask

  // compare the counters with the case after the status copy has caught up
  task automatic check_counters();
    logic [31:0] values [7];
    string       line = "";

    repeat (3 * COPY_PCLK_CYCLES) @(posedge pclk);
    read_counters(values);
    for (int i = 0; i < 7; i++) begin
      logic [31:0] expected = meta_value(META_COUNTERS + i);
      line = {line, $sformatf(" %s %0d", counter_names[i], values[i][15:0])};
      if (expected !== '1 && values[i][15:0] !== expected[15:0]) begin
        fail($sformatf("%s is %0d, expected %0d", counter_names[i], values[i][15:0], expected[15:0]));
      end
    end
    note({"counters:", line});
  endtask
