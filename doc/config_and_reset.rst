Configuration access and resets
===============================

The configuration block, ``cfg_block``, connects the AXI4-Lite port to the
registers of the core and holds the reset synchronizers of both clock
domains. The AXI4-Lite slave runs on ``clk_cfg`` and keeps only the
handshake registers. Every register of the interface document, section
Registers, lives in the ``clk`` domain, together with the LUT holding
register and the host port of the dot LUT. The synchronized core reset
``core_rst_n`` also comes from this block and resets every ``clk`` register
of the core, the tiles included.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Contents
   * - ``axil_slave``
     - ``clk_cfg``
     - Channel flags, the holding registers (word address, write flag, data,
       strobes), the request toggle and the response registers.
   * - ``cfg_regs``
     - ``clk``
     - The access sequence, the registers, the LUT holding register, the
       host LUT request, the acknowledge toggle and the response data.
   * - ``reset_sync``
     - own
     - Two copies, each with asynchronous assertion, two-stage release and
       a bypass by ``test_mode``. ``rst_n`` on ``clk`` drives ``core_rst_n``,
       and ``rst_cfg_n`` on ``clk_cfg`` resets the slave.
   * - ``level_sync``
     - ``clk_cfg``
     - ``rst_n`` sampled as a level in two stages gives ``core_up``, which
       closes the slave's address channels.
   * - ``link_reset``
     - ``clk``
     - Blocks and then clears the link between the domains while either
       domain is in reset. Its input passes through a ``level_sync``.

The two reset synchronizers and the two ``level_sync`` copies are the only
synchronizers, and the first stage of each feeds only its second stage.
Every other path between the domains is timed as a synchronous pair, one
``clk`` period long in the worst case.

Access path
-----------

The slave handles one access at a time:

- In its idle state it offers ``cfg_awready``. It takes AW first and then
  offers ``cfg_wready`` for W. When the master presents a read and no write
  (``cfg_awvalid`` and ``cfg_wvalid`` both 0), the slave offers
  ``cfg_arready`` in the next cycle instead. A write and a read presented in
  the same cycle are therefore taken write first.
- The handshake loads the holding registers. One ``clk_cfg`` cycle later the
  slave flips ``req_toggle``.
- The core side sees ``req_toggle`` differ from ``ack_toggle`` and enters
  EXEC, where it decodes the holding registers. These stay unchanged until
  the answer.
- A write flips ``ack_toggle`` on the ``clk`` edge that performs it. That
  is the EXEC edge for a register, for ``LUT[d].LO`` and for a write
  refused by the strobe rule, and the edge with ``lut_gnt`` at 1 for
  ``LUT[d].HI``. The error bit is loaded at EXEC in every case, so the
  edge that writes the SRAM changes nothing else on the core side.
- A read loads the response data at EXEC for a register, or in the cycle
  of ``lut_rvalid`` for the LUT, and flips ``ack_toggle`` one ``clk`` edge
  later.
- The slave sees the toggles equal again, copies the response into its own
  ``cfg_rdata`` and response registers and raises ``cfg_bvalid`` or
  ``cfg_rvalid``.

The table counts from the address handshake, for W presented with AW and a
LUT grant at once. The answer is the ``clk_cfg`` edge that raises
``cfg_bvalid`` or ``cfg_rvalid``. The perform edge is the ``clk`` edge that
performs a write or captures the data of a read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Answer (``clk_cfg`` cycles)
     - Perform edge (``clk`` cycles)
   * - Register or ``LUT[d].LO`` write
     - 4
     - 6
   * - ``LUT[d].HI`` write
     - 4
     - 7
   * - Register read
     - 3
     - 4
   * - LUT read
     - 5
     - 7

When W comes later, count from the W handshake, one ``clk_cfg`` cycle less
(two ``clk`` cycles less for the perform edge). A LUT write refused by the
strobe rule is answered as a register write. Each cycle spent waiting for
``lut_gnt`` adds one ``clk`` cycle to a LUT access.

