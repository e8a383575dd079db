.. ============================================================================
.. spec_engine.rst : angle and weight engine, detailed algorithm
.. ============================================================================

The engine is a hand-written sequencer over one datapath: a phase
generator with a quarter-wave sine table, a complex multiplier of 18-bit
operands with a 40-bit saturating accumulator, the spectrum sums, an
18-bit restoring divider, and five 32-word registers (four basis vectors
and the weight buffer). Every step below is exact integer arithmetic, so
the engine's fixed-point reference model reproduces the weights and
directions bit for bit. Shifts of signed values are arithmetic and round
toward minus infinity unless rounding is stated. "Saturated to n bits"
means clamped to -2^(n-1) to 2^(n-1) - 1.

6.3.1 Fixed-point formats
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine carries its values in the formats below.

=======================  ============  ================================================
Value                    Format        Range and note
=======================  ============  ================================================
u, v, pitch, origin      16 bits       Q1.15 of the register, taken modulo 2 (phase period)
Phase                    16 bits       1/65536 turn
cos, sin                 Q1.15         -32767 to 32767
Normalized word Rn       18 bits       word >>> b, saturated, b the block shift
Spectrum sums            40 bits       saturated at every addition
Newton operands          18 bits       the five sums shifted right by a common amount
Basis element            Q2.14         16 bits each part, stored as a weight word
Inner product ip         Q6.11         18 bits
Reciprocal r, scale s    Q0.17, Q3.15  18 bits, positive, at most 131071
Coefficient c            Q3.15         18 bits
Residual g               Q5.26         32 is 2^31
Weight                   Q1.15         I in [31:16], Q in [15:0]
=======================  ============  ================================================

6.3.2 Steering phase and sine table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an element offset (x, y) and a direction (u, v) the phase is
``theta = (x u + y v) mod 2^16`` in 1/65536 turn, which equals
``pi (x u + y v)`` radians. The table index is
``k = ((theta + 32) mod 2^16) >> 6``, a 1/1024 turn. With quadrant
``q = k >> 8`` and ``m = k mod 256`` the table gives ``S(m) =
round(32767 sin(pi m / 512))`` for m = 0 to 256, and the outputs are
these.

=========  ============  ============
q          cos           sin
=========  ============  ============
0          S(256 - m)    S(m)
1          -S(m)         S(256 - m)
2          -S(256 - m)   -S(m)
3          S(m)          -S(256 - m)
=========  ============  ============

The steering vector of direction (u, v) is ``a_e = (cos, sin)`` of the
phase with x = col(e), y = row(e).

6.3.3 Block shift and the spectrum pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update starts by reading words 496 to 511 of both memories. With
``p`` the greatest of these 32 powers (a negative word counts as 0) and
``L(p)`` its bit length, the block shift is ``b = max(0, L(p) - 17)``.
Every word read later is normalized to ``Rn = sat18(word >>> b)``.

A spectrum pass at (u, v) reads words 0 to 511 in order and clears the
six sums first. Word a < 496 holds the pair (i, j), i < j, of
section 3.5, with ``dc = col(j) - col(i)`` and ``dr = row(j) - row(i)``.
With (c, s) the cosine and sine of phase (dc, dr), the complex product
``(Rn_re + j Rn_im)(c + j s)`` gives ``T = (Rn_re c - Rn_im s) >>> 12``
and ``S = (Rn_re s + Rn_im c) >>> 12``, and the sums take these terms.

========  ==============================  =============================
Sum       Word a < 496                    Word a >= 496
========  ==============================  =============================
P         2 T                             8 (Rn_re + Rn_im)
Gu        dc S                            0
Gv        dr S                            0
Huu       dc dc T                         0
Huv       dc dr T                         0
Hvv       dr dr T                         0
========  ==============================  =============================

P is then ``8 a^H (R >>> b) a``. The gradient of a^H R a is
``-2 pi (Gu, Gv)`` and its Hessian ``-2 pi^2 M`` with
``M = [Huu Huv; Huv Hvv]``, both in units of the normalized bank.

6.3.4 Grid search and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One spectrum pass is made at the center of every cell in cell order.
A cell is above the level when ``P > (DETECT_LEVEL << 13) >> b``, that is
when ``a^H R a / 1024``, the power of the beam ``w = a / 32``, exceeds
DETECT_LEVEL. For the comparisons between cells P is coded in 15 bits:
0 for P <= 0, else with ``e = max(0, L(P) - 10)`` the code is
``e x 1024 + (P >> e)``, which is monotonic in P. A cell above the
level is a maximum when its code is greater than that of each existing
neighbour of lower index and not less than that of each neighbour of
higher index. The maxima are ranked by code, a later (higher index) cell
going below an equal one, and the first four are kept.

