r28: the first repair ECO, and an open clock port net
=====================================================

r28 ran the new ECO stage (``make eco RUN=r28 ECO_FROM=r27``) on r27's
routed database, with r27's extracted parasitics at both corners. The edits
went as planned, and the route did not: the final report stopped on the
parasitics file, and the database behind it has an open clock port net. The
run was discarded.

Edits
-----

The timer, with r27's parasitics (the flow's extraction, so the figures
differ a little from sign-off's), read before the edits::

    eco: before: slow setup 0.417 ns, hold 0.097 ns
    eco: before: fast setup 3.649 ns, hold -0.103 ns
    eco: before: 416 transition, 33 capacitance violations

27 clock gates with an output slower than 0.3 ns went from ``sdlclkp_1`` to
``sdlclkp_4`` (worst before: ``ref_mem0.p0_read_gate`` at 1.91 ns).
``test_mode`` got a buffer at its port. ``repair_design`` then found 70 slew,
31 capacitance and 6 fanout violations, resized 63 cells and added 10 buffers.

The faster gates moved their branches earlier, by up to about 1 ns at ss, so
scan paths out of those branches missed hold and paths into them lost setup::

    eco: repaired: slow setup -0.262 ns, hold -0.660 ns
    eco: repaired: fast setup 3.479 ns, hold -0.402 ns

Setup repair (5 cells resized) and hold repair (88 buffers) gave::

    eco: edited: slow setup 0.061 ns, hold 0.221 ns
    eco: edited: fast setup 3.479 ns, hold 0.050 ns

The transition and capacitance counts after the edits (120 and 30) still
read r27's parasitics on the nets that the edits split, so they mean little
until the database is extracted again.

Route
-----

The stage took every non-default rule off for global routing and put the
trunk rule back before detailed routing, as the flow's route hooks do.
Detailed routing started at 5,773 violations, far more than 2,249 changed
nets explain, and reached 0 in its sixth iteration. Two antenna rounds
followed. The final report then stopped::

    [ERROR STA-1670] .../6_final.spef line 581921, syntax error

The file lists ``clk_demod`` with no connection. In the routed database the
port net's met3 segment from the pin to the via stack is gone (``ROUTED met3
( 460 850340 0 )`` with no second point, against ``( 5290 * 300 )`` in r27),
and 181 such single-point segments appear on the trunks, none in r27. Taking
the rule off and back on made the router treat all 1,470 trunk nets as
changed and route them again.

Fix
---

The ECO stage now leaves every net's rule as it is: it sets the flow's
routing layers and adjustments (``route_settings.tcl``, shared with
``route_layers.tcl``) and runs its own antenna rounds without touching the
rules. Trunk nets found without the rule get it and are routed again. r29
runs the same edits with this route.
