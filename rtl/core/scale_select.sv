// Scale selection: the widest surround whose smaller pairs all pass the threshold test.
module scale_select
  import ltm_pkg::SUR_W;
  import ltm_weights_pkg::NS;
#(
  parameter int PPC = 2
) (
  input  logic                             clk,
  input  logic                             rst,

  // per frame, taken at the first beat of row 0
  input  logic [3:0]                       eps_mant,
  input  logic [3:0]                       eps_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NS-1:0][SUR_W-1:0]         beta,      // the widest scale has no pair, so beta[NS-1] is unused
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                             first_next,  // the next beat is the first of row 0
  input  logic                             in_valid,
  input  logic                             in_sol,
  input  logic                             in_eol,
  input  logic                             in_row,
  input  logic                             in_first,
  input  logic                             in_last,
  input  logic [PPC-1:0][NS-1:0][SUR_W-1:0] in_s,

  output logic                             out_valid,
  output logic                             out_sol,
  output logic                             out_eol,
  output logic                             out_row,
  output logic                             out_first,
  output logic                             out_last,
  output logic [PPC-1:0][SUR_W-1:0]        out_v,
  output logic [PPC-1:0][3:0]              out_sel
);

  localparam int LATENCY = 5;
  localparam int PAIRS   = NS - 1;
  localparam int BASE_W  = SUR_W + 1;        // S + beta
  localparam int RHS_W   = BASE_W + 4;       // EPS_MANT * (S + beta)

  // FRAMING
  logic [LATENCY-1:0][5:0] frame_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_pipe <= '0;
    else frame_pipe <= {frame_pipe[LATENCY-2:0], {in_valid, in_sol, in_eol, in_row, in_first, in_last}};
  end

  assign {out_valid, out_sol, out_eol, out_row, out_first, out_last} = frame_pipe[LATENCY-1];

  // FRAME PARAMETERS
  // The unit keeps its own registered copy of EPS and of beta, one clock
  // behind their sources. Beta is written by the key unit within about 250
  // clocks of the frame start, many lines before row 0 reaches this unit.
  logic [3:0]                  mant_copy;
  logic [3:0]                  shift_copy;
  logic [PAIRS-1:0][SUR_W-1:0] beta_copy;

  always_ff @(posedge clk) begin
    mant_copy  <= eps_mant;
    shift_copy <= eps_shift;
    beta_copy  <= beta[PAIRS-1:0];
  end

  // Every surround rides along to the final multiplexer.
  logic [3:0][PPC-1:0][NS-1:0][SUR_W-1:0] s_pipe;

  always_ff @(posedge clk) begin
    s_pipe <= {s_pipe[2:0], in_s};
  end

  for (genvar lane = 0; lane < PPC; lane++) begin : g_lane
    logic [PAIRS-1:0] pass;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic signed [SUR_W:0] difference;
      logic [BASE_W-1:0]     base;
      logic [SUR_W-1:0]      magnitude;
      logic [RHS_W-1:0]      rhs;

      // Each pair takes its frame parameters on its own copy of the load,
      // registered from the beat before the first beat of row 0 so that it
      // is asserted with that beat. Beta meets the beat's surround in the
      // next clock, so a load registered from the beat itself would come
      // too late.
      logic                  load_copy;
      logic [3:0]            mant;
      logic [3:0]            shift;
      logic [SUR_W-1:0]      beta_frame;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) load_copy <= 1'b0;
        else     load_copy <= first_next;
      end

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          mant       <= '0;
          shift      <= '0;
          beta_frame <= '0;
        end else if (load_copy) begin
          mant       <= mant_copy;
          shift      <= shift_copy;
          beta_frame <= beta_copy[pair];
        end
      end

      // difference and base
      always_ff @(posedge clk) begin
        difference <= $signed({1'b0, s_pipe[0][lane][pair]}) - $signed({1'b0, s_pipe[0][lane][pair+1]});
        base       <= BASE_W'(s_pipe[0][lane][pair]) + BASE_W'(beta_frame);
      end

      // magnitude and EPS_MANT * base
      always_ff @(posedge clk) begin
        magnitude <= difference[SUR_W] ? SUR_W'(-difference) : SUR_W'(difference);
        rhs       <= ((mant[0] ? RHS_W'(base)      : '0) + (mant[1] ? RHS_W'(base) << 1 : '0))
                   + ((mant[2] ? RHS_W'(base) << 2 : '0) + (mant[3] ? RHS_W'(base) << 3 : '0));
      end

      // The right side is below 2^27, so the shifted magnitude is formed only
      // in its low 27 bits, and any bit pushed above them fails the pair.
      always_ff @(posedge clk) begin
        logic [RHS_W-1:0] lhs_low;
        logic [SUR_W:0]   above;     // above[j]: a one at bit j or higher
        logic             lhs_high;
        above[SUR_W] = 1'b0;
        for (int j = SUR_W - 1; j >= 0; j--) above[j] = above[j+1] | magnitude[j];
        lhs_low  = RHS_W'(magnitude) << shift;
        lhs_high = (shift >= 4'(RHS_W - SUR_W)) ? above[5'(RHS_W) - 5'(shift)] : 1'b0;
        pass[pair] <= !lhs_high && lhs_low < rhs;
      end
    end

    // PRIORITY
    // Scale s is taken when pairs 0 .. s-1 pass and pair s fails. The widest
    // scale has no pair above it, which counts as a failing one.
    logic [NS-1:0] fails;
    logic [NS-1:0] take;

    assign fails = {1'b1, ~pass};

    always_comb begin
      logic below;
      below = 1'b1;
      for (int s = 0; s < NS; s++) begin
        take[s] = below && fails[s];
        below   = below && !fails[s];
      end
    end

    always_ff @(posedge clk) begin
      logic [SUR_W-1:0] chosen;
      logic [3:0]       index;
      chosen = '0;
      index  = '0;
      for (int s = 0; s < NS; s++) begin
        chosen |= take[s] ? s_pipe[3][lane][s] : '0;
        index  |= take[s] ? 4'(s) : '0;
      end
      out_v[lane]   <= chosen;
      out_sel[lane] <= index;
    end
  end

endmodule
