Interface specification
=======================

Host register map
-----------------

The host reaches 16-bit registers over SPI. A transfer is 24 SCK cycles with
CS_N low: a command byte (bit 7 set for a read, bits 6 … 0 the address) and
16 data bits, all MSB first. For a read, the data is the register value at the
end of the command byte. The register file is in the ``osc`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x4C54
   * - 0x01
     - ``VARIANT``
     - R
     - 0 for A, 1 for B
   * - 0x02
     - ``STATUS``
     - R
     - 0 PLL locked, 1 core ready, 2 and 3 sensor clock present (0, 1),
       4 and 5 receiver aligned (0, 1), 6 and 7 commit pending (camera 0, 1),
       8 and 9 ``FLAG`` (port 0, 1), 10 and 11 output locked (port 0, 1)
   * - 0x03
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0 and 1 sensor clock lost (0, 1), 2 PLL lock changed, 3 and 4 sync
       error (0, 1), 5 FIFO error, 6 commit refused, 7 and 8 frame done
       (camera 0, 1)
   * - 0x04
     - ``IRQ_ENABLE``
     - R/W
     - same bits, ``IRQ`` = OR of enabled status bits
   * - 0x05
     - ``CONTROL``
     - R/W
     - 0 ``CORE_RESET``, 1 ``RX0_RESET``, 2 ``RX1_RESET`` (held while set)
   * - 0x06
     - ``COMMIT``
     - W
     - writing bit 0 set requests a commit
   * - 0x08, 0x09
     - ``SYNC_ERR0``, ``SYNC_ERR1``
     - R, write clears
     - saturating count of code and frame-length errors
   * - 0x0A, 0x0B
     - ``FIFO_ERR0``, ``FIFO_ERR1``
     - R, write clears
     - saturating count of receive FIFO overflows and underflows
   * - 0x0C, 0x0D
     - ``FRAME_CNT0``, ``FRAME_CNT1``
     - R
     - frames completed by the core, wrapping
   * - 0x0E, 0x0F
     - ``RX0_DELAY``, ``RX1_DELAY``
     - R/W
     - DELAYF setting for every lane of the sensor, 7 bits
   * - 0x10
     - ``I2C_CMD``
     - W
     - 0 start before, 1 stop after, 2 read (else write), 3 NACK after the
       read byte, 4 bus (sensor 0 or 1); a write starts the byte
   * - 0x11
     - ``I2C_DATA``
     - R/W
     - byte to send, byte received
   * - 0x12
     - ``I2C_STATUS``
     - R
     - 0 busy, 1 ACK received on the last written byte
   * - 0x13
     - ``I2C_DIV``
     - R/W
     - SCL half period in ``osc`` cycles, default 93 (400 kHz)
   * - 0x14
     - ``XCLR``
     - R/W
     - 0 and 1 sensor XCLR pins, default 0
   * - 0x18 … 0x1F
     - ``H_ACTIVE``, ``H_TOTAL``, ``V_ACTIVE``, ``V_TOTAL``, ``HFP``,
       ``HSW``, ``VFP``, ``VSW``
     - R/W, static
     - geometry in pixels and lines, sampled when the core reset ends
   * - 0x20
     - ``DEFECT_THR``
     - R/W, shadow
     - 12 bits
   * - 0x21 … 0x23
     - ``DECOMP_X1`` … ``X3``
     - R/W, shadow
     - 12 bits each
   * - 0x24
     - ``DECOMP_S``
     - R/W, shadow
     - S0 in bits 3 … 0 up to S3 in bits 15 … 12
   * - 0x25 … 0x27
     - ``WB_R``, ``WB_G``, ``WB_B``
     - R/W, shadow
     - Q4.12
   * - 0x28 … 0x30
     - ``CCM_00`` … ``CCM_22``
     - R/W, shadow
     - signed Q3.12, row-major
   * - 0x31
     - ``EPS``
     - R/W, shadow
     - mantissa in bits 3 … 0, shift in bits 7 … 4
   * - 0x32
     - ``KEY_RECIP``
     - R/W, shadow
     - Q4.12
   * - 0x33
     - ``DEFAULT_LOG``
     - R/W, shadow
     - Q5.11
   * - 0x38, 0x39
     - ``LOG_MEAN0``, ``LOG_MEAN1``
     - R
     - mean log luminance of the last closed frame, Q5.11

Defaults are those of the specification. Reads of a core-domain register
(0x0A … 0x0D, 0x38, 0x39) while the core is in reset return 0xFFFF, and
``STATUS`` bit 1 is clear. Unused addresses read 0 and ignore writes.
