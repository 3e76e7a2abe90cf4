// Frame key: Lw, A and beta from the smoothed log mean of the closed frames.
module frame_key
  import ltm_pkg::LOG_W;
  import ltm_pkg::SUR_W;
  import ltm_weights_pkg::NS;
  import ltm_weights_pkg::C_BETA;
#(
  parameter int KEY_SHIFT = 3                     // smoothing shift K, 0 keeps each frame's own mean
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     frame_start,   // a run starts START_DELAY clocks later
  input  logic                     lost,          // receiver held, level
  input  logic [LOG_W-1:0]         stats_mean,
  input  logic                     stats_valid,
  input  logic [15:0]              key_recip,     // Q4.12
  input  logic [15:0]              default_log,   // Q5.11

  output logic [SUR_W-1:0]         lw,
  output logic [SUR_W-1:0]         a_key,
  output logic [NS-1:0][SUR_W-1:0] beta,
  output logic                     key_default,   // the current key came from DEFAULT_LOG
  output logic                     busy
);

  localparam int START_DELAY = 16;
  localparam int PROD_W      = SUR_W + 16;
  localparam int VALUE_W     = 16 + 31;      // p << i for i up to 31

  // POWER TABLE
  // E[j] = round(2^14 * 2^(j / 64)), rounded half up, kept as E[k] and
  // E[k+1] - E[k] for k = 0 .. 63
  function automatic int power_of(int j);
    return $rtoi($floor(16384.0 * $pow(2.0, real'(j) / 64.0) + 0.5));
  endfunction

  function automatic logic [63:0][15:0] power_base();
    logic [63:0][15:0] table_out;
    for (int k = 0; k < 64; k++) table_out[k] = 16'(power_of(k));
    return table_out;
  endfunction

  function automatic logic [63:0][8:0] power_step();
    logic [63:0][8:0] table_out;
    for (int k = 0; k < 64; k++) table_out[k] = 9'(power_of(k + 1) - power_of(k));
    return table_out;
  endfunction

  localparam logic [63:0][15:0] POWER_BASE = power_base();
  localparam logic [63:0][8:0]  POWER_STEP = power_step();

  // SMOOTHED MEAN
  // S = S + (m - (S >> K)), seeded with m << K. The difference may wrap, but
  // S stays below (max m + 1) << K, so LOG_W + K bits hold the sum. Written
  // as S - (S >> K) + m, synthesis built a carry-save stage of about 20 LUTs.
  localparam int STATE_W = LOG_W + KEY_SHIFT;

  logic [STATE_W-1:0] smoothed;        // S
  logic [STATE_W-1:0] smoothed_next;
  logic [LOG_W-1:0]   mean_kept;       // S >> K
  logic               mean_known;
  logic               restarted;       // receiver held since the last frame start

  assign mean_kept     = smoothed[STATE_W-1:KEY_SHIFT];
  assign smoothed_next = mean_known ? smoothed + (STATE_W'(stats_mean) - STATE_W'(mean_kept))
                                    : STATE_W'(stats_mean) << KEY_SHIFT;

  // The receiver hold can end before the frame in flight closes its
  // statistics, so the state is dropped again at the first frame start after
  // the release.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      smoothed   <= '0;
      mean_known <= 1'b0;
      restarted  <= 1'b0;
    end else begin
      if (lost) restarted <= 1'b1;
      else if (frame_start) restarted <= 1'b0;

      if (lost || (frame_start && restarted)) begin
        mean_known <= 1'b0;
      end else if (stats_valid) begin
        smoothed   <= smoothed_next;
        mean_known <= 1'b1;
      end
    end
  end

  // Settings are copied at the frame start, so the run waits for them.
  logic [$clog2(START_DELAY+1)-1:0] delay;
  logic                             start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) delay <= '0;
    else if (frame_start) delay <= START_DELAY[$bits(delay)-1:0];
    else if (delay != '0) delay <= delay - 1'b1;
  end

  assign start = delay == 1;

  // SERIAL MULTIPLIER
  // One bit of the 16-bit operand per clock, least significant first.
  logic [PROD_W-1:0] mul_a;
  logic [15:0]       mul_b;
  logic [PROD_W-1:0] product;
  logic [4:0]        mul_step;
  logic              mul_done;      // product final, for one clock
  logic              mul_load;
  logic [SUR_W-1:0]  load_a;
  logic [15:0]       load_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mul_a    <= '0;
      mul_b    <= '0;
      product  <= '0;
      mul_step <= '0;
      mul_done <= 1'b0;
    end else begin
      mul_done <= mul_step == 5'd1;
      if (mul_load) begin
        mul_a    <= PROD_W'(load_a);
        mul_b    <= load_b;
        product  <= '0;
        mul_step <= 5'd16;
      end else if (mul_step != '0) begin
        if (mul_b[0]) product <= product + mul_a;
        mul_a    <= mul_a << 1;
        mul_b    <= mul_b >> 1;
        mul_step <= mul_step - 5'd1;
      end
    end
  end

  // ROUND AND CLAMP
  // clamp((value + 2^(k-1)) >> k, low, 2^22 - 1) with k = 12 or 8
  logic [VALUE_W-1:0] round_in;
  logic               round_wide;   // k = 12
  logic               round_low;    // low = 1
  logic [SUR_W-1:0]   round_out;
  logic [SUR_W-1:0]   rounded;      // round_out one clock later

  always_comb begin
    logic [VALUE_W-1:0] total;
    logic [VALUE_W-1:0] shifted;
    total     = round_in + (round_wide ? VALUE_W'(2048) : VALUE_W'(128));
    shifted   = round_wide ? total >> 12 : total >> 8;
    if (|shifted[VALUE_W-1:SUR_W]) round_out = '1;
    else if (round_low && shifted[SUR_W-1:0] == '0) round_out = SUR_W'(1);
    else round_out = shifted[SUR_W-1:0];
  end

  // The rounding chain reaches the key registers beside the scale select
  // only after a full clock in B, so its result is registered and every
  // write of Lw, A or beta waits one clock in a state of its own.
  always_ff @(posedge clk) rounded <= round_out;

  // SEQUENCE
  typedef enum logic [2:0] {IDLE, POWER_RUN, SCALE_RUN, LW_TAKE, KEY_RUN, KEY_TAKE, BETA_RUN, BETA_TAKE} state_t;

  state_t                state;
  logic [LOG_W-1:0]      mean_select;
  logic [4:0]            exponent;
  logic [15:0]           power_low;
  logic [VALUE_W-1:0]    scaled;        // p << i
  logic [$clog2(NS)-1:0] scale;
  logic                  run_default;

  assign mean_select = mean_known ? mean_kept : {default_log, 1'b0};

  always_comb begin
    round_in   = (state == SCALE_RUN) ? scaled : VALUE_W'(product);
    round_wide = state != BETA_RUN;
    round_low  = state != BETA_RUN;
  end

  always_comb begin
    mul_load = 1'b0;
    load_a   = '0;
    load_b   = '0;
    case (state)
      // interpolation product (E[k+1] - E[k]) * r
      IDLE: if (start) begin
        mul_load = 1'b1;
        load_a   = SUR_W'(POWER_STEP[mean_select[11:6]]);
        load_b   = 16'(mean_select[5:0]);
      end
      LW_TAKE: begin
        mul_load = 1'b1;
        load_a   = rounded;
        load_b   = key_recip;
      end
      KEY_TAKE: begin
        mul_load = 1'b1;
        load_a   = lw;
        load_b   = 16'(C_BETA[0]);
      end
      BETA_TAKE: if (scale != $bits(scale)'(NS - 1)) begin
        mul_load = 1'b1;
        load_a   = lw;
        load_b   = 16'(C_BETA[scale + 1'b1]);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      exponent    <= '0;
      power_low   <= '0;
      scaled      <= '0;
      scale       <= '0;
      run_default <= 1'b0;
      lw          <= SUR_W'(1);
      a_key       <= SUR_W'(1);
      beta        <= '0;
      key_default <= 1'b1;
    end else begin
      case (state)
        IDLE: if (start) begin
          state       <= POWER_RUN;
          exponent    <= mean_select[16:12];
          power_low   <= POWER_BASE[mean_select[11:6]];
          run_default <= !mean_known;
        end

        // p = E[k] + ((product + 32) >> 6), then p << i one bit per clock
        POWER_RUN: if (mul_done) begin
          logic [PROD_W-1:0] step_part;
          step_part = (product + PROD_W'(32)) >> 6;
          state  <= SCALE_RUN;
          scaled <= VALUE_W'(power_low) + VALUE_W'(step_part);
        end

        SCALE_RUN: begin
          if (exponent != '0) begin
            scaled   <= scaled << 1;
            exponent <= exponent - 5'd1;
          end else begin
            state <= LW_TAKE;
          end
        end

        LW_TAKE: begin
          state <= KEY_RUN;
          lw    <= rounded;
        end

        KEY_RUN: if (mul_done) state <= KEY_TAKE;

        KEY_TAKE: begin
          state <= BETA_RUN;
          scale <= '0;
          a_key <= rounded;
        end

        BETA_RUN: if (mul_done) state <= BETA_TAKE;

        BETA_TAKE: begin
          beta[scale] <= rounded;
          if (scale == $bits(scale)'(NS - 1)) begin
            state       <= IDLE;
            key_default <= run_default;
          end else begin
            state <= BETA_RUN;
            scale <= scale + 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
