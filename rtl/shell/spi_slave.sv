// SPI mode 0 register slave, oversampled on osc.
module spi_slave (
  input  logic        clk,       // osc
  input  logic        rst,

  // PINS
  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,

  // REGISTER PORT
  output logic [6:0]  addr,
  input  logic [15:0] rdata,     // taken in the clock after the command byte
  output logic        write,
  output logic [15:0] wdata
);

  // PIN SYNCHRONIZERS
  // All three pins share one synchronizer depth, so MOSI is sampled together
  // with the SCK level that shows the rising edge.
  logic sck_sync, cs_n_sync, mosi_sync;
  logic sck_last;
  logic rise;
  logic selected;

  sync_2ff #(.WIDTH(3)) u_pins (
    .clk (clk),
    .d   ({sck, cs_n, mosi}),
    .q   ({sck_sync, cs_n_sync, mosi_sync})
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sck_last <= 1'b0;
    else sck_last <= sck_sync;
  end

  // A transfer that was already running when the reset ended is ignored
  // until CS_N has been seen high once.
  logic armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) armed <= 1'b0;
    else if (cs_n_sync) armed <= 1'b1;
  end

  assign selected = armed && !cs_n_sync;
  assign rise     = selected && sck_sync && !sck_last;

  // SHIFT IN
  // A transfer is a command byte and 16 data bits. Bits past the 24th are ignored.
  logic [4:0]  bit_count;
  logic [14:0] shift_in;
  logic [7:0]  command;
  logic        command_done;
  logic        transfer_done;
  logic        read;

  assign command_done  = rise && bit_count == 5'd7;
  assign transfer_done = rise && bit_count == 5'd23;
  assign addr          = command[6:0];

  // The read is taken one clock after the eighth edge, from the stored
  // command, so the register read mux starts at flops. Combined with the
  // edge detection it missed osc in the host band.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) read <= 1'b0;
    else read <= command_done && shift_in[6];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bit_count <= '0;
      shift_in  <= '0;
      command   <= '0;
      write     <= 1'b0;
      wdata     <= '0;
    end else begin
      write <= 1'b0;

      if (!selected) begin
        bit_count <= '0;
      end else if (rise && bit_count != 5'd24) begin
        bit_count <= bit_count + 1'b1;
        shift_in  <= {shift_in[13:0], mosi_sync};
      end

      if (command_done) command <= {shift_in[6:0], mosi_sync};

      if (transfer_done) begin
        wdata <= {shift_in[14:0], mosi_sync};
        write <= !command[7];
      end
    end
  end

  // SHIFT OUT
  // MISO moves right after the detected rising edge, which leaves the host
  // almost a whole SCK period to sample it at the next rising edge.
  logic [15:0] shift_out;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shift_out <= '0;
      miso      <= 1'b0;
      miso_oe   <= 1'b0;
    end else begin
      miso_oe <= selected;

      if (!selected) begin
        shift_out <= '0;
        miso      <= 1'b0;
      end else if (read) begin
        shift_out <= {rdata[14:0], 1'b0};
        miso      <= rdata[15];
      end else if (rise) begin
        shift_out <= {shift_out[14:0], 1'b0};
        miso      <= shift_out[15];
      end
    end
  end

endmodule
