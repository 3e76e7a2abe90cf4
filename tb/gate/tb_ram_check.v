// Inferred block RAM in the netlist against its own RTL, cycle by cycle
`timescale 1ps/1ps
module tb_ram_check;
  reg         clk;
  reg  [10:0] raddr9;
  reg  [9:0]  waddr18, raddr18;
  reg  [8:0]  waddr36, raddr36;
  reg         we18, we36;
  reg  [17:0] wdata18;
  reg  [35:0] wdata36;
  wire [80:0] rtl_out, gate_out;

  ram_check rtl (
    .clk (clk), .raddr9 (raddr9), .waddr18 (waddr18), .raddr18 (raddr18), .waddr36 (waddr36),
    .raddr36 (raddr36), .we18 (we18), .we36 (we36), .wdata18 (wdata18), .wdata36 (wdata36),
    .rom9 (rtl_out[8:0]), .rom18 (rtl_out[26:9]), .q18 (rtl_out[44:27]), .q36 (rtl_out[80:45])
  );

  ram_check_gate gate (
    .clk (clk), .raddr9 (raddr9), .waddr18 (waddr18), .raddr18 (raddr18), .waddr36 (waddr36),
    .raddr36 (raddr36), .we18 (we18), .we36 (we36), .wdata18 (wdata18), .wdata36 (wdata36),
    .rom9 (gate_out[8:0]), .rom18 (gate_out[26:9]), .q18 (gate_out[44:27]), .q36 (gate_out[80:45])
  );

  // The first 1100 steps fill both RAMs in order, then every port runs at
  // random, writes and reads of one address in one clock included.
  integer step, errors, compared;

  initial begin
    clk      = 1'b0;
    errors   = 0;
    compared = 0;
    for (step = 0; step < 20000; step = step + 1) begin
      raddr9  = $random;
      raddr18 = $random;
      waddr18 = $random;
      raddr36 = $random;
      waddr36 = $random;
      we18    = $random;
      we36    = $random;
      wdata18 = $random;
      wdata36 = {$random, $random};
      if (step < 1100) begin
        we18    = 1'b1;
        we36    = 1'b1;
        waddr18 = step;
        waddr36 = step;
        raddr18 = step - 2;
        raddr36 = step - 3;
      end
      #5000 clk = 1'b1;
      #5000 clk = 1'b0;
      if (step > 1200) begin
        compared = compared + 1;
        if (rtl_out !== gate_out) begin
          errors = errors + 1;
          if (errors <= 10) $display("MISMATCH step %0d: RTL %h, netlist %h", step, rtl_out, gate_out);
        end
      end
    end
    $display("RAMCHECK_RESULT %0s compared=%0d errors=%0d", errors == 0 ? "PASS" : "FAIL", compared, errors);
    $finish;
  end
endmodule
