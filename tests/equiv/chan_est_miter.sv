// Channel estimator miter
module chan_est_miter
  import gyrfalcon_pucch_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input job_t               job,
  input logic [63:0]        re_rd_slot0,
  input logic [63:0]        re_rd_slot1,
  input logic               est_rd_en,
  input logic [5:0]         est_rd_user,
  input logic               est_rd_hop,
  input logic [3:0]         est_rd_subcarrier,
  input logic               dft_out_valid,
  input logic [3:0]         dft_out_index,
  input logic               dft_out_part,
  input logic signed [17:0] dft_out_value
);

  typedef struct packed {
    logic        done;
    logic        re_rd_en;
    logic [8:0]  re_rd_addr;
    logic [63:0] est_rd_data;
    logic        dft_valid;
    logic        dft_inverse;
    logic        dft_window;
    logic [3:0]  dft_first;
    logic [1:0]  dft_turn;
    logic [17:0] dft_re;
    logic [17:0] dft_im;
  } outputs_t;

  typedef struct packed {
    logic        req;
    logic        write;
    logic [8:0]  addr;
    logic [63:0] wdata;
  } bank_pins_t;

  outputs_t         gold_out;
  outputs_t         gate_out;
  bank_pins_t [3:0] gold_pins;
  bank_pins_t [3:0] gate_pins;

  // original and mutant in functional mode
  chan_est gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .start             (start),
    .job               (job),
    .done              (gold_out.done),
    .re_rd_en          (gold_out.re_rd_en),
    .re_rd_addr        (gold_out.re_rd_addr),
    .re_rd_slot0       (re_rd_slot0),
    .re_rd_slot1       (re_rd_slot1),
    .est_rd_en         (est_rd_en),
    .est_rd_user       (est_rd_user),
    .est_rd_hop        (est_rd_hop),
    .est_rd_subcarrier (est_rd_subcarrier),
    .est_rd_data       (gold_out.est_rd_data),
    .dft_valid         (gold_out.dft_valid),
    .dft_inverse       (gold_out.dft_inverse),
    .dft_window        (gold_out.dft_window),
    .dft_first         (gold_out.dft_first),
    .dft_turn          (gold_out.dft_turn),
    .dft_re            (gold_out.dft_re),
    .dft_im            (gold_out.dft_im),
    .dft_out_valid     (dft_out_valid),
    .dft_out_index     (dft_out_index),
    .dft_out_part      (dft_out_part),
    .dft_out_value     (dft_out_value)
  );

  chan_est_mutant gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .start             (start),
    .job               (job),
    .done              (gate_out.done),
    .re_rd_en          (gate_out.re_rd_en),
    .re_rd_addr        (gate_out.re_rd_addr),
    .re_rd_slot0       (re_rd_slot0),
    .re_rd_slot1       (re_rd_slot1),
    .est_rd_en         (est_rd_en),
    .est_rd_user       (est_rd_user),
    .est_rd_hop        (est_rd_hop),
    .est_rd_subcarrier (est_rd_subcarrier),
    .est_rd_data       (gate_out.est_rd_data),
    .dft_valid         (gate_out.dft_valid),
    .dft_inverse       (gate_out.dft_inverse),
    .dft_window        (gate_out.dft_window),
    .dft_first         (gate_out.dft_first),
    .dft_turn          (gate_out.dft_turn),
    .dft_re            (gate_out.dft_re),
    .dft_im            (gate_out.dft_im),
    .dft_out_valid     (dft_out_valid),
    .dft_out_index     (dft_out_index),
    .dft_out_part      (dft_out_part),
    .dft_out_value     (dft_out_value)
  );

  // estimate bank macro pins
  assign gold_pins[0] = {gold.u_est_bank0.req_q, gold.u_est_bank0.write_q, gold.u_est_bank0.addr_q, gold.u_est_bank0.wdata_q};
  assign gold_pins[1] = {gold.u_est_bank1.req_q, gold.u_est_bank1.write_q, gold.u_est_bank1.addr_q, gold.u_est_bank1.wdata_q};
  assign gold_pins[2] = {gold.u_est_bank2.req_q, gold.u_est_bank2.write_q, gold.u_est_bank2.addr_q, gold.u_est_bank2.wdata_q};
  assign gold_pins[3] = {gold.u_est_bank3.req_q, gold.u_est_bank3.write_q, gold.u_est_bank3.addr_q, gold.u_est_bank3.wdata_q};
  assign gate_pins[0] = {gate.u_est_bank0.req_q, gate.u_est_bank0.write_q, gate.u_est_bank0.addr_q, gate.u_est_bank0.wdata_q};
  assign gate_pins[1] = {gate.u_est_bank1.req_q, gate.u_est_bank1.write_q, gate.u_est_bank1.addr_q, gate.u_est_bank1.wdata_q};
  assign gate_pins[2] = {gate.u_est_bank2.req_q, gate.u_est_bank2.write_q, gate.u_est_bank2.addr_q, gate.u_est_bank2.wdata_q};
  assign gate_pins[3] = {gate.u_est_bank3.req_q, gate.u_est_bank3.write_q, gate.u_est_bank3.addr_q, gate.u_est_bank3.wdata_q};

  // compare both copies
  always_comb begin
    // Both copies read one shared set of banks, which is only sound while they drive the
    // same macro pins, so check the pins in every cycle.
    assert (gold_pins == gate_pins);
    assert (gold_out == gate_out);
  end

endmodule
