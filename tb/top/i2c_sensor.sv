// Sensor I2C slave with 16-bit register addresses and auto-increment
/* verilator coverage_off */
`timescale 1ps/1ps
module i2c_sensor #(
  parameter int         BUS = 0,
  parameter logic [6:0] ADDRESS = 7'h1A
) (
  input logic awake,            // low while the sensor is in reset or starting up
  inout wire  scl,
  inout wire  sda
);
  import tb_pkg::*;

  typedef enum int {IDLE, ADDR, INDEX_HIGH, INDEX_LOW, WRITE, READ, IGNORE} state_t;

  string  name;
  state_t state = IDLE;
  logic   drive_low = 1'b0;
  int     bit_count;
  logic [7:0] shift;
  logic [7:0] read_byte;
  bit     reading_ack;

  // ACCESS COUNTS
  int     addressed;
  int     nacked;
  int     bytes_written;        // every byte after a write address, index bytes included
  int     registers_written;
  int     registers_read;
  int     starts_ignored;       // while not awake

  assign sda = drive_low ? 1'b0 : 1'bz;

  // REGISTERS
  localparam logic [7:0] MODEL_ID_HIGH = 8'h0C;
  localparam logic [7:0] MODEL_ID_LOW  = BUS == 0 ? 8'h31 : 8'h32;

  logic [15:0] index = '0;      // register address, kept across a repeated start
  logic        streaming = 1'b0; // mode select bit 0
  logic [7:0]  format [64];     // 0x0200 to 0x023F

  task automatic reset_registers();
    index = '0;
    streaming = 1'b0;
    foreach (format[i]) format[i] = 8'h00;
  endtask

  initial reset_registers();

  // A sensor in reset neither answers nor keeps its registers.
  always @(negedge awake) begin
    reset_registers();
    state <= IDLE;
    drive_low <= 1'b0;
  end

  function automatic logic [7:0] register_value(logic [15:0] address);
    if (address == 16'h0000) return MODEL_ID_HIGH;
    if (address == 16'h0001) return MODEL_ID_LOW;
    if (address == 16'h0100) return {7'd0, streaming};
    if (address[15:6] == 10'h008) return format[address[5:0]];
    return 8'h00;
  endfunction

  // Writes to other addresses are acknowledged and have no effect.
  function automatic void write_register(logic [15:0] address, logic [7:0] data);
    if (address == 16'h0100) streaming = data[0];
    else if (address[15:6] == 10'h008) format[address[5:0]] = data;
  endfunction

  // Fast-mode limits unless the bus runs slower than 200 kHz
  real low_min, high_min, data_setup_min, start_hold_min, stop_setup_min;
  real scl_rise, scl_fall, sda_change, start_time;

  initial begin
    name = $sformatf("i2c%0d", BUS);
    if (arg_int("i2c_standard", 0) != 0) begin
      low_min = 4.7e6; high_min = 4.0e6; data_setup_min = 250.0e3;
      start_hold_min = 4.0e6; stop_setup_min = 4.0e6;
    end else begin
      low_min = 1.3e6; high_min = 0.6e6; data_setup_min = 100.0e3;
      start_hold_min = 0.6e6; stop_setup_min = 0.6e6;
    end
    scl_rise = -1.0;
    scl_fall = -1.0;
    start_time = -1.0;
  end

  // TIMING CHECKS
  // The master holds SCL low between bytes for as long as the host takes,
  // so only the least low time is checked.
  always @(posedge scl) begin
    if (scl_fall >= 0.0 && state != IDLE && $realtime - scl_fall < low_min)
      fail(name, $sformatf("SCL low for %0.0f ns", ($realtime - scl_fall) / 1000.0));
    if (state != IDLE && $realtime - sda_change < data_setup_min)
      fail(name, $sformatf("SDA setup to SCL %0.0f ns", ($realtime - sda_change) / 1000.0));
    scl_rise = $realtime;
  end

  always @(negedge scl) begin
    if (scl_rise >= 0.0 && state != IDLE && $realtime - scl_rise < high_min)
      fail(name, $sformatf("SCL high for %0.0f ns", ($realtime - scl_rise) / 1000.0));
    if (start_time >= 0.0 && $realtime - start_time < start_hold_min)
      fail(name, "start hold too short");
    start_time = -1.0;
    scl_fall = $realtime;
  end

  always @(sda) sda_change = $realtime;

  // START AND STOP
  // A repeated start keeps the register address, so a read can follow the
  // two index bytes of a write.
  always @(negedge sda) begin
    if (scl === 1'b1 && !awake) begin
      starts_ignored++;
    end else if (scl === 1'b1) begin
      start_time = $realtime;
      state <= ADDR;
      bit_count <= 0;
      reading_ack <= 1'b0;
      drive_low <= 1'b0;
    end
  end

  always @(posedge sda) begin
    if (scl === 1'b1 && !drive_low) begin
      if (state != IDLE && $realtime - scl_rise < stop_setup_min)
        fail(name, "stop setup too short");
      state <= IDLE;
      drive_low <= 1'b0;
    end
  end

  // BITS
  always @(posedge scl) begin
    if (state inside {ADDR, INDEX_HIGH, INDEX_LOW, WRITE} && bit_count < 8) begin
      shift <= {shift[6:0], sda === 1'b0 ? 1'b0 : 1'b1};
      bit_count <= bit_count + 1;
    end else if (state == READ && reading_ack) begin
      if (sda !== 1'b0) state <= IGNORE;
    end
  end

  // Bytes are taken and acknowledged after the eighth bit, and the next
  // state begins when SCL falls at the end of the acknowledge bit.
  task automatic send_next();
    read_byte = register_value(index);
    index++;
    registers_read++;
    bit_count <= 1;
    drive_low <= ~read_byte[7];
  endtask

  always @(negedge scl) begin
    case (state)
      ADDR, INDEX_HIGH, INDEX_LOW, WRITE: begin
        if (bit_count == 8 && !drive_low) begin
          case (state)
            ADDR: begin
              if (shift[7:1] == ADDRESS) begin
                drive_low <= 1'b1;
                addressed++;
              end else begin
                nacked++;
                state <= IGNORE;
              end
            end
            INDEX_HIGH: begin
              index[15:8] = shift;
              drive_low <= 1'b1;
              bytes_written++;
            end
            INDEX_LOW: begin
              index[7:0] = shift;
              drive_low <= 1'b1;
              bytes_written++;
            end
            default: begin
              write_register(index, shift);
              index++;
              drive_low <= 1'b1;
              bytes_written++;
              registers_written++;
            end
          endcase
        end else if (drive_low) begin
          drive_low <= 1'b0;
          bit_count <= 0;
          case (state)
            ADDR: begin
              if (shift[0]) begin
                state <= READ;
                send_next();
              end else begin
                state <= INDEX_HIGH;
              end
            end
            INDEX_HIGH: state <= INDEX_LOW;
            default: state <= WRITE;
          endcase
        end
      end
      READ: begin
        if (reading_ack) begin
          reading_ack <= 1'b0;
          send_next();
        end else if (bit_count == 8) begin
          drive_low <= 1'b0;
          reading_ack <= 1'b1;
        end else begin
          drive_low <= ~read_byte[7 - bit_count];
          bit_count <= bit_count + 1;
        end
      end
      default: ;
    endcase
  end

endmodule
