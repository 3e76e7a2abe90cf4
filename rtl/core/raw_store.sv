// Raw store: uncorrected rows for the defect window, corrected rows for both color instances.
module raw_store
  import ltm_pkg::RAW_W;
#(
  parameter int PPC    = 2,
  parameter int COLS   = 960,   // columns per lane
  parameter int LAYOUT = 0,     // 0 one RAM per row and lane, 1 rows split at column 1024
  parameter int PORT_REG = LAYOUT,  // registered RAM ports, one more clock of write lag
  parameter int LATE   = 24     // late view behind the corrected stream, clocks
) (
  input  logic                           clk,
  input  logic                           rst,

  // RAW STREAM AND DEFECT WINDOW
  input  logic                           u_valid,
  input  logic                           u_sol,
  input  logic                           u_eol,
  input  logic                           u_row,
  input  logic                           u_first,
  input  logic                           u_last,
  input  logic [PPC-1:0][RAW_W-1:0]      u_data,
  output logic                           ud_valid,
  output logic                           ud_sol,
  output logic                           ud_eol,
  output logic                           ud_row,
  output logic                           ud_first,
  output logic                           ud_last,
  output logic [PPC-1:0][2:0][RAW_W-1:0] ud_rows,   // rows n, n-2, n-4 of input step n

  // CORRECTED STREAM AND FIRST COLOR WINDOW
  input  logic                           c_valid,
  input  logic                           c_sol,
  input  logic                           c_eol,
  input  logic                           c_row,
  input  logic                           c_first,
  input  logic                           c_last,
  input  logic [PPC-1:0][RAW_W-1:0]      c_data,
  output logic                           cd_valid,
  output logic                           cd_sol,
  output logic                           cd_eol,
  output logic                           cd_row,
  output logic                           cd_first,
  output logic                           cd_last,
  output logic [PPC-1:0][2:0][RAW_W-1:0] cd_rows,   // rows n, n-1, n-2

  // LATE VIEW, SECOND COLOR WINDOW
  // Framing describes the newest row r + 1 of the window, 16 rows behind the corrected stream.
  output logic                           ld_valid,
  output logic                           ld_sol,
  output logic                           ld_eol,
  output logic                           ld_row,
  output logic                           ld_first,
  output logic                           ld_last,
  output logic [PPC-1:0][2:0][RAW_W-1:0] ld_rows    // rows r + 1, r, r - 1
);

  localparam int RD_LAT   = 2 + LAYOUT + PORT_REG;   // write lag
  localparam int ROWS     = 23;
  localparam int U_FIRST  = 0;    // u1 .. u4
  localparam int C_FIRST  = 4;    // c1 .. c16 shift with the corrected stream
  localparam int C17      = 20;   // written with the corrected stream, read late
  localparam int C18      = 21;
  localparam int C19      = 22;
  localparam int COL_W    = 11;
  localparam int BEHIND   = 16;   // late view rows behind the corrected stream

  typedef struct packed {
    logic valid;
    logic sol;
    logic eol;
    logic row;
    logic first;
    logic last;
  } frame_t;

  typedef logic [PPC-1:0][RAW_W-1:0] beat_t;

  // ROW PORTS
  logic              re [ROWS];
  logic [COL_W-1:0]  ra [ROWS];
  logic              we [ROWS];
  logic [COL_W-1:0]  wa [ROWS];
  beat_t             wd [ROWS];
  beat_t             rd [ROWS];   // read data, RD_LAT after the request

  // RAW STREAM
  logic [COL_W-1:0]   u_count, u_col;
  frame_t             u_pipe   [RD_LAT];
  logic [COL_W-1:0]   u_col_d  [RD_LAT];
  beat_t              u_data_d [RD_LAT];

  assign u_col = u_sol ? '0 : u_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      u_count <= '0;
      u_pipe  <= '{default: '0};
    end else begin
      if (u_valid) u_count <= u_col + 1'b1;
      u_pipe[0] <= '{u_valid, u_sol, u_eol, u_row, u_first, u_last};
      for (int i = 1; i < RD_LAT; i++) u_pipe[i] <= u_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    u_col_d[0]  <= u_col;
    u_data_d[0] <= u_data;
    for (int i = 1; i < RD_LAT; i++) begin
      u_col_d[i]  <= u_col_d[i-1];
      u_data_d[i] <= u_data_d[i-1];
    end
  end

  assign {ud_valid, ud_sol, ud_eol, ud_row, ud_first, ud_last} = u_pipe[RD_LAT-1];

  always_comb begin
    for (int l = 0; l < PPC; l++) begin
      ud_rows[l][0] = u_data_d[RD_LAT-1][l];
      ud_rows[l][1] = rd[U_FIRST+1][l];
      ud_rows[l][2] = rd[U_FIRST+3][l];
    end
  end

  // CORRECTED STREAM
  logic [COL_W-1:0]   c_count, c_col;
  frame_t             c_pipe   [RD_LAT];
  logic [COL_W-1:0]   c_col_d  [RD_LAT];
  beat_t              c_data_d [RD_LAT];

  assign c_col = c_sol ? '0 : c_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_count <= '0;
      c_pipe  <= '{default: '0};
    end else begin
      if (c_valid) c_count <= c_col + 1'b1;
      c_pipe[0] <= '{c_valid, c_sol, c_eol, c_row, c_first, c_last};
      for (int i = 1; i < RD_LAT; i++) c_pipe[i] <= c_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    c_col_d[0]  <= c_col;
    c_data_d[0] <= c_data;
    for (int i = 1; i < RD_LAT; i++) begin
      c_col_d[i]  <= c_col_d[i-1];
      c_data_d[i] <= c_data_d[i-1];
    end
  end

  assign {cd_valid, cd_sol, cd_eol, cd_row, cd_first, cd_last} = c_pipe[RD_LAT-1];

  always_comb begin
    for (int l = 0; l < PPC; l++) begin
      cd_rows[l][0] = c_data_d[RD_LAT-1][l];
      cd_rows[l][1] = rd[C_FIRST][l];
      cd_rows[l][2] = rd[C_FIRST+1][l];
    end
  end

  // LATE VIEW FRAMING
  // The window of output row r reads c17 after this step has shifted it and
  // c18, c19 before, so c17 must be written at least one clock before it is
  // read at the same column.
  logic        late_active, late_ended;
  logic [10:0] late_count, late_final;
  logic        late_active_now, late_ended_now;
  logic [10:0] late_count_now, late_final_now;
  logic        late_row_now, late_first_now, late_last_now;
  frame_t      late_step;

  always_comb begin
    late_active_now = late_active | c_first;
    late_count_now  = c_first ? '0 : late_count + 11'(late_count != '1);
    late_ended_now  = c_first ? c_last : (late_ended | c_last);
    late_final_now  = c_last ? late_count_now : late_final;
    late_row_now    = late_active_now && late_count_now >= 11'(BEHIND) &&
                      (!late_ended_now || late_count_now - 11'(BEHIND) <= late_final_now);
    late_first_now  = late_active_now && late_count_now == 11'(BEHIND);
    late_last_now   = late_ended_now && late_count_now - 11'(BEHIND) == late_final_now;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      late_active <= 1'b0;
      late_ended  <= 1'b0;
      late_count  <= '1;
      late_final  <= '0;
      late_step   <= '0;
    end else if (c_valid && c_sol) begin
      late_active <= late_active_now;
      late_ended  <= late_ended_now;
      late_count  <= late_count_now;
      late_final  <= late_final_now;
      late_step   <= '{1'b1, 1'b0, 1'b0, late_row_now, late_first_now, late_last_now};
    end
  end

  frame_t late_frame;
  frame_t late_pipe [LATE];

  always_comb begin
    late_frame       = c_sol ? '{1'b1, 1'b1, 1'b0, late_row_now, late_first_now, late_last_now}
                             : late_step;
    late_frame.valid = c_valid;
    late_frame.sol   = c_sol;
    late_frame.eol   = c_eol;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      late_pipe <= '{default: '0};
    end else begin
      late_pipe[0] <= late_frame;
      for (int i = 1; i < LATE; i++) late_pipe[i] <= late_pipe[i-1];
    end
  end

  // LATE VIEW
  frame_t           l_in;
  logic [COL_W-1:0] l_count, l_col;
  frame_t           l_pipe  [RD_LAT];
  logic [COL_W-1:0] l_col_d [RD_LAT];

  assign l_in  = late_pipe[LATE-1];
  assign l_col = l_in.sol ? '0 : l_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      l_count <= '0;
      l_pipe  <= '{default: '0};
    end else begin
      if (l_in.valid) l_count <= l_col + 1'b1;
      l_pipe[0] <= l_in;
      for (int i = 1; i < RD_LAT; i++) l_pipe[i] <= l_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    l_col_d[0] <= l_col;
    for (int i = 1; i < RD_LAT; i++) l_col_d[i] <= l_col_d[i-1];
  end

  // ROW SHIFTS
  // Each row is read at the column of its view and written RD_LAT clocks
  // later with the word read from the row above.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      re[U_FIRST+k] = u_valid;
      ra[U_FIRST+k] = u_col;
      we[U_FIRST+k] = u_pipe[RD_LAT-1].valid;
      wa[U_FIRST+k] = u_col_d[RD_LAT-1];
      wd[U_FIRST+k] = (k == 0) ? u_data_d[RD_LAT-1] : rd[U_FIRST+k-1];
    end

    for (int k = 0; k < 16; k++) begin
      re[C_FIRST+k] = c_valid;
      ra[C_FIRST+k] = c_col;
      we[C_FIRST+k] = c_pipe[RD_LAT-1].valid;
      wa[C_FIRST+k] = c_col_d[RD_LAT-1];
      wd[C_FIRST+k] = (k == 0) ? c_data_d[RD_LAT-1] : rd[C_FIRST+k-1];
    end
    we[C17] = c_pipe[RD_LAT-1].valid;
    wa[C17] = c_col_d[RD_LAT-1];
    wd[C17] = rd[C_FIRST+15];

    re[C17] = l_in.valid;
    ra[C17] = l_col;
    re[C18] = l_in.valid;
    ra[C18] = l_col;
    re[C19] = l_in.valid;
    ra[C19] = l_col;
    we[C18] = l_pipe[RD_LAT-1].valid;
    wa[C18] = l_col_d[RD_LAT-1];
    wd[C18] = rd[C17];
    we[C19] = l_pipe[RD_LAT-1].valid;
    wa[C19] = l_col_d[RD_LAT-1];
    wd[C19] = rd[C18];
  end

  assign {ld_valid, ld_sol, ld_eol, ld_row, ld_first, ld_last} = l_pipe[RD_LAT-1];

  always_comb begin
    for (int l = 0; l < PPC; l++) begin
      ld_rows[l][0] = rd[C17][l];
      ld_rows[l][1] = rd[C18][l];
      ld_rows[l][2] = rd[C19][l];
    end
  end

  // TAIL WORDS OF THE SPLIT LAYOUT
  localparam int TAILS = 10;
  localparam int TAIL_FIRST [TAILS] = '{0, 3, 4, 7, 10, 13, 16, 19, 20, 21};
  localparam int TAIL_ROWS  [TAILS] = '{3, 1, 3, 3, 3, 3, 3, 1, 1, 2};

  function automatic int tail_of(int r);
    for (int t = 0; t < TAILS; t++)
      if (r >= TAIL_FIRST[t] && r < TAIL_FIRST[t] + TAIL_ROWS[t]) return t;
    return 0;
  endfunction

  // RAMS
  if (LATE <= RD_LAT) begin : g_check_late
    $error("late view must trail the c17 write");
  end

  if (LAYOUT == 0) begin : g_direct

    localparam int ADDR_W = $clog2(COLS);

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic              we_port, re_port;
      logic [ADDR_W-1:0] wa_port, ra_port;
      beat_t             wd_port;

      if (PORT_REG != 0) begin : g_port_reg
        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            we_port <= 1'b0;
            re_port <= 1'b0;
          end else begin
            we_port <= we[r];
            re_port <= re[r];
          end
        end

        always_ff @(posedge clk) begin
          wa_port <= wa[r][ADDR_W-1:0];
          ra_port <= ra[r][ADDR_W-1:0];
          wd_port <= wd[r];
        end
      end else begin : g_port_wire
        assign we_port = we[r];
        assign re_port = re[r];
        assign wa_port = wa[r][ADDR_W-1:0];
        assign ra_port = ra[r][ADDR_W-1:0];
        assign wd_port = wd[r];
      end

      for (genvar l = 0; l < PPC; l++) begin : g_lane
        logic [RAW_W-1:0] q;

        sdp_ram #(.WIDTH(RAW_W), .DEPTH(COLS)) u_ram (
          .clk     (clk),
          .wr_en   (we_port),
          .wr_addr (wa_port),
          .wr_data (wd_port[l]),
          .rd_en   (re_port),
          .rd_addr (ra_port),
          .rd_data (q)
        );

        always_ff @(posedge clk) rd[r][l] <= q;
      end
    end

  end else begin : g_split

    if (PPC != 1 || COLS <= 1024 || COLS > 1280) begin : g_check_size
      $error("split raw store holds one lane of 1025 to 1280 columns");
    end

    // Columns 0 to 1023 of a row sit in a RAM of its own, and columns 1024 to
    // 1279 of up to three rows share one 256 x 36 RAM. A 12-bit field straddles
    // two byte enables, so a tail word is always written whole, and only rows
    // that are read at one column and written at one column share a word:
    // u1-u4 with each other, c1-c16 with each other, c18 with c19. Row c17 is
    // written with the corrected stream and read with the late view, so its
    // tail word is its own.

    // HEADS
    logic [RAW_W-1:0] head_q [ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_head
      logic       we_port_copy, re_port_copy;
      logic [9:0] wa_port_copy, ra_port_copy;
      beat_t      wd_port;

      if (PORT_REG != 0) begin : g_port_reg
        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            we_port_copy <= 1'b0;
            re_port_copy <= 1'b0;
          end else begin
            we_port_copy <= we[r] && !wa[r][10];
            re_port_copy <= re[r] && !ra[r][10];
          end
        end

        always_ff @(posedge clk) begin
          wa_port_copy <= wa[r][9:0];
          ra_port_copy <= ra[r][9:0];
          wd_port      <= wd[r];
        end
      end else begin : g_port_wire
        assign we_port_copy = we[r] && !wa[r][10];
        assign re_port_copy = re[r] && !ra[r][10];
        assign wa_port_copy = wa[r][9:0];
        assign ra_port_copy = ra[r][9:0];
        assign wd_port      = wd[r];
      end

      sdp_ram #(.WIDTH(RAW_W), .DEPTH(1024)) u_ram (
        .clk     (clk),
        .wr_en   (we_port_copy),
        .wr_addr (wa_port_copy),
        .wr_data (wd_port[0]),
        .rd_en   (re_port_copy),
        .rd_addr (ra_port_copy),
        .rd_data (head_q[r])
      );
    end

    // TAILS
    logic [3*RAW_W-1:0] tail_q [TAILS];

    for (genvar t = 0; t < TAILS; t++) begin : g_tail
      localparam int FIRST = TAIL_FIRST[t];
      localparam int WIDTH = TAIL_ROWS[t] * RAW_W;

      logic             we_port_copy, re_port_copy;
      logic [7:0]       wa_port_copy, ra_port_copy;
      logic [WIDTH-1:0] wd_word, wd_port, q;

      always_comb
        for (int j = 0; j < TAIL_ROWS[t]; j++) wd_word[j*RAW_W +: RAW_W] = wd[FIRST+j][0];

      if (PORT_REG != 0) begin : g_port_reg
        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            we_port_copy <= 1'b0;
            re_port_copy <= 1'b0;
          end else begin
            we_port_copy <= we[FIRST] && wa[FIRST][10];
            re_port_copy <= re[FIRST] && ra[FIRST][10];
          end
        end

        always_ff @(posedge clk) begin
          wa_port_copy <= wa[FIRST][7:0];
          ra_port_copy <= ra[FIRST][7:0];
          wd_port      <= wd_word;
        end
      end else begin : g_port_wire
        assign we_port_copy = we[FIRST] && wa[FIRST][10];
        assign re_port_copy = re[FIRST] && ra[FIRST][10];
        assign wa_port_copy = wa[FIRST][7:0];
        assign ra_port_copy = ra[FIRST][7:0];
        assign wd_port      = wd_word;
      end

      sdp_ram #(.WIDTH(WIDTH), .DEPTH(256)) u_ram (
        .clk     (clk),
        .wr_en   (we_port_copy),
        .wr_addr (wa_port_copy),
        .wr_data (wd_port),
        .rd_en   (re_port_copy),
        .rd_addr (ra_port_copy),
        .rd_data (q)
      );

      assign tail_q[t] = (3 * RAW_W)'(q);
    end

    // READ SELECT
    // Every row keeps its own copy of the head or tail choice, so that no
    // select net spans the store.
    for (genvar r = 0; r < ROWS; r++) begin : g_pick
      localparam int T = tail_of(r);
      localparam int J = r - TAIL_FIRST[T];

      logic [PORT_REG+1:0] high_copy;
      logic [RAW_W-1:0]    head_q_reg, tail_q_reg;

      always_ff @(posedge clk) begin
        high_copy  <= {high_copy[PORT_REG:0], ra[r][10]};
        head_q_reg <= head_q[r];
        tail_q_reg <= tail_q[T][J*RAW_W +: RAW_W];
        rd[r][0]   <= high_copy[PORT_REG+1] ? tail_q_reg : head_q_reg;
      end
    end

`ifndef SYNTHESIS
    // Rows of one tail word must be read at one column and written at one
    // column in every clock, or a word is lost.
    always_ff @(posedge clk) begin
      for (int t = 0; t < TAILS; t++)
        for (int j = 1; j < TAIL_ROWS[t]; j++) begin
          int r0, r1;
          r0 = TAIL_FIRST[t];
          r1 = r0 + j;
          if (we[r0] != we[r1] || (we[r0] && wa[r0] != wa[r1]))
            $error("raw_store: rows %0d and %0d write tail RAM %0d at two columns", r0, r1, t);
          if (re[r0] != re[r1] || (re[r0] && ra[r0] != ra[r1]))
            $error("raw_store: rows %0d and %0d read tail RAM %0d at two columns", r0, r1, t);
        end
    end
`endif

  end

endmodule
