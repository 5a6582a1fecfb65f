// Pass sequencing for one subframe
module subframe_ctrl
  import gyrfalcon_pucch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic [1:0]      half_full,
  input  logic [1:0][3:0] half_subframe,
  output logic [1:0]      half_release,
  output logic            rd_half,
  input  logic            list_valid,
  input  subframe_t       list_subframe,
  input  logic [4:0]      list_count,
  output logic [4:0]      list_index,
  input  job_t            list_job,
  output logic            list_release,
  output logic            est_start,
  output job_t            est_job,
  input  logic            est_done,
  output logic            eq_start,
  output job_t            eq_job,
  output subframe_t       eq_subframe,
  input  logic            combine_done,
  input  logic            queue_full,
  output logic            err_pair,
  output logic            subframe_done
);

  typedef enum logic [2:0] {
    ST_PAIR,
    ST_EST_LOAD,
    ST_EST_WAIT,
    ST_EQ_LOAD,
    ST_EQ_WAIT,
    ST_SETTLE,
    ST_LOST
  } state_t;

  state_t state;

  // compare the oldest half with the oldest list
  logic [3:0] half_number;
  logic [3:0] list_number;
  logic [4:0] distance;
  logic       pair_ready;
  logic       pair_match;
  logic       half_older;
  logic       last_job;

  assign half_number = half_subframe[rd_half];
  assign list_number = list_subframe.subframe;
  assign distance    = (list_number >= half_number) ? {1'b0, list_number - half_number} : {1'b0, list_number} + 5'd10 - {1'b0, half_number};
  assign pair_ready  = half_full[rd_half] & list_valid;
  assign pair_match  = half_number == list_number;
  assign half_older  = (distance >= 5'd1) & (distance <= 5'd5);
  assign last_job    = (list_index + 5'd1) == list_count;

  // list_job lags list_index by two cycles, so the index moves on as soon as a job is loaded
  logic [4:0] index_next;
  logic       job_last;

  assign index_next = last_job ? 5'd0 : list_index + 5'd1;

  // A user's chain is open from the combine pass of its repetition 0 until a job of that user
  // is in a list released unprocessed. A combine-pass job with a later repetition index whose
  // user has no open chain is discarded: it is loaded as though it were repetition 0 and not
  // final, so the combiner neither reads the sums that another transmission left nor takes a
  // decode queue slot, and no result is sent.
  logic [USERS-1:0] chain_open;
  logic             discard;
  job_t             load_job;

  assign discard = (state == ST_EQ_LOAD) & ~list_job.rep_first & ~chain_open[list_job.user];

  always_comb begin
    load_job = list_job;
    if (discard) begin
      load_job.rep_first = 1'b1;
      load_job.rep_final = 1'b0;
    end
  end

  // job register, shared by both passes
  logic job_load;
  logic job_clk;
  job_t job;

  // a discarded final job still waits for a free queue slot, which keeps chain_open off the
  // enable of the job register's clock gate
  assign job_load = (state == ST_EST_LOAD) | ((state == ST_EQ_LOAD) & ~(list_job.rep_final & queue_full));

  clock_gate u_job_gate (
    .clk     (clk),
    .enable  (job_load),
    .test_en (test_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
    end else begin
      job <= load_job;
    end
  end

  // walk of a list released unprocessed: list_job follows list_index two cycles later
  logic [1:0] lost_phase;
  logic       lost_mark;

  assign lost_mark = (state == ST_LOST) & (lost_phase == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_open <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (lost_mark && list_job.user == 6'(u)) begin
          chain_open[u] <= 1'b0;
        end else if (state == ST_EQ_LOAD && job_load && list_job.rep_first && list_job.user == 6'(u)) begin
          chain_open[u] <= 1'b1;
        end
      end
    end
  end

  assign est_job     = job;
  assign eq_job      = job;
  assign eq_subframe = list_subframe;

  // sequence the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_PAIR;
      rd_half       <= 1'b0;
      list_index    <= '0;
      half_release  <= '0;
      list_release  <= 1'b0;
      est_start     <= 1'b0;
      eq_start      <= 1'b0;
      err_pair      <= 1'b0;
      subframe_done <= 1'b0;
      job_last      <= 1'b0;
      lost_phase    <= '0;
    end else begin
      half_release  <= '0;
      list_release  <= 1'b0;
      est_start     <= 1'b0;
      eq_start      <= 1'b0;
      err_pair      <= 1'b0;
      subframe_done <= 1'b0;
      unique case (state)
        ST_PAIR: begin
          list_index <= '0;
          if (pair_ready) begin
            if (pair_match && list_count != '0) begin
              state <= ST_EST_LOAD;
            end else if (!pair_match && !half_older && list_count != '0) begin
              // walk the older list's jobs before it is released
              state      <= ST_LOST;
              lost_phase <= '0;
            end else begin
              state <= ST_SETTLE;
              if (pair_match || half_older) begin
                half_release[rd_half] <= 1'b1;
                rd_half               <= ~rd_half;
              end
              if (pair_match || !half_older) begin
                list_release <= 1'b1;
              end
              subframe_done <= pair_match;
              err_pair      <= ~pair_match;
            end
          end
        end
        ST_EST_LOAD: begin
          est_start  <= 1'b1;
          list_index <= index_next;
          job_last   <= last_job;
          state      <= ST_EST_WAIT;
        end
        ST_EST_WAIT: begin
          if (est_done) begin
            state <= job_last ? ST_EQ_LOAD : ST_EST_LOAD;
          end
        end
        ST_EQ_LOAD: begin
          if (job_load) begin
            eq_start   <= 1'b1;
            list_index <= index_next;
            job_last   <= last_job;
            state      <= ST_EQ_WAIT;
          end
        end
        ST_EQ_WAIT: begin
          if (combine_done) begin
            if (job_last) begin
              half_release[rd_half] <= 1'b1;
              rd_half               <= ~rd_half;
              list_release          <= 1'b1;
              subframe_done         <= 1'b1;
              state                 <= ST_SETTLE;
            end else begin
              state <= ST_EQ_LOAD;
            end
          end
        end
        ST_SETTLE: begin
          state <= ST_PAIR;
        end
        ST_LOST: begin
          lost_phase <= lost_phase + 2'd1;
          if (lost_mark) begin
            lost_phase <= '0;
            list_index <= index_next;
            if (last_job) begin
              list_release <= 1'b1;
              err_pair     <= 1'b1;
              state        <= ST_SETTLE;
            end
          end
        end
        default: begin
          state <= ST_PAIR;
        end
      endcase
    end
  end

endmodule
