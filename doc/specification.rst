Local tone-mapping pipeline specification
=========================================

We build one SystemVerilog design for the Lattice LFE5U-85F (speed grade 8,
CABGA381) and compile it into two images. Variant A takes one 1080p60 sensor
and processes two pixels per core clock in two lanes (lane 0 carries the even
columns, lane 1 the odd columns). Variant B takes two 720p60 sensors and gives
each camera its own pipeline at one pixel per clock. The top-level parameter
``VARIANT`` selects the image, and every other size below follows from it.

The operator is the photographic local operator as described in *Real-Time
Embedded Algorithms for Local Tone Mapping of High Dynamic Range Images*
(Hassan, 2007), Chapter 6 for the surround bank and Chapter 7 for color. We
change it where the latency limit of 20 sensor lines requires it: the windows
are odd and centered, their reach is at most 16 pixels, and the vertical and
horizontal sums are direct form.

This document fixes every number that the RTL, the bit-exact model and the
testbenches share. Port, pin and register details are in the interface
specification.

Video formats
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - A
     - B
   * - Sensors, pipelines and output ports
     - 1
     - 2
   * - Pixels per line, active and total
     - 1920, 2200
     - 1280, 1650
   * - Lines per frame, active and total
     - 1080, 1125
     - 720, 750
   * - Pixel rate per sensor
     - 148.5 Mpixel/s
     - 74.25 Mpixel/s
   * - Pixels per core clock (``PPC``)
     - 2
     - 1
   * - Core clocks per line, active and total
     - 960, 1100
     - 1280, 1650
   * - Output port clock
     - 148.5 MHz
     - 74.25 MHz
   * - Output sync (CEA-861, both positive)
     - HFP 88, HS 44, HBP 148; VFP 4, VS 5, VBP 36
     - HFP 110, HS 40, HBP 220; VFP 5, VS 5, VBP 20

The sensors run from the board oscillator and are programmed for the output
totals, so a sensor line lasts exactly one output line in the product. The
design still tolerates a sensor offset of ±50 ppm (see `Sensor offset`_).

The geometry registers (``H_ACTIVE``, ``H_TOTAL``, ``V_ACTIVE``, ``V_TOTAL``
and the sync positions) default to the table above. They are static: the core
and the output generators sample them when the core reset ends. Simulation uses
them for short frames. A short geometry must satisfy ``H_ACTIVE`` ≥ 64 and a
multiple of 4, ``H_TOTAL`` − ``H_ACTIVE`` ≥ 64 pixels, ``V_ACTIVE`` ≥ 32 and
``V_TOTAL`` − ``V_ACTIVE`` ≥ 24 lines.

