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
  localparam logic [31:0] STATUS_MASK    = 32'h0000_0003;
  localparam logic [31:0] STATUS_RESET   = 32'h0000_0001;
  localparam logic [31:0] COUNTER_MASK   = 32'h0000_ffff;
  localparam int          STATUS_BUSY    = 0;
  localparam int          STATUS_LOADED  = 1;

  // a written value reaches the core within 9 pclk plus 12 clk cycles, rounded up here
  localparam int COPY_PCLK_CYCLES = 20;

  string counter_names [7] = '{"CNT_SUBFRAMES", "CNT_RESULTS", "CNT_DTX", "ERR_DESC",
                               "ERR_INGEST", "ERR_PAIR", "ERR_HOP"};

  // zero wait states and known outputs out of reset, every output 0 in reset, reported once a reset
  bit apb_rule_seen = 1'b0;

  always @(posedge pclk) begin
    if (!presetn && apb_release_edges != 0) begin
      apb_rule_seen = 1'b0;
    end
    if (apb_armed && !run_done) begin
      if (!presetn || apb_release_edges <= 2) begin
        if ({apb_pready, apb_pslverr, apb_prdata} !== '0 && !apb_rule_seen) begin
          fail($sformatf("APB output active while the pclk domain is in reset: pready %b pslverr %b prdata %h",
                         apb_pready, apb_pslverr, apb_prdata));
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
  realtime     apb_reply_edge = 0.0;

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
        apb_reply_edge   = pclk_edge_time;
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

  // Write and compare the read data of the write with the value that it replaces, which is what
  // the slave registered at the end of the setup phase.
  task automatic apb_overwrite(input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] previous, input logic [31:0] mask = '1,
                               input bit expect_error = 1'b0);
    logic [31:0] replaced;
    logic        slverr;
    apb_access(1'b1, address, data, replaced, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write %08h to %03h: pslverr %b, expected %b", data, address, slverr, expect_error));
    end
    if ((replaced & mask) !== (previous & mask)) begin
      fail($sformatf("APB write %08h to %03h: prdata %08h, expected the previous value %08h under mask %08h",
                     data, address, replaced, previous, mask));
    end
  endtask

  // bits that the register table lists, none for an unmapped address
  function automatic logic [31:0] listed_bits(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == REG_ID)            return '1;
    if (word == REG_CTRL)          return CTRL_MASK;
    if (word == REG_CELL_ID)       return CELL_ID_MASK;
    if (word == REG_DTX_THRESHOLD) return DTX_MASK;
    if (word == REG_STATUS)        return STATUS_MASK;
    if (word >= REG_CNT_SUBFRAMES && word <= 12'h038) return COUNTER_MASK;
    return '0;
  endfunction

  // every read of a mapped register shows its reserved bits as 0, reported once a register
  bit reserved_rule_seen [16];

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    logic        slverr;
    logic [31:0] reserved;
    apb_access(1'b0, address, 32'd0, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, slverr, expect_error));
    end
    reserved = data & ~listed_bits(address);
    if (listed_bits(address) != '0 && reserved !== '0 && !reserved_rule_seen[address[5:2]]) begin
      fail($sformatf("APB read of %03h: %08h, reserved bits %08h set", address, data, reserved));
      reserved_rule_seen[address[5:2]] = 1'b1;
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

  // Write a configuration register and poll STATUS until COPY_BUSY reads 0. The flag falls with
  // the synchronized acknowledge. Each phase crosses in at most 3 cycles of the receiving clock,
  // one of them for resolution, and the first three take a cycle more to answer, so a round takes
  // 7 pclk plus 8 clk cycles. An idle handshake starts 1 pclk after the write. A write during a
  // copy waits for the next start, at most 9 pclk plus 8 clk cycles after the start in flight,
  // which can fall in the write's last cycle, and then for its own round. STATUS is registered at
  // the end of the setup phase, so the first read registered after the bound must show 0.
  task automatic timed_copy_write(input logic [11:0] address, input logic [31:0] data, input bit in_flight);
    real         bound_ns = in_flight ? 16.0 * (pclk_period_ns + clk_period_ns)
                                      : 8.0 * (pclk_period_ns + clk_period_ns);
    string       write_kind = in_flight ? "during a copy in flight" : "with no copy in flight";
    realtime     written;
    logic [31:0] status;

    apb_write(address, data);
    written = pclk_edge_time;
    for (int poll = 0; poll < 64; poll++) begin
      apb_read(REG_STATUS, status);
      if (poll == 0 && status[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %08h in the read after a write of %03h %s, COPY_BUSY expected",
                       status, address, write_kind));
      end
      if (status[STATUS_BUSY] === 1'b0) begin
        note($sformatf("COPY_BUSY read 0 %0.1f ns after a write %s, bound %0.1f ns",
                       apb_reply_edge - written, write_kind, bound_ns));
        return;
      end
      if (apb_reply_edge - written > bound_ns + 0.01) begin
        fail($sformatf("STATUS %08h registered %0.1f ns after a write of %03h %s, COPY_BUSY 0 due by %0.1f ns",
                       status, apb_reply_edge - written, address, write_kind, bound_ns));
        return;
      end
    end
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
