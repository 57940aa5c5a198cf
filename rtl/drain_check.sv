module drain_check #(
    parameter int COLUMNS = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // descriptor table
    input  logic [2:0]                  desc_wr_ptr,
    input  logic [3:0]                  desc_kind,
    input  logic [35:0]                 desc_depth,
    input  logic [27:0]                 desc_passes,
    input  logic [95:0]                 desc_row_tol,
    input  logic [127:0]                desc_col_tol,
    input  logic [27:0]                 desc_first_index,
    input  logic [3:0]                  desc_inj_valid,
    input  logic [31:0]                 desc_inj_row,
    input  logic [3:0]                  desc_inj_csrow,
    input  logic [3:0]                  desc_inj_persist,
    input  logic [11:0]                 desc_inj_target,
    input  logic [19:0]                 desc_inj_bit,
    input  logic [31:0]                 desc_rejected,
    input  logic [31:0]                 desc_dropped,
    input  logic [3:0]                  desc_armed,
    input  logic [3:0]                  desc_frame_err,
    input  logic [31:0]                 desc_tile_seq,
    output logic                        desc_free,

    // tile shape and scale by bank
    input  logic [1:0][8:0]             bank_depth,
    input  logic [1:0][6:0]             bank_passes,
    input  logic [1:0][9:0]             bank_scale,

    // datapath results
    input  logic                        row_done,
    input  logic [7:0]                  row_done_row,
    input  logic                        row_done_bank,
    input  logic                        row_done_recompute,
    input  logic                        exp_err,
    input  logic [7:0]                  exp_err_row,
    input  logic                        exp_err_bank,
    input  logic                        exp_err_csrow,
    input  logic                        swap_err,
    input  logic [1:0][COLUMNS:0][31:0] csr_value,

    // accumulator read
    output logic [COLUMNS:0]            dr_req,
    output logic [COLUMNS:0]            dr_bank,
    output logic [COLUMNS:0][6:0]       dr_addr,
    input  logic [COLUMNS:0]            dr_gnt,
    input  logic [COLUMNS:0]            dr_rvalid,
    input  logic [COLUMNS:0][63:0]      dr_rdata,

    // recompute
    output logic                        rc_req,
    output logic [7:0]                  rc_row,
    output logic                        rc_bank,
    output logic [7:0]                  rc_depth,
    output logic [6:0]                  rc_passes,
    output logic [6:0]                  rc_first_index,
    output logic [COLUMNS:0]            rc_inject_col,
    output logic [4:0]                  rc_inject_bit,
    output logic                        rc_inject_exp_a,
    output logic                        rc_inject_exp_b,
    input  logic                        rc_done,

    // release
    output logic [7:0]                  drain_seq,
    output logic [7:0]                  drain_rows,
    output logic                        wf_release,
    output logic [6:0]                  wf_release_count,

    // rows and read-back words
    output logic                        out_valid,
    input  logic                        out_ready,
    output logic                        out_readback,
    output logic [127:0]                out_row,
    output logic [3:0]                  out_flags,
    output logic                        out_last,
    output logic [8:0]                  rb_depth,
    output logic [6:0]                  rb_passes,
    output logic [23:0]                 rb_row_tol,
    output logic [31:0]                 rb_col_tol,
    output logic [7:0]                  rb_rejected,
    output logic [7:0]                  rb_dropped,
    output logic                        rb_armed,

    // fault records
    output logic                        rec_valid,
    input  logic                        rec_ready,
    output logic [31:0]                 rec_data
);

  localparam int WORDS = 3;
  localparam int LATENCY_BOUND = 14;

  localparam logic [1:0] ITEM_ROW = 2'd0;
  localparam logic [1:0] ITEM_CHECK = 2'd1;
  localparam logic [1:0] ITEM_READBACK = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] slot;
    logic       bank;
    logic [7:0] row;
    logic       last;
  } item_t;

  // drain clock gate
  logic drain_clk;
  logic drain_active;

  clock_gate drain_gate (
      .clk        (clk),
      .enable     (drain_active || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (drain_clk)
  );

  // pipeline control
  item_t t1;
  item_t t2;
  item_t f1;
  item_t f2;
  item_t f3;
  item_t r1;
  item_t r2;
  item_t dc;
  logic  advance;
  logic  stall;
  logic  flush;
  logic  halted;
  logic  recheck_pending;
  logic  retire;

  // last-pass rows and exponent marks by bank
  logic [1:0][6:0]   passes_done;
  logic [1:0][8:0]   rows_ready;
  logic [511:0]      row_marks;
  logic [1:0]        csrow_marks;
  logic [1:0][COLUMNS:0] saturated_columns;
  logic              retire_bank;
  logic              clear_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_done <= '0;
      rows_ready  <= '0;
    end else begin
      if (row_done && !row_done_recompute) begin
        if (passes_done[row_done_bank] + 7'd1 == bank_passes[row_done_bank]) begin
          rows_ready[row_done_bank] <= {1'b0, row_done_row} + 9'd1;
        end
        if ({1'b0, row_done_row} + 9'd1 == bank_depth[row_done_bank]) begin
          passes_done[row_done_bank] <= passes_done[row_done_bank] + 7'd1;
        end
      end
      if (retire) begin
        passes_done[retire_bank] <= 7'd0;
        rows_ready[retire_bank]  <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_marks   <= '0;
      csrow_marks <= '0;
    end else begin
      if (exp_err && exp_err_csrow) begin
        csrow_marks[exp_err_bank] <= 1'b1;
      end
      if (exp_err && !exp_err_csrow) begin
        row_marks[{exp_err_bank, exp_err_row}] <= 1'b1;
      end
      if (clear_mark) begin
        row_marks[{dc.bank, dc.row}] <= 1'b0;
      end
      if (retire) begin
        row_marks[256*retire_bank+:256] <= '0;
        csrow_marks[retire_bank] <= 1'b0;
      end
    end
  end

  // The read side asks every column for one word at most every other cycle. Requests follow the rows that the push
  // side takes and a stall holds them, so that no word waits in a buffer while the pipeline flows.
  logic [2:0]       read_ptr;
  logic [1:0]       read_slot;
  logic             read_view;
  logic             read_tile;
  logic             read_readback;
  logic             read_bank;
  logic [8:0]       read_depth;
  logic [6:0]       read_word;
  logic [6:0]       last_word;
  logic             read_last;
  logic [8:0]       rows_needed;
  logic [1:0]       pace;
  logic [1:0]       words_out;
  logic [COLUMNS:0] pending;
  logic             read_go;
  logic             skip_go;
  logic             pop;
  logic [1:0]       read_bank_slot[2];
  logic [7:0]       read_lead;

  assign read_slot = read_ptr[1:0];
  assign read_lead = desc_tile_seq[8*read_slot+:8] - drain_seq;

  // The slot's fields are registered, and the copy is not used in the cycle after the pointer moves.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_view     <= 1'b0;
      read_tile     <= 1'b0;
      read_readback <= 1'b0;
    end else begin
      read_view     <= !(read_go && read_last) && !skip_go;
      read_tile     <= read_ptr != desc_wr_ptr && !desc_kind[read_slot] && read_lead < 8'd2;
      read_readback <= read_ptr != desc_wr_ptr && desc_kind[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    read_bank  <= desc_tile_seq[8*read_slot];
    read_depth <= desc_depth[9*read_slot+:9];
    last_word  <= 7'((desc_depth[9*read_slot+:9] - 9'd1) >> 1);
  end

  assign read_last   = read_word == last_word;
  assign rows_needed = read_last ? read_depth : {1'b0, read_word, 1'b0} + 9'd2;

  assign read_go = read_view && read_tile && rows_ready[read_bank] >= rows_needed
      && pace == 2'd0 && words_out < 2'(WORDS) && pending == '0 && !halted && advance;
  assign skip_go = read_view && read_readback && pace == 2'd0 && !halted && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= 3'd0;
      read_word <= 7'd0;
      pace      <= 2'd0;
    end else if (flush) begin
      read_ptr  <= dc.slot;
      read_word <= dc.row[7:1];
      pace      <= 2'd0;
    end else if (read_go) begin
      if (read_last) begin
        read_ptr  <= read_ptr + 3'd1;
        read_word <= 7'd0;
        pace      <= read_depth[0] ? 2'd1 : 2'd2;
      end else begin
        read_word <= read_word + 7'd1;
        pace      <= 2'd1;
      end
    end else if (skip_go) begin
      read_ptr <= read_ptr + 3'd1;
    end else if (pace != 2'd0 && advance) begin
      pace <= pace - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      words_out <= 2'd0;
    end else if (read_go && !pop) begin
      words_out <= words_out + 2'd1;
    end else if (pop && !read_go) begin
      words_out <= words_out - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_bank_slot[read_bank] <= read_slot;
    end
  end

  // requests held until granted
  logic [6:0] request_word;
  logic       request_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (read_go) begin
      pending <= '1;
    end else begin
      pending <= pending & ~dr_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      request_word <= read_word;
      request_bank <= read_bank;
    end
  end

  assign dr_req  = pending;
  assign dr_bank = {(COLUMNS + 1) {request_bank}};
  assign dr_addr = {(COLUMNS + 1) {request_word}};

  // column buffers
  logic [COLUMNS:0][1:0]              expected;
  logic [COLUMNS:0][1:0]              fill;
  logic [COLUMNS:0][1:0]              write_slot;
  logic [1:0]                         head_slot;
  logic [COLUMNS:0][63:0]             head;
  logic                               heads_ready;
  logic                               buffers_empty;
  logic                               nothing_expected;

  always_comb begin
    heads_ready      = 1'b1;
    buffers_empty    = 1'b1;
    nothing_expected = 1'b1;
    for (int c = 0; c <= COLUMNS; c++) begin
      heads_ready      = heads_ready && fill[c] != 2'd0;
      buffers_empty    = buffers_empty && fill[c] == 2'd0;
      nothing_expected = nothing_expected && expected[c] == 2'd0;
    end
  end

  for (genvar c = 0; c <= COLUMNS; c++) begin : column
    logic        store;
    logic [63:0] buffer[WORDS];

    // Returns of reads made before a flush are dropped.
    assign store = dr_rvalid[c] && !halted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected[c] <= 2'd0;
      end else if (read_go && !dr_rvalid[c]) begin
        expected[c] <= expected[c] + 2'd1;
      end else if (dr_rvalid[c] && !read_go) begin
        expected[c] <= expected[c] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        fill[c]       <= 2'd0;
        write_slot[c] <= 2'd0;
      end else begin
        if (store && !pop) begin
          fill[c] <= fill[c] + 2'd1;
        end else if (pop && !store) begin
          fill[c] <= fill[c] - 2'd1;
        end
        if (store) begin
          write_slot[c] <= write_slot[c] == 2'(WORDS - 1) ? 2'd0 : write_slot[c] + 2'd1;
        end
      end
    end

    always_ff @(posedge drain_clk) begin
      if (store) begin
        buffer[write_slot[c]] <= dr_rdata[c];
      end
    end

    assign head[c] = buffer[head_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_slot <= 2'd0;
    end else if (pop) begin
      head_slot <= head_slot == 2'(WORDS - 1) ? 2'd0 : head_slot + 2'd1;
    end
  end

  // The push side takes the tile's checksum row values first and then its rows in order. The checksum row values
  // are final once the first row of the last pass is written.
  logic [2:0] push_ptr;
  logic [1:0] push_slot;
  logic       push_ready;
  logic       push_readback;
  logic       push_bank;
  logic [7:0] push_lead;
  logic [8:0] push_depth;
  logic [7:0] push_row;
  logic       push_started;
  logic       push_last;
  logic       push_data;
  logic       push_checksum;
  logic       push_word_back;
  logic       push_waiting;
  logic       odd_loaded;
  logic       from_head;
  item_t      push_item;

  assign push_slot     = push_ptr[1:0];
  assign push_ready    = push_ptr != desc_wr_ptr && advance && !halted;
  assign push_readback = desc_kind[push_slot];
  assign push_bank     = desc_tile_seq[8*push_slot];
  assign push_lead     = desc_tile_seq[8*push_slot+:8] - drain_seq;
  assign push_depth    = desc_depth[9*push_slot+:9];
  assign push_last     = {1'b0, push_row} + 9'd1 == push_depth;
  assign from_head     = !odd_loaded;

  assign push_checksum  = push_ready && !push_readback && !push_started && push_lead < 8'd2
      && rows_ready[push_bank] != 9'd0;
  assign push_data      = push_ready && !push_readback && push_started && (odd_loaded || heads_ready);
  assign push_word_back = push_ready && push_readback;

  // The word leaves its buffer with its even row, and the odd row waits in a register, so the buffer slot is free a
  // cycle sooner.
  assign pop = push_data && from_head;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      odd_loaded <= 1'b0;
    end else if (push_data) begin
      odd_loaded <= from_head && !push_row[0] && !push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr     <= 3'd0;
      push_row     <= 8'd0;
      push_started <= 1'b0;
    end else if (flush) begin
      push_ptr     <= dc.slot;
      push_row     <= dc.row;
      push_started <= 1'b1;
    end else if (push_checksum) begin
      push_started <= 1'b1;
    end else if (push_data && push_last) begin
      push_ptr     <= push_ptr + 3'd1;
      push_row     <= 8'd0;
      push_started <= 1'b0;
    end else if (push_data) begin
      push_row <= push_row + 8'd1;
    end else if (push_word_back) begin
      push_ptr <= push_ptr + 3'd1;
    end
  end

  always_comb begin
    push_item       = '0;
    push_item.valid = push_data || push_checksum || push_word_back;
    push_item.kind  = push_readback ? ITEM_READBACK : push_started ? ITEM_ROW : ITEM_CHECK;
    push_item.slot  = push_ptr;
    push_item.bank  = push_bank;
    push_item.row   = push_row;
    push_item.last  = push_last;
  end

  // transport and conversion
  logic [COLUMNS:0][31:0] push_value;
  logic [COLUMNS:0][31:0] odd_value;
  logic [COLUMNS:0][31:0] t1_value;
  logic [COLUMNS:0][31:0] t2_value;

  for (genvar c = 0; c <= COLUMNS; c++) begin : select
    always_comb begin
      if (!push_started) begin
        push_value[c] = push_bank ? csr_value[1][c] : csr_value[0][c];
      end else if (odd_loaded) begin
        push_value[c] = odd_value[c];
      end else if (push_row[0]) begin
        push_value[c] = head[c][63:32];
      end else begin
        push_value[c] = head[c][31:0];
      end
    end

    // The odd register follows the head while it holds nothing, which keeps the pop off its enable.
    always_ff @(posedge drain_clk) begin
      if (!odd_loaded) begin
        odd_value[c] <= head[c][63:32];
      end
    end
  end

  always_ff @(posedge drain_clk) begin
    if (advance) begin
      t1_value <= push_value;
      t2_value <= t1_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t1 <= '0;
      t2 <= '0;
      f1 <= '0;
      f2 <= '0;
      f3 <= '0;
      r1 <= '0;
      r2 <= '0;
    end else if (advance) begin
      t1 <= push_item;
      t2 <= t1;
      f1 <= t2;
      f2 <= f1;
      f3 <= f2;
      r1 <= f3;
      r2 <= r1;
    end
  end

  logic [COLUMNS:0][31:0] fixed;
  logic [COLUMNS:0]       saturated;

  for (genvar c = 0; c <= COLUMNS; c++) begin : convert
    fixed_from_fp32 unit (
        .clk      (drain_clk),
        .advance  (advance),
        .value    (t2_value[c]),
        .scale    (bank_scale[t2.bank]),
        .fixed    (fixed[c]),
        .saturated(saturated[c])
    );
  end

  // row values beside the conversion
  logic [COLUMNS-1:0][31:0] f1_row;
  logic [COLUMNS-1:0][31:0] f2_row;
  logic [COLUMNS-1:0][31:0] f3_row;
  logic [COLUMNS-1:0][31:0] r1_row;
  logic [COLUMNS-1:0][31:0] r2_row;
  logic [COLUMNS-1:0][31:0] dc_row;

  always_ff @(posedge drain_clk) begin
    if (advance) begin
      f1_row <= t2_value[COLUMNS-1:0];
      f2_row <= f1_row;
      f3_row <= f2_row;
      r1_row <= f3_row;
      r2_row <= r1_row;
      dc_row <= r2_row;
    end
  end

  // row check
  logic [1:0][34:0] row_tolerance;
  logic [1:0][40:0] column_tolerance;
  logic             r2_in_tolerance;

  // The tolerances follow the bank's D, P and T five cycles late and the slot's configured values two cycles late.
  // Both settle before the tile's first row reaches the check, because T is final when the last pass issues its
  // checksum row and the slot is taken at the tile's first read.
  for (genvar b = 0; b < 2; b++) begin : tolerance
    check_tolerance #(
        .COLUMNS(COLUMNS)
    ) unit (
        .clk             (drain_clk),
        .depth           (bank_depth[b]),
        .passes          (bank_passes[b]),
        .scale           (bank_scale[b]),
        .row_config      (desc_row_tol[24*read_bank_slot[b]+:24]),
        .column_config   (desc_col_tol[32*read_bank_slot[b]+:32]),
        .row_tolerance   (row_tolerance[b]),
        .column_tolerance(column_tolerance[b])
    );
  end

  row_check #(
      .COLUMNS(COLUMNS)
  ) row_sum (
      .clk         (drain_clk),
      .advance     (advance),
      .fixed       (fixed),
      .tolerance   (row_tolerance[f3.bank]),
      .in_tolerance(r2_in_tolerance)
  );

  logic [COLUMNS:0][31:0] r1_fixed;
  logic [COLUMNS:0][31:0] r2_fixed;
  logic [COLUMNS:0][31:0] dc_fixed;
  logic [COLUMNS:0]       r1_saturated;
  logic [COLUMNS:0]       r2_saturated;
  logic [COLUMNS:0]       dc_saturated;

  always_ff @(posedge drain_clk) begin
    if (advance) begin
      r1_fixed     <= fixed;
      r2_fixed     <= r1_fixed;
      dc_fixed     <= r2_fixed;
      r1_saturated <= saturated;
      r2_saturated <= r1_saturated;
      dc_saturated <= r2_saturated;
    end
  end

  // the checksum column's sign, from the conversion's input to the check's output: stage 3 is r1, stage 5 is dc
  logic [5:0] checksum_sign;

  always_ff @(posedge drain_clk) begin
    if (advance) begin
      checksum_sign <= {checksum_sign[4:0], t2_value[COLUMNS][31]};
    end
  end

  // A row that held a saturated value is recomputed, and its recheck compares the two results: the data columns
  // exactly, the checksum column at the check's resolution, and a saturated checksum value with its sign.
  logic [COLUMNS-1:0][31:0] first_row;
  logic [31:0]              first_checksum_value;
  logic                     first_checksum_sign;
  logic [COLUMNS:0]         first_saturated;
  logic                     r1_checksum_negative;
  logic                     r2_same;

  assign r1_checksum_negative = r1_saturated[COLUMNS] && checksum_sign[3];

  always_ff @(posedge drain_clk) begin
    if (advance) begin
      r2_same <= r1_row == first_row && r1_fixed[COLUMNS] == first_checksum_value && r1_saturated == first_saturated
          && r1_checksum_negative == first_checksum_sign;
    end
  end

  // The row check outcome and the item kind are registered with the row, so that the stall is a few gates after
  // flip-flops. Every flag below is cleared with the item on a flush.
  logic [2:0] rc_slot;
  logic       r2_row_item;
  logic       r2_overflow;
  logic       r2_mark;
  logic       r2_fails;
  logic       r2_recheck;
  logic       r2_first_fail;
  logic       r2_quiet;
  logic       first_overflow_only;
  logic       dc_overflow;
  logic       dc_quiet;
  logic       dc_mark;
  logic       dc_out_of_tolerance;
  logic       dc_fails;
  logic       dc_first_fail;
  logic       dc_recheck;
  logic       dc_present;
  logic       dc_check;
  logic       dc_readback;

  assign r2_row_item   = r2.valid && r2.kind == ITEM_ROW;
  assign r2_overflow   = |r2_saturated;
  assign r2_mark       = row_marks[{r2.bank, r2.row}];
  assign r2_recheck    = recheck_pending && r2.row == rc_row && r2.slot == rc_slot;
  assign r2_fails      = r2_mark || (r2_overflow ? !(r2_recheck && r2_same) : !r2_in_tolerance);
  assign r2_first_fail = r2_row_item && !r2_recheck && r2_fails;

  // The same saturated result twice, with no exponent mark, is a true overflow and leaves without a record.
  assign r2_quiet = r2_recheck && r2_overflow && !r2_fails && first_overflow_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc            <= '0;
      dc_first_fail <= 1'b0;
      dc_recheck    <= 1'b0;
      dc_quiet      <= 1'b0;
      dc_present    <= 1'b0;
      dc_check      <= 1'b0;
      dc_readback   <= 1'b0;
    end else if (advance) begin
      dc            <= flush ? '0 : r2;
      dc_first_fail <= !flush && r2_first_fail;
      dc_recheck    <= !flush && r2_row_item && r2_recheck;
      dc_quiet      <= !flush && r2_row_item && r2_quiet;
      dc_present    <= !flush && r2_row_item && !r2_first_fail;
      dc_check      <= !flush && r2.valid && r2.kind == ITEM_CHECK;
      dc_readback   <= !flush && r2.valid && r2.kind == ITEM_READBACK;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dc_overflow         <= r2_overflow;
      dc_mark             <= r2_mark;
      dc_out_of_tolerance <= !r2_overflow && !r2_in_tolerance;
      dc_fails            <= r2_fails;
    end
  end

  // row decision
  logic [8:0] dc_depth;
  logic       first_fail;
  logic       record_loaded;
  logic       record_free;
  logic       row_record;
  logic       row_waits;
  logic       deliver;
  logic       comp_busy;
  logic [7:0] out_count;

  assign dc_depth   = bank_depth[dc.bank];
  assign first_fail = dc_first_fail;

  // A recheck waits for its record, and the last row of a tile waits while the tile before it is being completed.
  assign row_waits = (dc_recheck && !dc_quiet && !record_loaded) || (dc.last && comp_busy);
  assign out_valid = (dc_present && !row_waits) || dc_readback;
  assign deliver   = out_valid && out_ready;

  // A checksum item and a failed row leave without the port.
  assign stall   = (dc_present && !(out_ready && !row_waits)) || (dc_readback && !out_ready);
  assign advance = !stall;
  assign flush   = first_fail;

  assign out_readback = dc_readback;
  assign out_row      = dc_row;
  assign out_last     = dc.last;
  assign out_flags    = {desc_frame_err[dc.slot[1:0]], dc_recheck && dc_fails, dc_recheck, dc_overflow};

  assign rb_depth    = desc_depth[9*dc.slot[1:0]+:9];
  assign rb_passes   = desc_passes[7*dc.slot[1:0]+:7];
  assign rb_row_tol  = desc_row_tol[24*dc.slot[1:0]+:24];
  assign rb_col_tol  = desc_col_tol[32*dc.slot[1:0]+:32];
  assign rb_rejected = desc_rejected[8*dc.slot[1:0]+:8];
  assign rb_dropped  = desc_dropped[8*dc.slot[1:0]+:8];
  assign rb_armed    = desc_armed[dc.slot[1:0]];

  // released rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 8'd0;
    end else if (deliver && !out_readback) begin
      out_count <= dc.last ? 8'd0 : out_count + 8'd1;
    end
  end

  // columns that held a saturated value, left out of the column check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_columns <= '0;
    end else begin
      if (deliver && !out_readback) begin
        saturated_columns[dc.bank] <= saturated_columns[dc.bank] | dc_saturated;
      end
      if (retire) begin
        saturated_columns[retire_bank] <= '0;
      end
    end
  end

  // recompute request
  logic first_checksum;
  logic first_exponent;
  logic rc_seen;
  logic inject_match;
  logic [2:0] inject_target;

  assign clear_mark    = first_fail;
  assign inject_target = desc_inj_target[3*dc.slot[1:0]+:3];
  assign inject_match  = desc_inj_valid[dc.slot[1:0]] && desc_inj_persist[dc.slot[1:0]]
      && !desc_inj_csrow[dc.slot[1:0]] && desc_inj_row[8*dc.slot[1:0]+:8] == dc.row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_req          <= 1'b0;
      halted          <= 1'b0;
      rc_seen         <= 1'b0;
      recheck_pending <= 1'b0;
    end else begin
      rc_req <= first_fail;
      if (first_fail) begin
        halted  <= 1'b1;
        rc_seen <= 1'b0;
      end else if (halted && (rc_seen || rc_done) && nothing_expected && pending == '0) begin
        halted          <= 1'b0;
        recheck_pending <= 1'b1;
      end else if (rc_done) begin
        rc_seen <= 1'b1;
      end
      if (deliver && !out_readback && dc_recheck) begin
        recheck_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_fail) begin
      rc_row          <= dc.row;
      rc_slot         <= dc.slot;
      rc_bank         <= dc.bank;
      rc_depth        <= dc_depth[7:0];
      rc_passes       <= bank_passes[dc.bank];
      rc_first_index  <= desc_first_index[7*dc.slot[1:0]+:7];
      rc_inject_bit   <= desc_inj_bit[5*dc.slot[1:0]+:5];
      rc_inject_exp_a <= inject_match && inject_target == 3'd5;
      rc_inject_exp_b <= inject_match && inject_target == 3'd6;
      for (int n = 0; n <= COLUMNS; n++) begin
        rc_inject_col[n] <= inject_match && inject_target == 3'(n);
      end
      first_checksum <= dc_out_of_tolerance || dc_overflow;
      first_exponent <= dc_mark;
      first_overflow_only  <= dc_overflow && !dc_mark;
      first_row            <= dc_row;
      first_checksum_value <= dc_fixed[COLUMNS];
      first_checksum_sign  <= dc_saturated[COLUMNS] && checksum_sign[5];
      first_saturated      <= dc_saturated;
    end
  end

  // column sums and column check
  logic [COLUMNS:0] column_failed;
  logic [1:0][COLUMNS:0] checksum_saturated;
  logic             finish;
  logic             finish_bank;
  logic [40:0]      finish_tolerance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= deliver && !out_readback && dc.last;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver && !out_readback && dc.last) begin
      finish_bank      <= dc.bank;
      finish_tolerance <= column_tolerance[dc.bank];
    end
    if (dc_check) begin
      checksum_saturated[dc.bank] <= dc_saturated;
    end
  end

  column_check #(
      .COLUMNS(COLUMNS)
  ) column_sum (
      .clk       (drain_clk),
      .start     (dc_check),
      .accumulate(deliver && !out_readback),
      .finish    (finish),
      .fixed     (dc_fixed),
      .tolerance (finish_tolerance),
      .failed    (column_failed)
  );

  // tile completion
  logic [COLUMNS:0] comp_skip;
  logic [COLUMNS:0] comp_failed;
  logic             comp_mark;
  logic             comp_record;
  logic             column_record;
  logic [6:0]       comp_passes;
  logic [7:0]       comp_depth;
  logic [COLUMNS:0] comp_columns;

  logic             comp_recorded;

  assign comp_failed  = column_failed & ~comp_skip;
  assign comp_record  = comp_busy && (comp_mark || comp_failed != '0) && !comp_recorded;
  assign comp_columns = comp_mark ? '1 : comp_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_busy     <= 1'b0;
      comp_recorded <= 1'b0;
    end else if (finish) begin
      comp_busy     <= 1'b1;
      comp_recorded <= 1'b0;
    end else if (retire) begin
      comp_busy <= 1'b0;
    end else if (column_record) begin
      comp_recorded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      retire_bank <= finish_bank;
      comp_skip   <= saturated_columns[finish_bank] | checksum_saturated[finish_bank];
      comp_mark   <= csrow_marks[finish_bank];
      comp_passes <= bank_passes[finish_bank];
      comp_depth  <= finish_bank ? bank_depth[1][7:0] : bank_depth[0][7:0];
    end
  end

  // The tile is retired the cycle after its record is taken, so that the retire does not wait on the fault port.
  assign retire = comp_busy && !comp_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_seq        <= 8'd0;
      wf_release       <= 1'b0;
      wf_release_count <= 7'd0;
    end else begin
      wf_release <= retire;
      if (retire) begin
        drain_seq        <= drain_seq + 8'd1;
        wf_release_count <= comp_passes;
      end
    end
  end

  assign drain_rows = comp_busy ? comp_depth : out_count;

  // descriptor slot release
  logic [2:0] frees_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frees_owed <= 3'd0;
    end else begin
      frees_owed <= frees_owed + 3'(retire) + 3'(deliver && out_readback) - 3'(frees_owed != 3'd0);
    end
  end

  assign desc_free = frees_owed != 3'd0;

  // fault records
  logic swap_pending;
  logic swap_record;

  assign record_free   = !rec_valid || rec_ready;
  assign swap_record   = swap_pending && record_free;
  assign column_record = comp_record && record_free && !swap_pending;
  assign row_record    = dc_recheck && !dc_quiet && !record_loaded && record_free && !swap_pending && !comp_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (swap_err) begin
      swap_pending <= 1'b1;
    end else if (swap_record) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_loaded <= 1'b0;
    end else if (row_record) begin
      record_loaded <= 1'b1;
    end else if (deliver) begin
      record_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (swap_record || column_record || row_record) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap_record) begin
      rec_data <= {drain_seq, 22'd0, 2'd3};
    end else if (column_record) begin
      rec_data <= {drain_seq, 8'd0, 7'd0, 5'(comp_columns), 4'd2};
    end else if (row_record) begin
      rec_data <= {desc_tile_seq[8*dc.slot[1:0]+:8], dc.row, 12'd0, first_exponent, first_checksum, 1'b0,
                   dc_fails};
    end
  end

  // The clock runs whenever a push could happen, so that the enable does not wait for the stall. A read's data
  // arrives at least three cycles after the read, once the expected count already holds the clock on.
  assign push_waiting = push_ptr != desc_wr_ptr && (push_started || push_readback || rows_ready[push_bank] != 9'd0);

  assign drain_active = push_waiting || !nothing_expected || !buffers_empty || t1.valid || t2.valid || f1.valid
      || f2.valid || f3.valid || r1.valid || r2.valid || dc.valid || finish || comp_busy;

  // Read-to-port latency bound. It is checked in simulation only, and a row that a stall has delayed is exempt.
  logic [31:0]            cycle;
  logic [31:0]            last_stall;
  logic [WORDS-1:0][31:0] word_time;
  logic [1:0]             time_write;
  logic [1:0]             time_read;
  logic [31:0]            odd_time;
  logic [31:0]            push_time;
  logic [31:0]            t1_time;
  logic [31:0]            t2_time;
  logic [31:0]            f1_time;
  logic [31:0]            f2_time;
  logic [31:0]            f3_time;
  logic [31:0]            r1_time;
  logic [31:0]            r2_time;
  logic [31:0]            dc_time;
  logic [31:0]            latency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle      <= 32'd0;
      last_stall <= 32'd0;
      time_write <= 2'd0;
      time_read  <= 2'd0;
    end else begin
      cycle <= cycle + 32'd1;
      if (stall) begin
        last_stall <= cycle;
      end
      if (flush) begin
        time_write <= 2'd0;
        time_read  <= 2'd0;
      end else begin
        if (read_go) begin
          word_time[time_write] <= cycle + 32'd1;
          time_write            <= time_write == 2'(WORDS - 1) ? 2'd0 : time_write + 2'd1;
        end
        if (pop) begin
          time_read <= time_read == 2'(WORDS - 1) ? 2'd0 : time_read + 2'd1;
        end
      end
    end
  end

  assign push_time = odd_loaded ? odd_time : word_time[time_read];

  always_ff @(posedge clk) begin
    if (pop) begin
      odd_time <= word_time[time_read];
    end
    if (advance) begin
      t1_time <= push_time;
      t2_time <= t1_time;
      f1_time <= t2_time;
      f2_time <= f1_time;
      f3_time <= f2_time;
      r1_time <= f3_time;
      r2_time <= r1_time;
      dc_time <= r2_time;
    end
  end

  assign latency = cycle + 32'd1 - dc_time;

  always_ff @(posedge clk) begin
    if (rst_n && deliver && !out_readback && last_stall < dc_time) begin
      assert (latency <= 32'(LATENCY_BOUND))
      else $error("row %0d reached the result port %0d cycles after its accumulator read", dc.row, latency);
    end
  end

endmodule