A frame whose L flag comes early, at line ``H'`` with 32 ≤ ``H'`` <
``V_ACTIVE``, is processed with ``H'`` rows (reflected at row ``H' − 1``),
and output lines ``H'`` … ``V_ACTIVE − 1`` of that frame are black. The core
sends those lines as black rows, one nominal line time apart after its last
row, so the port counts no underrun for them. A frame of
fewer than 32 lines is dropped. It closes no statistics and leaves the key
unchanged, its flush is padded to 32 rows, and ``FRAME_DROP`` is reported.
Rows of it that have already left the core when the drop is known (up to
``H' − 20``) are not recalled, so the content of that output frame is not
specified and the testbench does not compare it. The sync error counter
counts both cases.

Sensor link
-----------

Each sensor sends 12-bit words on four LVDS data pairs with a DDR clock pair at
half the bit rate. Bits are sent MSB first. Pixel ``4i + j`` of a line travels
on lane ``j`` as that lane's word ``i``, and the four lanes carry their words
at the same time apart from lane skew.

Every line is framed on each lane by a start code (SAV) before the first
active word and an end code (EAV) after the last. A code is four words:
``0xFFF``, ``0x000``, ``0x000`` and a flag word. Blanking words are ``0x010``.
Pixel data are clamped by the sensor to ``0x001`` … ``0xFFE``, so ``0xFFF``
followed by two zeros never appears in data.

.. list-table:: Flag word
   :header-rows: 1

   * - Bit
     - Meaning
   * - 11
     - always 1
   * - 10
     - F: first line of the frame
   * - 9
     - L: last line of the frame
   * - 8
     - E: 0 for SAV, 1 for EAV
   * - 7 … 0
     - zero

A line on one lane is therefore ``H_TOTAL / 4`` word times long. In B that is
412.5, so the sensor alternates lines of 412 and 413 words (even lines 412).
Vertical blanking lines carry blanking words only, without codes.

Clocks
------

The design runs on the oscillator clock ``osc``, the PLL's ``core`` clock,
A's port clock ``pix`` and, for each sensor, an edge clock ``rx_eclk`` and its
divided fabric clock ``rx_sclk``. The clock and reset plan gives their sources
and frequencies, lists every crossing between them with its synchronizer and
the bound on its routed delay, and derives those bounds. The release report
checks each bound in the routed design.

Resets
------

The reset supervisor runs on ``osc``. Each domain reset is asserted
asynchronously and released synchronously to its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Effect on the other domains
   * - ``osc``
     - power-on count, ``RESET_N`` pin
     - every other domain is held as well
   * - ``core`` (and ``pix`` in A)
     - PLL not locked, host ``CORE_RESET``
     - receivers keep aligning but their FIFO writes stop; the register file
       answers core registers with the not-ready status; output pins are driven
       low
   * - ``rx`` per sensor
     - sensor clock not seen stable, host ``RXn_RESET``
     - the core discards that sensor's words until a fresh frame start; its
       output generator runs free and sends black frames with ``FLAG`` set

No port accepts a transfer while the logic behind it is in reset. A receiver in
reset writes nothing into its FIFO. The core ignores FIFO words while it is in
reset. Neither gray pointer is cleared by the other side's reset. When a
receiver is reset, the core sets its read pointer to the synchronized write
pointer and drops words until a frame start. When the core is reset, writes
stop through a synchronized flag and resume only once both pointers match.

The clock monitors count a free-running toggle flop in ``rx_sclk`` that has an
initial value and no reset, and CLKDIVF is not held by the receiver reset, so a
monitor can always see the clock that it must release. A monitor declares its
sensor clock lost after 256 ``osc`` clocks (3.45 µs) without a toggle, and
present again after 4,096 ``osc`` clocks (55.2 µs) of toggles without such a
gap.

The frame that a clock loss cuts short is dropped. The port sends black until
the receiver is released, not until the next frame start. The output
generator then finishes its black frame, or cuts it after the current line if
it began fewer than 32 lines earlier, and locks on the next frame start whose
target lies beyond that frame. The first DE of video therefore comes at most
the larger of 2F − (32 lines − a) and F + a + (1 + ``V_TOTAL`` −
``V_ACTIVE``) lines after the clock returns, where F is one frame time and
a = 55.3 µs is the time until the port sees the receiver release. The two
differ by ``V_ACTIVE`` − 33 lines, so the first is the larger at the product
geometries and the second is the larger only at ``V_ACTIVE`` = 32. Video comes
within F + 23 lines in A (F + 22 in B) when the first frame start after the
release is used.

From a receiver hold (a clock loss or ``RXn_RESET``) to the next frame start,
the core passes no row to its port. A row step that begins in that time is
held back whole, and one begun earlier runs to its end. The port shows none
of these rows, and it would otherwise wait for the rows of the frame it had
locked before the hold, with no line left to show them, until its FIFO
overflowed. A hold therefore counts no port overflow. A hold in mid-line
still counts the one underflow of the step that it cuts.

Pixel pipeline
--------------

Each sensor feeds one pipeline. All arithmetic is on unsigned integers unless
marked signed. ``>>`` is a floor shift, ``bitlen(x)`` is the number of bits up
to and including the leading one (``bitlen(0) = 0``), and
``clamp(x, lo, hi)`` limits ``x`` to the closed range.

.. list-table:: Word formats
   :header-rows: 1

   * - Signal
     - Width
     - Format
   * - raw (companded)
     - 12
     - integer, 0 … 4095
   * - linear R, G, B, L
     - 20
     - integer, 0 … 2^20 − 1
   * - line-store word
     - 18
     - small float, 3-bit exponent and 15-bit mantissa
   * - log luminance
     - 17
     - Q5.12, 0 … 20.0
   * - surround S, selected V, key A, β
     - 22
     - Q20.2
   * - display value before gamma
     - 12
     - Q0.12, 0 … 4095
   * - output
     - 8 per channel
     - sRGB code

Symmetric extension
~~~~~~~~~~~~~~~~~~~

Every window (defect, demosaic, surround) extends the image by reflection
about the border pixel, without repeating it: row ``−k`` reads row ``k`` and
row ``H − 1 + k`` reads row ``H − 1 − k``, and the same holds for columns.
The reflection keeps the Bayer phase, because it maps even offsets to even
offsets.

Defect correction
~~~~~~~~~~~~~~~~~

The sensor mosaic is RGGB: R at even row and even column, B at odd row and
odd column. Defect correction works on the companded 12-bit raw. For each
pixel ``c`` it takes the eight same-color neighbours at row and column offsets
of −2, 0 and +2 (the center excluded) and their minimum ``mn`` and maximum
``mx``. With the host threshold ``T`` (``DEFECT_THR``, 12 bits)::

    out = mx   if c > mx + T
    out = mn   if c + T < mn
    out = c    otherwise

Raw store
~~~~~~~~~

The raw store holds 4 uncorrected rows for the defect window and 19 corrected
rows for the two color reconstructions. It changes no value.

Decompanding
~~~~~~~~~~~~

A piecewise-linear curve with four segments maps the 12-bit raw ``x`` to a
20-bit linear value. The host sets the knees ``X1 < X2 < X3`` (12 bits,
``X0 = 0``) and the slope shifts ``S0 … S3`` (4 bits each). The segment bases
are::

    Y0 = 0
    Y(i+1) = Yi + ((X(i+1) − Xi) << Si)
    y = clamp(Yi + ((x − Xi) << Si), 0, 2^20 − 1)    for Xi ≤ x < X(i+1)

with ``X4 = 4096``. The segment of ``x`` is the number of knees at or below
it. The host must keep the knees in order, and the curve is not specified
otherwise. The default curve has knees 1024, 2048 and 3072 and shifts 0, 3,
6 and 9, which reaches 598,528 at ``x`` = 4095.

The shift is taken as a product, ``Yi + (x − Xi) · 2^Si``, in one MULT18X18D
per decompander. The offset is 13-bit signed and ``2^Si`` at most 2^15, so the
product is exact. Each lane decompands three rows per clock, so this costs
three multipliers per lane and saves a barrel shifter each.

Demosaic
~~~~~~~~

Bilinear over the 3 × 3 neighbourhood of decompanded values. ``N``, ``S``,
``E`` and ``W`` are the four direct neighbours, and ``NE`` … ``SW`` the
diagonals.

.. list-table::
   :header-rows: 1

   * - Site
     - R
     - G
     - B
   * - R
     - c
     - (N + S + E + W + 2) >> 2
     - (NE + NW + SE + SW + 2) >> 2
   * - G in an R row
     - (E + W + 1) >> 1
     - c
     - (N + S + 1) >> 1
   * - G in a B row
     - (N + S + 1) >> 1
     - c
     - (E + W + 1) >> 1
   * - B
     - (NE + NW + SE + SW + 2) >> 2
     - (N + S + E + W + 2) >> 2
     - c

Products with 20-bit values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Multiplier operands are 18-bit signed, so a 20-bit value enters a product as
a 17-bit mantissa and an exponent::

    e = max(0, bitlen(x) − 17)
    m = x >> e

and the product ``m · c`` is shifted left by ``e`` after the multiplier.
Values below 2^17 pass exactly. White balance gives each channel its own
exponent, and the relative truncation is below 2^−16. The color matrix uses
one exponent per pixel, that of its largest channel, so a smaller channel
loses less than ``2^e``, which is below 2^−16 of the largest channel.

White balance
~~~~~~~~~~~~~

Each channel has an unsigned Q4.12 gain (``WB_R``, ``WB_G``, ``WB_B``, 16
bits, default 1.0 = 4096)::

    y = clamp((((m · g) << e) + 2048) >> 12, 0, 2^20 − 1)

Color matrix
~~~~~~~~~~~~

Nine signed Q3.12 coefficients (``CCM_00`` … ``CCM_22``, 16-bit two's
complement, row-major, default identity). The balanced channels ``x_j`` of a
pixel share one exponent::

    e   = max(0, bitlen(max(x_0, x_1, x_2)) − 17)
    m_j = x_j >> e

and for each output channel ``i``::

    y_i = clamp((((Σ_j m_j · C_ij) << e) + 2048) >> 12, 0, 2^20 − 1)

The sum is signed and the shift right is a floor shift. The three products of
a row are added before the one shift, which the RTL forms as
``(Σ + (2048 >> e)) >> (12 − e)``.

Luminance
~~~~~~~~~

By shift-add, with the weights of the reference color mapper (Chapter 7,
Table 7.1), which sum to exactly one::

    L = (138 · R + 343 · G + 31 · B + 256) >> 9

Log2 table
~~~~~~~~~~

The statistics unit needs ``log2(L + 1)`` in Q5.12. With ``x = L + 1``,
``n = bitlen(x) − 1`` and the 20-bit fraction
``f = (x << (20 − n)) − 2^20``::

    i = f >> 14                      (6 bits)
    r = (f >> 4) & 1023              (10 bits)
    T[k] = round(4096 · log2(1 + k / 64))     for k = 0 … 64
    log = (n << 12) + T[i] + (((T[i+1] − T[i]) · r + 512) >> 10)

``round`` is round half up. The table error against ``log2`` is below 2^−12
plus the interpolation error (below 5 · 10^−5).

Line store word
~~~~~~~~~~~~~~~

The surround bank stores luminance as an 18-bit small float::

    e = max(0, bitlen(L) − 15)          (0 … 5)
    word = (e << 15) | (L >> e)
    L' = (word & 0x7FFF) << (word >> 15)

Values below 2^15 are exact, and the relative error is below 2^−14. Every
window of the surround bank reads ``L'``.

Surround filter bank
~~~~~~~~~~~~~~~~~~~~

The bank computes ``NS`` separable surrounds ``S_s``, ``s = 0 … NS − 1``,
ordered from the narrowest. Scale ``s`` has a standard deviation ``σ_s``, a
reach ``R_s = min(16, ceil(3 σ_s))`` and one set of integer weights
``w_s[d]``, ``d = −R_s … R_s``, symmetric in ``d``, used both vertically and
horizontally. The weights of a scale sum to exactly ``2^K_s``, and each weight
is a sum of at most three signed powers of two. The scale set, the weights and
their power-of-two terms are generated by the model's fitting script and
listed in the surround weights table (``doc/generated/surround_weights.rst``).
For each ``K`` from 8 to 16 the fit takes, at every tap, the 12 three-term
values on each side of the tap's target (the sampled Gaussian, normalized to
unit sum over the window, times ``2^K``), the nearest one- and two-term values
and zero. A weight may miss its target by at most 0.05 of the centre target
plus one. Among the mixes that sum to exactly ``2^K`` the fit keeps, for each
number of power-of-two terms, the one with the least L1 error
``Σ_d |w_s[d] / 2^K − g_s[d]|``. A term count is accepted when that error is at
most 0.12 and the weights never rise away from the centre. Scale ``s`` uses the
fewest accepted terms, and ``K_s`` is the smallest ``K`` that reaches them. The
terms set the size of the shift-add trees, and the error bound was chosen from
the PSNR of the model against the floating-point reference. The vertical sum
needs up to ``20 + K_s`` bits and the horizontal sum up to ``22 + K_s``.

