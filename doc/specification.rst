Feature matcher specification
=============================

The feature matcher takes two 752x480 global-shutter sensors at 60 frames/s, corrects their column
fixed-pattern noise, builds a four-level pyramid per frame in SDRAM, and aligns up to 192 features
per camera (208 in the later budget) by inverse-compositional Lucas-Kanade. This document fixes the
arithmetic, the formats and the unit interfaces that the RTL and the bit-exact model share. Where
this document gives a width or a rounding rule, the model and the RTL follow it exactly.

Notation
--------

``a >> k`` is an arithmetic shift right (floor division by 2^k) for signed values, ``a << k`` a
shift left. ``bitlen(v)`` for v >= 0 is the number of bits needed to hold v (``bitlen(0) = 0``,
``bitlen(1) = 1``). ``clamp(v, lo, hi)`` limits v to the closed range. A position is held in pixels
with 8 fractional bits (units of 1/256 pixel) unless stated otherwise, and pixel (i, j) of any level
has its centre at x = i, y = j.

Frame geometry
--------------

The level-0 width W0 and height H0 come from registers, so the 752x480 sensor and the 288x320
window used in CI run the same RTL. Both must be multiples of 16, with W0 at most 1008 and H0 at
most 512. Level l+1 has W(l+1) = W(l)/2 and H(l+1) = H(l)/2.

=====  =========  =========
level  752x480    288x320
=====  =========  =========
0      752 x 480  288 x 320
1      376 x 240  144 x 160
2      188 x 120  72 x 80
3      94 x 60    36 x 40
=====  =========  =========

Column FPN correction
---------------------

The correction follows the column offset scheme of "Conception d'une plate-forme d'implémentation
matérielle dédiée aux systèmes de vision active basés sur un imageur CMOS", section 4.3.1.4,
restricted to one offset per column. The sensor pixel p (10 bits, unsigned) at column i is
corrected with the signed 11-bit table entry o(i) and rounded to the 8-bit pyramid format:

.. code-block:: none

   c = clamp(p - o(i), 0, 1023)
   y = min((c + 2) >> 2, 255)

The flat-field accumulator adds the raw pixel p (before correction) of 2^k consecutive rows,
k = 0 to 8, into an 18-bit unsigned sum per column, starting at the first row of the next frame
after the host arms it. The host derives the table from the sums as the column mean less the mean
of all columns.

Pyramid
-------

Level l+1 pixel (i, j) is centred on level-l pixel (2i, 2j). With w = [1, 4, 6, 4, 1] and
indices clamped to the level (edge pixels replicated):

.. code-block:: none

   s = sum over m, n in -2..2 of w[m+2] * w[n+2] * I_l[clamp(2j+m, 0, H_l-1)][clamp(2i+n, 0, W_l-1)]
   I_(l+1)[j][i] = (s + 128) >> 8

The sum is exact (at most 16 bits), so the horizontal and vertical passes may be taken in either
order as long as no intermediate value is rounded.

Level coordinates
-----------------

A level-0 position x0 maps to level l as

.. code-block:: none

   x_l = x0                         for l = 0
   x_l = (x0 + 2^(l-1)) >> l        for l > 0

which keeps 8 fractional bits at every level. The same rule applies to y.

Template building
-----------------

A template is built for one slot from a level-0 position (x0, y0) in frame N. At each level l
the builder rounds the level position to the nearest pixel and keeps the rounding offset:

.. code-block:: none

   X_l = (x_l + 128) >> 8            integer pixel, ties upwards
   r_l = x_l - 256 * X_l             offset in [-128, 127], 9 bits signed

The 10x10 window W[j][i], i, j = 0..9, is level-l pixel (X_l - 5 + i, Y_l - 5 + j), clamped to the
level like every other fetch. The template is its 8x8 interior, T[v][u] = W[v+1][u+1], so the
template's pixel (4, 4) sits on (X_l, Y_l). Gradients are central differences without the halving,
so they are 9 bits signed:

.. code-block:: none

   gx[v][u] = W[v+1][u+2] - W[v+1][u]
   gy[v][u] = W[v+2][u+1] - W[v][u+1]

The Hessian sums run over the 64 interior pixels. Hxx and Hyy are at most 22 bits unsigned and Hxy
is 23 bits signed.

.. code-block:: none

   Hxx = sum gx^2      Hyy = sum gy^2      Hxy = sum gx*gy

