Venosa-NTA specification
========================

Venosa-NTA measures when each transmitter of a single-frequency network arrives
at a monitor site, against GPS time. It captures the first 2,048-sample symbol
of an ATSC 3.0 bootstrap, correlates it in the frequency domain with a reference
that software loads, and then finds up to eight arrivals one at a time. Each
arrival is located to 1/64 sample by zoom points 1/8 sample apart and a
parabolic fit, and is subtracted from the cross-spectrum before the next search.
A transmitter alone is located within 1/64 sample of its delay. The sidelobes of
other transmitters move the peak of :math:`|c|` itself, so a lag can be further
from its delay (about 0.04 sample for one 12 samples away at 0.9 of the
amplitude).

The block is one flat level, ``venosa_nta``, on sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Ports, registers and the bus
behaviour that software sees are in :doc:`interface`. This document gives the
function and its exact arithmetic, the clocks and resets, the units, the
memories and the budgets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 12.520 ns (79.872 MHz, 13 times the sample rate)
     - capture, FFT engine, cross-spectrum and subtract, peak search, zoom
       lanes, sequencer and registers, bridge core side
   * - ``clk_demod``
     - 16.276 ns (61.44 MHz)
     - sample front end, PPS stamp, FIFO write side, pass-through
   * - ``hclk``
     - 20.000 ns (50 MHz)
     - AHB-Lite slave, bridge bus side, interrupt output

The three clocks are asynchronous to each other. Every domain has its own
active-low reset, and each side of a crossing is reset by its own domain's
reset only.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Minimum length
     - Effect when asserted alone
   * - ``rst_core_n``
     - synchronized to ``clk_core`` (two stages)
     - 100 ns
     - The sequencer, every datapath unit and every register return to their
       reset values. A capture or computation in progress ends without a
       result and without an interrupt. The front end sees the arm request
       fall and ends its capture. Memory contents are kept, except a word
       being written in the reset's first cycle. The bus side answers with ERROR
       every access whose address phase comes from the fourth ``hclk`` edge
       after the fall to the fourth edge after the release, and every later
       one normally. An access that was already waiting ends with ERROR,
       unless the core answered it before the status reached the bus side.
       A late-settling synchronizer can move each bound by one edge, and with
       ``test_mode`` high the window ends two edges after the release.
   * - ``rst_demod_n``
     - synchronized to ``clk_demod`` (two stages)
     - 100 ns
     - The front end goes idle and forgets every PPS edge, and both
       pass-through stages clear to zero. A capture that is armed while
       ``rst_demod_n`` is low or just after it rises, or that is in progress
       when it falls, ends with ``STATUS.LOST`` and its interrupt (the
       Capture section gives the window). A reset in the last cycles of a
       capture, after the front end has taken sample 2047, can instead let the
       capture complete, and the sequence then ends with ``DONE``.
   * - ``hresetn``
     - released synchronously to ``hclk`` by the SoC, no synchronizer
     - 3 ``hclk`` cycles
     - The AHB slave returns to idle with ``hreadyout`` high, and ``irq`` is
       low until the core's interrupt is synchronized again (two ``hclk``
       edges). A write that was waiting for the core when the reset came may
       or may not take effect. The core keeps computing.

The minimum lengths cover three cycles of every clock that must see the reset
(``hclk`` for the core-in-reset status is the slowest at 60 ns), with margin, at
the rated clocks. At lower frequencies a reset must last three cycles of the
slowest clock that sees it.
Every reset asserts asynchronously, so a shorter pulse also resets the logic,
but the bus-side status is guaranteed only at the minimum length.

Two modes are timed. ``func`` is normal operation, with ``test_mode`` and
``scan_en`` low. ``shift`` is scan shift, with every clock at 40 ns (25 MHz)
and ``test_mode`` and ``scan_en`` high. There are eight scan chains, six in
``clk_core``, one in ``clk_demod`` and one in ``hclk``. In test mode the reset
synchronizers pass the reset pins straight through, and clock gates are
enabled by ``scan_en``.

Processing sequence
-------------------

Capture
~~~~~~~

You arm a capture by writing ``CONTROL.ARM``. The core waits until its arm
request and the front end's acknowledge have both been low, and the front end
out of reset, for 31 core cycles and the sample FIFO is empty, then raises the
arm request. The 31 cycles cover the longest round trip of an aborted request
through both synchronizers, so a stamp word that the front end sent for the
aborted capture has reached the FIFO before the core looks at it. They also let
the front end see the request low after its own reset, without which it takes
no request. The front end first samples the request at the third or fourth
``clk_demod`` edge after ``rst_demod_n`` rises, and the core raises it no
earlier than the 36th ``clk_core`` edge after the same rise, so ``clk_demod``
must run at no less than an eighth of the ``clk_core`` frequency.
After a core reset alone the FIFO's read pointer restarts at zero while the
write side keeps its own, so the core side first reads up to 15 stale words.
It discards them, as it discards every word before a first-word flag, and they
are gone within the 31 cycles that the next arm waits.
After ``rst_demod_n`` alone the write pointer restarts instead, and the core
side again sees up to 15 stale words, some of them perhaps with a first-word
flag. A capture under way ends before the first of them can be taken, because
the front end's reset reaches the capture through as many stages as the
restarted pointer, which then still passes the empty flag and the word
register. The core side reads every word as it arrives, armed or not, so these
words are gone before the next arm request, which waits for an empty FIFO.
The front end acknowledges and waits for a sample with both ``smp_valid`` and
``smp_start`` high. That sample is sample 0, and the next 2,047 samples with
``smp_valid`` high complete the capture. ``smp_start`` is ignored during a
capture.

