// Raw store: uncorrected rows for the defect window, corrected rows for both color instances.
module raw_store
  import ltm_pkg::RAW_W;
#(
  parameter int PPC    = 2,
  parameter int COLS   = 960,   // columns per lane
  parameter int LAYOUT = 0,     // 0 one RAM per row and lane, 1 rotated groups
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

  localparam int RD_LAT   = (LAYOUT == 1) ? 4 : 2;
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

  // ROTATED GROUPS
  localparam int GROUPS = 6;

  function automatic int group_rams(int g);
    return (g == GROUPS - 1) ? 4 : 5;
  endfunction

  function automatic int group_row(int g, int j);
    if (g < GROUPS - 1) return 4 * g + j;
    case (j)
      0:       return C18;
      1:       return C19;
      default: return C17;
    endcase
  endfunction

  // The three-row group has a fifth block, which goes to the free quarter
  // of the RAM that holds the row in block 0.
  function automatic logic [1:0] slot(int rams, logic [1:0] j, logic [2:0] block);
    return (rams == 4 && block == 3'd4) ? 2'd3 : j;
  endfunction

  // RAMS
  if (LATE <= RD_LAT) begin : g_check_late
    $error("late view must trail the c17 write");
  end

  if (LAYOUT == 0) begin : g_direct

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      for (genvar l = 0; l < PPC; l++) begin : g_lane
        logic [RAW_W-1:0] q;

        sdp_ram #(.WIDTH(RAW_W), .DEPTH(COLS)) u_ram (
          .clk     (clk),
          .wr_en   (we[r]),
          .wr_addr (wa[r][$clog2(COLS)-1:0]),
          .wr_data (wd[r][l]),
          .rd_en   (re[r]),
          .rd_addr (ra[r][$clog2(COLS)-1:0]),
          .rd_data (q)
        );

        always_ff @(posedge clk) rd[r][l] <= q;
      end
    end

  end else begin : g_rotated

    // Four rows share five RAMs and the late rows three share four. Row j of
    // a group sits in RAM (j + b) mod N for 256-column block b, so rows read at
    // one column never meet, and writes lagging by up to a block never meet.
    // In the late group c17 (j = 2) is written with the corrected stream while
    // c18 and c19 are written up to one block behind, which the order keeps apart.
    if (PPC != 1 || COLS != 1280) begin : g_check_size
      $error("rotated raw store is laid out for one lane of 1280 columns");
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int N = group_rams(g);

      logic [RAW_W-1:0] q  [N];
      logic [RAW_W-1:0] q1 [N];

      for (genvar k = 0; k < N; k++) begin : g_ram
        logic             ram_we, ram_re;
        logic [9:0]       ram_wa, ram_ra;
        logic [RAW_W-1:0] ram_wd;

        // Rows of a group share their read column, and all but the late
        // group share their write column as well.
        always_comb begin
          logic [2:0] block;
          int         j;

          block  = ra[group_row(g, 0)][10:8];
          j      = (k + 2 * N - int'(block)) % N;
          ram_re = re[group_row(g, 0)] && j != N - 1;
          ram_ra = {slot(N, 2'(j), block), ra[group_row(g, 0)][7:0]};

          ram_we = 1'b0;
          ram_wa = '0;
          ram_wd = '0;
          if (g < GROUPS - 1) begin
            block  = wa[group_row(g, 0)][10:8];
            j      = (k + 2 * N - int'(block)) % N;
            ram_we = we[group_row(g, 0)] && j != N - 1;
            ram_wa = {slot(N, 2'(j), block), wa[group_row(g, 0)][7:0]};
            for (int r = 0; r < N - 1; r++)
              if (j == r) ram_wd = wd[group_row(g, r)][0];
          end else begin
            for (int r = 0; r < N - 1; r++) begin
              block = wa[group_row(g, r)][10:8];
              if (we[group_row(g, r)] && (r + int'(block)) % N == k) begin
                ram_we = 1'b1;
                ram_wa = {slot(N, 2'(r), block), wa[group_row(g, r)][7:0]};
                ram_wd = wd[group_row(g, r)][0];
              end
            end
          end
        end

        // The RAMs of a group are spread over the device, so their ports
        // are registered after the rotation.
        logic             ram_we_q, ram_re_q;
        logic [9:0]       ram_wa_q, ram_ra_q;
        logic [RAW_W-1:0] ram_wd_q;

        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            ram_we_q <= 1'b0;
            ram_re_q <= 1'b0;
          end else begin
            ram_we_q <= ram_we;
            ram_re_q <= ram_re;
          end
        end

        always_ff @(posedge clk) begin
          ram_wa_q <= ram_wa;
          ram_ra_q <= ram_ra;
          ram_wd_q <= ram_wd;
        end

        sdp_ram #(.WIDTH(RAW_W), .DEPTH(1024)) u_ram (
          .clk     (clk),
          .wr_en   (ram_we_q),
          .wr_addr (ram_wa_q),
          .wr_data (ram_wd_q),
          .rd_en   (ram_re_q),
          .rd_addr (ram_ra_q),
          .rd_data (q[k])
        );

        always_ff @(posedge clk) q1[k] <= q[k];
      end

`ifndef SYNTHESIS
      // The late group's rows write at their own columns, so two of them
      // must never meet in one RAM.
      if (g == GROUPS - 1) begin : g_write_check
        always_ff @(posedge clk) begin
          for (int k = 0; k < N; k++) begin
            int writers;
            writers = 0;
            for (int r = 0; r < N - 1; r++)
              if (we[group_row(g, r)] && (r + int'(wa[group_row(g, r)][10:8])) % N == k) writers++;
            if (writers > 1)
              $error("raw_store: %0d writes meet in RAM %0d of the late group", writers, k);
          end
        end
      end
`endif

      // read side: RAM of each row, three clocks after the request
      // Every row keeps its own copy of the choice, so that no select net
      // spans the store.
      for (genvar j = 0; j < N - 1; j++) begin : g_pick
        localparam int R = group_row(g, j);
        logic [2:0][2:0] pick_copy;   // three stages

        always_ff @(posedge clk) begin
          pick_copy[0] <= 3'((j + int'(ra[R][10:8])) % N);
          pick_copy[1] <= pick_copy[0];
          pick_copy[2] <= pick_copy[1];
          rd[R][0] <= q1[pick_copy[2][$clog2(N)-1:0]];
        end
      end
    end

  end

endmodule
