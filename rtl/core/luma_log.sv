// Luminance by shift-add and its base-2 logarithm by leading one and an interpolated table.
module luma_log
  import ltm_pkg::*;
#(
  parameter int PPC = 2
) (
  input  logic                           clk,
  input  logic                           rst,

  // RGB STREAM
  input  logic                           in_valid,
  input  logic                           in_sol,
  input  logic                           in_eol,
  input  logic                           in_row,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [PPC-1:0][2:0][LIN_W-1:0] in_rgb,    // R in [2]

  // LUMINANCE STREAM
  output logic                           out_valid,
  output logic                           out_sol,
  output logic                           out_eol,
  output logic                           out_row,
  output logic                           out_first,
  output logic                           out_last,
  output logic [PPC-1:0][LIN_W-1:0]      out_l,
  output logic [PPC-1:0][LOG_W-1:0]     out_log    // log2(L + 1), Q5.12
);

  localparam int LATENCY = 7;

  // LOG TABLE
  // T[k] = round(4096 log2(1 + k / 64)). No entry lies within 0.009 of a
  // rounding step, so the real arithmetic of elaboration is safe.
  function automatic logic [64:0][12:0] log_entries();
    logic [64:0][12:0] entries;
    for (int k = 0; k <= 64; k++)
      entries[k] = 13'($rtoi($floor(4096.0 * $ln(1.0 + real'(k) / 64.0) / $ln(2.0) + 0.5)));
    return entries;
  endfunction

  localparam logic [64:0][12:0] LOG_TABLE = log_entries();

  // LUMINANCE
  // L = (138 R + 343 G + 31 B + 256) >> 9
  logic [28:0]      part_rb [PPC], part_g_high [PPC], part_g_low [PPC];
  logic [LIN_W-1:0] luma [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      logic [28:0] red, green, blue;
      red   = 29'(in_rgb[l][2]);
      green = 29'(in_rgb[l][1]);
      blue  = 29'(in_rgb[l][0]);
      part_rb[l]     <= (red << 7) + (red << 3) + (red << 1) + (blue << 5) - blue;
      part_g_high[l] <= (green << 8) + (green << 6) + (green << 4);
      part_g_low[l]  <= (green << 2) + (green << 1) + green + 29'd256;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      luma[l] <= LIN_W'((part_rb[l] + part_g_high[l] + part_g_low[l]) >> 9);
    end
  end

  // LEADING ONE
  logic [LIN_W:0] x_value [PPC];
  logic [4:0]     x_msb   [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      logic [LIN_W:0] x;
      logic [4:0]     msb;
      x   = {1'b0, luma[l]} + 21'd1;
      msb = '0;
      for (int b = 0; b <= LIN_W; b++) if (x[b]) msb = 5'(b);
      x_value[l] <= x;
      x_msb[l]   <= msb;
    end
  end

  // NORMALIZATION
  logic [19:0] fraction [PPC];
  logic [4:0]  n_1      [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      fraction[l] <= 20'(x_value[l] << (5'd20 - x_msb[l]));
      n_1[l]      <= x_msb[l];
    end
  end

  // TABLE AND INTERPOLATION
  logic [12:0] base     [PPC];
  logic [6:0]  rise     [PPC];
  logic [9:0]  between  [PPC];
  logic [4:0]  n_2      [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      logic [6:0] index;
      index      = {1'b0, fraction[l][19:14]};
      base[l]    <= LOG_TABLE[index];
      rise[l]    <= 7'(LOG_TABLE[index + 7'd1] - LOG_TABLE[index]);
      between[l] <= fraction[l][13:4];
      n_2[l]     <= n_1[l];
    end
  end

  logic signed [35:0] product [PPC];
  logic [12:0]        base_3  [PPC];
  logic [4:0]         n_3     [PPC];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      product[l] <= signed'({11'b0, rise[l]}) * signed'({8'b0, between[l]});
      base_3[l]  <= base[l];
      n_3[l]     <= n_2[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) begin
      out_log[l] <= {n_3[l], 12'd0} + LOG_W'(base_3[l]) + LOG_W'((product[l][16:0] + 17'd512) >> 10);
    end
  end

  // LUMINANCE DELAY
  logic [PPC-1:0][LIN_W-1:0] luma_pipe [LATENCY-2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PPC; l++) luma_pipe[0][l] <= luma[l];
    for (int i = 1; i < LATENCY - 2; i++) luma_pipe[i] <= luma_pipe[i-1];
  end

  assign out_l = luma_pipe[LATENCY-3];

  // FRAMING
  logic [5:0] frame_pipe [LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_pipe <= '{default: '0};
    end else begin
      frame_pipe[0] <= {in_valid, in_sol, in_eol, in_row, in_first, in_last};
      for (int i = 1; i < LATENCY; i++) frame_pipe[i] <= frame_pipe[i-1];
    end
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1];

endmodule