With ``L'`` the decoded line-store value::

    vert(y, x) = Σ_d w_s[d] · L'(y + d, x)
    V_s(y, x)  = (vert(y, x) + 2^(K_s − 3)) >> (K_s − 2)         (Q20.2)
    horz(y, x) = Σ_d w_s[d] · V_s(y, x + d)
    S_s(y, x)  = (horz(y, x) + 2^(K_s − 1)) >> K_s               (Q20.2)

Rows and columns outside the frame are reflected as above, both in the
vertical sum (on ``L'``) and in the horizontal sum (on ``V_s``).

Scale selection
~~~~~~~~~~~~~~~

The threshold is ``ε = EPS_MANT · 2^−EPS_SHIFT`` (4 bits each, default 13 and
8, so ε = 0.0508). Pair ``s`` (between scales ``s`` and ``s + 1``) passes
when::

    (|S_s − S_(s+1)| << EPS_SHIFT) < EPS_MANT · (S_s + β_s)

``β_s`` is the per-frame sharpening term of the operator (see `Frame key`_).
The selected scale ``s*`` is the largest ``s`` for which every pair below it
passes (``s* = 0`` if pair 0 fails), and ``V = S_(s*)``.

Frame statistics
~~~~~~~~~~~~~~~~

The statistics unit sums the log luminance of every active pixel of a frame
and counts them. It closes after the last front-end row of the frame flush and
forms ``mean = floor(sum / count)`` in Q5.12 with a serial divider. The sum is
39 bits wide.

Frame key
~~~~~~~~~

From ``mean`` the key unit forms the log-average luminance ``Lw`` (Q20.2) with
an interpolated power table::

    i = mean >> 12,  f = mean & 4095
    k = f >> 6,  r = f & 63
    E[j] = round(2^14 · 2^(j / 64))      for j = 0 … 64
    p = E[k] + (((E[k+1] − E[k]) · r + 32) >> 6)
    Lw = clamp(((p << i) + 2048) >> 12, 1, 2^22 − 1)

Then, with the host's reciprocal key ``KEY_RECIP`` = round(4096 / a) (16 bits,
default a = 0.18, so 22,756) and the constants ``C_s`` = round(4096 / σ_s²)::

    A   = clamp((Lw · KEY_RECIP + 2048) >> 12, 1, 2^22 − 1)
    β_s = clamp((Lw · C_s + 128) >> 8, 0, 2^22 − 1)

