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

``out_valid`` is set by the 28th rising edge after the edge that takes the
entry, for windows and markers alike, so it is 1 in the 29th cycle after the
cycle in which the entry is taken. The unit holds at most 14 entries. The
entry fields go straight into the input register, and ``in_valid`` and
``in_ready`` only enable its clock gates.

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
The shifter takes its largest step first, so that each level keeps only the
bits that can still reach the 20 bits of the result.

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

with both updates taken from the values before the iteration. The RTL keeps
the direction of each iteration (y >= 0 or not) instead of the angle, and
after the last iteration it forms the angle once as the start angle plus A(i)
or minus A(i) for each i, which is the same value modulo 2^16. A(i) is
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

The RTL splits the constant at bit 9 (107922 = 210 2^9 + 402) and adds
2^14 m before the shift. This gives the same N and D, because 2^14 m has no
bits below the shift.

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

Cycle k is the k-th cycle after the edge that takes the entry, and edge k
ends cycle k. A block that serves a window for two cycles does the first half
of its work in the first cycle and the second half in the next.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Cycles
     - Module
     - Work
   * - 0
     - ``ellipse_unit``
     - The input register takes the entry from the ports.
   * - 1
     - ``ellipse_unit``
     - The flag (``in_cut`` or m00 = 0) and slot 1.
   * - 1, 2
     - ``ellipse_moments``
     - The operand register takes m20, m10 and bits 12:0 of m11 and m01 at
       edge 1, then m02, m01 and the bits above at edge 2.
   * - 2, 3
     - ``ellipse_moments``
     - Partial products of a and the low half of c in cycle 2, of b and the
       high half of c in cycle 3. The 26-bit operands are split at bit 13
       and the squares at bit 11.
   * - 3, 4
     - ``ellipse_moments``
     - a and the low half of c in cycle 3, b and the high half in cycle 4.
   * - 5
     - ``ellipse_moments``
     - s, d and e.
   * - 2 to 7
     - ``ellipse_centroid``
     - Five stages of two quotient bits (the last of one bit and the origin
       add). q_x runs one cycle ahead of q_y.
   * - 6
     - ``ellipse_normalize``
     - Leading ones and the zero test.
   * - 7
     - ``ellipse_normalize``
     - Shifts, align and the quarter turn.
   * - 8 to 19
     - ``ellipse_cordic``
     - Block j runs iteration 2j in cycle 8 + 2j and iteration 2j + 1 in
       the next.
   * - 20
     - ``ellipse_cordic``, ``ellipse_ratio``, ``ellipse_unit``
     - The angle from the 12 directions and its rounding. The two halves of
       the gain product and the aligned magnitude.
   * - 21
     - ``ellipse_ratio``, ``ellipse_unit``
     - N and D. The grain angle.
   * - 22 to 27
     - ``ellipse_ratio``
     - Saturation test and two quotient bits a cycle, in three blocks.
   * - 27
     - ``ellipse_unit``
     - The record takes the centroid, orientation, grain angle and flag.
   * - 28
     - ``ellipse_unit``
     - Saturation select and knot. The record takes the elongation and the
       knot bit.

The input register takes every entry, markers too, through clock gates
enabled by ``in_valid`` and ``in_ready`` alone. No logic of the unit lies
between the window queue and this register, and each of its bits drives one
or two loads, so the register can be placed next to the queue. The
multipliers read a separate operand register and never the input register.

A block that uses a window for two cycles chooses its operands with a local
copy of the cycle bit (``second`` in ``ellipse_moments``, ``ellipse_cordic``
and ``ellipse_ratio``). Each copy is a flop with a reset on a clock gate of
its own module. The gate keeps synthesis from merging the copy with the
chain, whose bits also drive the enables of the clock gates. The reset
makes the copy 0 for the first window after a reset.

The origin, offset, flags and finished fields travel in slot registers that
hold one entry for two cycles each. Slot k holds cycles 2k and 2k + 1 and
loads at edge 2k - 1. Slots 1 to 3 carry the origin, slots 4 to 10 the
centroid and the offset, and slots 11 to 13 the orientation and the grain
angle in place of the offset. The record register stands in for slot 14. Its
fields load at edge 27 and the elongation and knot bit at edge 28. The
record is read only in cycle 29, so it is never seen half updated.

Every register loads only while its window is in the cycle that writes it,
through a clock gate of at most 64 flops (``ellipse_register``). Markers and
flagged windows load only the input, slot and record registers. Only
``in_ready``, ``out_valid``, ``out_marker``, the two chains of per-cycle
valid bits and the ten select copies are reset. The chains have their own
clock gate, which is open while any entry is inside, so an idle unit clocks
only ``in_ready``, ``out_valid``, ``out_marker`` and the clock pins of its 66
clock gates.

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
- Moments that no window produces (s < 0, or abs(d) or abs(e) above s) go
  through the same steps and widths. The result is defined but has no
  meaning, and it is not flagged.
