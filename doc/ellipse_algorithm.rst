Ellipse algorithm
=================

The ellipse unit turns the six raw moments of a closed window into one
64-bit dot record. Every step is integer arithmetic on fixed widths, and the
Python model (``ellipse_record`` in ``model/ellipse.py``) performs the same
steps on the same widths. The model and the RTL therefore agree bit for bit
on every input, including moment values that no real window produces. The
record format is in the interface document, section Record format.

The unit takes one window every 2 cycles. Each block of the pipeline serves a
window for two cycles and does part of the work in each, so most of the
arithmetic is built once and used twice.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and the synchronized core reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Test enable of every clock gate.
   * - ``knot_threshold``
     - in
     - 12
     - ``KNOT_THRESHOLD``, sampled when a record is formed.
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - An entry is taken when both are 1. ``in_ready`` is 0 in reset and
       is 1 in every second cycle after it, whatever ``in_valid`` does.
   * - ``in_marker``
     - in
     - 1
     - The entry is a frame-end marker and carries no window.
   * - ``in_cut``, ``in_col``, ``in_row``, ``in_offset``
     - in
     - 1, 5, 8, 12
     - ``win_cut``, the window origin and the calibration offset.
   * - ``in_moments``
     - in
     - 140
     - The moments, packed as ``win_data``.
   * - ``out_valid``
     - out
     - 1
     - One output for every entry, in the order taken, never held.
   * - ``out_marker``
     - out
     - 1
     - The output is a marker. Its record is 0.
   * - ``out_record``
     - out
     - 64
     - The dot record.

``out_valid`` is set by the 25th rising edge after the edge that takes the
entry, for windows and markers alike. The unit holds at most 13 entries.
The entry fields go straight into the input register, and ``in_valid`` only
enables its clock gate.

Steps
-----

A window with ``in_cut`` set, or with m00 equal to 0, gives a record with only
bit 63 set. Its arithmetic registers are not loaded. Every other window goes
through the steps below. Shifts to the right round toward minus infinity, and
a value stored in fewer bits keeps its low bits.

Centroid
~~~~~~~~

The window-local centroid is q_x = min(floor(16 m10 / m00), 511) and
q_y = min(floor(16 m01 / m00), 511), 9 bits each. A restoring divider forms
two quotient bits a cycle and compares m10 / 32 with m00 first. The limit of
511 is reached only by moments that no window produces, because m10 is at
most 31 m00 and m01 at most 23 m00.

- centroid x = (256 ``origin_col`` + q_x) mod 2^13
- centroid y = (16 ``origin_row`` + q_y) mod 2^13

For a legal origin (beat at most 30, row at most 240) the sums are at most
8,176 and 4,208, so the modulo never acts.

Central moments
~~~~~~~~~~~~~~~

The scaled central moments are exact:

- a = m00 m20 - m10^2
- b = m00 m02 - m01^2
- c = m00 m11 - m10 m01

Each is below 2^44 in magnitude, so 45 signed bits hold it. The ellipse is
then described by

- s = a + b, the trace (46 bits signed, never negative for a real window),
- d = a - b and e = 2 c (46 bits signed each).

The eigenvalues are (s + r) / 2 and (s - r) / 2 with r = sqrt(d^2 + e^2),
and the orientation is atan2(e, d) / 2. Every result below is a ratio of these
terms, so a common scale drops out.

We keep the products exact because the subtraction cancels. For a compact
spot near the window edge, m00 m20 is up to 2^17 times larger than s, and the
elongation near 16 needs s and r to about 2^-17 of s. A truncated product
loses exactly the bits that remain.

Normalization
~~~~~~~~~~~~~

The trace and the vector (d, e) are normalized separately, so that the
orientation keeps its precision for nearly round spots.

- L_s is the bit length of s taken as an unsigned 46-bit value (0 for s = 0).
- L_v is the bit length of the OR of d and e, each first XORed with its own
  sign, so that a negative value counts as its one's complement. L_v is at
  least 1.