At sample 0 the front end records the stamp, the number of ``clk_demod`` cycles
since the last rising edge of ``pps``, and the length in ``clk_demod`` cycles of
the last complete PPS interval, so that software can correct for the
demodulator clock's rate. If ``pps`` is first sampled high at edge
:math:`e_p`, after being sampled low at the edge before, and sample 0 is
sampled at edge :math:`e_s`, the stamp is :math:`e_s - e_p`. The interval is
the difference between the last two such edges. Both are 26-bit and saturate
at :math:`2^{26}-1`. ``pps`` passes a two-stage synchronizer, and the stamp
path is delayed to match, so the figures are exact when ``pps`` meets setup
and hold at ``clk_demod``, and otherwise within one cycle. Until an edge has
been seen after ``rst_demod_n``, the stamp reads :math:`2^{26}-1` with its
no-PPS flag set. After ``rst_demod_n`` rises, ``pps`` is first sampled at the
third ``clk_demod`` edge, so the earliest edge seen has :math:`e_p` at the
fourth (one later if a synchronizer settles late). The interval is flagged
valid once two edges have been seen.

The front end sends the stamp word, the interval word and then the 2,048
samples through an 8-word asynchronous FIFO. Each FIFO word has 33 bits, and
the stamp word carries the first-word flag. The core side discards words until
a first-word flag, then takes the interval and writes the samples to the FFT
buffer in natural order, sample :math:`n` at address :math:`n`, with I in the
upper half-word. The core then drops its arm request and starts the forward
transform. A new arm waits until the front end has dropped its acknowledge.

The core side sees the front end's reset through a reset synchronizer that
``rst_demod_n`` clears and two further ``clk_core`` stages, from the third
``clk_core`` edge after ``rst_demod_n`` falls to the fourth edge after it rises
(each bound one edge later if a synchronizer settles late). A capture that is
under way at any of these edges, from the second edge after the core takes the
ARM until it takes the last sample, ends with ``STATUS.LOST``. An ARM that the
core takes while ``rst_demod_n`` is low, or up to the second edge after it
rises, therefore ends with ``LOST``. A later ARM waits its 31 cycles after the
front end leaves reset and is armed normally.

``smp_valid`` may be high in at most one of every two ``clk_demod`` cycles,
which is five times the nominal rate of 6.144 Msps. The FIFO then never fills
while ``clk_core`` runs at no less than half of its rated frequency. The core
reads a word in every cycle in which the FIFO holds one, faster than the front
end writes. The front end counts a word as held until its read pointer has come
back through the synchronizer, and even where the stamp, interval and first
sample words follow in three consecutive cycles it counts at most seven.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a decimation-in-frequency radix-2 FFT over 11 stages,
in place, from natural order to bit-reversed order. Each stage takes 512
cycles, with two butterflies in each cycle, and then drains its pipeline so
that the next stage can choose its scaling.

After the transform, the cross-spectrum pass visits all 2,048 bins. Each
active bin :math:`k` in −749..749 becomes
:math:`X(k) = Y(k)\,\overline{R(k)}`, which is written back in place and to the
residual memories, and the reference energy :math:`E_R = \sum |R(k)|^2` is
summed. Each inactive bin is written as zero.

Arrivals
~~~~~~~~

For each arrival, up to the programmed count of 1 to 8, the sequencer runs
these steps.

#. The inverse transform, decimation in time with conjugate twiddles, turns the
   cross-spectrum in bit-reversed order into the lag profile in natural order.
#. The peak search runs on the last stage's outputs and gives the integer lag
   :math:`L` and its power :math:`P`. The sequence stops here, without a
   result for this arrival, when :math:`P` corrected by the forward and
   inverse exponents is below the programmed threshold.
#. The zoom lanes evaluate :math:`c(\tau) = \sum X(k)\,e^{+j2\pi k\tau/2048}`
   over the active bins at :math:`\tau = L + (m-8)/8` for :math:`m` = 0..15.
   The residual is read one bin per cycle and broadcast to every lane. Each
   lane evaluates one :math:`\tau` per pass, so the zoom takes
   :math:`\lceil 16/\text{lanes} \rceil` passes.
#. A three-point parabolic fit of :math:`|c|` around the best :math:`m` gives
   the lag in steps of 1/64 sample. One more pass evaluates :math:`c` at that lag, and a
   sequential divider gives the amplitude :math:`a = c / E_R` in the scale
   below. The lag, amplitude, peak power, inverse exponent and the arrival's
   cycle count are stored as the arrival's result.
#. Unless this was the last arrival, the subtract pass writes
   :math:`X(k) - a\,|R(k)|^2\,e^{-j2\pi k\tau/2048}` back to the residual
   memories, at one bin per two cycles because those memories use one port,
   and into the FFT buffer at the bit-reversed address, with zeros in the
   inactive bins.

Subtracting at the fitted lag instead of the nearest zoom point matters. A
transmitter at 100 + 1/16 sample subtracted at 100 or 100.125 leaves a
remainder at −21.6 dB, whose peak the next search reports as a false arrival.

When the sequence ends, by count or by threshold, ``STATUS.DONE`` sets and
``irq`` rises if enabled.

Arithmetic
----------

