Venosa-NTA interface
====================

This document gives what you see at the ports and through the registers of
``venosa_nta``, in enough detail to verify the block from it. The function and
its arithmetic are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the block
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - core clock, 79.872 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, active high, level
   * - ``pps``
     - in
     - 1
     - asynchronous
     - north
     - GPS one-pulse-per-second, rising edge
   * - ``clk_demod``
     - in
     - 1
     - 
     - west
     - demodulator clock, 61.44 MHz
   * - ``rst_demod_n``
     - in
     - 1
     - asynchronous
     - west
     - demodulator-side reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``clk_demod``
     - west
     - sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``clk_demod``
     - west
     - sample strobe, one sample per cycle in which it is high
   * - ``smp_start``
     - in
     - 1
     - ``clk_demod``
     - west
     - marks sample 0 of the bootstrap, with ``smp_valid``
   * - ``pt_in``
     - in
     - 140
     - ``clk_demod``
     - west
     - pass-through input
   * - ``pt_out``
     - out
     - 140
     - ``clk_demod``
     - east
     - pass-through output, ``pt_in`` two ``clk_demod`` cycles later
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - test controls, low in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - per chain
     - south
     - scan chains, stitched in the flow (``scan_out`` is low in the RTL)

Port timing
~~~~~~~~~~~

Inputs are driven by ``sky130_fd_sc_hd__buf_2`` and every port sees 10 fF.
Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - sample port
     - ``clk_demod``
     - 6.5 ns in
   * - ``pt_in``
     - ``clk_demod``
     - 8.1 ns in
   * - ``pt_out``
     - ``clk_demod``
     - 7.3 ns out
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 10 ns in
   * - AHB-Lite outputs and ``irq``
     - ``hclk``
     - 10 ns out

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk_demod`` cycles. While
``rst_demod_n`` is low both stages hold zero, and the first input sampled after
the release, at the third ``clk_demod`` edge after ``rst_demod_n`` rises (the
fourth if the synchronizer settles late), appears two cycles later.

Sample port
-----------

The sample port has no back-pressure. ``smp_valid`` may be high in at most one
of every two ``clk_demod`` cycles. Samples are taken only while a capture is
armed; outside a capture, and while either ``rst_demod_n`` or ``rst_core_n`` is
low, they are dropped.

AHB-Lite slave
--------------

The slave answers 32-bit word transfers only. A transfer starts when ``hsel``,
``hready`` and ``htrans[1]`` are high at an ``hclk`` edge. IDLE and BUSY
transfers, and cycles with ``hsel`` low, get a zero-wait OKAY response.

Every register access crosses to ``clk_core`` and back, so a NONSEQ or SEQ
transfer holds ``hreadyout`` low for 5 to 11 ``hclk`` cycles at a register and
9 to 15 at a reference word, and then completes with ``hreadyout`` high. For a
read, ``hrdata`` is valid in that last cycle. For a write, ``hwdata`` is taken
in the first cycle of the data phase.

These ranges hold at the rated clocks when each synchronizer of the handshake
takes its input at the first or second edge after it changes. A transfer that
follows another at once waits longest, because its request waits until the
acknowledge of the one before has fallen, and a slower ``clk_core`` lengthens
every wait. The first access after ``hresetn`` can also wait for the handshake
of an access that the reset cut off to end. Software must not rely on a fixed
number of wait states.

The two-cycle ERROR response (``hresp`` high with ``hreadyout`` low, then
``hresp`` and ``hreadyout`` high) is given, with no effect on any register or
memory, to:

* a transfer whose ``hsize`` is not 2 (word) or whose ``haddr[1:0]`` is not 0,
* an address that no register or reference word occupies,
* a write to ``CONFIG``, ``THRESHOLD`` or the reference window while
  ``STATUS.BUSY`` is set, and any access to the reference window while busy,
* every access while the core is in reset (:doc:`specification` gives the
  window), including one already waiting for the core that the core has not
  answered.

Outside the ERROR cases ``hresp`` is low. While ``hresetn`` is low,
``hreadyout`` is high, ``hresp`` low, ``hrdata`` zero and transfers are
ignored. A transfer can start in the first ``hclk`` cycle after ``hresetn``
rises.

Registers
---------