- A marker leaves with ``out_valid`` and ``out_marker`` both 1 and a record of
  0, so that the result buffer sees every entry at the same latency.
- ``in_ready`` alternates from the first cycle after reset, so entries are at
  least 2 cycles apart and the latency is fixed.
- The latency is 28 edges. The top's ``ELLIPSE_LATENCY`` of 32 bounds it, and
  the result buffer's reserve counts the 16 entries that this bound allows.

Size and timing
---------------

The top's first placement (slow corner, 5% OCV, 0.25 ns setup uncertainty,
scan flops) missed setup by up to 0.63 ns inside the unit and on the path
from the window queue's read select into the input register. There were
three causes:

- The cycle bits that choose the operands of the multipliers, the dividers
  and the CORDIC blocks drove more than 100 muxes each, straight from the
  chain.
- The input register fed the multipliers, the centroid divider and the zero
  test directly, with up to eight loads a bit after buffering, so it sat
  among those loads and far from the queue's read logic.
- The first CORDIC iteration shared its cycle with the quarter turn, and the
  first side register with the gain product.

The fixes are those of the pipeline above: an operand register behind the
input register, local reset copies of the cycle bits, a second normalize
stage that also does the quarter turn, and the gain product moved into the
elongation divider with a stage of its own. The latency grew from 25 to 28
edges.

We measure with a placement of the unit alone in the flow, with these
settings:

- platform ``ihp-sg13g2``, corners slow and fast, synthesis on the slow
  liberty with ``ABC_AREA`` and ``REMOVE_ABC_BUFFERS``
- scan flops in place before the floorplan, core utilization 55%, placement
  density 0.65
- an 8.333 ns clock, 0.25 ns setup uncertainty, 0.95 and 1.05 derates on cell
  and net delays, 2.0 ns on every input and output, ideal clocks

The report after detailed placement reads::

    detailed place report_tns
    tns max 0.00
    detailed place report_wns
    wns max 0.00
    detailed place report_worst_slack
    worst slack max 0.94

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, unit alone
     - Before
     - After
   * - Cells after synthesis
     - 24,243
     - 23,367
   * - Flops
     - 2,241
     - 2,442
   * - Clock gates
     - 54
     - 66
   * - Cell area after synthesis
     - 315,457 um2
     - 317,463 um2
   * - Cell area after detailed placement
     - 363,648 um2
     - 368,750 um2
   * - Worst slack, global placement
     - -0.20 ns
     - +1.00 ns
   * - Total negative slack, global placement
     - -0.84 ns
     - 0
   * - Worst slack, detailed placement
     - -0.26 ns
     - +0.94 ns
   * - Total negative slack, detailed placement
     - -1.38 ns
     - 0
   * - Latency
     - 25 edges
     - 28 edges

The closest path groups after detailed placement are these:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - From, to
     - Before
     - After
   * - cycle bit to the centroid divider's first stage
     - -0.26 ns
     - (no select)
   * - cycle bit or its copy to the elongation divider, first block
     - +0.03 ns
     - +1.00 ns
   * - cycle bit to the partial products
     - +0.18 ns
     - (no select)
   * - operand register to the partial products
     -
     - +0.94 ns
   * - cycle bit or its copy to the CORDIC blocks
     - +0.77 ns
     - +1.19 ns
   * - operand register to the centroid divider's first stage
     -
     - +1.20 ns
   * - centroid divider, stage to stage
     - +0.86 ns
     - +1.36 ns

The input register's data pins have 5.5 ns of slack with the 2.0 ns input
delay, which is the input buffer and the wire alone.

Note that the flow's ABC scripts take no delay target. ABC maps every path
toward the delay of the longest path of the netlist that it is given. A
24-bit adder between registers, for example, arrives at 2.75 ns alone and at
4.22 ns when a 14 x 14 product shares its netlist. In the unit alone, every
stage therefore arrives between about 4.5 and 5.1 ns after synthesis and
near 6.5 to 6.8 ns after placement. In the top's synthesis the longest path
of the whole top sets this depth, so the unit's margin there depends on paths
outside the unit.

We also looked for area that keeps every result exact. Each module was
synthesized alone with the same script:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Module
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - ``ellipse_moments``
     - 10,277
     - 10,555
     - 477
     - 615
   * - ``ellipse_cordic``
     - 4,567
     - 4,219
     - 371
     - 323
   * - ``ellipse_ratio``
     - 3,116
     - 4,399
     - 190
     - 264
   * - ``ellipse_centroid``
     - 2,683
     - 2,662
     - 185
     - 185
   * - ``ellipse_normalize``
     - 2,048
     - 1,525
     - 67
     - 81

