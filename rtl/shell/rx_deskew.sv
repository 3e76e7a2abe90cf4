// Lane deskew, aligning the four lanes of a sensor on their first active word.
module rx_deskew (
  input  logic             clk,         // rx_sclk
  input  logic             rst,
  input  logic [3:0]       push,
  input  logic [3:0][11:0] word,
  input  logic [3:0]       word_first,
  input  logic [3:0]       flag_f,
  input  logic [3:0]       flag_l,
  output logic             out_valid,
  output logic [3:0][11:0] out_pix,     // pixel 4i + j from lane j
  output logic             out_sol,
  output logic             out_first,
  output logic             out_last,
  output logic             skew_error   // pulse
);

  // Four words per lane hold a skew of up to three word times between the
  // earliest and the latest lane.
  localparam int SLOTS = 4;

  // slot word fields
  localparam int FIRST = 14;
  localparam int FLAG_F = 13;
  localparam int FLAG_L = 12;

  logic [14:0] slot [4][SLOTS];
  logic [1:0] wr_index [4];
  logic [1:0] rd_index [4];
  logic [2:0] count [4];
  logic [3:0] waiting;      // dropping words until the next first word

  // POP DECISION
  logic [14:0] head [4];
  logic [3:0] ready;
  logic [3:0] accept;
  logic [3:0] overflow;
  logic       pop;
  logic       first_mismatch;
  logic       flag_mismatch;
  logic       recover;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      head[j]  = slot[j][rd_index[j]];
      ready[j] = count[j] != 3'd0;
      accept[j] = push[j] && !(waiting[j] && !word_first[j]);
    end

    pop = &ready;

    first_mismatch = 1'b0;
    flag_mismatch  = 1'b0;
    for (int j = 1; j < 4; j++) begin
      if (head[j][FIRST] != head[0][FIRST]) first_mismatch = 1'b1;
      if (head[j][FLAG_F] != head[0][FLAG_F] || head[j][FLAG_L] != head[0][FLAG_L]) flag_mismatch = 1'b1;
    end

    for (int j = 0; j < 4; j++)
      overflow[j] = accept[j] && count[j] == 3'(SLOTS) && !pop;

    recover = (pop && first_mismatch) || (|overflow);
  end

  // LANE BUFFERS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      if (accept[j]) slot[j][wr_index[j]] <= {word_first[j], flag_f[j], flag_l[j], word[j]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      waiting <= '1;
      for (int j = 0; j < 4; j++) begin
        wr_index[j] <= '0;
        rd_index[j] <= '0;
        count[j]    <= '0;
      end
    end else if (recover) begin
      waiting <= '1;
      for (int j = 0; j < 4; j++) begin
        wr_index[j] <= '0;
        rd_index[j] <= '0;
        count[j]    <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (accept[j]) begin
          waiting[j]  <= 1'b0;
          wr_index[j] <= wr_index[j] + 2'd1;
        end
        if (pop) rd_index[j] <= rd_index[j] + 2'd1;
        count[j] <= count[j] + 3'(accept[j]) - 3'(pop);
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_sol    <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      out_valid  <= pop && !recover;
      out_sol    <= head[0][FIRST];
      out_first  <= head[0][FLAG_F];
      out_last   <= head[0][FLAG_L];
      skew_error <= recover || (pop && head[0][FIRST] && flag_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) out_pix[j] <= head[j][11:0];
  end

endmodule
