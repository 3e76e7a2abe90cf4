Surround weight fit with fewer terms
====================================

Commit: 6b2eb0a (figures from the generator and PSNR check run on this fit before it was committed; the committed files are the ones measured)

The shift-add trees of the surround bank take about 100 LUTs per power-of-two
term in every filter instance, and variant B placed at 87% of the LUTs. The
previous fit spent up to three terms on every tap, 184 terms per
one-dimensional filter over the seven scales, and reached a PSNR well above
the target. We changed the fit so that it uses the fewest terms per scale
within an L1 error bound. The scale set, the reaches and the RTL are
unchanged.

Fit rule
--------

For each ``K`` from 8 to 16 the fit keeps, for every term count, the weights
with the least L1 error that sum to exactly ``2^K``. A count is accepted when
the error is within 0.12 and the weights never rise away from the centre. The
scale takes the fewest accepted terms and the smallest ``K`` that reaches
them. Every tap stays within 0.05 of the centre target plus one unit of
``2^−K``, which is the bound of the model test on the window weights.

We chose the bound from measurements at full size:

- We first computed the least L1 error against the term count for every scale
  and ``K``, then ran the PSNR check for the bounds 0.015 (the worst scale of
  the previous fit), 0.05 and no bound at all.
- With one scale at a time left unbounded, σ = 1 cost 1.1 dB of mean PSNR in
  B and every other scale 0.25 dB or less. Holding σ = 1 at 0.02 in the
  unbounded fit gave no gain, so that extra term is not spent.
- Without an L1 bound the fit stops at 84 terms, because the tap bound forbids
  coarser weights. Every bound from 0.118 up gives this fit. It is 7 dB above
  the 40 dB mean and 37 dB minimum we required for this change, so 0.12 was
  taken.
- The unbounded fit gave σ = 8 a centre weight below its neighbours (12, 14,
  14). The falling-weight rule moves that scale to ``K`` = 9 at the same 25
  terms.

Results
-------

.. list-table::
   :header-rows: 1

   * - Scale (σ)
     - Terms before
     - Terms after
     - ``K`` before
     - ``K`` after
     - L1 error before
     - L1 error after
   * - 0 (1)
     - 9
     - 6
     - 8
     - 8
     - 0.0150
     - 0.0346
   * - 1 (1.5)
     - 10
     - 5
     - 8
     - 8
     - 0.0083
     - 0.0855
   * - 2 (2)
     - 16
     - 7
     - 10
     - 8
     - 0.0140
     - 0.0776
   * - 3 (3)
     - 22
     - 10
     - 11
     - 8
     - 0.0039
     - 0.0694
   * - 4 (4)
     - 33
     - 15
     - 12
     - 8
     - 0.0108
     - 0.0844
   * - 5 (5.5)
     - 45
     - 16
     - 12
     - 8
     - 0.0045
     - 0.1177
   * - 6 (8)
     - 49
     - 25
     - 12
     - 9
     - 0.0062
     - 0.0788
   * - Total
     - 184
     - 84
     -
     -
     -
     -

.. list-table::
   :header-rows: 1

   * - PSNR check
     - A mean
     - A minimum
     - B mean
     - B minimum
   * - Before
     - 48.25 dB
     - 45.40 dB
     - 48.26 dB
     - 45.76 dB
   * - After
     - 47.32 dB
     - 44.42 dB
     - 46.79 dB
     - 44.18 dB

The worst scene is ``lit_windows`` in both sizes, before and after. From
``make psnr`` after the change::

    mean 47.32 dB, minimum 44.42 dB (lit_windows)
    mean 46.79 dB, minimum 44.18 dB (lit_windows)
    Run time 73 s with 4 jobs
    PASS

The agreement of the selected scale with the reference falls more than the
PSNR does, for example from 83.4% to 72.8% in B ``lit_windows``. The largest
scale now has 25 terms, so every tree has five adder levels instead of six.
The bank latency, which the RTL derives from the deepest tree, drops by two
core clocks.

What was run
------------

- ``make weights`` (42 s), then ``pytest -q tests/model``: 22 passed.
- ``make psnr``: PASS with the figures above.
- Unit testbenches ``surround_a``, ``surround_b`` and ``surround_b_gap32``:
  all passed with 0 mismatches (753,941, 657,093 and 71,140 values compared).
- The checks of the generator were made to fail once on a bound of 0.05, on
  the σ = 8 weights with the raised neighbours and on a tap moved off its
  target.

Synthesis and placement were not run, so the LUT and flip-flop saving is not
measured. The top-level testbenches, which see the shorter core latency, were
not run either.
