Smoothed key in the RTL
=======================

The frame key unit of each camera now keeps the state ``S`` of the
specification (Smoothed frame key) in 20 bits at K = 3, with its valid flag.
When the divider delivers a mean, one clock seeds ``S = m << K`` or adds
``m - (S >> K)`` to it, and the key run at the next frame start reads
``S >> K`` where it read the kept mean before. The valid flag is cleared
while the receiver is held and again at the first frame start after the
release. A dropped frame (cut by a receiver hold or a lost line, or under 32
lines) was already kept from closing its statistics by ``ltm_core``, and a
core reset clears everything. K is ``KEY_SHIFT`` of ``ltm_core`` (default 3),
so ``rtl/shell``, ``rtl/top`` and the LPF are unchanged. The RTL is that of
1d1d546, and the cases of 86dbd41 were run on the same tree.

Resources
---------

``make units`` on the smoothed RTL against the release 1.0 table of the
specification (Resource budget). LUTs are LUT4 cells plus two per CCU2C.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, A / B
     - Smoothed, A / B
     - Growth, A / B
     - Limit (a tenth), A / B
   * - Frame statistics and key, LUTs
     - 1,012 / 2,001
     - 1,076 / 2,110
     - 64 / 109
     - 101 / 200
   * - Frame statistics and key, with the hierarchy kept
     - 1,036 / 2,042
     - 1,090 / 2,153
     - 54 / 111
     -
   * - Frame statistics and key, block RAM and multipliers
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Whole design, LUTs (``make synth``)
     - 37,801 / 45,173
     - 37,872 / 45,227
     - 71 / 54
     -

From the report::

    | Frame statistics and key | 750 | 163 | 1,076 | 0 | 0 | 900 |
    | Frame statistics and key | 1,490 | 310 | 2,110 | 0 | 0 | 1,800 |

The first version wrote the update as ``S - (S >> K) + m``. Yosys turned
the three operands into a carry-save stage ahead of one carry chain, and the
row came to 1,092 and 2,156 LUTs (80 and 155 more). Written as
``S + (m - (S >> K))``, the two carry chains stay apart and the row drops to
the figures above. The release 1.0 row was synthesized again from a copy of
ba32116 with the same script and gave 1,012 and 2,001, as in the table.

Test runs
---------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make lint``
     - no warning in A or B, pinout check clean
   * - ``make unit-test``
     - 18 testbenches pass, ``stats_key_a`` with 1,000 compared values
   * - ``make model-test``
     - 29 passed
   * - ``tb/top/run_case.py --all-short --jobs 8``
     - 70 runs of 35 cases pass, no known miss, 3 min 51 s
   * - ``make synth``, ``make units``
     - both variants synthesize, figures above

Before the expectations were changed, the short set gave 54 passes and 4
failures, ``tb_sync_errors`` and ``tb_rx_delay`` in both variants. A trace of
the key unit showed the cause. With K = 0 a frame that the core drops only
changes the key of the next frame, which those cases skip. With K = 3 its
mean stays in the state.

* ``tb_sync_errors``: frames 1 and 7 lose a start of line and are dropped,
  so they close no statistics. Frame 4 closes with the model's mean (63,771).
  The case now gives the model ``dropped`` for frames 1 and 7.
* ``tb_rx_delay``: in A the delay move drops frame 2, which the model now
  follows. In B it damages words of frame 2 without dropping it, and the
  frame closes with 63,560 against the model's 63,492. No sequence of the
  model can match the frames after it, so camera 0 skips frames 2 to 5 in B.
* ``tb_reset_rx0``, ``tb_reset_rx0_line`` and ``tb_reset_rx1`` allowed a
  second sequence in which the receiver reset kept the key. The
  specification clears the state on a receiver reset, so only the first
  sequence is left.

Every new case releases the receiver or the core where the specification's
events are hard to tell apart. A trace of the key unit in
``tb_key_clock_loss`` and ``tb_key_reset_rx`` showed the release before the
last row of the cut frame reached the statistics in both variants, with the
close suppressed. In ``tb_key_reset_rx_blank`` the whole frame closed 12 µs
after the release in A (23 µs in B) and seeded the state, and the next frame
start cleared it again.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``frame_key`` seeding ``S = m``
     - ``stats_key_a``: 706 mismatches, from the key after the first seed
   * - ``frame_key`` rounding ``S >> K`` up
     - ``stats_key_a``: 134 mismatches
   * - ``frame_key`` forming ``m - (S >> K)`` in 17 bits
     - ``stats_key_a``: 296 mismatches
   * - ``frame_key`` without the clear at the frame start after a release
     - ``stats_key_a``: 19 mismatches (``key_default 0 expected 1``), and
       ``tb_key_reset_rx_blank`` fails in A and B
   * - ``tb_stats_key`` built with K = 2 against vectors at K = 3
     - 497 mismatches
   * - ``--plant-error`` on ``stats_key_a``
     - 1 mismatch at the planted line
   * - Release 1.0 key unit and ``ltm_core`` (``--dut``)
     - every ``tb_key`` case fails in A and B
   * - ``ltm_core`` closing the statistics of a dropped frame (``--dut``)
     - ``tb_key_short_frame`` fails in A and B. Together with the missing
       clear at the frame start, ``tb_key_reset_rx`` also fails in A and B and
       ``tb_key_clock_loss`` in B. In A the cut frame of
       ``tb_key_clock_loss`` closes while the receiver is still held.