- s_n = floor(s 2^(20 - L_s)), 20 bits unsigned, between 2^19 and 2^20
  for s > 0.
- d_n = floor(d 2^(19 - L_v)) and e_n = floor(e 2^(19 - L_v)), 20 bits
  signed each, at least 2^18 in magnitude for the larger one.
- align = max(0, L_s - L_v), 6 bits. For a real window abs(d) and abs(e) do not
  exceed s, so L_v is at most L_s.
- zero is 1 when d and e are both 0.

In the RTL each shift is one right shift of the value padded with zeros,
by the position of the leading one, which covers left and right shifts alike.

CORDIC
~~~~~~

A vectoring CORDIC of 12 iterations rotates (d_n, e_n) onto the x axis and
sums the rotation angle. Angles are 16-bit fractions of a full turn and wrap
modulo 2^16.

The vector enters with 3 guard bits, x0 = 8 d_n and y0 = 8 e_n. A quarter
turn brings it into the right half-plane:

- for y0 >= 0, x = y0, y = NOT x0 and angle = 0x4000,
- for y0 < 0, x = NOT y0, y = x0 and angle = 0xC000.

NOT is the bitwise complement, which stands in for negation and saves an
adder. It moves the vector by one unit of the lowest guard bit.

Iteration i, for i = 0 to 11, is

- for y >= 0, x = x + (y >> i), y = y - (x >> i), angle = angle + A(i),
- for y < 0, x = x - (y >> i), y = y + (x >> i), angle = angle - A(i),

with both updates taken from the values before the iteration. A(i) is
round(atan(2^-i) / (2 pi) 2^16), computed in floating point and checked by
the float test below:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10 10 10

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

x is kept in 24 bits unsigned. It never decreases and stays below
1.647 x 2^22.5. y after iteration i is kept in the signed width of its pair
of iterations:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Iterations
     - 0, 1
     - 2, 3
     - 4, 5
     - 6, 7
     - 8, 9
     - 10, 11
   * - y width
     - 24
     - 23
     - 21
     - 19
     - 17
     - 15

After iteration i the residual angle is below atan(2^-i), so abs(y) is below
2^(23.3 - i). The widths hold this bound with a margin of 1.7, so no value is
ever wrapped. When zero is 1 the angle and x are replaced by 0 after the last
iteration.

Orientation and grain angle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- orientation = ((angle + 8) >> 4) mod 4096. The angle atan2(e, d) is twice
  the axis angle, so its fraction of a full turn is the orientation's
  fraction of 180 degrees.
- grain angle = (orientation + ``offset``) mod 4096.

The orientation is measured from the x axis (beat direction) toward the y
axis (row direction). A round spot, with d = e = 0, has orientation 0.

Elongation
~~~~~~~~~~

The CORDIC scales x by K = 1.6467602 (the gain of the 12 iterations). We apply
the same gain to the trace instead of removing it from x, so that the
constant multiply runs alongside the iterations.

- Ks = floor(s_n 107922 / 2^14), 23 bits, with 107922 = round(K 2^16).
- m = x >> align, 24 bits.
- N = Ks + m, 25 bits unsigned, and D = Ks - m, 26 bits signed.
- elongation = 4095 when D <= 0 or N >= 16 D, otherwise floor(256 N / D).

Ks and m are both in units of a quarter of the LSB of s_n, so N / D is
(s + r) / (s - r). A restoring divider forms the 12 quotient bits, two a
cycle. A positive D is below 2^23, so the divider works on 23 bits.

The saturation rule covers the single pixel (s = 0, so D = 0) and the single
row or column (r = s). Both get 0xFFF. A round spot with s > 0 has m = 0 and
gets exactly 0x100.

Knot
~~~~

knot = 1 when elongation < ``KNOT_THRESHOLD``, as an unsigned 12-bit compare.