``A`` equals ``1 / k`` in luminance units for the key ``k = a / Lw`` of the
operator, and ``β_s = 16 · Lw / σ_s²`` is its sharpening term
``2^φ · a / (k · s²)`` for φ = 8 and ``s = 4 σ``. Both are applied from the
next frame start. The key applied to a frame is formed at that frame's start
from the mean of the last frame that closed its statistics, with the settings
copied at that start (``KEY_RECIP``, and ``DEFAULT_LOG`` when the default
applies). A frame that ends early closes its statistics over its ``H'``
rows. A frame of fewer than 32 lines closes none and leaves the key
unchanged. The key unit forms ``Lw``, ``A`` and ``β`` once per frame, 16 core
clocks after the frame start. A core reset or a lost sensor clock discards the
kept mean, so the next frame uses the default. Frame statistics restart at
the first beat of row 0, and a close with a count of zero gives no mean. The first frame after a core reset or a sensor clock loss
uses ``mean = DEFAULT_LOG << 1`` (register in Q5.11, default 10.0).

Compression
~~~~~~~~~~~

The gain is ``g = k / (1 + k V) = 1 / (A + V)``, and every color channel is
multiplied by it. With ``D = A + V`` (≥ 1)::

    n  = bitlen(D) − 1
    M  = D << (16 − n)  if n ≤ 16,  else  D >> (n − 16)      (2^16 ≤ M < 2^17)
    X0 = SEED[(M >> 10) & 63],  SEED[i] = round(2^33 / (2^16 + 1024 i + 512))
    t  = (M · X0) >> 16
    X1 = min(X0 + (((2^17 − t) · X0) >> 17), 2^17 − 1)       (signed shift)

``X1`` approximates ``2^17 · 2^16 / M`` with one Newton-Raphson step. The
seed is within 2^−7 of the reciprocal, and one step squares that error, so
``X1`` is within 2^−13 of ``2^33 / M`` in relative terms, including the
truncations. For
each channel, with its mantissa ``m`` and exponent ``e``::

    sh  = n + 3 − e
    out = clamp((m · X1 + 2^(sh − 1)) >> sh, 0, 4095)    (no rounding term if sh = 0)

which is ``4096 · channel / (D / 4)`` in Q0.12.

Gamma and output
~~~~~~~~~~~~~~~~

A fixed 4096-entry table maps each channel to 8 bits with the sRGB transfer
curve::

    G[i] = round(255 · srgb(i / 4095))
    srgb(x) = 12.92 x               for x ≤ 0.0031308
    srgb(x) = 1.055 x^(1/2.4) − 0.055  otherwise

The table is stored as 2,048 nine-bit words, each holding an even entry and
the step to the following odd entry (0 or 1 on this curve), so one DP16KD
serves two lookups per clock (3 DP16KD in A, 4 in B).

While a sensor's clock is lost, and in every frame after it until the
generator locks again, the port sends black (all channels 0) with the frame's
timing unchanged and ``FLAG`` set. The output generator, its frame lock,
steering and relock are described in the output timing note (``D`` is derived
there). The receiver's alignment, FIFO and reset behaviour are described in
the receiver note.

Host settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Width
     - Default
   * - ``DEFECT_THR``
     - 12
     - 256
   * - ``DECOMP_X1``, ``X2``, ``X3``
     - 12 each
     - 1024, 2048, 3072
   * - ``DECOMP_S0`` … ``S3``
     - 4 each
     - 0, 3, 6, 9
   * - ``WB_R``, ``WB_G``, ``WB_B``
     - 16, Q4.12
     - 4096
   * - ``CCM_00`` … ``CCM_22``
     - 16 signed, Q3.12
     - identity
   * - ``EPS_MANT``, ``EPS_SHIFT``
     - 4 each
     - 13, 8
   * - ``KEY_RECIP``
     - 16, Q4.12
     - 22,756
   * - ``DEFAULT_LOG``
     - 16, Q5.11
     - 20,480 (10.0)

They are written into shadow registers and copied at the frame start that
follows a commit (see the interface specification). The copied set is the
active set of the camera. It changes at the end of the frame start clock and
then stays constant for the frame.

Settings copies
~~~~~~~~~~~~~~~

Every unit that reads a setting, and every unit that reads ``A`` or ``β`` from
the key unit, keeps its own registered copy of those fields. A copy has no
enable and follows its source one clock behind, so each source bit drives one
or two copies and each copy is placed with its unit. A unit that must keep
one set for a whole frame loads its frame registers from the copy at the
first beat of the step that brings row 0 into it (see `Core stream`_), and
the enable of those registers is itself split into parallel registered
copies, one per group of frame registers. Synthesis keeps every register
whose name ends in ``_copy``, so the copies are never merged again.