Every figure below is exact, so the reference model and the RTL agree bit for
bit. Values are two's complement. :math:`\lfloor\cdot\rfloor` and ``>>`` round
toward minus infinity, :math:`\mathrm{sat}_{16}(v) = \min(\max(v, -32768), 32767)`,
and :math:`\mathrm{bitrev}(a)` reverses the 11 bits of :math:`a`. A complex word
holds the real part in bits 31:16 and the imaginary part in bits 15:0.

FFT buffer and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT buffer holds 2,048 complex words of 16 + 16 bits in four banks of 512
words. Address :math:`a[10:0]` maps to

* bank :math:`\{a_9 \oplus a_7 \oplus a_5 \oplus a_3 \oplus a_1,\; a_{10} \oplus a_8 \oplus a_6 \oplus a_4 \oplus a_2 \oplus a_0\}`
  (``fft_bank0`` to ``fft_bank3``),
* word :math:`a[10:2]`.

A stage of span :math:`2^s` runs two butterflies in each cycle, on the pairs
:math:`(a, a+2^s)` and :math:`(a+2^t, a+2^t+2^s)`, with :math:`t = s+1` for
:math:`s \le 9` and :math:`t = 9` for :math:`s = 10`, where :math:`a` has bits
:math:`s` and :math:`t` clear. Adding :math:`2^s` flips one parity and adding
:math:`2^t` the other, so the four operands lie in four different banks, and the
four results go back to the same four banks.

Twiddles
~~~~~~~~

For :math:`k` = 0..1023, :math:`c_k = \mathrm{round}(32767\cos(2\pi k/2048))`
and :math:`s_k = \mathrm{round}(32767\sin(2\pi k/2048))`. The forward twiddle is
:math:`w = (c_k, -s_k)` and the inverse twiddle :math:`w = (c_k, s_k)`. In a
stage of span :math:`2^s` the butterfly on :math:`(a, a+2^s)` uses
:math:`k = (a \bmod 2^s)\cdot 2^{10-s}`. Note that :math:`c_{k+512} = -s_k` and
:math:`s_{k+512} = c_k`, so in the stage of span 1024 the second butterfly's
twiddle is the first one's turned by a quarter, and one table lookup serves
both butterflies in every stage.

The rounded complex product is

.. math::

   \mathrm{mul}(u, w) = \big((u_r w_r - u_i w_i + 2^{14}) \gg 15,\;
                             (u_r w_i + u_i w_r + 2^{14}) \gg 15\big)

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each stage first shifts both inputs of every butterfly right by 0, 1 or 2 bits.
With :math:`m(v) = v \oplus (v \gg 15)` the ones'-complement magnitude of a
16-bit component, the shift is 2 if any component of the stage's input set has
:math:`m(v) \ge 16384`, else 1 if any has :math:`m(v) \ge 8192`, else 0. The
input set of a stage is the previous stage's outputs. For the first stage of a
transform it is every value written into the buffer since the previous
transform ended, or since the capture began for the forward transform: the
captured samples, the cross-spectrum or the subtract pass's output.

After the shift every component lies in −8192..8191, so a radix-2 output,
which can reach :math:`2\sqrt{2}` times the largest input component (DIF) or
:math:`1+\sqrt{2}` times (DIT), stays within 16 bits. Butterfly outputs still
saturate as a guard, and any saturation sets ``STATUS.SATURATED``. The
exponent of a transform is the sum of its 11 shifts, at most 22, held in 5 bits.

Butterflies
~~~~~~~~~~~

With :math:`x_0', x_1'` the shifted inputs of a pair:

* forward (DIF): :math:`y_0 = \mathrm{sat}_{16}(x_0' + x_1')`,
  :math:`y_1 = \mathrm{sat}_{16}(\mathrm{mul}(x_0' - x_1', w))`;
* inverse (DIT): :math:`t = \mathrm{mul}(x_1', w)`,
  :math:`y_0 = \mathrm{sat}_{16}(x_0' + t)`, :math:`y_1 = \mathrm{sat}_{16}(x_0' - t)`.

The forward transform runs the stages of span 1024 down to 1, the inverse the
stages of span 1 up to 1024. Bin :math:`k` of the forward output lies at
address :math:`\mathrm{bitrev}(k \bmod 2048)`, and the inverse output for lag
:math:`n` at address :math:`n`. Neither transform divides by 2,048.

Cross-spectrum
~~~~~~~~~~~~~~

Active bin :math:`k` (−749..749) has index :math:`j = k + 749` (0..1498). The
reference :math:`R(k)` is 8 + 8 bits (:doc:`interface` gives its layout in
memory). With :math:`Y` the forward output at :math:`\mathrm{bitrev}(k \bmod 2048)`:

.. math::

   X_r = \mathrm{sat}_{16}((Y_r R_r + Y_i R_i) \gg 8), \qquad
   X_i = \mathrm{sat}_{16}((Y_i R_r - Y_r R_i) \gg 8)

:math:`X` goes back to the same address and to residual word :math:`j`. The
pass adds :math:`R_r^2 + R_i^2` of every active bin into the 26-bit energy
:math:`E_R`, and writes zero to the addresses of the 549 inactive bins
(750..1298).

Peak search
~~~~~~~~~~~

The power of lag :math:`n` is :math:`P(n) = r_r^2 + r_i^2` (32 bits unsigned),
from the last inverse stage's outputs :math:`r`. :math:`L` is the lag of the
greatest power, the smallest such lag on a tie, and :math:`P = P(L)`.