Accuracy
--------

The angle error before rounding is bounded by 0.32 LSB from the residual
angle after 12 iterations and 0.37 LSB from the rounding of the 12 table
entries. The other sources (input truncation, iteration truncation and the
one's complement) are far smaller. So the rounded orientation is within
1 LSB of the exact one.

The elongation error comes mostly from the magnitude. At an elongation of 16
an error in r of 2^-17 of s moves the ratio by 0.28 LSB, so r must be
computed to a few parts in 2^19 of s. This sets the 20-bit normalized terms,
the 3 guard bits and the 17-bit gain constant.

The float test compares the model with a double-precision reference on
100,000 windows (20,000 in the standard run). They are Gaussian spots of
random size, elongation and orientation, random sparse and dense pixel
blocks, discs and 3 x 3 blobs. The reference uses the same exact a, b and c.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Field
     - Largest error before rounding
     - Largest difference of the field
   * - centroid x, y
     - none (exact)
     - 0
   * - orientation
     - 0.43 LSB
     - 1 LSB
   * - elongation, below 0xFFF
     - 0.15 LSB
     - 1 LSB

Pipeline
--------

Cycle k is the k-th cycle after the edge that takes the entry. A block that
serves a window for two cycles does the first half of its work in the first
cycle and the second half in the next.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Cycles
     - Module
     - Work
   * - 1, 2
     - ``ellipse_moments``
     - Partial products of a in cycle 1 and of b in cycle 2, with the 26-bit
       operands split at bit 13 and the squares at bit 11. Bits 12:0 of m11
       and m01 for c in cycle 1, the bits above in cycle 2.
   * - 2, 3
     - ``ellipse_moments``
     - a in cycle 2, b and c in cycle 3.
   * - 4
     - ``ellipse_moments``
     - s, d and e.
   * - 1 to 6
     - ``ellipse_centroid``
     - Five stages of two quotient bits (the last of one bit and the origin
       add). q_x runs one cycle ahead of q_y.
   * - 5
     - ``ellipse_normalize``
     - Leading ones, shifts, align and zero.
   * - 6 to 17
     - ``ellipse_cordic``
     - Block j runs iteration 2j in cycle 6 + 2j and iteration 2j + 1 in the
       next. Ks is formed in cycle 6 and travels with the blocks.
   * - 18
     - ``ellipse_ratio``, ``ellipse_unit``
     - m, N and D. Orientation rounding.
   * - 19 to 24
     - ``ellipse_ratio``
     - Saturation test and two quotient bits a cycle.
   * - 25
     - ``ellipse_unit``
     - Saturation select, knot, grain angle and the record register.

The origin, offset, flags and finished fields travel in slot registers that
hold one entry for two cycles each. Every register loads only while its
window is in the cycle that writes it, through a clock gate of at most 64
flops (``ellipse_register``). Markers and flagged windows load only the
input and slot registers. Only ``in_ready``, ``out_valid``, ``out_marker``
and the two chains of per-cycle valid bits are reset. The chains have their
own clock gate, which is open while any entry is inside, so an idle unit
clocks only ``in_ready``, ``out_valid``, ``out_marker`` and the clock pins of
its 54 clock gates.

Decisions
---------

The specification leaves these points open. The model and the RTL follow
them.

- A round spot (d = e = 0) has orientation 0 and magnitude 0, so its
  elongation is exactly 1.0.
- A single pixel (s = 0) saturates the elongation at 0xFFF, so it is never a
  knot.
- The centroid quotient saturates at 511 and the centroid fields wrap at 13
  bits. Neither happens for a real window with a legal origin.
- Moments that no window produces (s < 0, or abs(d) or abs(e) above s) go through
  the same steps and widths. The result is defined but has no meaning, and it
  is not flagged.
- A marker leaves with ``out_valid`` and ``out_marker`` both 1 and a record of
  0, so that the result buffer sees every entry at the same latency.
- ``in_ready`` alternates from the first cycle after reset, so entries are at
  least 2 cycles apart and the latency is fixed.

Size and timing
---------------

We ran a trial synthesis of ``ellipse_unit`` alone with Yosys (``synth``
with Booth multipliers and the Kogge-Stone carry map of the flow,
``dfflibmap``, and ``abc`` with a delay target of 8.333 ns and buffering) on
the slow liberty (1.08 V, 125 C). OpenSTA then timed it with an 8.333 ns clock
and 0.25 ns uncertainty, without wires and without derate.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Aim
   * - Cells
     - 20,764
     - 6,000 to 9,000
   * - Flops
     - 2,242
     -
   * - Clock gates
     - 54
     -
   * - Cell area
     - 301,500 um2
     -
   * - Worst arrival (partial products, cycle 1)
     - 6.83 ns
     - about 5.5 ns
   * - Worst slack
     - +1.04 ns
     - 0 or more

The worst arrival of the other stages is 6.3 ns (elongation divider), 6.2 ns
(centroid divider, and s, d and e) and 6.1 ns (CORDIC iteration). Every stage
is above the budget of 5.5 ns, by up to 1.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module, synthesized alone
     - Cells
     - Flops
   * - ``ellipse_moments``
     - 9,048
     - 477
   * - ``ellipse_cordic``
     - 4,083
     - 371
   * - ``ellipse_ratio``
     - 2,550
     - 191
   * - ``ellipse_centroid``
     - 2,165
     - 185
   * - ``ellipse_normalize``
     - 1,344
     - 67
   * - the rest of ``ellipse_unit`` (slot and input registers, gain, record)
     - about 1,600
     - 951

The unit is more than twice the aim. The exact central moments need about
1,200 partial-product bits a cycle at one window every 2 cycles, which alone
is about 9,000 cells. The slow corner allows about one 24-bit add and select
a cycle, so the CORDIC and the dividers run one iteration or two quotient bits
a cycle. The 25-cycle latency then carries about 1,000 flops of side data and
intermediate results. A rate of one window every 4 cycles would let each
block serve a window for four cycles and would about halve the unit.
Truncated products would save about a third of ``ellipse_moments`` but lose
the agreement with the floating-point reference near an elongation of 16.

Verification
------------

``tests/ellipse/run.sh`` builds the testbench with Verilator and the kit's cell
models and runs it, then runs the float test. The vectors in
``tests/cases/ellipse`` are written by ``tests/ellipse/gen_vectors.py`` from
the model.

- The testbench checks every output bit for bit against the model, the
  latency of every entry (26 cycles from the cycle in which it is taken to its
  ``out_valid``), and that ``in_ready`` is never 1 in reset or in two cycles in
  a row. Half of the entries follow at once, at one entry every 2 cycles.
  The vectors cover m00 = 0, cut windows, discs and squares, single pixels,
  single rows and columns, diagonals, the largest moments (all pixels 255, at
  the largest origins), bright pixels with faint neighbours, 600 Gaussian
  spots, 3,000 random pixel blocks, 300 sets of unconstrained moments and 95
  markers. The knot threshold changes between groups of vectors.
- The float test (``tests/ellipse/check_float.py``) runs the comparison above
  and recomputes the angle table and the gain, and checks them in the model
  and the RTL.

Each check was seen to fail on a copy with one fault:

- a flipped bit in one expected record (1 mismatch),
- a wrong latency figure in the testbench,
- ``in_ready`` held at 1 (protocol errors and record mismatches),
- one wrong angle step in the RTL (238 mismatches, and the constant check of
  the float test),
- in the model a 2 LSB orientation offset, a rounded centroid and a narrowed
  CORDIC (more than 900 float failures each),
- a missing vector file.

The testbench also passes in Icarus (``iverilog -g2012``, run by hand). Not
covered here are a reset in mid-traffic, scan shift, gate-level simulation and
any formal proof.