The toggles need no knowledge of the clock phase. ``req_toggle`` and the
holding registers change only on ``clk_cfg`` edges, which are also ``clk``
edges, and the core side samples them on every ``clk`` edge, so it sees a
new request one ``clk`` cycle later whichever phase the request started in.
``ack_toggle`` and the response registers change on any ``clk`` edge. The
slave samples them on its next edge, which is one or two ``clk`` cycles
later, and the timing of a path launched on the middle ``clk`` edge covers
the shorter case. Each side keeps its data still from before its toggle
until the other side has answered, so neither side has to know which ``clk``
edges are ``clk_cfg`` edges. The round trip varies by one ``clk`` cycle with
the phase, and nothing depends on it.

The host LUT request follows the protocol of the dot LUT. ``lut_req`` is
held with ``lut_write``, ``lut_addr`` and ``lut_wdata`` until the cycle in
which ``lut_gnt`` is 1. ``lut_addr`` and the upper half of ``lut_wdata`` come
straight from the holding registers of the slave, and the lower half from
the LUT holding register. For a read, the half selected by address bit 2 is
taken from ``lut_rdata`` in the cycle of ``lut_rvalid``.

Register access rules
---------------------

The map and the fields are in the interface document, section Registers.
The block adds these rules:

- ``LAST_ROW`` reads back the value as written. Only the ``last_row`` output
  is limited to 263.
- Writes to ``FRAME_COUNT``, ``REJECT_COUNT``, ``ID`` and ``STATUS`` bit 2
  are ignored with OKAY.
- A write of 1 to ``STATUS`` bit 0, with ``cfg_wstrb`` bit 0 set, clears
  ``LUT_REJECT`` and ``REJECT_COUNT`` together, whether or not the bit was
  set. A reject in the same ``clk`` cycle keeps the bit set and leaves the
  count at 1. A frame cut in the cycle of a clearing write keeps
  ``FRAME_CUT`` set.
- A LUT write with a strobe bit at 0 ends with SLVERR and changes neither
  the SRAM nor the holding register. This and a core reset are the only
  causes of SLVERR.
- A read that ends with SLVERR returns 0.
- The LUT holding register is 0 after either reset.

Resets
------

Both resets assert asynchronously through their own ``reset_sync``. The
slave's state and channel flags are reset by the ``clk_cfg`` copy, the
registers and the access sequence of the core side by ``core_rst_n``. An
asynchronous reset of this kind must not reach the registers that the other
domain reads, because the other domain is still running and would sample
them while they change. The toggles, the holding registers and the response
registers therefore have no asynchronous reset. They are cleared
synchronously on both sides by ``link_clear``, after both sides have been
told to stop looking at them by ``link_block``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - ``clk`` edge
     - Event (first stage of ``level_sync`` samples the reset at edge n)
   * - n + 1
     - ``level_sync`` output falls.
   * - n + 2
     - ``link_block`` rises. The slave offers no address handshake, and a
       transfer that sees the block before its request is answered ends
       with SLVERR.
   * - n + 3 and later
     - ``link_clear`` rises. The toggles, holding registers, response
       registers, LUT holding register and access sequence are cleared.
   * - release
     - ``link_clear`` falls first, and ``link_block`` one cycle later.

``cfg_awready`` and ``cfg_arready`` are registers loaded at ``clk_cfg``
edges, so the host and the slave always agree on whether an address was
taken. They are loaded with ``link_block`` and ``core_up`` (``rst_n``
through a ``level_sync`` on ``clk_cfg``) both taken into account, and fall
at the second or third ``clk_cfg`` edge after ``rst_n`` falls, by the phase
of ``clk_cfg``. An address taken at an edge between the fall and then finds
the core held in reset. It is marked as cut at its handshake when
``core_up`` has already fallen, and otherwise sees ``link_block`` before its
request can be answered, so it is answered with SLVERR and performs
nothing. ``cfg_wready`` is not held by ``core_up``. The W of a write whose
AW was taken before ``rst_n`` fell is still accepted, and the write ends
with SLVERR.

A write is acknowledged on the edge that performs it. If ``rst_n`` falls
after that edge, the first stage of ``level_sync`` samples it at the next
``clk`` edge at the earliest, and ``link_block`` rises two edges after
that. The slave samples the toggle at its first edge after the perform
edge and ``link_block`` at its first edge after the rise, which is always
at least one ``clk_cfg`` cycle later. A performed access therefore always
gets its own response, and SLVERR means exactly that the access was not
performed. A read flips its toggle one edge after the capture, so that a
reset that meets the capture edge clears the state before the toggle can
flip and the slave never takes a half-loaded response.