Inverse Hessian
~~~~~~~~~~~~~~~

The Hessian is first reduced to 17-bit magnitudes so that every product fits an 18x18 multiplier:

.. code-block:: none

   s = max(0, bitlen(max(Hxx, Hyy)) - 17)
   a = Hxx >> s       c = Hyy >> s       b = Hxy >> s        (b arithmetic)
   d = a*c - b*b                                                (36 bits signed)

A level with d <= 0 is rejected (status ``low_texture``). Otherwise the determinant is normalized
to a 17-bit mantissa and its reciprocal is computed by restoring division, one quotient bit per
cycle, which gives the exact floor:

.. code-block:: none

   n   = bitlen(d)                  1..35
   e_d = n - 17
   m_d = d >> e_d   (or d << -e_d when e_d < 0)       in [2^16, 2^17)
   R   = floor((2^33 - 1) / m_d)                        in (2^16, 2^17)

The inverse is kept in block floating point with 18-bit signed mantissas and one shift per level:

.. code-block:: none

   p_xx = c*R        p_yy = a*R        p_xy = -(b*R)
   t    = max(0, bitlen(max(p_xx, p_yy, |p_xy|)) - 17)
   m_xx = p_xx >> t  m_yy = p_yy >> t  m_xy = p_xy >> t    (arithmetic)
   k0   = clamp(28 + e_d + s - t, 0, 63)                    (6 bits)

The inverse Hessian is then [m_xx m_xy; m_xy m_yy] * 2^(t - 33 - e_d - s). The shift k0 also
folds in the unhalved gradients, the 4 fractional bits of the error and the 8 fractional bits of
the position, as derived under "Iteration" below.

Template rejection
~~~~~~~~~~~~~~~~~~

Every level is tested, and the template is rejected if any level fails. Two register thresholds
apply. The determinant test rejects a level when ``n + 2*s < det_log2_threshold``, which compares
the bit length of the unreduced determinant with a 6-bit register. The eigenvalue test uses the
bound lambda_min >= det / trace and rejects a level when ``(d << s) < eig_threshold * (a + c)``,
with eig_threshold a 16-bit register in the units of H (four times the squared intensity gradient,
since the gradients are not halved). The status of the first failing level, coarsest first, is
reported.

Tracking
--------

Each live slot is aligned from level 3 down to level 0. The tracked quantity at level l is q_l,
the position of the template's pixel (4, 4) in the new frame. The feature point itself is
q_l + r_l. A prediction p (level 0, 8 fractional bits) starts level 3, and each finer level starts
from the coarser result:

.. code-block:: none

   q_3 start   = x_3(p) - r_3               (x_3 as in "Level coordinates")
   q_(l-1) start = 2*(q_l + r_l) - r_(l-1)
   result      = q_0 + r_0

Tile
~~~~

At the start of a level the engine fetches the 16x16 tile whose top-left pixel is
(tx, ty) = ((q_x >> 8) - 8, (q_y >> 8) - 8), clamped to the level by edge replication. Before
every iteration the integer position (xi, yi) = (q_x >> 8, q_y >> 8) must satisfy
4 <= xi - tx <= 11 and 4 <= yi - ty <= 11, which keeps all 9x9 bilinear samples inside the tile.
When it does not, the level ends with its tile-exit bit set and the position stays as updated.

Iteration
~~~~~~~~~

With fx = q_x & 255 and fy = q_y & 255, patch pixel (u, v) samples the tile around level pixel
(xi - 4 + u, yi - 4 + v). Writing p00, p01, p10 and p11 for that pixel and its right, lower and
lower-right neighbours:

.. code-block:: none

   h0 = 256*p00 + fx*(p01 - p00)              16 bits, exact
   h1 = 256*p10 + fx*(p11 - p10)
   w  = 256*h0  + fy*(h1 - h0)                24 bits, exact
   Iw = (w + 2048) >> 12                      12 bits, 4 fractional
   e  = Iw - 16*T[v][u]                       13 bits signed, 4 fractional

Over the 64 pixels the engine accumulates

.. code-block:: none

   b_x = sum gx*e       b_y = sum gy*e        28 bits signed
   rho = sum |e|                              18 bits unsigned

and reduces the mismatch vector to 18 bits before the 2x2 update:

.. code-block:: none

   s_b = max(0, bitlen(max(|b_x|, |b_y|)) - 17)
   b_x' = b_x >> s_b     b_y' = b_y >> s_b
   u_x = m_xx*b_x' + m_xy*b_y'
   u_y = m_xy*b_x' + m_yy*b_y'
   k   = k0 - s_b
   D   = (u + 2^(k-1)) >> k   when k > 0,   u << -k   otherwise
   D   = clamp(D, -32768, 32767)
   q   = q - D

The update D is in 1/256 pixel. The shift follows from D = 2 * H^-1 * b * 256 / 16 with
H^-1 = m * 2^(t - 33 - e_d - s), so k0 = 28 + e_d + s - t.

Level end and loss
~~~~~~~~~~~~~~~~~~

After each iteration the engine increments the level's iteration count and tests, in this order:

1. Border. The level-0 point P = (q + r_l) << l must satisfy 0 <= P_x <= 256*(W0-1) and
   0 <= P_y <= 256*(H0-1), or the feature is lost (``lost_border``). The same test is applied to
   every level's start position.
2. Divergence. When rho exceeds the previous iteration's rho of the same level, a growth count is
   incremented, and otherwise cleared. When the 4-bit register diverge_limit is not zero and the
   count reaches it, the feature is lost (``lost_diverged``).
3. Convergence. When max(|D_x|, |D_y|) < conv_threshold (16-bit register, 1/256 pixel), the level
   ends. A threshold of zero therefore never converges and every level runs to the cap.
4. Cap. After ten iterations the level ends.

At the end of level 0, a feature whose last rho exceeds the 18-bit register resid_threshold is lost
(``lost_residual``). A tile read that ends with an error finishes the feature at once with
``store_error``.

Status
~~~~~~

======  ==============  =====================================================================
code    name            meaning
======  ==============  =====================================================================
0       tracked         all four levels finished, position valid
1       lost_border     level-0 point left the image
2       lost_diverged   rho grew for diverge_limit iterations in a row
3       lost_residual   final rho above resid_threshold
4       store_error     a tile read ended with an error (SDRAM controller reset)
5       no_prediction   no gyro prediction for this frame (IMU gap beyond 128 ms)
======  ==============  =====================================================================

When several apply in the same step, store_error wins over lost_border, which wins over
lost_diverged, which wins over lost_residual. A lost feature's slot stops being tracked. A store error leaves the
slot live with its previous position.

Slots, predictions and host writes
----------------------------------

Slot s of camera c (s = 0 to 2*SLOTS-1, SLOTS = 96 or 104 per engine) belongs to engine
2c + s / SLOTS as its local slot s mod SLOTS. A slot is tracked in the pass of frame F when its
committed ``valid`` bit, latched at F's publish, is set and its template is ``ready``. A template
built on frame N sets ``ready`` when the build finishes with status ok, so the slot is tracked from
frame N+1 on. A rejected build clears ``ready``, and so does a loss reported by the engine.

Everything the host writes that tracking reads goes first to a staging set. A write to the COMMIT
register makes the staging set the committed set and increments the 8-bit generation number. At
each publish a camera latches the committed set, and the frame header carries the generation it
used. The committed set holds, per camera: the valid mask, the prediction mode, the prediction
table, conv_threshold, resid_threshold and diverge_limit, and the builder's det_log2_threshold and
eig_threshold. The builder uses the set latched by the pass of the frame it builds from.

A build names camera, slot, level-0 position and frame N. It is accepted only while N is the latest
complete frame of its camera and a reply entry can be reserved, and it is rejected (``slot_live``)
when the slot is tracked in N's pass. The publish of frame N+1 waits until a build on frame N has
finished, and once N+1 is published, builds naming N are rejected (``frame_stale``). So the only
outcome that depends on timing is the acceptance itself, which the reply reports and which the
model takes as an input.

Prediction modes: ``hold`` (0) starts level 3 from the slot's last tracked position, or its build
position after a build. ``host`` (1) starts from the committed prediction table. ``gyro`` (2) uses
the IMU projection. After tracking, a slot's position becomes the result (status tracked) and is
kept otherwise.

Results are ordered deterministically. At publish the result queue reserves the header and one
entry per tracked slot, and each record goes to the entry of its rank among the tracked slots of
its camera, in increasing slot order. The queue sends entries in order and waits for an entry that
is not yet written, so every camera's stream is header, then records in slot order.