A copy of ``frame_key`` that lets a mean win over a receiver hold in the same
clock passed ``stats_key_a``. The hold lasts much longer than the clock of the
mean, and the clear at the next frame start drops the state anyway, so the
two orders give the same keys.

Not checked
-----------

- The full-size cases, line coverage, the gate-level smoke test and place
  and route were not run on the smoothed RTL. Both variants must still be
  closed again with the shell as released.
- The headlight and tunnel bounds of the specification (2.0 codes, 36
  frames) rest on the model. The RTL matches the model at K = 3 on short
  frames only.
- A frame whose words are damaged but which the core does not drop closes
  its statistics, and its mean stays in the state (B's ``tb_rx_delay``). The
  specification does not say whether such a frame should close them.

Tunnel settling at full size
----------------------------

``make tb-tunnel`` runs ``tb_full_tunnel``, which is frames 0 to 47 of
``tunnel_step`` at full size, with A and B side by side on the tree of
09a5f8f. Every pixel of frames 1 to 47 matched the model at K = 3, in A and
on both cameras of B. The runner then takes the whole picture's mean output
code from the captured frames and counts the frames after the step at frame
8 until it stays within 1 code of the model study's final value (frame 159
at K = 0), which is the rule of the study. It runs the study's 160 frames
again for that value and for the study's own figure, and it fails when the
study and the case's model differ in any frame.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B, camera 0
     - B, camera 1
   * - Frames of the figure
     - 1 to 47
     - 1 to 47
     - 1 to 47
   * - Settling frames after frame 8 (bound 36)
     - 33
     - 33
     - 33
   * - Model study, 160 frames at K = 3
     - 33
     - 33
     - 33
   * - Final value (model, frame 159 at K = 0)
     - 100.40
     - 100.21
     - 100.21
   * - Frame 47, distance to the final value
     - 0.42
     - 0.42
     - 0.42
   * - Simulation time
     - 5,778 s
     - 7,499 s
     - (same run)

The last frame outside the tolerance is frame 40 in every camera (1.03
codes above the final value), and frames 41 to 47 lie within it. B's two
cameras get the same frames, because the sequence draws its own noise, and
their figures are equal. The target took 131.6 minutes of wall time, builds included (51 s
for A and 111 s for B), while another full-size run held about ten of the
machine's 15 cores.

From the report of B::

    PASS tb_full_tunnel variant B in 7498.8 s
      TB_RESULT PASS errors=0 time_us=816618.4
      KEY    40       40  101.24  101.24   -0.14    +1.03
      KEY    41       41  101.10  101.10   -0.13    +0.89
      KEY camera 1 settles 33 frames after the step at frame 8 (within tolerance
      from frame 41 through 47), bound 36 frames, model study 33 frames over 160
      frames at K = 3

The finished run folders were judged again by ``tb/top/key_figures.py``
without simulating.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``--settle-bound 30`` on A and B, ``--settle-bound 32`` on B
     - ``settles 33 frames after the step (frame 41), over the bound of 30``
       (32 in B) for every camera, exit code 1
   * - ``--settle-bound 37`` on B
     - ``run ends 39 frames after the step, too few to see the bound of 37
       frames and 3 more`` for both cameras, exit code 1
   * - Copy of B's folder with every captured code of camera 0, frame 47,
       raised by 2
     - ``mean output code differs from the model in frames [47]`` and
       ``still 2.34 codes from the final value in the last frame 47``, exit
       code 1
   * - Copy of B's folder with one code of camera 1, frame 20, raised by 9 in
       both the capture and the expected frames
     - ``model study differs from the case's model in frames [20]``, exit
       code 1

Each judgement reruns the study, which took 367 s at A's size and 168 s at
B's on the loaded machine.

Not checked:

- Frames 48 to 159 were not simulated, so staying within the tolerance
  after frame 47 rests on the model study.
- Only the default settings were run, and B's cameras saw one input, so a
  key state shared or crossed between them would have passed.
- The run was made in a checkout of 09a5f8f with no uncommitted change and
  an empty build folder, not in a fresh clone. Its RTL is that of release
  1.1 (b698628), but ``make full`` leaves the case out, so the release run
  did not make this figure.

Tunnel case in the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.1 ``make full`` runs ``tb_full_tunnel`` with the other
full-size cases, and B's camera 1 runs frames 0 to 47 of ``headlights`` in
place of ``tunnel_step``. The figures of B's camera 1 above belong to the
earlier form. A and camera 0 of B run the same frames as before. Camera 1
now carries the specification's headlight figure over frames 1 to 47, and
each camera of B has an apart figure, which lists the frames where its
picture moves while the other's stays nearly still (test plan, Key figures
at full size). We chose ``headlights`` over a second tunnel step because it
gives the RTL the headlight figure over the frames that the specification
names, which only the model had covered past frame 13, and because the two
sequences change at different frames. A tunnel step of camera 1 at another
frame would give a second settling figure only. It could not start later
than frame 8 and still leave 39 frames after its step.

The new form has been run over its first 12 frames only (Full-frame runs in
Verilator, Release set with the tunnel case). The 48-frame run is left to
the release run.