An access that saw ``link_block`` at any point after its address handshake
is marked as cut and answered with SLVERR without a request, because its
holding registers may have been cleared in between.

The table gives what each reset does on its own.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domain sees
   * - ``rst_n``
     - Every register of the core takes its reset value at once. The LUT
       contents are kept. ``lut_req`` falls at once.
     - The slave keeps running. ``cfg_awready`` and ``cfg_arready`` fall at
       the second or third ``clk_cfg`` edge after the pin falls and rise
       again at the fourth or fifth ``clk_cfg`` edge after ``rst_n`` rises,
       by the phase of ``clk_cfg``, so the first address handshake can be
       on the next edge. A transfer taken before the fall ends with OKAY if
       the core performed it and with SLVERR if it did not. A response
       already given is kept.
   * - ``rst_cfg_n``
     - Every AXI4-Lite ready and valid output falls at once, and the
       transfer in progress gets no response. ``cfg_awready`` and
       ``cfg_arready`` rise at the fifth ``clk_cfg`` edge after
       ``rst_cfg_n`` rises, alone or with ``rst_n``.
     - The core keeps running and its registers keep their values. An
       access that the slave had accepted is performed whole or not at all,
       and no access is invented or replayed. A LUT request still waiting
       for its grant is withdrawn. The LUT holding register is cleared.
   * - both
     - As ``rst_n`` for the core and as ``rst_cfg_n`` for the slave.
     - Nothing is left running.

The outcome of an access by the point at which ``rst_n`` alone falls:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - ``rst_n`` falls
     - Outcome
   * - Before an address handshake at one of the edges before the ready
       falls
     - SLVERR. Nothing is performed.
   * - Before the address handshake otherwise
     - The access waits for ``cfg_awready`` or ``cfg_arready``, is taken
       after the reset and is performed normally with OKAY.
   * - After the address handshake, before the perform edge of a write
     - SLVERR. No register, LUT holding register or SRAM entry is written.
   * - After the address handshake, before the toggle of a read flips
     - SLVERR with data 0. This includes a LUT read whose SRAM access was
       granted but whose data had not arrived.
   * - After the perform edge of a write
     - OKAY. A LUT write is kept. A register write or ``LUT[d].LO`` write
       is then wiped by the reset.
   * - After the toggle of a read flipped
     - OKAY with the data read before the reset.
   * - After the response was given
     - The response is kept.

With ``rst_cfg_n``, alone or with ``rst_n``, the transfer gets no
response and was performed whole or not at all.

Zero-delay simulation cannot show a reset that falls inside the setup and
hold window of a perform edge. The SRAM write and the toggle of a LUT write
both depend on ``lut_gnt``, which the reset is pulling low at that moment,
and the two can resolve differently.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both clocks must run while a reset is asserted. Each reset, alone or
together with the other, must stay low for at least 4 ``clk`` cycles, which
is 2 ``clk_cfg`` cycles. At power-up the same length counts from the start
of both clocks. We derive it from the link sequence:

- ``link_clear`` must be high on at least two ``clk`` edges, so that at
  least one of them is a ``clk_cfg`` edge and both sides are cleared. It is
  high for as many edges as ``level_sync`` samples the reset.
- The input of ``level_sync`` is the AND of ``core_rst_n`` and the
  ``clk_cfg`` reset. It stays low until the reset synchronizer of the
  released domain rises, which is at least one ``clk`` cycle after the pin.
  Its release is synchronous to ``clk``, so only the first sample can be
  lost to metastability.
- A pin low for 2 ``clk`` cycles therefore gives the two samples. We require
  4, which leaves 2 cycles of margin and a whole number of ``clk_cfg``
  cycles.

``core_rst_n`` is low from the assertion until the second ``clk`` edge after
``rst_n`` rises. Every unit of the core must take its reset state
asynchronously from it, so that the core needs no longer reset.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 each ``reset_sync`` passes its pin straight through,
so the tester controls ``core_rst_n`` and the ``clk_cfg`` reset directly.
``core_up`` follows ``rst_n`` two ``clk_cfg`` edges later, as in functional
mode. The link registers are ordinary scan flops.

Clock gating
------------

