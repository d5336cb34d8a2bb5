Run v2: make signoff of the demodulator reset mend
=================================================

``v2`` is ``make signoff`` on a fresh clone of commit c0f559d, the RTL mend
for a demodulator reset near an ARM (the front-end-in-reset status into
``clk_core``), with the flow of a547069. It started at 09:23 on 2026-12-27 at
12 threads on cores 0 to 11 (``CPUS=0-11 NUM_CORES=12``). The flow reached the
routed database, and the first ECO round stopped twice on faults of the ECO
script, each mended in a commit of its own. The ECO rounds and everything
after them in ``make signoff`` then ran again from the same routed database
in the same clone, checked out at 18a8464, by the recipe's own commands
(``flow/venosa_nta/eco_rounds.sh routed``, then the views, ``signoff run -j 8
--record`` and the project's checks) at 15 threads, with ``ECO_ROUNDS=2`` so
that the run ended within the session. Between c0f559d and 18a8464 nothing
that the flow reads up to the routed database changed.

Flow to the routed database
---------------------------

Synthesis gave 68,187 cells (3,057,641 um2 with the macros). The first
global route ended with overflow (the flow routes on with it)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            330306        188075           56.94%             1 /  0 /  1
   met2            353466        163994           46.40%             0 /  1 /  5
   met3            377146        146982           38.97%             2 /  1 / 53
   met4            240027         88309           36.79%             1 /  3 / 171
   Total          1300945        587360           45.15%             4 /  5 / 230

The congestion report names 14 gcells, each one track over: eight in the
north of the west logic column beside ``ref_mem0`` (x = 1,173 to 1,255 um,
y = 1,131 to 1,145 um, the memory's write data, the zoom and the
cross-spectrum), three under the AHB-Lite pins at the north edge
(y = 1,552 um, two of them gcells without capacity that a pin enters), two in
the engine column beside ``fft_bank0`` (x = 1,925 to 1,945 um, y = 593 to
607 um) and one at the east edge beside the pass-through pins. Run v1, with
the same floorplan, had none. Probe g1b, the present tree step on v1's
placement, had 195, and probe p2, release 1.0's tree step (clock sinks in
handle order) on v2's placement, had 279 in the same four regions::

   met3            377146        146513           38.85%             2 /  1 / 69
   met4            240027         88027           36.67%             0 /  4 / 204
   Total          1300945        587780           45.18%             3 /  6 / 279

The overflow therefore follows the placement as much as the tree: these
regions stand at capacity, and a small change of either moves them over it. Detailed routing cleared it: 44,815 violations after the first
iteration, 0 after the eleventh. The antenna step found 50 nets, then 3, and
left 1 after its two rounds. Setup at global route, the flow's estimate at
ss: -0.250 ns on 10 endpoints.

``runs/v2_design.png`` is the routed database (``make design-picture``):
the engine column (red) beside ``fft_bank0`` and the west column's north end
beside ``ref_mem0`` hold two of the overflowing regions.

On sign-off's extraction the routed database had setup -0.396 ns at ss on
12 endpoints, hold +0.129/+0.039/+0.006 ns at ss/tt/ff, 1,234 transition
pins and 2 capacitance pins at ss. The project's skew check read 0.716 ns at
ss and 0.355 ns at ff on the flow's extraction (``make clock-checks``, which
failed on the slow corner, as it must since the limit is 0.6 ns).

The first ECO round, twice
--------------------------

The first round stopped in the final report of its database::

   [WARNING PSM-0039] Unconnected instance sequencer/load_slew2799/VPWR at location (1166.557um, 1433.135um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

``repair_design`` in ``flow/venosa_nta/eco.tcl`` had placed
``sequencer/load_slew2799`` as a ``sky130_fd_sc_hd__probec_p_8``, a probe
cell with metal on every layer, which the flow's own stages never use
because they set the platform's dont-use list. The ECO did not. Since no
earlier round existed, ``eco_rounds.sh`` stopped and ``make signoff`` with
it. Commit e4f7396 sets the dont-use list in the ECO.

The same round again then stopped at the placement check after the fill::

   [WARNING DPL-0011] Padding check failed (1).
    fft_bank0.sram_66
   [ERROR DPL-0033] detailed placement checks failed.

The ECO set the tie cells' padding only when it sourced the routing
settings, after its own legalization, so a new cell could land against a
tie cell. Runs m11 and v1 had not met it. Commit 18a8464 sets the padding
before that legalization.

The first ECO round, run through
--------------------------------

With both mends the round ran to its end. Its own estimate after the edits
met setup (+0.051 ns at ss) and hold (+0.100 ns at ff) and left 62
transition pins. On sign-off's extraction of its routed database
(``build/eco_rounds.txt``)::

   1 routed eco1 | ss -0.396/12 0.129/0 1234 2 tt 5.031/0 0.039/0 40 0 ff 5.215/0 0.050/0 22 0 | ss -1.696/69 -0.646/59 339 1 tt 4.696/0 -0.439/204 78 0 ff 4.985/0 -0.231/148 49 0 | setup miss 0.396 to 1.696 ns, hold miss 0.000 to 0.646 ns, no gain, eco1 goes on

The worst hold path at ff captures at ``engine/exponent[2]`` through
``clkbuf_4_9_0_clk_core_root``, whose net now carries 0.597 pF (0.127 pF
before the round) and has a 0.451 ns transition. The ECO routes every clock
trunk afresh, and this one, whose five pins lie within 250 µm of each other
in the engine column beside ``fft_bank0``, came back 3,975 µm long, with a
402 µm run on met3 out to x = 2,707 µm (the trunk report's segments of the
net). It is the region where the first global route overflowed, and the
global router dropped the double-width rule on several clock balance nets
there to relieve it (GRT-0273). The round's rule, that the flow's output
never goes on, linked ``eco1`` as the final database.

What was not run
----------------

The sign-off command on ``eco1`` was stopped after its first checks, and the
views, the model comparison, the clock, scan and floorplan checks on the
final database did not run, because ``eco1`` misses setup and hold by far
and the session had no room for the second full run that the present flow
needs. The project's clock checks ran on the routed database instead (above),
and their bad cases ran through ``make clock-checks`` on it: the rule case
failed on ``clock-trunks-rule`` and the skew case on both corners, as they
must.

Next
----

The ECO's detour comes from the congestion beside ``fft_bank0``, where the
first global route already overflowed. The next run needs a placement that
leaves those four regions below capacity, judged at global routing (zero
overflow) before the ECO rounds, and the whole of ``make signoff`` from the
start of a session.
