// Gray-pointer FIFO between two clocks with independent one-sided resets.
module async_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 4
) (
  // WRITE SIDE
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,       // taken only with wr_ready
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,    // open and not full
  output logic                  wr_open,     // read side running and caught up
  output logic [DEPTH_LOG2:0]   wr_level,

  // READ SIDE
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,       // taken only with rd_valid
  output logic                  rd_valid,    // rd_data holds the oldest word
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level,
  output logic                  rd_resync    // following the write pointer, nothing readable
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t gray_of(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t binary_of(pointer_t gray);
    pointer_t value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  pointer_t wr_bin, wr_gray;
  pointer_t rd_bin, rd_gray;

  // WRITE SIDE
  // The read reset sets u_rd_down at once, so that no reset is missed, and
  // stops writes through two more wr_clk flops. An enable that fell between
  // edges would tear the pointers, which this reset does not clear. The stop
  // lands two edges after the reset, ahead of the cleared read pointer, which
  // takes three, and the read side's copy drops the words written meanwhile.
  pointer_t   rd_gray_sync, rd_bin_sync;
  logic       rd_down_set;
  logic [1:0] rd_down_sync;
  logic       rd_down;
  logic       wr_take;

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  sync_reset u_rd_down (
    .clk     (wr_clk),
    .rst_in  (rd_rst),
    .rst_out (rd_down_set)
  );

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) rd_down_sync <= '1;
    else rd_down_sync <= {rd_down_sync[0], rd_down_set};
  end
  assign rd_down = rd_down_sync[1];

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) rd_bin_sync <= '0;
    else rd_bin_sync <= binary_of(rd_gray_sync);
  end
  assign wr_level    = wr_bin - rd_bin_sync;
  assign wr_ready    = wr_open && !rd_down && !wr_level[DEPTH_LOG2];
  assign wr_take     = wr_en && wr_ready;

  // Writes resume only once the read side has taken over our pointer.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_open <= 1'b0;
    else if (rd_down) wr_open <= 1'b0;
    else if (rd_gray_sync == wr_gray) wr_open <= 1'b1;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= gray_of(wr_bin + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // READ SIDE
  // While not ready the read pointer copies the synchronized write pointer.
  // Three clocks of copying after our own reset let the synchronizer and the
  // decoded pointer fill.
  pointer_t   wr_gray_sync, wr_bin_sync;
  logic       wr_down_set;
  logic [1:0] wr_down_sync;
  logic       wr_down;
  logic [2:0] rd_settle;
  logic       rd_ready;
  logic       rd_take;
  pointer_t   rd_bin_next;
  pointer_t   rd_bin_plus;     // rd_bin + 1
  pointer_t   rd_bin_base;     // next pointer without a take

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // The write reset reaches the read pointers in the same way, through two
  // rd_clk flops after u_wr_down.
  sync_reset u_wr_down (
    .clk     (rd_clk),
    .rst_in  (wr_rst),
    .rst_out (wr_down_set)
  );

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) wr_down_sync <= '1;
    else wr_down_sync <= {wr_down_sync[0], wr_down_set};
  end
  assign wr_down = wr_down_sync[1];

  // The decoded pointer is registered to keep the gray decode out of the
  // read-side compare and RAM address path at 148.5 MHz; the only cost is
  // one clock before a new word shows.
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) wr_bin_sync <= '0;
    else wr_bin_sync <= binary_of(wr_gray_sync);
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_settle <= '0;
      rd_ready  <= 1'b0;
    end else begin
      rd_settle <= {rd_settle[1:0], 1'b1};
      rd_ready  <= rd_settle[2] && !wr_down;
    end
  end

  assign rd_resync = !rd_ready || wr_down;
  assign rd_valid  = !rd_resync && (rd_bin != wr_bin_sync);
  assign rd_level  = rd_resync ? '0 : wr_bin_sync - rd_bin;
  assign rd_take   = rd_en && rd_valid;

  // The incremented pointer is kept in a register, so a take selects the RAM
  // address through one LUT instead of an adder at 148.5 MHz. Both of its
  // next values are summed from registers ahead of the take. A take is never
  // made while not ready.
  assign rd_bin_base = rd_ready ? rd_bin : wr_bin_sync;
  assign rd_bin_next = rd_take ? rd_bin_plus : rd_bin_base;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin      <= '0;
      rd_bin_plus <= pointer_t'(1);
      rd_gray     <= '0;
    end else begin
      rd_bin      <= rd_bin_next;
      rd_bin_plus <= rd_take ? rd_bin_plus + 1'b1 : rd_bin_base + 1'b1;
      rd_gray     <= gray_of(rd_bin_next);
    end
  end

  // Show-ahead read. The RAM is read every clock at the next pointer, so the
  // output register already holds the head word when rd_valid rises.
  always_ff @(posedge rd_clk) begin
    rd_data <= mem[rd_bin_next[DEPTH_LOG2-1:0]];
  end

endmodule
