PSNR of the model against the float reference
==============================================

Commit: b1454aa for the results below (184-term weight fit), and 445c33f for
the rerun with the 84-term fit at the end.

We compare the bit-exact model with the floating-point reference
(``model/ltm/float_ref.py``) on the six synthetic scenes of
``tests/cases/scenes.json`` at both full frame sizes. The reference shares the
integer defect correction and decompanding of the specification and does
everything after them in double precision:

- bilinear demosaic, white balance and color matrix without rounding, clamped
  at 0 only
- luminance with the weights 0.27, 0.67 and 0.06 of the color mapper in
  *Real-Time Embedded Algorithms for Local Tone Mapping of High Dynamic Range
  Images*, Chapter 7 (Table 7.1), not the model's 138, 343 and 31 over 512
- sampled Gaussian surrounds at the σ of the surround weight table, with a
  support of ±4σ, normalized to one and reflected at the borders without
  repeating the edge pixel
- the key, β, the selection rule and the compression ``channel / (A + V)`` of
  the specification in real arithmetic, then the sRGB curve rounded to 8 bits

Frame 0 of each scene runs on the default key and sets the key of frame 1. We
score frame 1. A frame size passes when the mean over its scenes is at least
35 dB and no scene is under 32 dB.

Scenes
------

Each scene is drawn as linear radiance, mosaiced (RGGB), given read and shot
noise and a fixed set of hot and dead pixels, and companded to 12 bits with
the inverse of the default decompanding curve. The span below compares the
1st and the 99.99th percentile of the green radiance of frame 0 at 1920x1080.

.. list-table::
   :header-rows: 1

   * - Scene
     - Content
     - Dark (DN)
     - Bright (DN)
     - Span (dB)
   * - lit_windows
     - brick facade at night, lit and dark windows, one bare bulb
     - 1.5
     - 188,173
     - 101.7
   * - street_lamps
     - sodium and LED lamps with glow, light pools on the pavement
     - 11.0
     - 580,012
     - 94.4
   * - night_road
     - oncoming headlights, tail lights ahead, dark tree line
     - 4.2
     - 592,051
     - 103.1
   * - dark_foliage
     - dark canopy with gaps to a bright dusk sky
     - 1.5
     - 162,498
     - 100.9
   * - tunnel_exit
     - tunnel walls under ceiling lamps, exit into daylight
     - 3.4
     - 456,315
     - 102.5
   * - inspection
     - machined part on a conveyor, specular line and glints
     - 3.0
     - 514,723
     - 104.8

Results
-------

Command, from the repository root::

    build/venv/bin/python model/psnr_check.py

It took 131 s with two worker processes. Both frame sizes pass.

.. list-table::
   :header-rows: 1

   * - Scene
     - A, 1920x1080 (dB)
     - B, 1280x720 (dB)
     - Key A, model / float (A size)
     - Same scale selected (A size)
   * - lit_windows
     - 45.40
     - 45.76
     - 172.2 / 170.3
     - 85.3 %
   * - street_lamps
     - 53.56
     - 53.22
     - 409.8 / 409.3
     - 97.4 %
   * - night_road
     - 48.05
     - 48.03
     - 175.0 / 174.5
     - 99.0 %
   * - dark_foliage
     - 46.77
     - 47.33
     - 376.5 / 371.5
     - 94.5 %
   * - tunnel_exit
     - 49.53
     - 49.37
     - 150.0 / 149.0
     - 97.9 %
   * - inspection
     - 46.19
     - 45.82
     - 183.2 / 181.4
     - 93.7 %
   * - mean
     - 48.25
     - 48.26
     -
     -

From the report::

    Variant A, 1920x1080, frame 1 of each scene
      mean 48.25 dB, minimum 45.40 dB (lit_windows)
    Variant B, 1280x720, frame 1 of each scene
      mean 48.26 dB, minimum 45.76 dB (lit_windows)
    Run time 131 s with 2 jobs
    PASS

We also ran the check with ``--selftest-bad``, which adds uniform noise of
±24 codes to the model output before the comparison. It failed as it must,
with exit status 1::

    MISS A lit_windows: 25.37 dB is under 32 dB
    MISS A mean: 25.35 dB is under 35 dB
    MISS B mean: 25.37 dB is under 35 dB
    FAIL

A missing model folder and an unknown scene name each end the check with a
non-zero status as well.

Where the error comes from
--------------------------

We put one model quantity at a time into the float chain and took the PSNR
against the pure float output (1280x720, frame 1). The figure in each column
is what that quantity alone would cost.

.. list-table::
   :header-rows: 1

   * - Scene
     - Model (dB)
     - Key only
     - Weights only
     - Surround V only
     - Channels only
   * - lit_windows
     - 45.76
     - 54.4
     - 53.0
     - 52.9
     - 46.5
   * - street_lamps
     - 53.22
     - 58.0
     - 56.1
     - 56.1
     - 56.1
   * - night_road
     - 48.03
     - 61.3
     - 56.6
     - 56.5
     - 48.5
   * - dark_foliage
     - 47.33
     - 57.6
     - 57.5
     - 57.4
     - 47.7
   * - tunnel_exit
     - 49.37
     - 52.4
     - 58.1
     - 57.5
     - 49.9
   * - inspection
     - 45.82
     - 56.6
     - 50.2
     - 50.2
     - 47.2

The integer channels dominate. The demosaic rounds its averages to whole
DN, and in dark areas of 3 to 10 DN that is several percent of the value.
There the output is close to ``channel / A`` with A between 150 and 400 DN,
on the steep part of the sRGB curve, so one DN moves the output by about six
codes. Rounding half to even does not help. Carrying the two fraction bits of
the bilinear sums to the compression removes this term, but the margin is
wide and we leave the arithmetic as specified.

The key of the model is 0.2 % to 1.2 % high. The log table is not the cause,
because the real-valued mean of ``log2(L + 1)`` over the model's own integer L
matches the model's mean to within 2 · 10^−4. The demosaic rounds half up,
which lifts dark pixels by 0.125 DN on four-neighbour averages and 0.25 DN on
two-neighbour averages, and that raises the log mean.

The surround weights cost 50 to 58 dB. The fixed-point sums track the fitted
weights to within 1 % RMS, and the rest is the reach of 16 rows, which cuts
the σ = 5.5 and σ = 8 windows at 2.9σ and 2σ. Next to bright windows the cut
scales miss the light, the last pair passes, and the model picks σ = 8 where
the reference picks σ = 5.5. The scales agree on 83 % to 99 % of the pixels,
and the disagreement is explained by the weights alone to within 0.1 %.

Rerun with the 84-term fit
--------------------------

The surround weights were refitted with the fewest power-of-two terms under
an error bound (run record of the weight fit), to take the surround bank down
to a size that places. We reran the check at commit 445c33f with
``model/psnr_check.py --jobs 4`` (81 s). Both frame sizes still pass.

.. list-table::
   :header-rows: 1

   * - Fit
     - A mean
     - A minimum
     - B mean
     - B minimum
   * - 184 terms (b1454aa)
     - 48.25 dB
     - 45.40 dB
     - 48.26 dB
     - 45.76 dB
   * - 84 terms (445c33f)
     - 47.32 dB
     - 44.42 dB
     - 46.79 dB
     - 44.18 dB

The worst scene is lit_windows in both cases.

Not checked
-----------

- Only the default settings were run. A color matrix with negative terms,
  where the model also clamps at 2^20 − 1, is not covered.
- Lost frames, short frames and the default key of frame 0 are not scored.
- street_lamps spans 94 dB. The other five scenes span more than 100 dB.
