Run 20: release 1.1 ECO, tapped nets behind isolation buffers
=============================================================

Runs 18 and 19 left the release 1.1 ECO with 22 pins over the 160 ps transition limit at SS, on nets of the 1.0 layout that the patch taps. This run is the fourth attempt at them, the one proposed at the end of Run 18, made on the working tree at commit a69cad1 in a build folder rebuilt from the committed files (the machine had been replaced, and ``make eco2`` rebuilt both 1.0 layouts byte for byte, ``c99044b9...`` and ``1fdc2ee5...``, before patching them).

What the nets were
------------------

The slow corner's transition report on the Run 19 layout (our own reading, OpenROAD's timer on the ECO's SPEF) named seven nets. Each tapped net's pins and wire, read from the database:

====================== ================================= ================= ======================= ============
Net                    Driver                            1.0 loads         New pins, distance      Wire in 1.1
====================== ================================= ================= ======================= ============
``_10347_``            ``_36583_`` (quadrant 1's drop)   a repair buffer   ``eco2_g4``, 72 um      201 um
                                                         beside it
``_03303_``            ``command_wdata[6]`` QN           a repair buffer   ``eco2_g8``, 70 um      94 um
``_03302_``            ``command_wdata[5]`` QN           a repair buffer   ``eco2_g6``, 64 um      85 um
``_03301_``            ``command_wdata[4]`` QN           a buffer, a SI    ``eco2_g4``, 95 um      97 um
``_02895_``            ``decoding`` QN                   six gates, a SI   ``eco2_g9``, 17 um      51 um
``_15826_``            ``_42048_``                       three gates       four gates, 19 um       114 um
``_12853_``            ``_39089_``                       three gates       ``eco2_g8``, 11 um      109 um
====================== ================================= ================= ======================= ============

Most of them are a weak driver with a repair buffer right beside it, which carries the signal on: in 1.0 the net is a few um long. The patch's gates sit between the new flops (on the clock leaves that keep the 1 ps bound) and their other inputs, up to 95 um away, so the whole of the new wire hung on the weak driver. The wire column also shows what Run 18's record had wrong: the apply step took the wiring of every data net that gained a pin, and the route step laid those nets anew, on M2 and M3 at three times the usual spacing. ``_10347_`` went from beside its driver to 201 um.

The change
----------

- A 1.0 data net that only gains pins keeps its wiring and is routed in a branch session, as the clock leaves already were: every clock net but those to route is held, and the splice refuses the result if the net lost more than a tenth of its wiring (none lost a wire or a via; the router cleaned up two metal patches).
- Where a new pin lies more than 10 um from the tapped net's wiring, a BUFx4 isolation buffer (``eco2_iso_N``) goes in the free site nearest to the point of the wiring closest to the new pins, and takes every new load of that net. Twelve of the 17 tapped nets got one, 0.0 to 3.7 um from their wiring. The other five (the four old D nets of the rebuilt read-data registers, which also lose a pin and so are routed anew as before, and ``_12602_``, whose new pin lies within 10 um) are wired straight.
- The first trial of the above left one pin over the limit, 238 ps at the input of a repair buffer: the isolation buffer of ``_10347_`` sits at x = 125.8 um, east of the walker's node memory (x 100.8 to 121.1 um, y 21.6 to 188.2 um), which blocks M1 to M4, and its new net to the patch's gates went round the memory on M2 and M3, 224 um for a distance of 85 um. A new net whose pins' box meets a macro may now use M2 to M7, still at three times the spacing; 12 of the 38 new nets of the first route did.
- Hold: the repair used to accept any hold slack at or above zero, and the patch's scan link into ``eco2_dropped_1`` held by 4.8 ps at FF, the worst of the block, where the 1.0 layout's worst is 8.687 ps. The repair now holds the patch's paths to the start's worst, as the apply step reads it. It padded the link with data buffers.

Trials, each from the apply step on the base revision, as the layout's own timing and checks read them:

================================================ ======= ======= ========= ========== =========== ==========
Trial                                            Cells   Slews   Setup SS  Hold FF    Clock SS    Clock FF
                                                 added   over    (ps)      (ps)       (ps)        (ps)
================================================ ======= ======= ========= ========== =========== ==========
Run 19 layout (tapped nets routed anew)          27      25      +83.8     +7.4       0.805       0.441
Branches and isolation buffers, M2-M3 only       40      1       +81.9     +8.3       0.732       0.416
The same, new nets across a macro on M2-M7       37      0       +83.8     +4.9       0.889       n/r
The same, hold held to the start's worst         38      0       +83.8     +8.7       0.905       0.473
================================================ ======= ======= ========= ========== =========== ==========

(n/r: not read. Slews are the repair step's count after its second round; sign-off counts pins in every mode and corner.) The last row is the committed stage. The clock arrival change grew from 0.805 to 0.905 ps at SS: the leaves that take the new flops moved by 0.759 to 0.905 ps (the flops' own load, estimated at 0.733 to 0.793 ps), and new wires on M4 and above, near clock wires, add a little coupling. It is within the 1 ps bound, with 0.095 ps to spare.

The scan link into the new flops, ``u_resolver.queue[321]`` to ``eco2_dropped_1``, now holds by more than the 1.0 layout's worst: the worst hold path at FF is again the APB input ``apb_pwdata[30]`` of release 1.0, at 8.7 ps in the layout's timing.

Sign-off on the working build
-----------------------------

Each revision had one whole run with ``--record`` on this build, one after the other at 4 threads, to write its rows of ``runs/signoff.csv`` from the release 1.1 layout. The pending row of the electrical items was still in place for the base's run::

    SIGNOFF FAIL mre (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
        fail pending/slew/*: nothing fails under the pending row mre*:electrical:slew/*: remove the row

Every electrical item passed: 0 pins over the transition limit in either mode at SS, TT and FF, the worst 142.7 ps at ``eco2_dropped_1/D`` at SS (release 1.0: 139.1 ps). Sign-off reads 38 cells added (0.082% of 46,329), none moved, resized or removed, 74 nets rerouted, setup +87.2 ps at SS and hold +8.8 ps at FF (8.762 ps; release 1.0: 8.8 ps). The row was taken out (commit a69cad1 holds the empty ``signoff/pending``), and revision B's run, made after that, gave::

    SIGNOFF PASS mre-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the same ECO figures (38 cells added, 74 nets rerouted, worst transition 142.7 ps at SS, hold +8.8 ps at FF) and setup +87.2 ps at SS. ``record`` has nothing to compare in a ``--record`` run. The runs took 33 and 31 minutes, beside the own checks and CI.

Own checks and CI
-----------------

``make -k eco2-checks eco2-equiv eco-checks`` on this build passed every check for both revisions: ``eco_changes`` (38 of 46,329 placed cells, 0.08%), ``eco_clocks`` at SS and FF (no pin over 1 ps), ``eco_scan`` (the four new flops in chain 1), the scan shift of all eight chains, both ECO netlists equivalent to the RTL, and revision B's pins, cells (0 of 46,367 changed against the base) and clocks (1,679 clock nets wired exactly as in the base). CI (``bash .ci/run`` in a fresh clone of commit a69cad1 with an empty HOME) passed in 7.6 minutes.

The clean run of the release is Run 21.
