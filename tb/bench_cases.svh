// Case files
//
// A case folder holds four files that model/gen_cases.py writes for $readmemh:
//   meta.hex    one value a line: RE beats, descriptors, result beats, CELL_ID, DTX_THRESHOLD,
//               CTRL, then the counters expected at the end of the part in register order
//               (CNT_SUBFRAMES, CNT_RESULTS, CNT_DTX, ERR_DESC, ERR_INGEST, ERR_PAIR, ERR_HOP).
//               A counter given as ffffffff, or left out, is not checked.
//   re.hex      one RE beat a line, {3'b0, re_tlast, re_tuser[3:0], re_tdata[63:0]}
//   job.hex     one descriptor a line
//   expect.hex  res_tdata of every result beat, in order
// Every part of a case follows a reset of the core. The first lies in the folder itself and
// further parts in its subfolders part2, part3 and so on. The first RE beat and the first
// descriptor of a part are offered in the first clk cycle after rst_n is released, so a part
// begins with what ingest and the tracker drop after a reset. The reset_apb case keeps the
// configuration registers at their reset values, so that presetn can be pulsed under traffic.
// The last part of the descriptors case holds its RE stream back until both job lists are
// complete. The parts of the lost_transmission case after the first are offered once re_tready
// and job_ready are high, and some begin with a whole subframe, which ingest drops.

  localparam int RE_DEPTH     = 131_072;
  localparam int JOB_DEPTH    = 16_384;
  localparam int EXPECT_DEPTH = 16_384;
  localparam int META_DEPTH   = 64;
  localparam int META_COUNTERS = 6;

  logic [71:0] re_mem     [RE_DEPTH];
  logic [63:0] job_mem    [JOB_DEPTH];
  logic [31:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] meta_mem   [META_DEPTH];

  string case_dir     = "";
  int    re_total     = 0;
  int    job_total    = 0;
  int    expect_total = 0;

  function automatic bit readable(input string path);
    int file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic logic [31:0] meta_value(input int index);
    return meta_mem[index];
  endfunction

  // check that a file holds exactly the lines that meta.hex announces
  task automatic check_length(input string name, input int total, input int depth,
                            input bit last_filled, input bit next_filled);
    if (total > depth) begin
      fail($sformatf("%s/%s: %0d lines announced, the bench holds %0d", case_dir, name, total, depth));
    end else begin
      if (total > 0 && !last_filled) begin
        fail($sformatf("%s/%s: shorter than the %0d lines in meta.hex", case_dir, name, total));
      end
      if (total < depth && next_filled) begin
        fail($sformatf("%s/%s: longer than the %0d lines in meta.hex", case_dir, name, total));
      end
    end
  endtask

  // one process reads every case, for the same reason as the APB master
  bit load_requested = 1'b0;

  task automatic load_case(input string dir);
    case_dir = dir;
    load_requested = 1'b1;
    wait (!load_requested);
  endtask

  initial begin : case_loader
    string names [4] = '{"meta.hex", "re.hex", "job.hex", "expect.hex"};
    string dir;
    int    errors_before;

    forever begin
      wait (load_requested);
      dir = case_dir;
      errors_before = errors;
      foreach (names[i]) begin
        if (!readable({dir, "/", names[i]})) begin
          fail($sformatf("case file %s/%s is missing", dir, names[i]));
          finish_run();
        end
      end

      // mark every word unfilled, then read
      foreach (meta_mem[i]) meta_mem[i] = '1;
      foreach (re_mem[i]) re_mem[i] = '1;
      foreach (job_mem[i]) job_mem[i] = '1;
      foreach (expect_mem[i]) expect_mem[i] = '1;
      $readmemh({dir, "/meta.hex"}, meta_mem);
      $readmemh({dir, "/re.hex"}, re_mem);
      $readmemh({dir, "/job.hex"}, job_mem);
      $readmemh({dir, "/expect.hex"}, expect_mem);

      re_total     = meta_mem[0];
      job_total    = meta_mem[1];
      expect_total = meta_mem[2];
      if (meta_mem[0] === '1 || meta_mem[5] === '1) begin
        fail($sformatf("%s/meta.hex: fewer than six values", dir));
        finish_run();
      end

      check_length("re.hex", re_total, RE_DEPTH,
                   re_total > 0 && re_total <= RE_DEPTH && re_mem[re_total-1] !== '1,
                   re_total < RE_DEPTH && re_mem[re_total] !== '1);
      check_length("job.hex", job_total, JOB_DEPTH,
                   job_total > 0 && job_total <= JOB_DEPTH && job_mem[job_total-1] !== '1,
                   job_total < JOB_DEPTH && job_mem[job_total] !== '1);
      check_length("expect.hex", expect_total, EXPECT_DEPTH,
                   expect_total > 0 && expect_total <= EXPECT_DEPTH && expect_mem[expect_total-1] !== '1,
                   expect_total < EXPECT_DEPTH && expect_mem[expect_total] !== '1);
      if (expect_total % 2 != 0) begin
        fail($sformatf("%s/expect.hex: odd number of result beats", dir));
      end
      if (errors != errors_before) begin
        finish_run();
      end

      note($sformatf("case %s: %0d RE beats, %0d descriptors, %0d results, CELL_ID %0d, DTX_THRESHOLD %0d, CTRL %0h",
                     dir, re_total, job_total, expect_total / 2, meta_mem[3], meta_mem[4], meta_mem[5]));
      load_requested = 1'b0;
    end
  end
