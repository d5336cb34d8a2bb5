Runs d1 and d2: is the tree step repeatable?
============================================

Runs ``m11`` and ``v1`` ran the same flow at the same thread count and parted
at the tree step, because the clock gate hoist took the gates in the order of
the timer's pin handles (``runs/v1_release.rst``). With the sinks ordered by
name in ``balance_sinks``, two copies of ``v1``'s run folder were taken
through ``make cts`` side by side at 3 threads each (d1 on cores 0 to 2, d2
on 3 to 5), from synthesis on, since the copies' dates made the flow redo it.

Both runs gave the same checksums through detailed placement
(``3_4_place_resized`` 1c6a25fbf5c7be0f79bd, ``3_5_place_dp``
9b367264c4a34320a529, as in ``m11`` and ``v1``), and their tree step logs
agree line for line through the hoist, the balance and the hold repair (344
hold buffers in both, the same table). They part at the legalization after
that repair::

   d1: original HPWL 3418310.5 u    legalized HPWL 3420600.1 u
   d2: original HPWL 3418310.5 u    legalized HPWL 3420611.8 u

so the ``4_1_cts`` checksums differ (f96e87c967a379ee9460 and
625abf63ed5c0437f5fe). The detailed placer gave two results for inputs that
the log cannot tell apart. Whether its input differs in something the log
does not show (the new buffers' names or order) has not been found, so the
flow is still not repeatable from the tree step on. Not run: global routing
of d1 and d2.