6.3.5 Newton step and stopping rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each kept maximum, in rank order, starts at its cell center. The number
of steps is NEWTON_LIMIT, with 0 taken as 1 and values above 8 as 8.
Each step follows a spectrum pass at the current point.

1. The five sums Gu, Gv, Huu, Huv, Hvv are shifted right by
   ``max(0, L(m) - 17)``, where m is the OR of their magnitudes (a
   negative value enters as its ones' complement), giving 18-bit values.
2. ``Nu = Hvv Gu - Huv Gv``, ``Nv = Huu Gv - Huv Gu`` and
   ``D = Huu Hvv - Huv^2`` are formed exactly.
3. If Huu > 0 and D > 0 (the Hessian is negative definite), the divider
   gives ``q = (|N| << 15) / D`` for each axis, with overflow when q
   would exceed 18 bits, and the step is ``(q x 20861 + 2^15) >> 16``
   (20861 is 2^16 / pi). Its sign is opposite to that of N.
4. If the Hessian is not negative definite, a quotient overflows or a
   step exceeds the pitch of its axis, the Newton step is not taken.
   A step of a quarter pitch (pitch >> 2) up the gradient is taken
   instead on each axis whose sum G is not zero, so u rises when Gu < 0.
5. The refinement stops when the step is zero on both axes, or after the
   last step. In both cases the direction and P of the current point
   are kept, so a refinement takes at most NEWTON_LIMIT + 1 passes.

The quarter-pitch rule is needed because a source near a cell corner lies
where P is not concave around the cell center. Stopping there, as a
plain Newton search would, leaves errors of up to half a pitch.

6.3.6 Merging
~~~~~~~~~~~~~

For each pair (i, j) of refined directions, i < j in rank order and both
still present, the sum ``z = sum_e a_e(u_j - u_i, v_j - v_i)``, which is
``a_i^H a_j``, is accumulated with unit weight (0x8000) and reduced to
``sat18(z >>> 18)`` per part (Q5.12). The pair is correlated when
``|z|^2 > MERGE_LIMIT^2 << 18``, that is ``|a_i^H a_j| / 32 >
MERGE_LIMIT / 256``. The direction with the smaller P is then dropped,
and of equal P the later one. The directions left, in rank order, are
the clusters, and their count and directions are published at the end
of the update.

6.3.7 Nearest cell
~~~~~~~~~~~~~~~~~~

The nearest cell of a cluster is found per axis. For u, with
``d = (u - u0) mod 2^16`` and pitch du, the divider gives
``q = (2 d + du) / (2 du)``. If q is at most 15 it is the column,
otherwise the column is 15 when ``2 d < 2^16 + 15 du`` and 0 when not.
The row follows in the same way with v0, dv and LANES - 1. The grid is
assumed not to wrap around the phase period.

6.3.8 Gram-Schmidt with the residual floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells are processed in cell order. The set of a cell is every
cluster whose nearest cell is not that cell. When the set differs from
that of the previous cell (and for cell 0) the basis is rebuilt from the
clusters of the set in cluster order. For a cluster with steering
vector a and the L basis vectors built so far:

1. ``ip_l = sat18((sum_e conj(v_l,e) a_e) >>> 19)`` for each basis
   vector, with v in Q3.15 (the stored Q2.14 value doubled).
2. ``c_l = sat18((ip_l r_l) >>> 13)``, with r_l the reciprocal of the
   vector's norm.
3. ``g = 2^31 - sum_l Re(conj(ip_l) c_l)``, the squared residual norm,
   32 being 2^31.
4. If ``g < max(RESIDUAL_FLOOR, 32) << 16`` the cluster is skipped. The
   floor is a fraction of 32 in Q1.15, so the default 0x100 skips a
   vector whose residual keeps less than 1/128 of its power.
5. Otherwise the scale k is the least of 0 to 4 with ``g 4^k >= 2^29``
   (k = 4 below that), and element e of the new vector is
   ``sat16((a_e 2^15 - sum_l c_l v_l,e + 2^(15-k)) >>> (16 - k))``
   per part, accumulated in 40 bits. The vector is therefore stored as
   ``2^k`` times the residual, which keeps its norm between 8 and 32.
6. Its norm ``n = sum_e |v_e|^2`` (Q3.15 squared) is accumulated, and
   ``r = min(2^47 / n, 131071)`` is stored with it.

6.3.9 Cell weights and unity gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the cell center's steering vector a, steps 1 to 3 of section 6.3.8
give c_l and g over the cell's basis (g = 2^31 with no basis). The scale
is ``s = min(2^41 / g, 131071)`` in Q3.15, and the coefficients become
``c'_l = -sat18((c_l s + 2^14) >>> 15)``. Element e of the weights is

``w_e = sat16((a_e s + sum_l c'_l v_l,e + 2^14) >>> 15)``

per part. Since ``w^H a = s g = 1`` for the projected vector, the beam
has unity gain toward the cell center, and with no cluster ``w = a / 32``.
The 32 words are written to the weight buffer and then sent to the lane.

6.3.10 Weight writes and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weights of cell c are sent with ``weight_request_index = c mod 16``.
The 32 words follow the grant in consecutive cycles, element 0 first.
The next cell is computed while a cell waits for its grant; only its
final pass waits for the buffer. A WEIGHT_DATA command is sent the same
way as one word, after any cell already waiting, and cmd_done follows
the write by one cycle. A DEBUG_ADDR command reads the frozen bank in the
first cycle in which the update issues no read (at most 513 cycles
later), and cmd_done comes three cycles after that read with the data.
Commands are served with or without an update.

Bit c of weights_valid is set when element 31 of cell c is written by
the engine or a command. flush ends an update at once: no further word
is written (a cell in progress keeps the words already written), the
bank is released and nothing is published. A command in progress
completes. The datapath clock is gated off between updates.

The update cut flag (STATUS[6]) is set at a flush while engine_busy is
high and cleared at the edge at which an update is published and
update_count increments. flush takes precedence over publishing, so an
update that would be published at the edge of the flush is ended instead
and sets the flag. A flush while engine_busy is low leaves the flag as
it is.

6.3.11 Cycle budget
~~~~~~~~~~~~~~~~~~~

The bound below is taken at LANES = 9 (144 cells), four clusters, every
refinement using all nine passes, and the worst basis rebuilds. The weight
sequencer grants a request within 594 cycles whatever the channelizer and
the demodulators do (section 6.4). A spectrum pass with its pipeline drain takes 529 cycles,
and each grid cell, refinement, nearest-cell search and cell start waits
one more cycle for its registered center.

=====================================  ===========================  ========
Step                                   Cycles                       Total
=====================================  ===========================  ========
Block shift                            16 reads and drain           32
Grid search                            144 x 530, window flush 36   76,356
Refinement                             4 x (9 x 529 + 8 x 65 + 1)   21,128
Merging and nearest cells              6 x 65, 4 x 46 + 1           575
Basis rebuilds                         9 x 1,040                    9,360
Cell weights                           144 x (594 + 34 + 176)       115,776
Last cell written                      594 + 34                     628
Whole update                                                        223,855
=====================================  ===========================  ========

A cell's own computation (about 390 cycles with four basis vectors)
overlaps the wait for the previous cell's grant, so the per-cell figure is
the grant wait, the 32 writes and the final pass. The budget leaves 10%
margin against 250,000 cycles. The unit testbench measured 208,875 cycles
at LANES = 9 with four clusters and every grant 546 cycles late. A grant
at the bound of 594 cycles adds 48 cycles for each of the 145 grant waits,
which gives 215,835 cycles; that case was not run.

6.3.12 Tolerances
~~~~~~~~~~~~~~~~~

The engine's RTL equals the fixed-point reference model bit for bit, so a
testbench that runs the model on the same bank may compare the cluster
count, the directions and every weight exactly. Against the ideal
directions and patterns the testbench may check the limits below, for
one source at 20 dB signal-to-noise ratio per element, 64 snapshots,
COV_SHIFT 7 and the default grid.

========================================================  ==========  ====================
Quantity                                                  Limit       Model, worst seen
========================================================  ==========  ====================
Direction error of one source, each axis                  1/64 pitch  0.004 pitch
Gain toward the cell center, ``|w^H a|``                  +/- 0.1 dB  0.014 dB
Gain toward a cluster outside the cell, at the cluster    -40 dB      -53 dB
direction the engine reports, relative to the center
========================================================  ==========  ====================

The model figures come from 48 random scenes of one to four sources, 12
of them with one source. With several sources the peaks of P are pulled
by each other's sidelobes, so a reported direction was up to 0.12 pitch
off, and the null toward the true source (rather than the reported
direction) was then as shallow as -16 dB. No limit is given for that
case.