With :math:`e_f` and :math:`e_i` the forward and inverse exponents and the
threshold register's mantissa :math:`M` and exponent :math:`E`, the sequence
stops when :math:`P \cdot 2^{2(e_f + e_i)} < M \cdot 2^{E}`. A threshold of
zero never stops it.

Phasor
~~~~~~

Lags are held in 1/64 sample, :math:`\tau_{64} = 64\tau \bmod 2^{17}`, so the
phase of bin :math:`k` is :math:`p = k\,\tau_{64} \bmod 2^{17}` in units of
:math:`2^{-17}` turn, exactly. The phasor :math:`(p_c, p_s)` of a phase is made
from a 12-bit phase and two 32-entry tables:

* :math:`u = ((p + 16) \gg 5) \bmod 4096`, quadrant :math:`q = u \gg 10`,
  coarse index :math:`h = (u \gg 5) \bmod 32`, fine index :math:`l = u \bmod 32`;
* :math:`C_h = \mathrm{round}(32767\cos(2\pi h/128))`,
  :math:`S_h = \mathrm{round}(32767\sin(2\pi h/128))`,
  :math:`F_l = \mathrm{round}(32767\cos(2\pi l/4096))`,
  :math:`G_l = \mathrm{round}(32767\sin(2\pi l/4096))`;
* :math:`c_1 = (C_h F_l - S_h G_l + 2^{14}) \gg 15`,
  :math:`s_1 = (S_h F_l + C_h G_l + 2^{14}) \gg 15`;
* :math:`(p_c, p_s)` is :math:`(c_1, s_1)`, :math:`(-s_1, c_1)`,
  :math:`(-c_1, -s_1)` or :math:`(s_1, -c_1)` for :math:`q` = 0, 1, 2, 3.

Zoom
~~~~

For a lag :math:`\tau_{64}`, the zoom sum is

.. math::

   c_r = \sum_{j=0}^{1498} (X_r p_c - X_i p_s), \qquad
   c_i = \sum_{j=0}^{1498} (X_r p_s + X_i p_c)

with :math:`X` the residual word :math:`j` and the phasor of
:math:`p = (j - 749)\,\tau_{64} \bmod 2^{17}`, each sum held in 44 bits. A
full-scale arrival gives at most about :math:`2.3\cdot 10^{12}`, below
:math:`2^{43}`, so the sums never overflow.

Zoom point :math:`m` (0..15) has :math:`\tau_{64} = (64L + 8(m - 8)) \bmod 2^{17}`
and magnitude :math:`y_m = \lfloor\sqrt{c_r^2 + c_i^2}\rfloor`. The best point
:math:`b` has the greatest :math:`y_m`, the smallest :math:`m` on a tie. The fit
offset :math:`o` in 1/64 sample is 0 when :math:`b` is 0 or 15, and otherwise,
with :math:`D = 2y_b - y_{b-1} - y_{b+1}` (positive by the choice of
:math:`b`) and :math:`N = 4(y_{b+1} - y_{b-1})`,

.. math::

   o = \mathrm{sign}(N)\,\lfloor (2|N| + D) / (2D) \rfloor,
   \text{ limited to } -4..4

that is, the vertex of the parabola through the three points, rounded half away
from zero. The arrival's lag is :math:`\tau_{64} = (64L + 8(b - 8) + o) \bmod 2^{17}`.
One more zoom pass gives :math:`c` at that lag.

Amplitude
~~~~~~~~~

.. math::

   a_r = \mathrm{sat}_{16}\big(\lfloor (c_r + 4E_R) / (8E_R) \rfloor\big), \qquad
   a_i = \mathrm{sat}_{16}\big(\lfloor (c_i + 4E_R) / (8E_R) \rfloor\big)

and :math:`a = 0` when :math:`E_R = 0`. For a received spectrum
:math:`Y(k) = A\,R(k)\,e^{-j2\pi k\tau/2048}`, :math:`a` is close to
:math:`16A`, so the amplitude has four fractional bits in units of the forward
transform's output per reference unit. Scale the reference to use most of its
8-bit range, or strong arrivals saturate :math:`a`.

Subtract
~~~~~~~~

For each active bin, with :math:`(p_c, p_s)` the phasor of
:math:`(j - 749)\,\tau_{64} \bmod 2^{17}` at the arrival's lag:

.. math::

   b_r = (a_r p_c + a_i p_s + 2^{14}) \gg 15, \qquad
   b_i = (a_i p_c - a_r p_s + 2^{14}) \gg 15

.. math::

   X'_r = \mathrm{sat}_{16}(X_r - ((b_r |R|^2) \gg 12)), \qquad
   X'_i = \mathrm{sat}_{16}(X_i - ((b_i |R|^2) \gg 12))

