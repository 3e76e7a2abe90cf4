// Gamma: Q0.12 display values to 8-bit sRGB codes through a block RAM table.
module gamma_lut
  import ltm_pkg::DISP_W;
  import gamma_pkg::GAMMA_PAIR;
#(
  parameter int PPC = 2
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            in_valid,
  input  logic                            in_sol,
  input  logic                            in_eol,
  input  logic                            in_row,
  input  logic                            in_first,
  input  logic                            in_last,
  input  logic [PPC-1:0][2:0][DISP_W-1:0] in_rgb,

  output logic                            out_valid,
  output logic                            out_sol,
  output logic                            out_eol,
  output logic                            out_row,
  output logic                            out_first,
  output logic                            out_last,
  output logic [PPC-1:0][2:0][7:0]        out_rgb      // R in [2], so a lane reads as {R, G, B}
);

  localparam int LATENCY = 2;
  localparam int LOOKUPS = 3 * PPC;
  localparam int COPIES  = (LOOKUPS + 1) / 2;   // two read ports per block RAM

  // FRAMING
  logic [LATENCY-1:0][5:0] frame_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_pipe <= '0;
    else frame_pipe <= {frame_pipe[LATENCY-2:0], {in_valid, in_sol, in_eol, in_row, in_first, in_last}};
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1];

  // TABLE COPIES
  logic [LOOKUPS-1:0][DISP_W-1:0] code_in;
  logic [LOOKUPS-1:0][8:0]        pair;
  logic [LOOKUPS-1:0]             odd;

  assign code_in = in_rgb;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [8:0] pair_rom [2048];

    initial pair_rom = GAMMA_PAIR;

    for (genvar port = 0; port < 2; port++) begin : g_port
      if (2 * copy + port < LOOKUPS) begin : g_read
        localparam int K = 2 * copy + port;

        always_ff @(posedge clk) begin
          pair[K] <= pair_rom[code_in[K][DISP_W-1:1]];
          odd[K]  <= code_in[K][0];
        end
      end
    end
  end

  // odd entries step from their even neighbour
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOOKUPS; k++) out_rgb[k / 3][k % 3] <= pair[k][7:0] + 8'(odd[k] && pair[k][8]);
  end

endmodule