Addresses are byte offsets on ``haddr[15:0]``. Unlisted bits read as zero and
ignore writes. Writes to read-only registers are ignored and complete with
OKAY. Reset values apply after ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E54010\ *n*
     - [31:16] 0x4E54, [15:8] version 1, [3:0] ``ZOOM_LANES`` (*n*)
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - [0] ``ARM``, [1] ``ABORT``
   * - 0x008
     - ``STATUS``
     - RO and W1C
     - 0
     - [0] ``BUSY`` RO, [1] ``DONE`` W1C, [2] ``ABORTED`` W1C, [3] ``LOST``
       W1C, [4] ``SATURATED`` RO
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] on ``DONE``, [1] on ``ABORTED`` or ``LOST``
   * - 0x010
     - ``CONFIG``
     - RW
     - 0
     - [2:0] number of arrivals less one (1 to 8 arrivals)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0
     - [15:0] mantissa :math:`M`, [22:16] exponent :math:`E`
   * - 0x018
     - ``STAMP``
     - RO
     - 0
     - [25:0] ``clk_demod`` cycles from the last PPS edge to sample 0,
       [31] no PPS edge seen
   * - 0x01C
     - ``PPS_INTERVAL``
     - RO
     - 0
     - [25:0] last complete PPS interval in ``clk_demod`` cycles, zero until
       valid, [31] valid
   * - 0x020
     - ``FORWARD_EXPONENT``
     - RO
     - 0
     - [4:0] :math:`e_f`
   * - 0x024
     - ``RESULT_COUNT``
     - RO
     - 0
     - [3:0] arrivals found in the current or last sequence
   * - 0x028
     - ``FORWARD_CYCLES``
     - RO
     - 0
     - [15:0] core cycles from the end of the capture (the cycle in which the
       last sample is written to the FFT buffer) to the end of the
       cross-spectrum pass, saturating at 65,535
   * - 0x02C
     - ``ENERGY``
     - RO
     - 0
     - [25:0] reference energy :math:`E_R`
   * - 0x100 + 16\ *i*
     - ``LAG``\ *i*
     - RO
     - 0
     - [16:0] lag :math:`\tau_{64}` of arrival *i* (0 to 7): [16:6] whole
       samples, [5:0] 1/64 sample
   * - 0x104 + 16\ *i*
     - ``AMPLITUDE``\ *i*
     - RO
     - 0
     - [31:16] :math:`a_r`, [15:0] :math:`a_i`
   * - 0x108 + 16\ *i*
     - ``PEAK``\ *i*
     - RO
     - 0
     - [31:0] peak power :math:`P` of the lag profile
   * - 0x10C + 16\ *i*
     - ``INFO``\ *i*
     - RO
     - 0
     - [4:0] inverse exponent :math:`e_i`, [31:16] core cycles of the arrival,
       from the end of the previous pass (the cross-spectrum pass for arrival
       0, else the previous subtract pass) to the end of this arrival's
       subtract pass, or of its zoom for the last arrival, less one, saturating
   * - 0x1000 + 4\ *w*
     - ``REFERENCE``\ *w*
     - RW
     - not reset
     - reference word *w* (0 to 749), layout below

Every other address in 0x0000 to 0xFFFF gives ERROR, including the reference
window from 0x1BB8.

Control and status
~~~~~~~~~~~~~~~~~~

Writing 1 to ``ARM`` while ``BUSY`` is clear starts a sequence: ``BUSY`` sets,
``RESULT_COUNT`` and ``SATURATED`` clear, and ``CONFIG`` and ``THRESHOLD`` are
used as they stand. ``ARM`` while busy is ignored. Writing 1 to ``ABORT`` while
busy ends the capture or computation, and ``BUSY`` is clear and ``ABORTED`` set
by the time the write completes. Results of arrivals completed before the abort
remain and ``RESULT_COUNT`` counts them. ``ABORT`` while idle is ignored. A
write with both bits set is an abort when busy and an arm when idle.

``DONE`` sets and ``BUSY`` clears when a sequence ends normally, after the
programmed count or at the threshold. ``LOST`` sets and ``BUSY`` clears when
``rst_demod_n`` ends a capture, as :doc:`specification` describes. ``DONE``,
``ABORTED`` and ``LOST`` stay set until you write 1 to them, and arming does not
clear them.
``irq`` is high while (``DONE`` and ``IRQ_ENABLE[0]``) or ((``ABORTED`` or
``LOST``) and ``IRQ_ENABLE[1]``), delayed by the synchronizer into ``hclk``.

``STAMP`` and ``PPS_INTERVAL`` are updated when the stamp word of a capture
arrives. ``FORWARD_EXPONENT``, ``FORWARD_CYCLES`` and ``ENERGY`` are updated at
the end of the cross-spectrum pass. Arrival *i*'s four registers are written
together when its amplitude is known, and ``RESULT_COUNT`` then becomes
*i* + 1. ``INFO``\ *i*\ [31:16] is written again at the end of the arrival's
subtract pass. An arrival stopped by the threshold writes nothing.

Reference words
~~~~~~~~~~~~~~~

The reference holds the 1,499 active bins in 750 words. Bin :math:`k`
(−749..749) has index :math:`j = k + 749` and lies in word
:math:`w = \lfloor j/2 \rfloor`: bits [7:0] and [15:8] hold :math:`R_r` and
:math:`R_i` of the even index, bits [23:16] and [31:24] those of the odd index,
each two's complement. Bits [31:16] of word 749 are unused; they are stored and
read back but never used. Words 0 to 511 are in ``ref_mem0`` and words 512 to
749 in ``ref_mem1``. The memories are not reset, so load the reference after
power-up.

Requests that meet
------------------

* A register write and the sequencer updating the same register: the
  sequencer's update of a W1C status bit wins over a clearing write in the same
  cycle, so an event is never lost.
* ``ARM`` or ``ABORT`` written in the cycle a sequence ends: the write is
  handled after the end, so ``ARM`` starts a new sequence and ``ABORT`` is
  ignored.
* ``ABORT`` and the stamp word of the capture that it ends: ``STAMP`` and
  ``PPS_INTERVAL`` keep their old values or take that capture's.
* The reference window and the datapath never meet, because the window gives
  ERROR while busy.
* An access waiting for the core when ``rst_core_n`` falls ends with ERROR,
  unless the core answered it within the first three ``hclk`` cycles of the
  reset (four, if the synchronizer settles late). A write that reached the core before the reset may have taken
  effect.
* A write in progress when ``hresetn`` falls may or may not take effect.
* Reads of the result registers while busy return the values as they stand.