with :math:`|R|^2 = R_r^2 + R_i^2`. :math:`X'` goes to residual word :math:`j`
and to FFT address :math:`\mathrm{bitrev}(k \bmod 2048)`, and the inactive
bins' addresses get zero. Any saturation of :math:`X`, :math:`X'` or :math:`a`
sets ``STATUS.SATURATED``.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Limit
     - Planned
   * - forward transform and cross-spectrum pass, from the last captured
       sample
     - 13,000 cycles
     - 11 stages of about 532 cycles, then 2,048 bins: about 7,900
   * - each arrival, from the start of its inverse transform to the end of its
       subtract pass
     - 13,000 + 24,000 / lanes
     - about 9,000 + 1,520 (⌈16/lanes⌉ + 1): 22,700 at two lanes, 34,800 at one
   * - capture
     - set by the sample rate
     - 2,048 samples, 26,624 cycles at 6.144 Msps

``FORWARD_CYCLES`` and each arrival's cycle count measure these intervals as
the register descriptions define them. For a sequence that ends by its count,
``FORWARD_CYCLES`` and the arrivals' counts, each count plus one, add up to the
time from the last sample to ``irq``, less the port and synchronizer latency.
A threshold stop adds the stopped arrival's inverse transform and peak search,
which no register counts.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
     - Cells, planned
   * - pass-through
     - ``clk_demod``
     - two 140-bit register stages, one at the west edge and one at the east
       edge
     - 1,000 with repeaters
   * - capture front end
     - ``clk_demod``
     - sample register, PPS synchronizer, stamp and interval counters, FIFO
       write side, arm handshake
     - 900
   * - capture
     - ``clk_core``
     - FIFO read side, FFT buffer writes
     - 400
   * - FFT engine
     - ``clk_core``
     - address generation and bank mapping, 4×4 read and write crossbars, two
       butterflies each with one pipelined complex multiplier, quarter-wave
       twiddle table, block exponent
     - 13,000
   * - cross-spectrum and subtract
     - ``clk_core``
     - 16×8 complex multiplier, :math:`|R|^2`, energy accumulator, 16×16
       complex multiplier for :math:`a` times the phasor
     - 4,500
   * - peak search
     - ``clk_core``
     - four power units and a running maximum
     - 1,800
   * - zoom lane (×\ ``ZOOM_LANES``)
     - ``clk_core``
     - phase accumulator, phasor from two tables and a rotation, complex
       multiply-accumulate into 44-bit sums
     - 6,500 each
   * - zoom control
     - ``clk_core``
     - magnitudes, best point, fit, amplitude divider
     - in the sequencer's 2,500
   * - sequencer and registers
     - ``clk_core``
     - control, result registers, bridge core side
     - 2,500
   * - AHB-Lite slave
     - ``hclk``
     - transfer decode, wait states, bridge bus side, interrupt
     - 800

``ZOOM_LANES`` (1 to 4) is a parameter of the top and is readable in the ID
register. Its default is the value whose first synthesis comes nearest
38,000 cells.

Memories
--------

All nine macros are ``sky130_sram_2kbyte_1rw1r_32x512_8``, each behind the
wrapper ``nta_sram``. The wrapper registers address, data and controls in
flip-flops beside the macro pins. The macro reads on the rising edge and its
data leaves about 0.4 ns after the falling edge, so the wrapper captures it at
the next rising edge in a register that is clocked only in that cycle and has
no logic in front of it. A request made in cycle :math:`n` returns its data in
cycle :math:`n+3`, and a write made in cycle :math:`n` is seen by a read made
in cycle :math:`n+1`.

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
     - Ports
   * - ``fft_bank0`` .. ``fft_bank3``
     - FFT buffer, 2,048 complex words, in place
     - port 1 reads and port 0 writes, both every cycle of a stage
   * - ``ref_mem0``, ``ref_mem1``
     - reference, 750 words of two bins each
     - port 0 only
   * - ``residual_mem0`` .. ``residual_mem2``
     - residual cross-spectrum, word :math:`j` in macro :math:`\lfloor j/512 \rfloor`
     - port 0 only, so that only one data edge needs a channel

Port 1 of the reference and residual memories is disabled (``csb1`` high) and
clocked by the core clock, so that its pins are timed like those in use. The FFT engine
never reads and writes one address in the same cycle. Macro timing rests on
the kit's typical view alone and is an estimate.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - samples, stamp and interval, ``clk_demod`` to ``clk_core``
     - 8-word asynchronous FIFO, Gray-coded pointers through two-stage
       synchronizers
   * - arm request and acknowledge, between ``clk_core`` and ``clk_demod``
     - four-phase handshake through two-stage synchronizers
   * - register access, between ``hclk`` and ``clk_core``
     - four-phase handshake through two-stage synchronizers, with address,
       write data and read data held stable while the request is up
   * - interrupt, ``clk_core`` to ``hclk``
     - two-stage synchronizer
   * - core-in-reset status, to ``hclk``
     - reset synchronizer in ``hclk`` that ``rst_core_n`` clears, then two
       ``hclk`` stages without reset, so that the bus logic never sees the
       status change between clock edges
   * - front-end-in-reset status, to ``clk_core``
     - reset synchronizer in ``clk_core`` that ``rst_demod_n`` clears, then two
       ``clk_core`` stages without reset, so that the capture's core side never
       sees the status change between clock edges
   * - ``pps``
     - two-stage synchronizer in ``clk_demod``

Every handshake returns to idle by itself once both sides are idle, so a reset
of either side alone leaves it usable. Held address and data registers have no
reset. Every crossing is bounded by one core period (12.52 ns) with
``set_max_delay`` and has no hold check.

Timing budget
-------------

The core period at ss, 1.60 V, 100 C is 12.52 ns. Less the 3% uncertainty
(0.38 ns) and the 13.4% late derate on cells (5% on-chip variation and the
long-life grade's 8%), a stage between scan flip-flops has about 9.5 ns of
logic, counted before derating. A full adder or a 4-input multiplexer takes
about 1.2 ns there, so a stage holds at most about seven adder delays. Every
16×16 multiplier is split over two stages, with its final adder in a third
where needed. The macro read data is registered in the half cycle after the
falling edge and then has a full cycle to the crossbars.

The pass-through has 8.1 ns of the demodulator period outside the block at its
input and 7.3 ns at its output, which leaves 7.7 ns from ``pt_in`` to the first
stage, a full period across the block, and 8.5 ns from the second stage to
``pt_out``. Neither the read timing nor the pass-through stage count may change.

The long-life grade is made by a script from the installed kit at build time
and only tightens it: cell delays 8% late for setup on top of the 5% on-chip
variation, capture clocks 4% late for hold, a maximum transition of 0.75 ns on
signal nets and 0.5 ns on clock nets, and clock trunks from the root to the
last branch point on met3 and met4 at double width.

Floorplan
---------

The block is built from the bottom up: three columns of three unrotated
macros and four logic columns across, three macro rows and three channels up.
Every size is a setting of the flow (``FLOORPLAN_*`` in
``flow/venosa_nta/config.mk``), and ``flow/venosa_nta/outline.tcl`` with the
arrangement in ``flow/venosa_nta/outline_grid.tcl`` derives the outline, the
macro places, the logic regions that hold each unit, the channels and the pin
bands from them, so that the floorplan script finds every object by name.

Outline
~~~~~~~

The frozen netlist holds 496,494 µm² of standard cells at synthesis. At the
specified 45% starting utilization the core outside the nine macros and their
5 µm halos would be 1,103,320 µm². Each macro with its halo takes 693.1 ×
426.54 µm, 2,660,714 µm² for the nine, so the core would be 3,764,034 µm²,
and with a 5 µm margin the die 3,810,000 µm² at most, the locked limit. The
macro height then fixes the aspect ratio:

.. list-table::
   :header-rows: 1

   * - Aspect ratio
     - Die at 3,810,000 µm² (µm)
     - Height left by three unrotated macro rows
   * - 1.8
     - 2,618.8 × 1,454.9
     - 195.3 µm
   * - 1.9
     - 2,690.5 × 1,416.1
     - 156.5 µm
   * - 2.0
     - 2,760.4 × 1,380.2
     - 120.6 µm
   * - 2.2
     - 2,895.2 × 1,316.0
     - 56.4 µm

Two macros turned by 90 degrees and stacked need 1,366.2 µm and two halos, so
they fit only below an aspect ratio of 1.94.

Track budget
~~~~~~~~~~~~

Signals route on met1 to met4, and the macros block all four layers, so every
net between two logic regions runs through a channel, a gap or a logic column.
After the grid and the global router's reserve (45% on met1, 35% on met2, 10%
on met3, none on met4, whose straps already take their tracks) one micrometre
of channel carries:

.. list-table::
   :header-rows: 1

   * - Direction
     - Layer
     - Tracks per µm
   * - horizontal
     - met1 (0.34 µm pitch)
     - 1.62
   * - horizontal
     - met3 (0.68 µm pitch)
     - 1.32
   * - vertical
     - met2 (0.46 µm pitch)
     - 1.41
   * - vertical
     - met4 (0.92 µm pitch, 1.6 µm straps every 27.14 µm)
     - 1.02

A horizontal channel thus carries 2.94 nets per micrometre of height at the
router's full capacity. A double-width clock trunk on met3 blocks both
neighbouring tracks and counts as three.

.. list-table::
   :header-rows: 1

   * - Interface
     - Nets
     - Edge of an unrotated macro (R0)
   * - each reference or residual memory to the cross-spectrum unit
     - 77
     - port 0 data on the bottom edge, controls on the left edge
   * - each FFT bank to the engine, port 1 read
     - about 35, and about 10 of registered read address
     - top edge, the other controls on the right edge and two address bits
       at the bottom right corner
   * - each FFT bank to the engine, port 0 write
     - about 40
     - bottom edge, the other controls on the left edge
   * - the pass-through
     - 140
     - west pins to east pins
   * - cross-spectrum, sequencer and capture to the engine
     - 137
     - between the two centre logic columns

In the grid, the busiest cut is in the centre macro column, which every net
between the two centre logic columns crosses in a channel: the port 0 data of
``ref_mem0`` and of ``ref_mem1`` (which passes over the centre column to the
cross-spectrum unit), the read data and address of ``fft_bank0``, the write
data of ``fft_bank0`` and ``fft_bank2``, the pass-through, and the cross
traffic. That is about 600 nets and two clock trunks, about 210 µm of channel at
the router's full capacity and about 350 µm at 60% of it.

The outline at 45%
~~~~~~~~~~~~~~~~~~

Three arrangements were tried at the locked outline, on a 2,619.0 ×
1,454.62 µm die (aspect ratio 1.80, the most height between macro rows), and
judged at global routing with the clock tree in. Each has a record in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Result
   * - ``f1``
     - the grid, channels blocked
     - The logic columns held their units at 66.6% and 71.1% at synthesis;
       the placer raised its target density to 0.79, and legalization
       failed.
   * - ``f2``
     - the residual memories turned by 90 degrees, their data edges facing
       the cross-spectrum column, channels blocked
     - Target density raised to 0.72 and legalization failed. A turned
       macro's ring needs the met5 straps on its lines, and a probe left
       about 140 met4 errors a macro at its data edges after detailed
       routing.
   * - ``f3``
     - as ``f2``, with every channel open to logic
     - Global-route overflow 117,190.
   * - ``f1o``
     - the grid with every channel open (diagnosis)
     - Global-route overflow 109,214.

The netlist's routing demand is nearly the same in every outline (570,054
cell edges in ``f1o``, 562,402 in the first floorplan at 15.2%), while the
capacity outside the macros shrinks with the free area: 721,741 at 45%
against 2,059,822 at 15.2%. Both horizontal layers fill first, and the
overflow lies over the centre macro column, where the two halves of the
design meet. 45% is therefore out of reach in this flow with signals on
met1 to met4, and the outline is instead the smallest one that routes.
The rotated arrangements are not pursued further: they did not move the
overflow away from the centre column, and a turned macro kept about 140
detailed-routing errors at its data edges in a probe where R0 ended clean.

The outline at 25%
~~~~~~~~~~~~~~~~~~

The grid was sized up until global routing nearly cleared, with the channels
blocked and each logic column sized to its units (runs ``g1``, ``u30``,
``u25`` and ``u20``, ``runs/u25_smallest_outline.rst``): overflow 92,992 at
37.3%, 26,926 at 30.6%, 349 at 25.0% and 173 at 20.1%. Between 30% and 25%
the average use of the routing falls from 61% to 42% and the overflow from
the centre column's channels goes. What is left at 25% is local, in the
routing cells beside the engine column and at the macros' top-edge pins, and
the pin cells do not shrink further with the outline. Widening the west strip
or the engine column at the expense of the west-centre column made it worse
(runs ``m4``, ``w1`` and ``w2``: 15,382, 13,303 and more than 9,000 cells),
and the same 25% outline routed again with 1,436 of overflow (run ``w3``). The
outline is therefore the 25% one. Once the placer kept the units in their
columns (``runs/z5_density_penalty.rst``), the overflow that was left lay in a
band across the engine column at y = 800 to 900 µm, which is the column's
own through traffic, and in the routing cells at the macros' top-edge pins.
The engine column was widened by 32 µm, and the macro rows moved to clear
those cells (below). The first global route then had no overflow (run
``a3``, ``runs/a3_zero_overflow.rst``). Taking the 32 µm from the
west-centre column instead sent 494 of its cells across the macro column
and overflowed the channel over it (run ``a1``).

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (µm)
     - Contents
     - At synthesis
   * - west strip
     - 45
     - sample front end, FIFO write side, first pass-through stage, west pins
     - 32%
   * - west macros
     - 683.1
     - ``residual_mem0`` .. ``residual_mem2``
     -
   * - west-centre logic
     - 510
     - capture, zoom lanes and control, cross-spectrum and subtract,
       sequencer, AHB-Lite slave and registers
     - 33%
   * - centre macros
     - 683.1
     - ``ref_mem0``, ``fft_bank0``, ``fft_bank2``
     -
   * - east-centre logic
     - 380
     - FFT engine with its butterflies and peak search
     - 32%
   * - east macros
     - 683.1
     - ``ref_mem1``, ``fft_bank1``, ``fft_bank3``
     -
   * - east strip
     - 20
     - second pass-through stage, east pins
     - 11%

.. list-table::
   :header-rows: 1

   * - Channel, north to south
     - Height (µm)
     - Nets that cross it
   * - north
     - 8
     - tie nets of the north row's unused port 1 pins
   * - north-middle
     - 125
     - port 0 data of the north row and of ``residual_mem1``, read data and
       address of ``fft_bank0`` and ``fft_bank1``, cross traffic
   * - middle-south
     - 70
     - port 0 data of ``residual_mem2``, the FIFO crossing, write data of the
       middle FFT banks and read data of the south ones, cross traffic
   * - south
     - 111
     - the pass-through and its pins, write data of the south FFT banks, the
       demodulator clock

With a margin of 5 µm the die is 3,014.3 × 1,572.3 µm, 4,739,384 µm², an
aspect ratio of 1.92, and the starting utilization is 24.4%
(``tests/floorplan/check_floorplan.tcl``). The centre column's channels hold
306 µm, 900 nets at the router's full capacity against about 600 that cross
them. The die area misses the locked 3,810,000 µm² and the utilization the
45%; both are listed in ``signoff/pending`` with this cause.

Each macro row is placed so that its top edge lies 0.1 µm below a multiple of
6.9 µm, the global router's cell size from the die's origin. The router takes
every vertical track out of a routing cell that a macro enters and gives one
back for each macro pin, so an edge 1.27 µm into a cell (runs ``m7`` and
``z6``) left the cells of the top-edge data pins without a track for any
other net. The core ends
8 µm above the north row, a strip that is a hard placement blockage and
carries the tie nets of the row's unused port 1 pins. The macros are unrotated. The north row faces its port 0 data down
(``residual_mem0`` MY, ``ref_mem0`` and ``ref_mem1`` R0), ``residual_mem1`` and
``residual_mem2`` face up (R180), so that the west column's south channel
carries the pass-through alone, and each residual memory's controls face the
west-centre column. The centre FFT banks are MY and the east ones R0, so that
each bank's port 0 controls face the engine and only the registered port 1
address buses run round the banks' far edges.

The units are split between the two centre columns by their connections. The
cross-spectrum unit shares 271 nets with the sequencer, the zoom lanes and
the AHB-Lite slave, and 385 with the five memories of the west and north
rows, but 47 with the FFT engine, so it stands in the west-centre column with
them, and the AHB-Lite slave stands beside the sequencer, whose registers it
reads. Global
placement starts each unit in its own column (``flow/venosa_nta/seed_columns.tcl``)
instead of from the centre of the core, which spread the engine over both
centre columns (run ``r16``), and the flow stops when the global placer
diverges and falls back to a snapshot. Started there, the placer still moved
parts of the peak search and the sequencer across the centre macro column in
some runs, and global routing then overflowed over it (runs ``u30`` and
``m4``). Placement regions cannot hold the units, because the placer counts
every fixed instance of the core against each region, so after global
placement every cell of a centre column's unit that stands outside its
column is moved back inside it before legalization
(``flow/venosa_nta/unit_columns.tcl``), anywhere across the column at its own
height. Few cells need it, because the placer starts with a density penalty of
0.008, a hundred times its default: with the default, its first iterations
pulled the seeded units together across the macro columns before the density
term had grown, and the number of returned cells swung from about 1,000 to over
8,000 with small changes of the floorplan (runs ``z1`` to ``z5``). The flip-flops that an SRAM output drives alone are then moved to
their pins (``flow/venosa_nta/macro_flops.tcl``): the placer had left the 288
read-data flip-flops 295 µm from their pins on average (run ``u25``), and the
read data has half a cycle to reach them. Each macro has a 5 µm halo that is a
hard placement blockage, and each channel segment over a macro column is a
soft blockage, so that only the flip-flops beside the macro pins and
repeaters stand there.

The AHB-Lite pins, ``irq``, ``hclk`` and ``hresetn`` stand on the north edge
over the west-centre column, at least 14 µm inside its edges, since a pin at
the edge enters a routing cell that the neighbouring macro's halo leaves
without capacity. The core clock and reset stand over the centre macro
column, and ``pps`` over the west strip. The sample port and the demodulator
clock and reset stand on the west edge level with the two middle channels,
the pass-through inputs on the west edge and its outputs on the east edge in
the lowest 110 µm, one met3 track apart, and the test and scan pins on the
south edge. After global placement each output port's buffer is moved to its
pin (``flow/venosa_nta/port_buffers.tcl``), and the resizer buffers the wire
from its register: the placer had left the pass-through's output buffers with
the second stage's flip-flops, up to 1,929 µm from their pins, and 43
``pt_out`` ports missed the transition limit (run ``m7``). The second stage
itself stays where the placer puts it, since moving its 140 flip-flops to the
east strip overflowed global routing (run ``m8``). Each clock pin takes the track nearest the middle of its band,
and no other pin stands within 3 µm of it, so that the trunk's wire of double
width leaves the pin clear of its neighbours. With the pins one
track apart, the detailed router left eight spacing errors between
``clk_demod`` and ``smp_q[15]`` (run ``m7``).

Power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid has met1 rails, met4 straps of 1.6 µm every 27.14 µm outside
the macros and met5 straps of 1.6 µm every 27.56 µm over the whole core, which
land on each macro's met4 ring. Signals route on met1 to met4.

The core clock's insertion delay costs hold and setup through the grade's
derates on the part of the clock paths that two registers do not share: for
hold at ss a capture path is 1.05 × 1.04 late against a 0.95 early launch,
0.142 ns for every nanosecond of divergent latency, and for setup 1.134 late
against 0.95 early, 0.18 ns a nanosecond. The target is an insertion delay of
at most 6 ns at ss at the tree step, with at most 3 ns of it below the last
shared buffer of any two registers that talk, so that the derates take at
most about 0.45 ns of hold and 0.55 ns of setup from the worst pair. The first
floorplan's tree had about 9 ns (run ``m3``).

The clock tree is built by the flow in three steps. A 16x clock buffer stands
beside each clock pin and drives the wire to the tree's root. The tree
builder then builds each branch below a clock gate, and the ungated registers
and SRAM clock pins, with its own latency balancing turned off, because its
delay buffers overshot by up to 3 ns. The clock gates are sized to their
strongest cell, placed among their registers and hung from the upper root
tree behind a buffer of their own (``flow/venosa_nta/clock_gates.tcl``), so
that the gated branches end with the free ones. The builder's H-tree ends at
nets with up to 39 leaf buffers, which reached 0.79 to 0.92 ns at ss once
routed (run ``m7``), against the grade's 0.5 ns for a clock. Splitting each
tree net with more than twelve buffer loads by location, behind a 16x clock
buffer a group, took the clock pins over 0.5 ns at global routing from 360 to
78, but the added trunk nets overflowed global routing on met3 and met4 by
126 to 231 (runs ``a8`` to ``a10``; 0 without the split, ``a11``), so the flow
does not split them, and those nets stay open. Last,
``flow/venosa_nta/clock_balance.tcl`` walks the core clock tree from the
sinks up and delays the early branches at each branch point with clock delay
cells until every branch arrives within about 0.1 ns of the latest, at the
slow corner with placement parasitics. It does the same for the demodulator
clock first: with the builder's balancing off, its registers arrived 1.0 ns
apart (run ``a3``), and sign-off allows its port registers, the
pass-through's two stages among them, 0.5 ns from their mean. At the 25% outline the core clock then
arrives at 4.82 to 5.20 ns at ss (run ``w3``; 5.28 to 5.69 ns in ``u25``). Every net from the clock port
down to the last buffer that drives another tree buffer is a trunk net and
gets a non-default rule of double width on met3 and met4, at the layers'
own spacing, and clock nets route on met3 and met4 only. With double spacing
as well, the detailed router left 1,073 trunk segments off met3 and met4;
with the layers' own spacing it left 823 on the same global routes (runs
``m7`` and ``t1``).
