// Decode queue read check
`timescale 1ns / 1ps

module decode_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       rep_final,
  input logic       done,
  input logic       dq_valid,
  input logic       dq_rd_en,
  input logic [2:0] dq_rd_word,
  input logic       dq_release
);

  // slot fill, counted from the jobs
  logic       final_running;
  logic [5:0] filled;
  logic [5:0] released;
  logic [5:0] complete;

  assign complete = filled - released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_running <= 1'b0;
      filled        <= '0;
      released      <= '0;
    end else begin
      if (start) begin
        final_running <= rep_final;
      end else if (done) begin
        final_running <= 1'b0;
      end
      if (done && final_running) begin
        filled <= filled + 6'd1;
      end
      if (dq_release) begin
        released <= released + 6'd1;
      end
    end
  end

  // The combiner has no forwarding, which is safe only while the decoder reads slots that are
  // complete. A slot becomes complete in the cycle after the done of its final repetition.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!dq_rd_en || complete != 6'd0)
        else $error("decode queue: dq_rd_en for word %0d with no complete slot (%0d filled, %0d released)",
                    dq_rd_word, filled, released);
      assert (!dq_rd_en || dq_rd_word <= 3'd5)
        else $error("decode queue: dq_rd_en for word %0d, beyond the six of a slot", dq_rd_word);
      assert (!dq_release || complete != 6'd0)
        else $error("decode queue: dq_release with no complete slot (%0d filled, %0d released)",
                    filled, released);
      assert (dq_valid == (complete != 6'd0))
        else $error("decode queue: dq_valid %b with %0d complete slots", dq_valid, complete);
    end
  end

endmodule

bind soft_combiner decode_queue_check u_decode_queue_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .start      (start),
  .rep_final  (job.rep_final),
  .done       (done),
  .dq_valid   (dq_valid),
  .dq_rd_en   (dq_rd_en),
  .dq_rd_word (dq_rd_word),
  .dq_release (dq_release)
);
