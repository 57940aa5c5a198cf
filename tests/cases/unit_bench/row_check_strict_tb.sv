// row_check_tb expecting a difference equal to the tolerance to fail, which the
// row check lets through, so the bench prints FAIL and still exits 0
module row_check_strict_tb;

  localparam int COLUMNS = 4;
  localparam int ROWS = 100000;

  logic                   clk = 1'b0;
  logic                   advance = 1'b1;
  logic [COLUMNS:0][31:0] fixed = '0;
  logic [34:0]            tolerance = '0;
  logic                   in_tolerance;

  row_check #(.COLUMNS(COLUMNS)) dut (.*);

  always #5 clk = !clk;

  function automatic logic [31:0] pick_fixed();
    case ($urandom_range(0, 4))
      0: return 32'h7FFF_FFFF;
      1: return 32'h8000_0001;
      2: return 32'($signed($urandom_range(0, 2000)) - 1000);
      default: return $urandom;
    endcase
  endfunction

  logic   expect_in[3];
  longint difference;
  longint limit;
  int     errors = 0;
  int     checked = 0;
  int     seed = 11;

  initial begin
    void'($urandom(seed));
    for (int i = 0; i < ROWS; i++) begin
      difference = 0;
      for (int n = 0; n <= COLUMNS; n++) begin
        fixed[n] = pick_fixed();
      end
      if (i % 3 == 0) begin
        fixed[COLUMNS] = 32'($signed(fixed[0]) + $signed(fixed[1]) + $signed(fixed[2]) + $signed(fixed[3])
            + $signed($urandom_range(0, 64)) - 32);
      end
      for (int n = 0; n < COLUMNS; n++) begin
        difference += longint'($signed(fixed[n]));
      end
      difference -= longint'($signed(fixed[COLUMNS]));
      case ($urandom_range(0, 3))
        0: limit = 64'd1 << 34;
        1: limit = difference < 0 ? -difference : difference;
        2: limit = (difference < 0 ? -difference : difference) - 1;
        default: limit = longint'($urandom_range(0, 40));
      endcase
      if (limit < 0) begin
        limit = 0;
      end
      if (limit > (64'd1 << 34)) begin
        limit = 64'd1 << 34;
      end
      // the tolerance is taken with the values
      tolerance = 35'(limit);
      expect_in[0] = difference < limit && difference > -limit;
      @(posedge clk);
      #1;
      if (i >= 2) begin
        checked++;
        if (in_tolerance !== expect_in[1]) begin
          errors++;
        end
      end
      expect_in[2] = expect_in[1];
      expect_in[1] = expect_in[0];
    end
    if (errors == 0) begin
      $display("row_check: %0d rows checked, PASS", checked);
    end else begin
      $display("row_check: %0d of %0d rows wrong, FAIL", errors, checked);
    end
    $finish;
  end

endmodule
