m1 and r30: a clean rebuild, and the repair ECO with a second balance
=====================================================================

m1 is ``make signoff`` run as one command on a fresh clone of commit 3453a7f,
with an empty build folder, on 8 threads (``CPUS=0-7 NUM_CORES=8``): the RTL
through synthesis, the flow to GDS, the hand-off views, ``signoff run`` in
both modes at every corner, and the project's own checks. It took 3 h 28 min
and ended with the expected failure (exit 1). r30 is m1's routed database
through the ECO stage of commit 8c9f4ad with the second balance added. r29
was the same ECO on r27 without the balance; it was stopped in detailed
routing once the balance probe below had worked.

m1
--

The flow reached GDS in about 2 h. Its antenna rounds left one net::

    route antennas: 1 nets break the rule after 2 rounds

Sign-off on m1 (``build/signoff/full`` of the clone)::

    SIGNOFF FAIL venosa_nta (not signed off): 22 passed; failed: mutants, antenna, record;
        open: slack, clocks, electrical, goals

* antenna: the net that the flow left, ``passthrough/net8236`` on met1 at
  ``passthrough/data_out[49]$_DFF_PN0_/D`` (ratio 1005, at most 400).
* mutants: 25 of 30 (83.3%, at least 85%). The mutant that removes the reset of
  ``zoom.last_pipe`` was proved equivalent in the r27 run and survived here,
  on a machine loaded by a second flow; see the note in ``signoff/pending``.
* record: 2,932 timing exceptions' endpoints against 2,922 recorded from r27.
* setup +0.152 ns, hold -0.088 ns (sign-off's figures).

The project's checks on m1: scan shift PASS (8 chains, longest 1,203) and
every bad copy caught; four-state reset check PASS; floorplan check with
utilization 15.2% (listed); trunk report 1,409 failures; core clock skew
1.376 ns at ss and 0.604 ns at ff, both over 0.6 ns.

The balance probe
-----------------

A copy of the ECO script, stopped before legalization, ran on r27 with r27's
extracted parasitics. After the gates were resized, ``balance_tree`` from
``clock_balance.tcl`` with the timer's routed parasitics gave::

    clock balance: round 1, 92 delay cells, expected delays 0.936 and 0.242 ns
    clock balance: round 2, 49 delay cells, expected delays 0.929 and 0.239 ns
    clock balance: 141 delay cells, clk_core arrivals 9.047 to 9.423 ns, spread 0.376 ns

The balance first stopped on an existing name (``clock_balance_1``); it now
skips the names that the flow's balance gave.

r30
---

The ECO on m1::

    eco: before: slow setup 0.482 ns, hold 0.041 ns
    eco: before: fast setup 3.569 ns, hold -0.069 ns
    eco: 27 clock gates resized
    eco: repaired: slow setup -0.225 ns, hold -0.605 ns
    clock balance: 157 delay cells, clk_core arrivals 9.424 to 9.858 ns, spread 0.434 ns
    eco: balanced: slow setup 0.290 ns, hold 0.037 ns
    [INFO RSZ-0032] Inserted 475 hold buffers.
    eco: edited: slow setup 0.172 ns, hold 0.094 ns
    eco: edited: fast setup 3.566 ns, hold 0.050 ns

1,409 nets were routed again. Detailed routing went from 4,884 violations to
0, and two antenna rounds left one net. The final report then stopped on the
parasitics file, as in r28, at the ``clk_demod`` port net::

    [WARNING ODB-0395] cannot order clk_demod
    [WARNING RCX-0114] Net 523 clk_demod does not start from an iterm or a bterm.
    [ERROR STA-1670] .../6_final.spef line 582115, syntax error

The net's met3 wire from the port (a 0.8 um pin at the die's west edge) to
its first via, 4.8 um in, is missing, and 63 trunk nets, all with the rule,
carry a single-point segment. Keeping the rules during global routing did not
change this, so the detailed router itself, started in a new session on a
routed database, routes the trunks again to meet their rule's spacing and
loses that segment.

With the broken net left out of a copy of the parasitics file, the core clock
measured 0.828 ns of skew at ss (9.213 to 10.041 ns) and 0.334 ns at ff, and
setup at ss was +0.16 ns: the balance halved the spread, and routing the 1,409
nets and the trunks again took back half of what it gained at the ECO's
estimate (0.434 ns).

r31
---

r31 ran the ECO on m1 again with the trunks that the edits did not touch
held without their rule during detailed routing (880 nets). Detailed routing
started lower (3,614 violations) and reached 0, two antenna rounds left two
nets, and the final report stopped at ``clk_demod`` exactly as before::

    [WARNING ODB-0395] cannot order clk_demod
    [ERROR STA-1670] .../6_final.spef line 582112, syntax error

The rule is not the cause. Global routing alone, started and ended
incrementally in a new session on m1's database, leaves the net's wire as it
was, so the detailed router loses the segment when it reads the routed wires
back. r31's script was also edited while the run read it, which stopped the
run after the database was written; the stage's final report and GDS were
then run by hand.

Fix
---

The ECO stage now takes the wires off every trunk net before detailed
routing, so that the router routes the trunks afresh from their global
routes, as the flow does (run r32). The antenna rounds may run three times.
