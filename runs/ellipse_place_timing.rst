Ellipse unit placement timing
=============================

Top runs T1 and T2 failed setup inside the ellipse unit (T2: -0.99 ns, every
one of the 40 worst endpoints in the unit). To work on it without the
top's 25-minute runs, the unit was placed alone in a throw-away ORFS
configuration: slow and fast corners, 55% utilization, 2.0 ns port delays,
the same derates and uncertainty as the top.

E1 is the unit of commit 8ba57c7, E2 that of commit 5bc25bf.

.. list-table::
   :header-rows: 1

   * -
     - E1
     - E2
   * - WNS / TNS after global placement (ns)
     - -0.20 / -0.84
     - +1.00 / 0
   * - WNS / TNS after detailed placement (ns)
     - -0.26 / -1.38
     - +0.94 / 0
   * - Synthesized cells
     - 24,243
     - 23,367
   * - Flops, clock gates
     - 2,241, 54
     - 2,442, 66
   * - Latency (edges)
     - 25
     - 28

Causes, from the paths of T1, T2 and E1: high-fanout cycle-select bits
(``work[2]`` drove the centroid divider and the partial products through
long buffer chains), a select in front of the multipliers and the centroid
divider, the queue's read select feeding the input register through logic,
and the normalize shift and the CORDIC's first step in one stage.

Fix: every entry goes straight into the input register, whose gates are
enabled by the handshake alone; the multipliers and the divider read a new
operand register; each module has its own copy of the cycle bits behind its
own clock gate; and the normalize stage is split in two, with the gain
product moved into the elongation divider. Results stay bit-exact (4,079
unit vectors, all ten frame cases, 35 model tests), and the bench's
``frame_cycles`` goes from 8,530 to 8,533.

Not run: the top has not been placed with E2 at the time of this record.
ABC maps each flat netlist without a delay target, so the unit's stages may
come out deeper in the top than alone.