Timing of the copies is a hazard. A copy loaded in the frame start clock,
on the same edge as the active set, would take the previous set, and ``β``
is written well after the frame start. The colour units and scale selection
also use their frame registers in the clock after they are loaded, so an
enable that passes one more register decompands beat 0 with the previous
curve, or tests the pairs of beat 0 with the previous ``β`` and ``EPS``. The table gives, per unit, when
its copy holds the new values and why that is early enough. Clocks count
from the frame start clock, the clock in which ``frame_start`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Copy holds the new values
     - Use, and why it is in time
   * - Defect correction (``DEFECT_THR``)
     - clock 2
     - The threshold register loads one clock after the first beat of its
       row 0, which is input step 2 of the frame, at least two line steps
       after the frame start.
   * - Both colour units (``DECOMP_*``, ``WB_*``, ``CCM_*``)
     - clock 2, knee bases clock 5
     - The six enable copies are registered from the first beat of the
       unit's row 0 and load the curve, bases, gains and matrix rows one
       clock after that beat. The knees then meet beat 0 at the segment
       compare in the next clock. Row 0 reaches the first unit at step 3 of
       the frame and the second unit at step 19.
   * - Key unit (``KEY_RECIP``, ``DEFAULT_LOG``)
     - clock 2
     - The key sequence reads ``DEFAULT_LOG`` in clock 16 and ``KEY_RECIP``
       later, because it starts 16 clocks after the frame start.
   * - Scale selection (``EPS_*``, ``β``)
     - ``EPS`` clock 2, ``β`` one clock after the key unit writes it (about
       clock 250)
     - The load copy of each pair is registered from the surround bank's
       flag for the beat before row 0, so it is asserted with the first
       beat, exactly as the enable that it splits. ``β`` meets that beat's
       surround in the next clock. Row 0 reaches the unit at step 19, many
       line times after the key sequence ends.
   * - Compression (``A``)
     - one clock after the key unit writes it
     - ``A`` is taken at the first beat of row 0 of the unit, at step 19.

Real steps start at least one line apart, and the shortest line is 64 core
clocks in A and 128 in B, so the earliest use above (defect correction at
step 2) comes more than 120 clocks after clock 2. Every copy therefore holds
the new set before its unit's first beat of row 0.

The scale selection and compression testbenches drive each frame's values
only in the gap before its first step and on its first beat. The colour and
defect testbenches give a frame its settings from its first step and change
them in its first flush step, while the unit still owes rows of that frame.
Each therefore checks that its unit takes a set at its own row 0 and keeps
it to the end of the frame. The colour and scale selection testbenches were
seen to fail with their enable copies one clock later. What the host sees
does not change (see the interface specification, Settings commit).

Row sequencing and flush
------------------------

The core works in row steps. A step passes one row through every stage, each
stage on its own row, as a gapless stream of ``H_ACTIVE / PPC`` clocks. Every
real step starts when the receive FIFO holds the first eight beats of a line
(16 pixels in A, 8 in B).
Each stage with vertical reach ``R`` outputs row ``n − R`` at its input step
``n``, so the stages give 2 (defect), 1 (demosaic) and 16 (surround) rows of
delay, and output row ``r`` leaves the core at step ``r + 19``.

After the last real row (``H − 1``), 19 rows are still owed. The core runs 19
flush steps, one per nominal line time (``H_TOTAL / PPC`` core clocks) after
the start of the last received line. The last line is the one whose flag word
has L set, or the line ``V_ACTIVE − 1`` by count if that flag was lost, and a
lost flag counts one sync error. The flush therefore starts on time whether or
not the end code arrives. In a flush step a stage with reach ``R`` feeds
itself the reflected row, which is already in its store. Defect correction and
the first demosaic finish the last rows first, and the surround produces its
16 rows from the line store after them. Frame statistics close after the last
front-end row.

The same holds within a line. Each stage with horizontal reach ``R`` owes
``R`` columns at the end of the line (19 in all) and produces them in
horizontal blanking from reflected columns.

Latency
~~~~~~~

The latency runs from the first SAV bit of sensor line ``r`` at the pins to
the first DE of output line ``r``, and it is 19 lines plus ``D`` plus the
receive offset. ``D`` runs from ``frame_start``, the core clock in which the
step of row 0 begins, to the first DE of output line 0, less 19 lines. It
covers the horizontal reach of every stage, the pipeline registers, the
output port and the margins for sensor offset and stalls. The receive offset
is the rest, mainly the time from the SAV bit to ``frame_start``, which holds
the start code, the receiver, the FIFO crossing and the wait for the
eight-beat FIFO threshold.

In the full-size cases of the release 1.2 run the receive offset measured
about 50 pixel times in A and 37 in B, constant within a few pixel times, and
the latency 19.236 lines in A and 19.229 in B. ``D`` and the receive offset together are
less than one line, so the latency is below the limit of 20 lines. The line
store reach of 16 rows is what remains of the 20 lines after the 2 + 1 rows
of the front end and that line.

The core's share of ``D`` is ``CORE_LATENCY``, the core clocks from the frame
start clock to the first beat of row 0 at the core's output, less the time
between the starts of the steps of rows 0 and 19. It is the latency of the
surround bank (45 clocks in A, 70 in B, from the weight fit) plus the rest of
the pipeline:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Surround bank
     - 45
     - 70
   * - Rest of the pipeline
     - 52
     - 57
   * - ``CORE_LATENCY``
     - 97
     - 127

The top-level testbench measures the figure on every frame and fails on any
other, and the video ports are built with it. The register after the colour
segment choice adds one clock to both variants. On the RTL before it the
testbench measured 96 in A and 126 in B, while B's ports were built with 122.

The steps of rows 0 and 19 lie 19 sensor lines apart, which is not always
exactly 19 ``H_TOTAL`` clocks. A step starts on a whole sensor word, and in B
a line of 1,650 pixels is 412.5 words, so the step of row 19 can start up to
2 clocks off, and the sensor's drift moves it further. A probe of
``ltm_core`` on 2010993 at full line length and no drift gave 125 clocks
less 19 ``H_TOTAL`` in B, 2 under ``CORE_LATENCY``, which lengthens the lead.
The guard and the drift term of the output timing note cover both
directions.

A real step starts when the FIFO holds eight beats of a line and at least 32
clocks after the previous step ends. A frame start inside a frame, or a
receiver restart, closes the open frame as a dropped frame, and lines are then
dropped until the next frame start. The frame begun by a start inside a
frame is dropped as well. A frame in which no line starts within 1.5 nominal
line times (``3 · H_TOTAL / (2 · PPC)`` core clocks) after the start of its
previous real step has lost a line, usually to a damaged start code. It is
closed as a dropped frame in the same way, because its later rows would reach
the output port one line late. Lines that arrive during a flush are dropped.
Lines that arrive after the last line of a frame and before the next frame
start count one sync error in all. A missing word inside a step is replaced by
0 and counted once per step as a FIFO error. A start of line inside a step,
stray words between lines, and a lost line are counted once as sync errors. A
dropped frame is sent black, so a damaged sync code counts no output underrun.

Line store and raw store
------------------------

The line store shifts rows. Stored row ``j`` (``j = 1 … 32``) is read on port
A at column ``c`` and written on port B with row ``j − 1``'s word at column
``c`` minus the read latency. Row 0 is the incoming row.

.. list-table::
   :header-rows: 1

   * - Store
     - A
     - B
   * - Columns per lane
     - 960
     - 1280
   * - Line store rows, word
     - 32, 18 bits
     - 32, 18 bits
   * - Line store layout
     - one DP16KD (1K × 18) per row and lane
     - columns 0 … 1023 in one DP16KD per row, columns 1024 … 1279 of two
       rows in one block RAM in its 512 × 36 mode (PDPW16KD), half used
   * - Line store block RAMs
     - 64
     - 96
   * - Raw store rows, word
     - 23 (4 uncorrected, 19 corrected), 12 bits
     - 23, 12 bits
   * - Raw store layout
     - one DP16KD (1K × 18) per row and lane
     - columns 0 … 1023 in one DP16KD per row, columns 1024 … 1279 of up to
       three rows in one block RAM in its 512 × 36 mode
   * - Raw store block RAMs
     - 46
     - 66

In B's line store every RAM sees at most one read and one write in a cycle
without any rotation. A row's word comes from its own RAM below column 1024
and from its half of the shared RAM above it, so a stored row costs one 2:1
multiplexer, and the write side needs none. Each row keeps its own registered
copy of that select.

The raw store shifts rows like the line store. The four uncorrected rows
shift with the raw stream and corrected rows 1 … 17 with the corrected stream.
The second color reconstruction reads corrected rows 17, 18 and 19 ``LATE``
clocks behind the corrected stream, after row 17 is written and before rows
18 and 19 are, so it sees rows ``r + 1``, ``r`` and ``r − 1`` of output row
``r`` without a delay line. ``LATE`` is the latency of luminance, the
surround bank and scale selection, 57 clocks in A and 82 in B. Rows 18 and 19
are written at the column of this late view, so the store has two write
columns.

In A every row has its own RAM, which takes one read and one write per clock.
B's raw store is split at column 1024 like its line store. Columns 0 … 1023
of each row sit in one DP16KD of their own, and columns 1024 … 1279 of up to
three rows share one DP16KD in its 512 × 36 mode, 256 words used. A 12-bit
field straddles two of the word's 9-bit byte enables, so a tail word is
always written whole. Rows therefore share a tail word only when they are
read at one column and written at one column:

.. list-table:: Tail words of B's raw store
   :header-rows: 1

   * - Rows
     - Read at
     - Written at
     - Tail RAMs
   * - uncorrected 1 … 3, 4
     - raw column
     - raw column ``RD_LAT`` later
     - 2
   * - corrected 1 … 3, 4 … 6, 7 … 9, 10 … 12, 13 … 15, 16
     - corrected column
     - corrected column ``RD_LAT`` later
     - 6
   * - corrected 17
     - late column
     - corrected column ``RD_LAT`` later
     - 1
   * - corrected 18, 19
     - late column
     - late column ``RD_LAT`` later
     - 1

That is 23 heads and 10 tails, 33 RAMs per camera and 8 more in B than the
rotated groups that it replaces. Row 17 cannot share the word of rows 15 and
16, which are read at the corrected column, because one PDPW16KD has a
single read port. A row's word comes from its head below column 1024 and
from its field of the tail above, so a row costs one 2:1 multiplexer with
its own registered select, and the write side needs none.

Every RAM port of B's raw store is registered (``PORT_REG`` = 1), because
the 33 RAMs of a camera spread over three block RAM rows. The write lag is
then ``RD_LAT`` = 2 + ``LAYOUT`` + ``PORT_REG``, 2 in A and 4 in B, which
keeps the pipeline latency of the rotated layout. With ``PORT_REG`` the
other way round the lag is 3 in both variants, and the unit testbench runs
all four.

Port use
~~~~~~~~

In one clock each head and each tail RAM sees at most the read of one column
and the write of one column, whatever the lag, the line length ``W`` and the
gap ``G`` between steps, because all rows of a RAM belong to one read stream
and one write stream. A read and a write at the same address in one clock
would need a column read ``LATE − RD_LAT`` = 78 clocks after its write in the
previous step (row 17 of B), so ``W + G`` = 78. The sequencer keeps ``W ≥
64`` and ``G ≥ 32``, so it never happens.

The rotated layout that B used before had a late group of rows
17, 18 and 19 in four RAMs. There, row 17's write of the first columns of a
step met a row 18 or 19 write of the previous step in one RAM whenever one
of the last ``82 − G`` columns of a step lay in block 1 or 2, which happened
for 256 < ``W`` < 820 with ``G`` ≤ 81, and one word was lost (review finding
R16, case ``tb_raw_store_512``). The split layout has no such case.

A simulation check in B's raw store (left out of synthesis) reports every
clock in which two rows of one tail word are written, or read, at two
columns. Verilator prints it as ``%Error: raw_store.sv:…``, and both the unit
and the top-level runners fail on such a line.

Sensor offset
-------------

The sensor may run ±50 ppm from the oscillator. Over one frame of 2,475,000
pixel times in A that is 124 pixel times, and 62 in B (1,237,500). The output
generator steers by changing the length of one vertical blanking line at each
input frame start, and ``D`` and the output FIFO carry a margin of 124 pixel
times in A and 62 in B for the drift in between.

Sensor stalls
-------------

The latency above holds for a sensor that keeps its line time. A line may
still start late, for example when the sensor stalls its readout. The output
timing does not follow such a line. It keeps its nominal line, and only the
next input frame start moves it, by the steered blanking line as for an
offset. A stall before row 0 therefore moves the whole output frame, and the
latency from the SAV of line 0 stays constant. If that frame start falls
outside the steering window, the port relocks as after a clock loss.

A stall after row 0 delays every later row of the frame, the flush included.
``D`` holds a stall allowance of 128 pixel times in both variants on top of
the drift margin, so pixels stay exact while the stalls of one frame after
its row 0 add up to at most 128 pixel times (32 sensor words).
A row that reaches the port after its line has started is not shown. That
line is sent black with ``FLAG`` low, one underrun is counted in
``FIFO_ERRn`` (``IRQ_STATUS`` bit 5), and the row is dropped. The next frame
start restores the lock. A line that starts more than 1.5 nominal line times
after the previous real step drops the frame (see `Latency`_), so a single
stall must stay under half a line.

Core stream
-----------

Every stage of the core passes rows on the same stream, one beat per core
clock and ``PPC`` pixels per beat (lane 0 in the low bits).

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``valid``
     - beat of a row step; a step is exactly ``H_ACTIVE / PPC`` beats
       without gaps, with at least 32 idle clocks between steps
   * - ``sol``, ``eol``
     - first and last beat of a step
   * - ``row``
     - the step carries a real row (held for the whole step); clear while a
       stage fills and in flush steps
   * - ``first``, ``last``
     - the row is row 0 or the last row of its frame (held for the whole
       step)
   * - ``data``
     - ``PPC`` words of the stage's format

A stage passes the step framing on with a fixed latency, so every stage sees
every step, real or flush. A stage with vertical reach ``R`` counts the ``R``
steps after the one marked ``last`` as its flush and emits its last ``R``
rows in them. Each stage latches the host settings at the first beat of the
step that brings row 0 into it, so every row that it emits for a frame uses
one set, and rows that it still owes the previous frame use the previous set.

Resource budget
---------------

The device has 83,640 LUTs, 208 DP16KD, 156 MULT18X18D and 205 I/O. The
customer's estimates are 43,500 LUTs and 112 block RAMs for A, 46,200 LUTs and
110 block RAMs for B, and 80 multipliers. We neither pad nor cut the design
to meet them. The table gives the estimate and the synthesized figure per
unit, both cameras together in B. LUTs are Yosys LUT4 cells plus two per
CCU2C carry cell. Both variants were synthesized from commit eb86b6c, the RTL
of release 1.0, by ``make units`` (``flow/unit_budget.py``). It splits the
flat netlist of ``flow/synth.sh`` by instance: a cell that drives an RTL-named
net goes to that instance's row, and any other cell to the row of the nearest
named cell it feeds or, failing that, that feeds it. The rows add up exactly
to the flat totals. Anything outside the pixel path counts as host and glue,
and the settings handshake and geometry copies count there too.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate LUTs A / B
     - LUTs A / B
     - RAM A / B
     - MULT A / B
   * - Receivers
     - 1,000 / 2,000
     - 740 / 1,483
     - 0 / 0
     - 0 / 0
   * - Defect correction, raw store, two color reconstructions, sequencer
     - 7,000 (front end)
     - 9,557 / 11,900
     - 46 / 66
     - 60 / 60
   * - Luminance and log2
     - 1,400
     - 1,393 / 1,400
     - 0 / 0
     - 2 / 2
   * - Surround bank and line store
     - 22,000
     - 15,200 / 16,502
     - 64 / 96
     - 0 / 0
   * - Scale selection
     - 3,600
     - 4,911 / 4,941
     - 0 / 0
     - 0 / 0
   * - Compression
     - 5,200
     - 1,911 / 1,909
     - 0 / 0
     - 10 / 10
   * - Frame statistics and key
     - 900 / 1,800
     - 1,012 / 2,001
     - 0 / 0
     - 0 / 0
   * - Gamma, output port, fallback timing
     - 800 / 1,600
     - 1,829 / 3,341
     - 5 / 6
     - 0 / 0
   * - Host, I2C, clocks, reset and glue
     - 1,600
     - 1,248 / 1,696
     - 0 / 0
     - 0 / 0
   * - Total
     - 43,500 / 46,200
     - 37,801 / 45,173
     - 115 / 168
     - 72 / 72

A is 5,700 LUTs under the customer's estimate and B 1,000 under it. With the
hierarchy kept in synthesis the totals are 41,199 and 48,569 LUTs, because
the surround bank then shares no adder or register between its scales.

Before the color reconstruction was cut (commit 6b2eb0a) the totals were
42,322 and 57,145 LUTs with 60 multipliers. One instance now takes 4,118 LUTs
and 30 multipliers in A and 2,394 LUTs and 15 multipliers in B, against 6,636
and 3,654 LUTs before. The multiplier column counts the three decompanding
products per lane.

The differences have these causes:

- The color path needs the RGB of a pixel 16 rows after its luminance entered
  the line store. Keeping three 20-bit channels for 17 rows would take more
  block RAM than B has, so the raw store keeps 19 corrected raw rows and a
  second color reconstruction runs on the center row. That doubles the front
  end and adds 46 or 66 block RAMs. Each lane also needs three decompanders
  and nine products in the color matrix.
- B's raw stores and line stores split each row at column 1024, which needs
  a 2:1 read multiplexer per row instead of the rotation of four rows through
  five block RAMs. For the line stores that saved about 2,300 LUTs per camera
  for 8 more block RAMs, and for the raw stores about 3,500 LUTs for both
  cameras for 8 more block RAMs in all.
- Scale selection forms ``EPS_MANT · (S + β)`` and the ``EPS_SHIFT`` barrel
  shift for each of six pairs per lane.
- The surround bank came in under its estimate only after the weight fit was
  limited to 84 power-of-two terms per filter. With 184 terms it took about
  25,000 LUTs in A and 34,000 in B and B could not be placed.

Block RAM use is 64 + 46 + 3 + 2 = 115 in A and 96 + 66 + 4 + 2 = 168 in B,
against the customer's 112 and 110 and below the limit of 170 for B. The
overrun is the raw store of the second color reconstruction and, in B, the
split line and raw stores.

Floorplan
---------

The shell regions, their tiles and the instances bound to them, B's pipeline
halves and the capacity of each region against its cells are given in the
Floorplan document.

Smoothed frame key (release 1.1)
--------------------------------

Release 1.1 smooths the frame key over several frames, so that headlights
passing through the picture do not pump the brightness of the rest of it.
The change is confined to the frame key unit of each camera. The bit-exact
model forms the key as in `Frame key`_ unless it is given a smoothing shift,
and the top-level testbench gives it the core's shift.

Each camera keeps a state ``S`` of 17 + K bits, unsigned, and a valid flag.
When a frame closes its statistics with ``mean`` (``m``, Q5.12)::

    S = m << K                  if the state is not valid (the state becomes valid)
    S = S − (S >> K) + m        otherwise
    s = S >> K                  (Q5.12)

The key unit forms ``Lw``, ``A`` and ``β`` from ``s`` at the next frame
start, exactly as it forms them from ``mean`` in `Frame key`_. The shift is
K = 3 in both variants. It is a parameter of the core (``KEY_SHIFT`` of
``ltm_core``), not a host register, because the register file is part of the
shell, which stays as released.

Every quantity is unsigned, and nothing is rounded except by the floor shift.
Since ``m`` ≤ 81,920 (20.0), ``S`` stays within ``min(m) · 2^K`` …
``max(m) · 2^K + 2^K − 1``, so it fits 17 + K bits (20 at K = 3), and
``S − (S >> K)`` is never negative. Every ``S`` with ``S >> K = m`` is a fixed
point, so a still scene settles at ``s = m`` exactly and there is no dead
band. With K = 3 the state moves an eighth of the way to each new mean, which
is a time constant of 7.5 frames, and the error after a step of the log mean
falls to a tenth in 18 frames (0.3 s). K = 0 gives ``S = m`` after every frame,
which is the key of release 1.0.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - State
     - Key of the next frame
   * - A frame closes its statistics (whole, or ended early with ``H'`` ≥ 32
       rows)
     - updated, or seeded if not valid
     - from ``s``
   * - A frame of fewer than 32 lines
     - unchanged
     - as before that frame
   * - Core reset (both cameras)
     - valid cleared
     - ``DEFAULT_LOG << 1``, and that frame seeds ``S``
   * - Receiver reset or sensor clock loss of one camera
     - valid cleared while the receiver is in reset, and again at the first
       frame start after its release
     - ``DEFAULT_LOG << 1`` for the first whole frame after the release,
       which seeds ``S``
   * - A frame cut by a core reset, or by a clock loss or a receiver reset
       before the core starts its last line
     - unchanged; the frame closes no statistics, even when its flush runs to
       the end
     - as in the two rows above
   * - Settings commit that takes effect at a frame start
     - unchanged
     - ``KEY_RECIP`` of the new set, and its ``DEFAULT_LOG`` when the state is
       not valid
   * - Any event of the other camera in B
     - unchanged
     - unchanged

A frame cut short must not close its statistics, because its partial mean
would seed ``S`` and stay in the key for many frames. With K = 3 a seed three
stops off would still be 0.3 stop off after 18 frames. ``LOG_MEAN0`` and
``LOG_MEAN1`` keep reporting the frame's own mean, not ``s``.

Frames that close their statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame closes its statistics when its last row (the line with L set, or line
``V_ACTIVE − 1`` by count) has left the front end and the row sequencer has
not dropped the frame. Damage that leaves the frame standing does not stop
the close, and the mean then covers the words as the core took them:

- a damaged end code, a lost L flag, or an L flag that ends the frame at
  ``H'`` ≥ 32 lines
- stray words between lines or after a long line, which are discarded
- a start of line inside a step, which sets the rest of the step to 0, or a
  word missing inside a step, which is replaced by 0 (a line cut short by a
  receive FIFO overflow ends this way)
- a line cut short by a lane that leaves the deskew, when the lane ends five
  or more words early (with one to four, the next line is lost and the frame
  is dropped)
- words changed on the link while every start code still arrives, for
  example while ``RXn_DELAY`` moves

A frame closes no statistics when:

- it has fewer than 32 lines
- it loses a line, which is usually a damaged start code on any lane or a
  start of line that found the receive FIFO full
- a frame start arrives inside it
- its receiver is held (``RXn_RESET`` or a lost sensor clock) before the core
  starts its last line
- a core reset comes before it closes

A receiver hold that begins after the core has started the last line does
not drop the frame. Its statistics close and ``LOG_MEANn`` and ``FRAME_CNTn``
take its mean, in which any words of the last row still to come at the hold
are 0. The state is cleared at the first frame start after the release, so
that mean never reaches a key. Overflows and underruns of the output port
come after the statistics and never change them.

The bit-exact model follows the same rule. It closes every frame of 32 rows
or more over the words that it is given, keeps the state over a dropped frame
and clears it for a lost one. It is given the words as the sensor sent them,
so for a frame whose words the link changed its mean differs from the core's,
and the difference stays in ``S`` for the frames after it.

Timing and cost
~~~~~~~~~~~~~~~

The update runs once per frame, when the divider delivers the mean. The last
front-end row leaves in the third flush step and the divider takes 18 clocks,
so ``S`` is updated within 5 line times of the start of the last line. At the
shortest vertical blanking that the geometry registers allow (24 lines), the
next frame start comes 25 line times after the start of the last line, and
the key unit reads ``s`` 16 clocks after that start. At least 20 line times
are therefore left for an update of one or two clocks, which is 1,280 core
clocks at the shortest line of A (``H_TOTAL`` = 128 pixels, 64 clocks) and
2,560 in B.

The update is one subtract and one add of 17 + K bits, a wired shift and a
seed multiplexer, about 60 LUTs per camera and no block RAM or multiplier. A
tenth of the synthesized statistics and key units of release 1.0 (1,012 and
2,001 LUTs, see `Resource budget`_) is 101 LUTs in A and 200 in B. The same
split of the smoothed RTL with the registered rounding below gives 1,053 and
2,085 LUTs, which is 41 more in A and 84 more in B, with no block RAM or
multiplier. ``make units`` prints these figures and fails when either
variant grows past its tenth or gains a block RAM or multiplier.

The key unit registers the result of its rounding before it writes ``Lw``,
``A`` or a ``β``, because in B the rounding chain and the β registers beside
scale selection could not be reached in one core clock. Each write takes one
clock more, so the key sequence ends 9 clocks later, far inside the
blanking. The values are the same.

Targets
~~~~~~~

K was chosen with the model on two full-size sequences of
``tests/cases/sequences.json`` (run record of the smoothed key study). In
``headlights`` an oncoming car turns its headlights toward the camera over
four frames, approaches for 16 frames and passes out at the bottom edge
over the static night road. The background is the set of pixels whose
noise-free radiance stays within 2 % or 0.5 DN of frame 0 in every frame
(26.6 % of the picture). In ``tunnel_step`` the whole tunnel exit scene
becomes three stops brighter at frame 8. Output codes are averaged over the
three channels of the 8-bit output.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Figure at K = 3
     - Bound
     - Model, A / B
   * - Largest change of the background's mean output code between two
       consecutive frames of ``headlights``, frames 1 … 47
     - 2.0 codes
     - 1.64 / 1.65 codes
   * - Frames after frame 8 of ``tunnel_step`` until the whole picture's mean
       output code stays within 1 code of its final value (the mean output
       of frame 159 with K = 0)
     - 36 frames
     - 33 / 33 frames

Frame 0 runs on ``DEFAULT_LOG``, so the first change counted is that from
frame 1 to frame 2. The tunnel figure is taken on a run of 160 frames, the
headlight figure on the 48 frames of the description. The RTL of release 1.1
must meet both bounds in the top-level testbench, where it is compared with
the model at K = 3 pixel for pixel.
