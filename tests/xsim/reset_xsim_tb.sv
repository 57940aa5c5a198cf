module reset_xsim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real SAFETY_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 20;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         safety_clk = 1'b0;
  logic         safety_rst_n = 1'b0;
  logic [71:0]  act_tdata = '0;
  logic         act_tvalid = 1'b0;
  logic         act_tready;
  logic         act_tlast = 1'b0;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tuser = 1'b0;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tready;
  logic         wgt_tlast = 1'b0;
  logic [127:0] res_tdata;
  logic [7:0]   res_tuser;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic         res_tlast;
  logic         fault_valid;
  logic         fault_ready = 1'b1;
  logic [31:0]  fault_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // the routed netlist takes no parameters
`ifdef GATE_NETLIST
  teaberry dut (.*);
`else
  teaberry #(
      .COLUMNS(4)
  ) dut (
      .*
  );
`endif

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(SAFETY_PERIOD_NS / 2.0) safety_clk = !safety_clk;

  int failures = 0;

  task automatic report(input string name, input logic [15:0] value, input int width);
    string bits;
    string verdict;
    logic unknown;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
    end
    unknown = $isunknown(value);
    verdict = unknown ? "unknown" : "ok";
    $display("%-12s %-16s  %s", name, bits, verdict);
    if (unknown) begin
      failures++;
    end
  endtask

  initial begin
    // reset
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    safety_rst_n = 1'b1;
    rst_n = 1'b1;

    // sample away from the clock edges
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);

    report("act_tready", 16'(act_tready), 1);
    report("wgt_tready", 16'(wgt_tready), 1);
    report("res_tvalid", 16'(res_tvalid), 1);
    report("res_tlast", 16'(res_tlast), 1);
    report("res_tuser", 16'(res_tuser), 8);
    report("fault_valid", 16'(fault_valid), 1);
    report("scan_out", scan_out, 16);

    if (failures == 0) begin
      $display("PASS");
      $finish(0);
    end
    $display("FAIL: %0d outputs unknown", failures);
    $fatal(1);
  end

endmodule