The registers are gated on access. Every gate is a ``clock_gate`` with
``scan_en`` on its test enable. A gate whose registers have an asynchronous
reset is also open while that reset is asserted. A flop whose reset is low
from the start, with no falling edge, takes its reset value only on a
clock edge, so a closed gate would leave it in its random power-up state.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Flops
     - Enable
   * - Slave address and write flag
     - 12
     - AW or AR handshake, or ``link_clear``
   * - Slave data and strobes
     - 36
     - W handshake, or ``link_clear``
   * - Slave read data
     - 32
     - Read response loaded, or the ``clk_cfg`` reset
   * - Response data and error
     - 33
     - Write at EXEC, read data captured, or ``link_clear``
   * - ``CTRL``, ``LAST_ROW``, ``KNOT_THRESHOLD``
     - 22
     - Write to one of them, or ``core_rst_n``
   * - ``STATUS`` bits 0 and 1, ``REJECT_COUNT``
     - 18
     - Reject, frame cut or ``STATUS`` write, or ``core_rst_n``
   * - ``FRAME_COUNT``
     - 16
     - ``frame_done_pulse``, or ``core_rst_n``
   * - LUT holding register
     - 32
     - Write to a ``LUT[d].LO``, ``link_clear`` or ``core_rst_n``

Verification
------------

The unit testbench is ``tests/cfg/cfg_block_tb.sv`` (Icarus, with the kit's
cell models for the clock gate). ``make -C tests/cfg test`` runs it in about
5 seconds, and ``make -C tests/cfg wrong-expectation`` shows that the bench
fails when one expected value is wrong. It contains a model of the dot LUT
host port with random grants and the 2-cycle read, and an AXI4-Lite master
that shares ``rst_cfg_n`` and presents AW and W in either order. It covers:

- a power-up in which both resets are low from time 0 and the gated
  registers and ``cfg_rdata`` are then set to random values, so they reach
  their reset values only through clock edges,
- every register, its reset value, byte strobes, the row limit, read-only
  and unused offsets, the status bits, wrapping and saturation of the
  counters and a core event in the cycle of a clearing write,
- LUT writes through the holding register, the strobe rule with SLVERR and
  reads of both halves,
- a write and a read presented in the same cycle,
- each reset alone, both together and ``rst_cfg_n`` inside ``rst_n``, each
  of the minimum length at a random point of every ``clk`` cycle from 3
  ``clk_cfg`` cycles before an access to 36 ``clk`` cycles into it, for six
  kinds of access from a random register and LUT state,
- a register write and a ``LUT[d].HI`` write with every grant free, with
  ``rst_n`` falling 1 ps, half a cycle and one cycle less 1 ps into each of
  their first 20 ``clk`` cycles,
- a register write and a register read first offered on each ``clk_cfg``
  edge from 6 before to 4 after a fall of ``rst_n``, which falls 1 ps or
  half a cycle into either ``clk`` cycle of a ``clk_cfg`` cycle,
- an access in the first cycle after each reset ends, and a LUT request
  withdrawn by ``rst_cfg_n``.

Wherever ``rst_n`` meets a transfer, an OKAY write must have been
performed and an SLVERR write must not. For a LUT write the entry is
compared with its old and new value. For a register write, which the reset
wipes, the bench watches the register's output for the written value while
``core_rst_n`` is high. A read answered SLVERR must return 0.

Monitors check the AXI4-Lite rules at the ports, that ``cfg_awready`` and
``cfg_arready`` change only at ``clk_cfg`` edges and are 0 from 1 ps after
``rst_cfg_n`` falls, or from the third ``clk_cfg`` edge after ``rst_n``
falls, until both synchronized resets are high, that ``lut_req`` holds until its grant and
is 0 in reset, that no LUT entry is written by an access that was not
issued, and that the toggles, holding and response registers change only
on an edge of their own clock. The last check fails at once on a toggle
with an asynchronous reset.

The two sweeps print their outcomes by cycle as a row of marks (O for
OKAY and performed, E for SLVERR, C for taken in the edges before the
readies fall and answered SLVERR, L for taken after the reset), and the
bench fails if a sweep shows no OKAY or no SLVERR, because it would then
have missed the perform edge.

The bench runs in zero delay, so it cannot show metastability or the reset
inside a setup and hold window noted under Resets. The one-cycle delay of a
read's toggle behind its capture is kept on the reasoning given there and
is not shown by the bench, and no timing of the block on a placed design
has been checked here.
