// Host-driven I2C byte master for the two sensor buses.
module i2c_master (
  input  logic        clk,          // osc
  input  logic        rst,

  // HOST SIDE
  input  logic        go,           // starts one byte, ignored while busy
  input  logic [4:0]  command,      // 0 start, 1 stop, 2 read, 3 NACK, 4 bus
  input  logic [7:0]  tx_byte,
  input  logic [15:0] divider,      // SCL half period in clocks
  output logic        busy,
  output logic        ack,          // on the last written byte
  output logic        rx_valid,
  output logic [7:0]  rx_byte,

  // BUSES
  input  logic [1:0]  scl_in,       // asynchronous
  input  logic [1:0]  sda_in,
  output logic [1:0]  scl_low,      // drive low, else released
  output logic [1:0]  sda_low
);

  localparam int STRETCH_LIMIT = 65535;

  typedef enum logic [4:0] {
    IDLE,
    RESTART_LOW,
    RESTART_SETUP,
    RESTART_RISE,
    RESTART_HIGH,
    START_HOLD,
    START_FALL,
    BIT_LOW,
    BIT_SETUP,
    BIT_RISE,
    BIT_HIGH,
    BYTE_END,
    STOP_LOW,
    STOP_SETUP,
    STOP_RISE,
    STOP_HOLD,
    BUS_FREE
  } state_t;

  // LINE SYNCHRONIZERS
  logic [1:0] scl_sync, sda_sync;

  sync_2ff #(.WIDTH(4)) u_lines (
    .clk (clk),
    .d   ({scl_in, sda_in}),
    .q   ({scl_sync, sda_sync})
  );

  // TIMING
  logic [15:0] half;
  logic [15:0] quarter;

  assign half    = (divider < 16'd4) ? 16'd4 : divider;
  assign quarter = {1'b0, half[15:1]};

  // BYTE ENGINE
  state_t      state;
  logic [15:0] count;
  logic [3:0]  bit_index;       // 8 to 1 data, 0 acknowledge
  logic [7:0]  shift;
  logic        bus;
  logic        do_stop;
  logic        do_read;
  logic        do_nack;
  logic        scl_high;
  logic        sda_high;
  logic        wait_done;

  assign scl_high  = scl_sync[bus];
  assign sda_high  = sda_sync[bus];
  assign wait_done = count == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= IDLE;
      count     <= '0;
      bit_index <= '0;
      shift     <= '0;
      bus       <= 1'b0;
      do_stop   <= 1'b0;
      do_read   <= 1'b0;
      do_nack   <= 1'b0;
      busy      <= 1'b0;
      ack       <= 1'b0;
      rx_valid  <= 1'b0;
      rx_byte   <= '0;
      scl_low   <= '0;
      sda_low   <= '0;
    end else begin
      rx_valid <= 1'b0;
      if (!wait_done) count <= count - 1'b1;

      case (state)
        IDLE: begin
          if (go) begin
            busy      <= 1'b1;
            bus       <= command[4];
            do_stop   <= command[1];
            do_read   <= command[2];
            do_nack   <= command[3];
            shift     <= tx_byte;
            bit_index <= 4'd8;
            // A byte for a bus that we do not hold always opens with a start.
            if (!command[0] && scl_low[command[4]]) begin
              state <= BIT_LOW;
              count <= quarter;
            end else if (scl_low[command[4]]) begin
              state <= RESTART_LOW;
              count <= quarter;
            end else begin
              sda_low[command[4]] <= 1'b1;
              state <= START_HOLD;
              count <= half;
            end
          end
        end

        // REPEATED START
        RESTART_LOW: if (wait_done) begin
          sda_low[bus] <= 1'b0;
          state        <= RESTART_SETUP;
          count        <= half - quarter;
        end

        RESTART_SETUP: if (wait_done) begin
          scl_low[bus] <= 1'b0;
          state        <= RESTART_RISE;
          count        <= 16'(STRETCH_LIMIT);
        end

        RESTART_RISE: if (scl_high || wait_done) begin
          state <= RESTART_HIGH;
          count <= half;
        end

        RESTART_HIGH: if (wait_done) begin
          sda_low[bus] <= 1'b1;
          state        <= START_HOLD;
          count        <= half;
        end

        // START
        START_HOLD: if (wait_done) begin
          scl_low[bus] <= 1'b1;
          state        <= START_FALL;
          count        <= quarter;
        end

        START_FALL: if (wait_done) begin
          state <= BIT_LOW;
          count <= '0;
        end

        // BITS
        // Data changes a quarter period after SCL falls. The acknowledge bit
        // of a read byte is driven by us, that of a written byte by the slave.
        BIT_LOW: if (wait_done) begin
          if (bit_index != '0) sda_low[bus] <= !do_read && !shift[7];
          else sda_low[bus] <= do_read && !do_nack;
          state <= BIT_SETUP;
          count <= half - quarter;
        end

        BIT_SETUP: if (wait_done) begin
          scl_low[bus] <= 1'b0;
          state        <= BIT_RISE;
          count        <= 16'(STRETCH_LIMIT);
        end

        // A slave may hold SCL low. The high time is counted from the level
        // seen, and a slave that never lets go is given up after the limit.
        BIT_RISE: if (scl_high || wait_done) begin
          state <= BIT_HIGH;
          count <= half;
        end

        BIT_HIGH: if (wait_done) begin
          scl_low[bus] <= 1'b1;
          if (bit_index != '0) begin
            shift     <= {shift[6:0], sda_high};
            bit_index <= bit_index - 1'b1;
            state     <= BIT_LOW;
            count     <= quarter;
          end else begin
            if (!do_read) ack <= !sda_high;
            if (do_read) begin
              rx_valid <= 1'b1;
              rx_byte  <= shift;
            end
            if (do_stop) state <= STOP_LOW;
            else state <= BYTE_END;
            count <= quarter;
          end
        end

        BYTE_END: if (wait_done) begin
          sda_low[bus] <= 1'b0;
          busy         <= 1'b0;
          state        <= IDLE;
        end

        // STOP
        STOP_LOW: if (wait_done) begin
          sda_low[bus] <= 1'b1;
          state        <= STOP_SETUP;
          count        <= half - quarter;
        end

        STOP_SETUP: if (wait_done) begin
          scl_low[bus] <= 1'b0;
          state        <= STOP_RISE;
          count        <= 16'(STRETCH_LIMIT);
        end

        STOP_RISE: if (scl_high || wait_done) begin
          state <= STOP_HOLD;
          count <= half;
        end

        STOP_HOLD: if (wait_done) begin
          sda_low[bus] <= 1'b0;
          state        <= BUS_FREE;
          count        <= half;
        end

        BUS_FREE: if (wait_done) begin
          busy  <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
