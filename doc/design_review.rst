Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. Rows S1 to S3
come from a second reading of the plan against the requirements. Each row gives
the failing case, its severity, the fix now in the specification, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Forward stage of span 1024, pair (256, 1280), twiddle
       :math:`e^{-j\pi/4}`: inputs (16000, 16000) and (−16000, −16000) are
       below half scale, so a rule that scales only above half scale leaves the
       stage unscaled, and the difference times the twiddle is (45,255, 0),
       which wraps.
     - high
     - Each stage shifts by 0, 1 or 2 bits, chosen from the largest component
       of the previous stage against 1/4 and 1/2 of full scale. The exponent is
       5 bits. Butterfly outputs saturate and set ``STATUS.SATURATED``.
     - Bench cases ``bfp_overflow`` and ``clipped`` against the model; model
       self-check of the shift rule.
   * - O2
     - One transmitter at 100 + 1/16 sample, subtracted at the nearest zoom
       point (100 or 100.125), leaves a remainder at −21.6 dB whose peak at lag
       101 is reported as a second arrival.
     - high
     - A three-point parabolic fit of the zoom magnitudes gives the lag in
       steps of 1/64 sample, one more zoom pass evaluates :math:`c` there, and the
       subtraction uses that lag. Budget with the extra pass: 22,700 cycles at
       two lanes (limit 25,000), 34,800 at one (limit 37,000).
     - Bench case ``single_fraction``: an arrival halfway between zoom points
       and a second one 30 dB down, both found and no third.
   * - O3
     - Block floating point scales the largest lag to 1/4..1 of full scale, so
       a threshold compared with the mantissa sees a −20 dB arrival or plain
       noise within 12 dB of the first arrival and never stops.
     - medium
     - The peak power is compared after correction by the forward and inverse
       exponents, against a mantissa and exponent, so the threshold is
       absolute.
     - Bench case ``threshold_stop``: arrivals at 0 and −20 dB, noise at
       −35 dB and the threshold at −25 dB stop after exactly two.
   * - O4
     - A flat :math:`|X(k)|` of 16,384 over 1,499 bins with a 16-bit phasor
       gives :math:`|c| = 8.05\cdot 10^{11}`, beyond a 40-bit sum.
     - medium
     - Zoom sums are 44 bits, and the specification states the bound.
     - Bench case ``full_scale`` (largest :math:`|c|` of
       :math:`3.9\cdot 10^{11}`, since block floating point keeps a flat
       spectrum near 11,600) and the model check ``test_zoom_sum_exact``,
       whose constructed residual reaches :math:`2^{40.9}`.
   * - O5
     - A demodulator clock at +20 ppm, 0.8 s after the PPS edge, gives a stamp
       16 µs late when it is scaled at the nominal rate.
     - medium
     - The length of the last complete PPS interval, in demodulator cycles, is
       latched beside the stamp, so that software can scale it.
     - Bench run with the demodulator clock 20 ppm off nominal, checking
       ``STAMP`` and ``PPS_INTERVAL``.
   * - L1
     - Coupling both bridge sides to either reset lets ``rst_core_n`` drive
       ``hreadyout`` high at an unclocked time with OKAY for a write that never
       happened, or hang the bus if the status pulse is missed. ``hresetn``
       alone can corrupt a core-side write strobe.
     - high
     - The AHB slave and its request and acknowledge synchronizer are reset by
       ``hresetn`` only, the core side by ``rst_core_n`` only. The core's reset
       reaches ``hclk`` through a reset synchronizer that ``rst_core_n``
       clears. While it is set, every access that needs the core, including a
       waiting one, ends with the two-cycle ERROR. The four-phase handshake
       returns to idle once both sides are idle.
     - Bench runs for each reset alone in mid-traffic, at its minimum length,
       and at each cycle offset of a bridge transfer.
   * - L2
     - A mid-capture abort lands inside the window of the arm synchronizer
       about half the time and leaves one old word in the FIFO, which the next
       capture takes as sample 0 with the previous stamp.
     - high
     - The FIFO word carries a first-word flag. The stamp and the interval
       travel as flagged words, and the core discards words until the flag.
       Arm and abort are a four-phase handshake, and a new arm waits until the
       front end is idle and the FIFO empty. A demodulator reset alone ends the
       capture as lost.
     - Bench run with an abort in each demodulator cycle of a sample period,
       then a re-arm with an exact result, and a demodulator reset in
       mid-capture.
   * - L3
     - A synchronized ``hresetn`` keeps the slave in reset during the first
       ``hclk`` cycle after the release, so a write started there is lost with
       OKAY.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` by the SoC. It is a
       timed input with recovery and removal checks and no synchronizer.
     - Bench run with an access in the first cycle after each reset ends;
       recovery and removal in the sign-off timing.
   * - B1
     - At about 17 µm² a cell, a 260 µm west-centre column held 18,000 cells,
       83% at synthesis, while the 45% figure averaged in channel area that
       holds no logic.
     - high
     - Each logic column is sized from its own units at no more than 55% at
       synthesis, and ``ZOOM_LANES`` is set before the floorplan script is
       fixed. The placer needs more room than that rule gives: the centre
       columns are 520 and 540 µm, at 19.4% and 31.6% of their own units.
     - Runs r1 and r8 (column utilization at placement, the placer's
       convergence); the floorplan check in CI reports each column.
   * - B2
     - A 35 µm channel has 51 met3 tracks against 68 or more macro pins, the
       pass-through channel 117 against 176, and 200 to 280 nets between the
       centre logic columns must also cross the centre macro column.
     - high
     - Channels are sized from their nets: 60 µm north, 100 µm between the
       macro rows, where 426 nets cross between the centre logic columns, and
       150 µm for the pass-through channel.
     - Runs r7 to r9 and r14 (global route and a net count for each channel).
   * - B3
     - A 2:1 outline at exactly 45% of 0.43 to 0.50 mm² of cells leaves 76 to
       105 µm for all channels together, and the sign-off utilization figure,
       which counts macros, reads about 80% for the same outline.
     - medium
     - Utilization is standard-cell area over the core outside the macros and
       their halos, measured by the project's own script. The outline is built
       bottom up and shrunk toward 45% as far as global routing allows, and a
       trial at the 45% outline shows where the limit lies.
     - Runs r1 to r9 and r19 to r23; the floorplan check in CI gives 15.2%
       at the chosen outline, listed as open.
   * - B4
     - FS leaves the residual memories' port 0 controls on the west edge, in
       the demodulator strip, and every FFT bank has one port's controls on the
       side away from the engine.
     - medium
     - The residual memories stand in S, so their controls face the zoom
       lanes. The centre FFT banks stand in FN, so that every bank's port 0
       controls face the engine and only port 1's read address runs to the
       far edge, where its flip-flops stand, fed by a registered address bus.
     - Floorplan check of orientations; run r21 (the engine's address logic
       stays in its column, 9,998 of overflow after three router iterations
       against 20,158 in r19).
   * - B5
     - The SRAM address and mask pins allow only 0.04 ns of transition, which
       no cell meets at ss, and repair stops on them.
     - medium
     - The flow reads a run-time copy of the view without that limit, the SDC
       sets a transition limit on those pins with its reason, and the sign-off
       configuration lists them as macro pins whose limit no cell meets. Macro
       timing is an estimate.
     - Sign-off electrical check (first full pass).
   * - S1
     - After ``rst_demod_n`` alone, with the flagged stamp word of a capture
       already read, the write pointer restarts and the core sees 13 old
       words. It takes the old flag and stamp, and the next capture lands 8
       samples late against the wrong stamp. A core reset alone has the same
       effect from the read side.
     - high
     - None needed. The core side reads and discards every word while no
       capture is armed, and an arm waits for an empty FIFO before the core
       looks for a first-word flag. The specification now says so for a
       demodulator reset too.
     - Bench runs ``reset_demod`` and ``reset_core``: each reset at every
       offset from 0 to 11 demodulator cycles after sample 0, with the stamp
       word still in the FIFO, then a capture checked exactly.
   * - S2
     - The core-in-reset status that the AHB slave reads is cleared
       asynchronously by ``rst_core_n``, so it can change inside the setup
       window of the slave's state, request and response flip-flops, and a
       waiting access can end with a malformed ERROR or never end.
     - high
     - The status passes two more ``hclk`` flip-flops without reset before
       the slave uses it. The ERROR window now starts by the fourth ``hclk``
       edge of the reset and ends four edges after the release, and an access
       that the core answered before the status arrived ends as answered.
     - ``tests/cdc/reset_crossing.py`` (``make cdc``), which fails on the
       earlier top; the bench's monitor of accesses waiting when
       ``rst_core_n`` falls, in ``reset_min`` and ``reset_core``.
   * - S3
     - The units table gives the zoom lane 40-bit sums, but a strong arrival
       at an integer lag sums to about :math:`8 \times 10^{11}`, which wraps a
       signed 40-bit sum and moves the reported arrival.
     - high
     - None needed. The lanes have 44-bit sums, as the processing sequence
       gives, and the specification's units table agrees. After block
       floating point no captured symbol exceeds :math:`2^{39}` (the strongest
       bench case reaches :math:`2^{38.5}`), so the extra bits are checked at
       unit level.
     - ``tests/zoom_lane`` (``make zoom-lane``): sums above :math:`2^{39}`
       checked exactly, and a 40-bit copy that fails.

The review also found that a logic stage between scan flip-flops holds about
seven adder delays rather than eight, and that the pass-through needs three to
five repeaters a bit. Both are in the specification. It confirmed the cycle
budgets, the bank mapping, the pin counts per edge and the static IR drop.

Floorplan at the specified outline
----------------------------------

The floorplan for the 3,810,000 µm² outline was reviewed in the same way
before its attempts ran, by a reviewer who had no part in it and was given
only the requirements and the plan (two attempts, ``f1`` and ``f2``, and the
track budget). Each row gives the failing case, the fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In ``f2`` the pass-through was to drop from the stack's gap to the
       south channel through a 40 µm column between ``residual_mem2`` and the
       centre macros, which holds 93 vertical tracks against 140 nets.
     - high
     - The rotated memories stand 49 µm above the south edge, so the
       pass-through runs straight along the south edge under every column.
     - Run ``f2``, nets through ``south/residual_stack`` and
       ``south/residual_column``.
   * - F2
     - Rotated by 90°, an SRAM's met4 ring lines run level with the met5
       straps, and at the 27.2 µm pitch no strap lies on a VDD line
       (``PDN-0232``, ``PDN-0233``).
     - high
     - The met5 pitch is 27.56 µm, so that 24.5 pitches join a VSS line at
       one end of the macro to a VDD line at the other, and the offset puts
       the lowest rotated macro on it. The stack's gap (16.28 µm) keeps the
       upper macro in step. The rotated arrangements were later dropped
       (F10); the grid keeps the 27.56 µm pitch.
     - Runs ``f2`` and ``f3``, floorplan step with no ``PDN-0110`` on a
       rotated macro.
   * - F3
     - In ``f1`` the west segment of the south channel carries the port 0
       data of ``residual_mem2`` (70 nets), the pass-through (140) and two
       clock trunks, 73.5 µm of tracks against 62 µm. The plan counted only
       the centre column.
     - high
     - ``residual_mem1`` and ``residual_mem2`` face up (R180), so the west
       segment of the south channel carries the pass-through alone, the
       north-middle channel the data of two memories (48 µm of 78) and the
       middle-south channel one memory and the FIFO crossing (39 µm of 47).
     - Run ``f1``.
   * - F4
     - The rotated memories' unused port 1 inputs (``csb1``, ``addr1[6:2]``)
       face the core edge, where no row can hold a tie cell.
     - medium
     - Each rotated memory keeps at least 13 µm to the core edge. The strip
       is a hard blockage, so its tie nets are routed there from cells
       beside it.
     - Runs ``f2`` and ``f3``.
   * - F5
     - Net of the halos the logic columns hold their units at 68.9% and
       74.9% at synthesis, far above the 55% at which placement converged.
     - medium
     - Confirmed by run ``f1``: with the channels blocked, the placer raised
       its target density to 0.79. Attempt ``f3`` opens the centre and east
       channels to the engine.
     - Runs ``f1``, ``f2`` and ``f3``, placement density per region, and
       the outline search (F10).
   * - F6
     - The core clock trunk must cross the centre macro column, and no
       channel there has a track counted for it.
     - medium
     - Each clock trunk is counted at three met3 tracks in every segment that
       it crosses (a double-width wire blocks both neighbouring tracks).
     - The track budget in the specification.
   * - F7
     - A double-width met3 trunk costs three tracks, not two, and the
       ``clk_demod`` trunk along the south channel was in no budget.
     - low
     - As F6.
     - The track budget in the specification.
   * - F8
     - ``addr1[8:7]`` stand on the bottom edge, and the registered port 1
       address buses of ``fft_bank0`` and ``fft_bank2`` (about ten nets each)
       cross the centre column. The centre column's shortfall grows from
       4 µm to about 16 µm.
     - low
     - Counted in the track budget.
     - Runs ``f1`` to ``f3``, nets through the centre channels.
   * - F9
     - The die area was given as 3,809,650 µm² for a die rounded to
       1,454.6 µm, and the "fit" of two rotated macros at an aspect ratio of
       2.0 left a 4 µm gap, less than two halos.
     - low
     - The die is 2,619.0 × 1,454.62 µm (3,809,650 µm²). Two stacked rotated
       macros need an aspect ratio of at most 1.94.
     - The outline table in the specification.
   * - F10
     - At the locked outline (45%) the netlist's routing demand, about
       570,000 router cell edges, meets 721,741 of capacity outside the
       macros; global routing overflowed by 109,214 (grid) and 117,190
       (rotated residual memories), and with blocked channels placement
       failed.
     - high
     - The outline is the smallest that global routing nearly clears, 25.0%
       (2,982.3 × 1,573.67 µm, aspect ratio 1.90), and with F13 and F14 it
       is 3,014.3 × 1,572.3 µm at 24.4%. The die area goal stays open in
       ``signoff/pending`` with this cause.
     - Runs ``f1`` to ``f3``, ``f1o``, ``g1``, ``u30``, ``u25``, ``u20``,
       ``w3``; the full run of the chosen outline.
   * - F11
     - The first floorplan's core clock arrived about 9 ns after the edge,
       and the grade's derates on the divergent part of two clock paths
       (0.142 ns a nanosecond for hold at ss, 0.18 for setup) left hold
       misses after one ECO round and 0.661 ns of skew.
     - medium
     - Target insertion delay of at most 6 ns at ss, with at most 3 ns below
       the last buffer that two talking registers share. The clock gates
       hang from the upper root tree, and the smaller outline shortens the
       tree: 5.28 to 5.69 ns at the tree step.
     - Runs ``h1`` and ``u25``; the full run's skew check.
   * - F12
     - The pin placer stood the clock pins one track from their neighbours,
       and the trunk leaves a clock pin at double width and spacing: the
       detailed router of ``m7`` left eight spacing errors between
       ``clk_demod`` and ``smp_q[15]``, and its first ECO round two.
     - medium
     - Each clock pin takes one track in the middle of its band, and no
       other pin stands within 3 µm of it, at both pin placements.
     - Runs ``a1`` to ``a3`` (pin gaps measured on the placed database); the
       next full run's detailed routing.
   * - F13
     - The macro rows' top edges lay 1.27 µm into their global-routing
       cells. The router takes every vertical track out of a cell that a
       macro enters and gives back one for each pin, so the cells of the
       ``dout1`` pins had no track for other nets (capacity 0 or 1 in the
       reports of ``z6`` and ``m7``).
     - medium
     - The top edges lie 0.1 µm below a cell boundary: 295 to 244 of
       overflow on ``m7``'s clock tree database with the macros moved, and
       none of those cells in the reports of ``a2`` and ``a3``.
     - Runs ``a2`` and ``a3``.
   * - F14
     - A band across the engine column at y = 800 to 900 µm overflowed by
       one track in nearly every routing cell (``m7``: most of its 285,
       ``a2``: most of its 377), at no higher placement density than the
       rest of the column.
     - medium
     - The engine column is 380 µm wide, 1% more die area. Taking the width
       from the west-centre column instead overflowed the channel over the
       centre column (``a1``, 290).
     - Run ``a3``: no overflow at the first global route or after repair.
   * - F15
     - The tree builder's balancing is off for every clock, and only the
       core clock was balanced after it: the ``clk_demod`` registers, the
       pass-through's two stages among them, arrived 1.0 ns apart at ss by
       placement estimate (``a3``), and ``m7`` missed the port register
       bound (0.623 ns from the mean against 0.5).
     - medium
     - The demodulator clock is balanced by the same step as the core
       clock, in the tree step and in each ECO round: 3.753 to 3.992 ns.
     - Run ``a11``; the next full run's ``clocks`` check.
   * - F16
     - The plan puts the pass-through's second stage in the east strip, but
       the placer spreads it over the die with its output buffers (``m7``:
       ``pt_out[0]`` driven from 1,929 µm away, 43 ports over the
       transition limit), and moving the stage back overflowed global
       routing by 7,118 (``m8``).
     - medium
     - The second stage stays where the placer puts it; each output buffer
       beyond 200 µm of its pin moves to it, and the resizer buffers the
       wire from the register.
     - Runs ``a5`` to ``a7`` and ``a10``; the next full run's
       ``electrical`` check.