The elongation divider grew mostly because the gain product moved into it
from the unit's own logic. These changes were tried:

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Change
     - Effect
     - Kept
   * - Angle formed once from the 12 directions
     - 48 flops and 6 angle adders fewer
     - yes
   * - Normalizing shifters with the largest step first
     - 25% less area a shifter with its registers
     - yes
   * - Record register in place of the last slot
     - 51 flops fewer
     - yes
   * - Radix-4 Booth recoding of an 18 x 13 product
     - 6% less area for that product with its registers
     - no
   * - Yosys ``booth`` on the same product
     - 7% more area
     - no
   * - Plain product in place of the folded squares
     - 41% more area with its registers
     - no
   * - One 22 x 13 product for m10 m01
     - 0.5% more area for the unit
     - no
   * - Carry of the low 14 bits of K s_n formed once for N and D
     - 0.1% more area for the unit
     - no

The unit is still more than twice the aim of 6,000 to 9,000 cells. The
exact central moments need about 1,200 partial-product bits a cycle at one
window every 2 cycles, which alone is about 10,000 cells. The slow corner
allows about one 24-bit add and select a cycle, so the CORDIC and the
dividers run one iteration or two quotient bits a cycle, and the 28-edge
latency carries about 1,000 flops of side data and intermediate results. A
rate of one window every 4 cycles would let each block serve a window for
four cycles and would about halve the unit. Truncated products would save
about a third of ``ellipse_moments`` but lose the agreement with the
floating-point reference near an elongation of 16.

Not checked here are the top's placement with this unit, clock tree
synthesis, routing, hold and the fast corner.

Verification
------------

``tests/ellipse/run.sh`` builds the testbench with Verilator and the kit's cell
models and runs it, then runs the float test. The vectors in
``tests/cases/ellipse`` are written by ``tests/ellipse/gen_vectors.py`` from
the model.

- The testbench checks every output bit for bit against the model, the
  latency of every entry, and that ``in_ready`` is never 1 in reset or in two
  cycles in a row. Half of the entries follow at once, at one entry every 2
  cycles. The unit drains and is reset before each change of the knot
  threshold, 59 times in the run, so that many different windows are the
  first after a reset. The reset starts high, so that every simulator sees
  its falling edge.
- The vectors cover m00 = 0, cut windows, discs and squares, single pixels,
  single rows and columns, diagonals, the largest moments (all pixels 255, at
  the largest origins), bright pixels with faint neighbours, 600 Gaussian
  spots, 3,000 random pixel blocks, 300 sets of unconstrained moments and 95
  markers.
- The float test (``tests/ellipse/check_float.py``) runs the comparison above
  and recomputes the angle table and the gain, and checks them in the model
  and the RTL.

The testbench passes in Verilator (4,079 outputs) and in Icarus
(``iverilog -g2012``, run by hand), and the float test passes on 80,000
windows. The top's smoke test (``tests/top_smoke``) passes with this unit
on the cases ``stall_sweep``, ``workload``, ``adjacent_windows``,
``backpressure`` and ``random`` at commit 0742ad5.

When the 3 edges were added, before the RTL was frozen, the smoke test's
``frame_cycles`` on the workload frame grew by exactly 3, from 8,531 to
8,534. The smoke test's count is one cycle longer than the testbench's.
At commit 0742ad5 the top bench's workload run measures ``frame_cycles``
8,533 (sign-off's bench check), and the smoke test's workload case without
gaps, holds or LUT traffic (``+gaps=0 +hold=0 +lut_traffic=0``) gives
8,534.

Each check was seen to fail on a copy with one fault:

- a flipped bit in one expected record (1 mismatch),
- a wrong latency figure in the testbench (every output),
- ``in_ready`` held at 1 (protocol errors and record mismatches),
- one wrong angle step in the RTL (257 mismatches),
- the elongation loaded into the record one edge early (3,870 mismatches),
- a lost direction bit in the CORDIC (3,783 mismatches),
- a select copy reset to 1 (60 mismatches, the first window after each
  reset),
- a wrong gain constant in the RTL (the constant check of the float test),
- a missing vector file.

A sign fill of 0 in place of the sign in the shifts of d and e passes. This
is expected, because the shift is at most 45, so the fill never reaches the
20 bits that are kept.

The model faults of the float test (a 2 LSB orientation offset, a rounded
centroid and a narrowed CORDIC, more than 900 float failures each) were run
on the model before these changes, and the model has not changed since. Not
covered here are a reset in mid-traffic, scan shift, gate-level simulation
and any formal proof.
