Smoothed key study
==================

Run on the working tree on da198e4, with the model of the smoothed key
(``ltm.pipeline.run`` with ``smoothing`` = K) and the two sequences of
``tests/cases/sequences.json``. The RTL was not changed and was not run.

We ran both sequences at full size through the bit-exact model for K = 0 to
5, to choose K and to set the two figures of the specification (Smoothed
frame key, Targets) before any RTL exists. Command, from the repository
root::

    build/venv/bin/python model/smoothing_study.py --jobs 4 --json build/smoothing/study.json

It took 560 s with four workers. The front end and the surround bank of each
frame are computed once and the frame is then tone-mapped with the key of
every K, which is the same arithmetic as a separate run per K. At 480x270 we
compared this with ``pipeline.run`` at K = 0, 3 and 5 on both sequences, and
every key and every mean output code was equal.

Sequences
---------

.. list-table::
   :header-rows: 1

   * - Sequence
     - Content
     - Frames (study)
     - Log mean, A
   * - ``headlights``
     - static night road; an oncoming car turns its headlights toward the
       camera in frames 6 … 9, approaches until frame 25 and passes out at
       the bottom edge by frame 33
     - 48 (48)
     - 3.63 rising to 4.32, largest step 0.33 stop
   * - ``tunnel_step``
     - the tunnel exit scene, three stops brighter from frame 8 on
     - 48 (160)
     - 4.75 to 7.62, a step of 2.86 stops

The step of the tunnel is 2.86 and not 3 stops, because part of the daylight
clips at 8 times the catalog's radiance. The headlights use a glow of 0.2
instead of the night_road scene's 1.5, because the far halo of 1.5 changes
almost every pixel by more than 2 % and leaves no background.

The background of ``headlights`` is the set of pixels whose noise-free
radiance stays within 2 % or 0.5 DN (below the read noise of 0.8 DN) of frame
0 in every frame. That is 26.6 % of the picture: the trees and verge on the
right and the sky on the left. The road itself is lit by the oncoming car
and is not background.

Headlights
----------

Largest change of the background's mean output code from one frame to the
next, over frames 1 … 47 (frame 0 runs on ``DEFAULT_LOG``), and the range of
that mean over the same frames.

.. list-table::
   :header-rows: 1

   * - K
     - A, largest change
     - at frame
     - A, range
     - B, largest change
     - at frame
     - B, range
   * - 0
     - 6.48
     - 7
     - 62.09 … 75.51
     - 6.45
     - 7
     - 62.10 … 75.53
   * - 1
     - 3.30
     - 7
     - 62.34 … 75.51
     - 3.27
     - 7
     - 62.39 … 75.53
   * - 2
     - 2.64
     - 10
     - 62.67 … 75.51
     - 2.65
     - 10
     - 62.66 … 75.53
   * - 3
     - 1.64
     - 10
     - 63.49 … 75.60
     - 1.65
     - 10
     - 63.54 … 75.64
   * - 4
     - 1.23
     - 10
     - 66.26 … 76.02
     - 1.22
     - 12
     - 66.30 … 76.05
   * - 5
     - 0.89
     - 10
     - 69.07 … 76.41
     - 0.89
     - 10
     - 69.12 … 76.46

Without smoothing the background drops by 6.5 codes in the frame after the
headlights come up, and by 13 codes over four frames. Smoothing spreads the
drop, but while the car stays in view the background still darkens by
12 codes at K = 3, over 19 frames. Only K = 5 holds it to 7 codes, and
then only because the car leaves before the state has caught up.

Tunnel exit
-----------

Frames after frame 8 until the mean output code of the whole picture stays
within 1 code of its final value, which is the mean output of frame 159 with
K = 0 (100.40 in A, 100.21 in B). Before the step it is 97.1 in A and 96.7
in B.

.. list-table::
   :header-rows: 1

   * - K
     - A, settling frames
     - A, frames 8 and 9
     - B, settling frames
     - B, frames 8 and 9
   * - 0
     - 1
     - 181.89, 100.40
     - 1
     - 181.38, 100.21
   * - 1
     - 7
     - 181.89, 140.13
     - 7
     - 181.38, 139.77
   * - 2
     - 15
     - 181.89, 161.46
     - 15
     - 181.38, 161.11
   * - 3
     - 33
     - 181.89, 171.90
     - 33
     - 181.38, 171.53
   * - 4
     - 67
     - 181.89, 176.97
     - 67
     - 181.38, 176.56
   * - 5
     - 136
     - 181.89, 179.37
     - 136
     - 181.38, 178.94

Frame 8 is always formed with the key of the dark frame 7, so it is equally
bright for every K.

Choice of K
-----------

We want the background to move by less than 2 codes from one frame to the
next and the picture to settle after a three-stop step within one second (60
frames). K = 3 is the only shift that meets both (1.64 codes and 33 frames).
K = 2 lets the background jump 2.64 codes, and K = 4 takes 67 frames to
settle while it cuts the largest change by only 0.4 code. This agrees with
the plan's candidate. The specification sets the bounds at 2.0 codes and 36
frames.

PSNR with the smoothed key
--------------------------

``make psnr`` now also scores the last frame of each sequence with K = 3 in
both the model and the float reference, and the mean of a frame size covers
the scenes and the sequences. The six scenes gave the same figures as before
the change.

.. list-table::
   :header-rows: 1

   * - Run
     - A mean, minimum (dB)
     - B mean, minimum (dB)
     - headlights@47, A / B
     - tunnel_step@47, A / B
     - Run time, 4 jobs
   * - before (scenes only)
     - 47.32, 44.42
     - 46.79, 44.18
     - -
     - -
     - 33 s
   * - after
     - 47.18, 40.90
     - 46.71, 40.88
     - 40.90 / 40.88
     - 52.64 / 52.05
     - 64 s and 68 s

From the report::

    headlights@47     40.90      70.8      70.4    97.79%    67.5
    tunnel_step@47    52.64    1079.2    1078.4    97.05%    65.2
    mean 47.18 dB, minimum 40.90 dB (headlights@47)

The headlight frame is the worst row. Its key is low (A = 70.8), so the dark
road is lifted onto the steep part of the sRGB curve, where the rounding of
the demosaic averages costs most (run record of the PSNR check). Only the
scored frame of a sequence is tone-mapped, and the others only close their
statistics, which keeps the added time to about 35 s.

Checks seen to fail
-------------------

- ``make model-test`` on copies of the model: with the state update rounded
  up instead of down, two of the new tests failed (fixed points, state
  width). With the state seeded by ``m`` instead of ``m << K``, two failed
  (step response, events). With a lost frame that does not clear the state,
  three failed.
- ``model/psnr_check.py --variant B --sequence headlights --sequence
  tunnel_step --selftest-bad`` failed both sequence rows (25.06 and 25.22
  dB) with exit status 1.

Not checked
-----------

- The PSNR bar does not see whether the float reference smooths. With a copy
  whose float reference ignores K, the sequences still passed in B (41.05
  and 49.42 dB), with the key of the float reference 4 % lower in the
  headlight frame. The smoothing of the float reference rests on
  ``test_float_reference_smoothing``.
- No top-level case smooths yet, since the RTL does not. The figures of the
  specification hold for the RTL only once it matches the model at K = 3.
- Only the default settings were run, and both sequences use one camera.
- The settling times of K = 4 and 5 come from the 160-frame study run. The
  48 frames of ``tunnel_step`` that ``make psnr`` runs end 39 frames after
  the step.
