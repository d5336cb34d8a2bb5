Integration notes
=================

``venosa_nta`` is one flat hard block with nine SRAM macros inside. This page
lists what you must provide around it in the SoC and what the block assumes of
its neighbours.

Clocks and resets
-----------------

Drive ``clk_core`` at 79.872 MHz, ``clk_demod`` at 61.44 MHz from the
demodulator and ``hclk`` at 50 MHz from the fabric. The block treats the three
as asynchronous, so they need no phase relation.

``rst_core_n`` and ``rst_demod_n`` can be asserted at any time and released at
any time, because each is synchronized inside its own domain. ``hresetn`` must
be released synchronously to ``hclk``, as the AHB protocol defines, because it
is a timed input without a synchronizer. Hold each reset for at least its
minimum length (:doc:`specification`). You can reset one domain alone, and the
others keep working.

Neighbours
----------

The 140-bit pass-through from the demodulator (``pt_in``, west edge) to the
capture-buffer controller (``pt_out``, east edge) passes through exactly two
``clk_demod`` register stages, one beside each edge. Both neighbours' timing
assumes that count, so it will not change. The budget outside the block is
8.1 ns at the input and 7.3 ns at the output.

The AHB-Lite slave is a 32-bit slave with wait states, on the north edge with
``irq`` and ``pps``. It answers word transfers only and gives ERROR for other
sizes, so place it behind a bus that does not split word accesses.

``pps`` is asynchronous and is synchronized inside. Route it from the GPS
receiver without a register that would add an unknown delay, or subtract that
delay from ``STAMP`` in software.

Test
----

``test_mode`` and ``scan_en`` must be low in normal operation. In test mode the
reset synchronizers pass the reset pins straight through. Eight scan chains
(six in ``clk_core``, one in ``clk_demod``, one in ``hclk``) run between
``scan_in`` and ``scan_out`` on the south edge, shifted at 25 MHz.

Software
--------

Load the reference through the reference window after power-up, because the
memories are not reset, and again only when the reference changes. Write
``CONFIG`` and ``THRESHOLD``, enable the interrupt and write ``ARM``. After the
interrupt, read the results and write 1 to ``DONE``. The results are in units
of the forward transform's output, so scale amplitudes by
:math:`2^{e_f}` before you compare captures.
