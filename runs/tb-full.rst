Full-frame runs in Verilator
============================

Commit: bdcd11b (the RTL is that of 84dcd6c).

We ran the full-size clock-loss case of the top-level testbench on both
variants::

    build/venv/bin/python tb/top/run_case.py tests/cases/tb_full_clock_loss.json --full

Each run streams six full frames of HDR scenes (street_lamps, tunnel_exit)
from bit-level LVDS sensors at 1920x1080 (A) or 1280x720 on two cameras (B).
The clock of sensor 0 stops in line 600 of frame 1 and returns three lines
after the start of frame 2, the slowest phase for recovery. Every pixel of
every mapped frame is compared with the bit-exact model.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B port 0
     - B port 1
   * - Frames captured, exact against the model
     - 5, 3
     - 5, 3
     - 6, 5
   * - Pixel mismatches
     - 0
     - 0
     - 0
   * - Latency, sensor line 0 to output line 0
     - 19.178 lines, spread 86 ps
     - 19.149 lines, spread 66 ps
     - 19.148 lines, spread 87 ps
   * - Video back after the clock returns
     - 1.01 frames
     - 1.02 frames
     - not stopped
   * - Wall time
     - 999 s
     - 1,285 s
     -

The other frames of port 0 are the lost frames and the relock frame, which are
black and flagged as the test expects. Every line is processed within its
line time, because a frame that fell behind would show a varying latency or
an underrun at the port, and neither occurred. The latency is constant within
100 ps and below the limit of 20 lines.

Before the relock fix the same case returned video after 2.01 frames in A and
2.02 in B (measured to the first DE), which missed the two-frame requirement.
Black then lasted until the next frame start after the receiver came back, so
the port refused that frame start and locked one frame later. Black now ends
at the receiver release.

Not run on this RTL: ``tb_full`` (it passed bit-exact in both variants on an
earlier state, latency 19.178 and 19.149 lines).
