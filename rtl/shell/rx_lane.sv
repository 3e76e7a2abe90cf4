// Bit and word alignment and code decoding for one sensor data lane.
module rx_lane (
  input  logic        clk,          // rx_sclk
  input  logic        rst,
  input  logic [3:0]  bits,         // bits[3] received first
  output logic        locked,
  output logic        push,         // active word of a line
  output logic [11:0] word,
  output logic        word_first,   // first active word after SAV
  output logic        flag_f,       // F and L of the line, valid with word_first
  output logic        flag_l,
  output logic        code_error    // pulse
);

  localparam logic [11:0] CODE_ONES  = 12'hFFF;
  localparam logic [11:0] CODE_ZEROS = 12'h000;

  // BIT HISTORY
  // Newest bit at position 0. A sync code is 12 ones followed by 24 zeros and
  // can end at any of the four bit offsets of the newest nibble.
  logic [38:0] history;
  logic [14:0] history_last;
  logic [3:0]  hit;

  always_ff @(posedge clk) begin
    history      <= {history[34:0], bits};
    history_last <= history[14:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) hit <= '0;
    else begin
      for (int b = 0; b < 4; b++)
        hit[b] <= history[b +: 36] == {CODE_ONES, CODE_ZEROS, CODE_ZEROS};
    end
  end

  // ALIGNMENT
  // A hit means the nibble register ends the second zero word of a code, so
  // the flag word completes three clocks later.
  logic [1:0] offset;
  logic [1:0] phase;
  logic       hit_any;
  logic [1:0] hit_offset;
  logic       hit_aligned;

  always_comb begin
    hit_any    = |hit;
    hit_offset = '0;
    for (int b = 3; b >= 0; b--) if (hit[b]) hit_offset = 2'(b);
  end

  assign hit_aligned = locked && phase == 2'd0 && hit_offset == offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      locked <= 1'b0;
      offset <= '0;
      phase  <= '0;
    end else if (hit_any && !hit_aligned) begin
      locked <= 1'b1;
      offset <= hit_offset;
      phase  <= 2'd1;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // WORD DECODE
  logic        strobe;
  logic [11:0] current;
  logic [1:0]  code_pos;      // code words seen so far
  logic        in_line;       // between SAV and the EAV ones word
  logic        line_open;     // between SAV and the EAV flag word
  logic        first_pending;
  logic        flag_ok;

  assign strobe  = locked && phase == 2'd0;
  assign current = history_last[{2'b00, offset} +: 12];
  assign flag_ok = current[11] && current[7:0] == 8'h00;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      code_pos      <= '0;
      in_line       <= 1'b0;
      line_open     <= 1'b0;
      first_pending <= 1'b0;
      flag_f        <= 1'b0;
      flag_l        <= 1'b0;
      push          <= 1'b0;
      word          <= '0;
      word_first    <= 1'b0;
      code_error    <= 1'b0;
    end else begin
      push       <= 1'b0;
      code_error <= 1'b0;

      if (hit_any && !hit_aligned) begin
        // A hit off the word boundary restarts decoding at its flag word.
        code_pos   <= 2'd3;
        in_line    <= 1'b0;
        line_open  <= 1'b0;
        code_error <= locked;
      end else if (strobe) begin
        case (code_pos)
          2'd0: begin
            if (current == CODE_ONES) begin
              code_pos <= 2'd1;
              in_line  <= 1'b0;
            end else if (in_line) begin
              push          <= 1'b1;
              word          <= current;
              word_first    <= first_pending;
              first_pending <= 1'b0;
            end
          end

          2'd1, 2'd2: begin
            if (current == CODE_ZEROS) code_pos <= code_pos + 2'd1;
            else begin
              code_pos   <= '0;
              line_open  <= 1'b0;
              code_error <= 1'b1;
            end
          end

          default: begin
            code_pos <= '0;
            if (!flag_ok) begin
              line_open  <= 1'b0;
              code_error <= 1'b1;
            end else if (!current[8]) begin
              in_line       <= 1'b1;
              line_open     <= 1'b1;
              first_pending <= 1'b1;
              flag_f        <= current[10];
              flag_l        <= current[9];
              code_error    <= line_open;
            end else begin
              line_open  <= 1'b0;
              code_error <= !line_open;
            end
          end
        endcase
      end
    end
  end

endmodule
