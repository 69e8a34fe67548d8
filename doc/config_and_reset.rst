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
     - One per domain. Asynchronous assertion, two-stage release, bypassed
       by ``test_mode``. The ``clk`` copy drives ``core_rst_n``.
   * - ``link_reset``
     - ``clk``
     - Blocks and then clears the link between the domains while either
       domain is in reset. Its input passes through a ``level_sync``.

The two reset synchronizers and the ``level_sync`` are the only
synchronizers. Every other path between the domains is timed as a
synchronous pair, one ``clk`` period long in the worst case.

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
- The core side sees ``req_toggle`` differ from ``ack_toggle`` and performs
  the access from the holding registers, which stay unchanged until the
  answer. It loads the response data and error bit, and flips
  ``ack_toggle`` one ``clk`` cycle later.
- The slave sees the toggles equal again, copies the response into its own
  ``cfg_rdata`` and response registers and raises ``cfg_bvalid`` or
  ``cfg_rvalid``.

A register write is answered 4 ``clk_cfg`` cycles after its address
handshake when W comes with AW, and a register read 3 cycles after its AR
handshake. A LUT read that is granted at once is answered after 5 cycles,
and the wait for ``lut_gnt`` adds to both LUT reads and LUT writes.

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

Each toggle flips from a state register that was entered one cycle
earlier, and that register is reset asynchronously. A reset that meets a
flip can therefore only cut an access whose data were already captured on
an earlier edge, so the other domain sees either a whole access or none.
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
     - The slave keeps running. An address handshake can still occur on the
       first three ``clk_cfg`` edges after ``rst_n`` falls, and
       ``cfg_awready`` and ``cfg_arready`` are then 0 until about 4
       ``clk_cfg`` cycles after ``rst_n`` rises. Every transfer that had not
       been answered ends with SLVERR, and a response already given is kept.
   * - ``rst_cfg_n``
     - Every AXI4-Lite ready and valid output falls at once, and the
       transfer in progress gets no response. ``cfg_awready`` returns about
       5 ``clk_cfg`` cycles after ``rst_cfg_n`` rises.
     - The core keeps running and its registers keep their values. An
       access that the slave had accepted is performed whole or not at all,
       and no access is invented or replayed. A LUT request still waiting
       for its grant is withdrawn. The LUT holding register is cleared.
   * - both
     - As ``rst_n`` for the core and as ``rst_cfg_n`` for the slave.
     - Nothing is left running.

The outcome of an access cut off by a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n``, before the acknowledge reached the slave
     - SLVERR. A register write is undone by the reset. The LUT entry of a
       cut LUT write is undefined, because the SRAM write may have met the
       reset, and the host writes it again.
   * - ``rst_n``, after the acknowledge reached the slave
     - The access was performed and keeps its response. A register write is
       then wiped by the reset.
   * - ``rst_cfg_n`` or both
     - No response. The access was performed whole or not at all.
   * - Access presented while or right after a reset
     - Waits for ``cfg_awready`` or ``cfg_arready`` and is then performed
       normally.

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
so the tester controls ``core_rst_n`` and the ``clk_cfg`` reset directly. The
link registers are ordinary scan flops.

Clock gating
------------

The registers are gated on access. Every gate is a ``clock_gate`` with
``scan_en`` on its test enable.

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
     - Read response loaded
   * - Response data and error
     - 33
     - Access finished, or ``link_clear``
   * - ``CTRL``, ``LAST_ROW``, ``KNOT_THRESHOLD``
     - 22
     - Write to one of them
   * - ``STATUS`` bits 0 and 1, ``REJECT_COUNT``
     - 18
     - Reject, frame cut or ``STATUS`` write
   * - ``FRAME_COUNT``
     - 16
     - ``frame_done_pulse``
   * - LUT holding register
     - 32
     - Write to a ``LUT[d].LO``, or ``link_clear``

Verification
------------

The unit testbench is ``tests/cfg/cfg_block_tb.sv`` (Icarus, with the kit's
cell models for the clock gate). ``make -C tests/cfg test`` runs it in about
8 seconds, and ``make -C tests/cfg wrong-expectation`` shows that the bench
fails when one expected value is wrong. It contains a model of the dot LUT
host port with random grants and the 2-cycle read, and an AXI4-Lite master
that shares ``rst_cfg_n`` and presents AW and W in either order. It covers:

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
- an access in the first cycle after each reset ends, and a LUT request
  withdrawn by ``rst_cfg_n``.

Monitors check the AXI4-Lite rules at the ports, that ``lut_req`` holds
until its grant and is 0 in reset, that no LUT entry is written by an access
that was not issued, and that the toggles, holding and response registers
change only on an edge of their own clock. The last check fails at once on
a toggle with an asynchronous reset.

Zero-delay simulation cannot show metastability or a reset that meets a
clock edge. The one-cycle delay of each toggle behind its state register is
kept on the reasoning above and is not shown by the bench, and no timing
of the block on a placed design has been checked here.
