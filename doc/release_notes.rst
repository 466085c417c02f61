Release notes
=============

Umangite-MRE is delivered as four levels on one outline and one set of pins, and a fifth on a smaller outline. ``mre`` is the base revision at 900 MHz and ``mre_1g`` the chip's faster grade at 1 GHz. Each has a revision B (``mre-revb`` and ``mre_1g-revb``) for revision B of the top-level floorplan, which raises the request input delay to 590 ps and moves egress link 3 to the south edge with a 555 ps budget. Revision B is an I/O ECO on the routed layout of its base level. ``mre_compact`` is the base revision laid out anew in 80% of its area for a cost-reduced derivative of the chip, and from release 1.5 it carries spare cells, on which ``mre_compact-metal`` makes a functional change in metal alone. ``mre_compact-eco`` makes the same change as a base-layer revision (release 1.6). The releases are listed newest first, and every figure names the run that made it. The overview (Umangite-MRE) gathers the latest figures of every level in one table.

Release 1.6: the credit-overflow change as a base-layer revision
----------------------------------------------------------------

Release 1.6 adds ``mre_compact-eco``, the credit-overflow flags of ``STATUS`` bits 10:7 on the signed-off base of the derivative, with new cells in the base layers where no spare serves (Umangite-MRE specification, Base-layer revision). The other six levels do not change, and ``mre_compact-metal`` stays in the release as it was, open, with its pending rows and figures. The revision's configuration is ``signoff/mre_compact_eco.toml``, which includes the locked limits of ``mre_compact``. ``make revision`` makes it in ``build/mre_compact_eco`` from the metal-only revision's patched synthesis and mapped cone, and ``make revision-checks`` and ``make revision-equivalence`` run its own checks. Run 35 found the cause of the metal-only revision's clock-arrival shift on that revision's files, Run 36 is the working build, and Run 37 the release run. Run 37's ``make signoff`` in a fresh clone of commit 9918c63 rebuilt every earlier final DEF byte for byte and the revision's as in Run 36 (``4fcae06f...``), signed off ``mre`` and ``mre-revb`` and passed the revision's own checks, but its whole run of the revision failed the record check on one figure that Run 36 had not recorded. The call was stopped, since a second one would not have ended in the session, and after the figure was added (commit 0f339f3) one ``make release-bars`` call in the same clone passed the release bars of all six signed-off levels. The release was therefore not made in one make call. CI (``bash .ci/run``) passed on commit 9918c63 in a fresh clone with an empty ``HOME`` in 16 min 18 s, with the machine's 15 cores to itself.

Of the change's logic, 77 spares take what they serve within reach, and 66 new cells of the regular flavour do the rest: 31 OAI22 terms, 6 NOR2, 4 NOR3, a NAND2 and an inverter beside the counters and in the table engine's read data, 16 BUFx2 at the taps of counter outputs and of the ``STATUS`` decode net, and 7 BUFx2 on the new registers' runs to the table engine. No spare is removed and none is half-used, no cell is moved or resized, and 364 nets are routed with every other net held. The clock arrival check after the first route read 0.681 ps at SS and 0.323 ps at FF, so no repair round was needed.

Run 36's figures, in the working build, which Run 37 repeated from a clean checkout:

====================================== ============================ ==============================================
Target                                 Limit                        ``mre_compact-eco``
====================================== ============================ ==============================================
Sign-off                               SIGNOFF PASS                 PASS; release bar PASS in Run 37
Outline and pins                       as the base, frozen          unchanged: die 139.32 x 180.90 um, 532 pins
Setup slack, SS with 5% OCV            >= 0                         +65.0 ps; into the four flags +267.1 to
                                                                    +321.6 ps (flow's timer)
Hold slack, SS and FF                  >= 0                         +32.8 ps, +10.5 ps
SLVT, idle power, IR per rail          35%, 15%, 3%                 0%, 12.34%, 2.73% and 1.98%
Data transition, SS; fanout            <= 160 ps; 32                142.1 ps; 32
Clock transition (own report)          <= 85 ps                     63.4 ps at SS, tree frozen
Clock pin arrivals against the base    within 1 ps at SS and FF     0.702 ps SS, 0.346 ps FF
Cells added plus removed               <= 93 (0.2% of 46,965)       66 added, 0 removed; 0 moved, 0 resized
Layers changed (GDS XOR)               M8, V8, M9 unchanged         front end under the new cells, V0, M1,
                                                                    M2 to M7, V1 to V6
Latency and rates                      10; 1.0, 2.0, 1.0            9; 1.0002, 2.0001, 1.0
Function and equivalence               proved                       checker, ``equiv``, ``rtl``; patched bench;
                                                                    scan 8 of 8 chains; four-state reset
====================================== ============================ ==============================================

Open in release 1.6:

- The release run (Run 37) did not lay out, sign off and pass the release bars of every level in one ``make signoff``: its whole run of ``mre_compact-eco`` failed ``record`` on the goal figure ``revision_changed_cells``, the call was stopped, and the release bars ran in a second call after the figure was recorded. The whole runs of ``mre_1g``, ``mre_1g-revb``, ``mre_compact`` and ``mre_compact-metal`` and the own checks of the levels before 1.6 were not rerun from that checkout (their final DEFs are Run 34's, byte for byte). ``make signoff``'s three lanes of 5 threads took twice Run 34's time for each run, so two lanes of 7 threads would serve better; this was not changed after the release run.
- The clock check after the route compares the route with the base as both are extracted from DEF. An extraction read from DEF timed the base's own clock up to 10 ps apart at SS from the final step's extraction of the same wiring, with every net's capacitance equal, and the cause was not looked into. The final own check compares the two final extractions.
- A try at keeping new wires two tracks off every clock wire with routing obstructions left 98,831 router violations against the held wires of other nets, so the revision relies on where its new cells stand (Run 35).
- The spare flops still raise idle power to 12.34% of full load (release 1.5).

Release 1.5: spare cells in the derivative and a metal-only change
------------------------------------------------------------------

Release 1.5 replaces release 1.4's layout of ``mre_compact`` by a base with spare cells, inside the same outline and with every pin where release 1.4 put it, and adds ``mre_compact-metal``, the credit-overflow flags of ``STATUS`` bits 10:7 made on that base in metal alone (Umangite-MRE specification, Spare cells of the derivative and Metal-only revision). Release 1.4's layout stays buildable from its release commit. ``mre``, ``mre-revb``, ``mre_1g`` and ``mre_1g-revb`` do not change. The base's configuration is still ``signoff/mre_compact.toml`` and the revision's is ``signoff/mre_compact_metal.toml``, which includes the locked limits of ``mre_compact``. ``make compact`` lays out the base, ``make metal`` makes the revision in ``build/mre_compact_metal``, and ``make compact-checks``, ``make metal-checks`` and ``make metal-equivalence`` run their own checks. Run 33 is the working build and its three attempts at the change, and Run 34 the release run: ``make signoff`` from a clean checkout of commit af889d0, which rebuilt every earlier final DEF byte for byte, signed off and ran the release bars of ``mre``, ``mre-revb``, ``mre_1g``, ``mre_1g-revb`` and ``mre_compact`` (all PASS) in one make call of 184 minutes, and left ``mre_compact-metal`` OPEN.

The base has 83 clusters of fourteen cells and a tie cell, 1,245 cells in all (2.65% of the placed cells, 0.7 points of utilization), placed by the first placement's cell density with at least five beside each quadrant's queue file, their flops on the ungated clock and in the scan chains. It reaches detailed routing with no global-route edge over capacity, where release 1.4 left one, through soft screens along the resolver band's pin faces and a full global route of the repaired netlist. The base's final DEF, ``6d99223d...``, was committed as the revision's start (commit dcde9df) before the patch.

The change maps the patched synthesis's cones onto 201 spares (8 flops and 36 buffers among them) and routes 382 nets on M2 to M7 with every other net held. No cell is added, removed, moved or resized, only M2 to M7 and V1 to V6 change, and timing meets at SS and FF. It is not closed in metal alone after three attempts: 56 pins stay over the 160 ps transition limit (worst 191 ps) and the clock arrivals at some quadrant leaves move by up to 1.727 ps at SS against the 1 ps bound. The two sign-off items are in ``signoff/pending``, the revision goes out as not signed off, and its release bar was not run. The specification says what a base-layer change would need.

Run 33's figures, which Run 34 repeated from a clean checkout of commit af889d0 (same final DEFs, ``6d99223d...`` and ``aa72f8ab...``; the base's sign-off 29 passed with the record, its release bar PASS, the revision OPEN):

====================================== ============================ ============================= =============================
Target                                 Limit                        ``mre_compact`` (base)        ``mre_compact-metal``
====================================== ============================ ============================= =============================
Sign-off                               SIGNOFF PASS                 PASS, 28                      open: transition (pending)
Outline and pins                       25,221 um2; release 1.4's    25,203 um2; 532 pins as 1.4   unchanged (frozen)
Setup slack, SS with 5% OCV            >= 0                         +65.3 ps                      +64.5 ps; quadrant to table
                                                                                                  +349.0 ps or more
Hold slack, SS and FF                  >= 0                         +32.8 ps, +10.5 ps            +32.8 ps, +10.4 ps
SLVT, idle power, IR per rail          35%, 15%, 3%                 0%, 12.34%, 2.73% and 1.98%   0%, 12.34%, 2.73% and 1.98%
Data transition, SS                    <= 160 ps                    142.1 ps                      191.1 ps, 56 pins over
Clock transition (own report)          <= 85 ps                     63.4 ps                       63.4 ps
Latency and rates                      10; 1.0, 2.0, 1.0            9; 1.0002, 2.0001, 1.0        9; 1.0002, 2.0001, 1.0
Global route before detailed routing   no overflow                  none                          n/a
Spares                                 about 80 clusters, 2%        83 clusters, 2.65% of cells   201 used, 961 left
Cells changed                          0 in the revision            n/a                           0 of 46,965
Clock arrivals against the base        within 1 ps at SS and FF     n/a                           1.727 ps SS (open), 0.771 FF
Equivalence                            proved                       checker, ``equiv``, ``rtl``   checker, ``equiv``, ``rtl``
====================================== ============================ ============================= =============================

Open in release 1.5:

- ``mre_compact-metal`` is not signed off: the transition limit (56 pins) and the clock arrival bound at SS (1.727 ps) are missed. Closing them needs a base-layer change with more spare OAI22 and buffers beside the quadrant counters.
- The spare flops raise idle power from 9.15% to 12.34% of full load, more than the plan's estimate of about 0.4 points, because their tree runs in idle mode across the die.
- The quadrant stretches keep 37 to 61 spares after the first change, so a second change in the egress quadrants will find few free cells there.
- The specification section on the spare cells was written alongside the first base layouts of Run 33, not before them; the cluster's masters and placement rules were set in the flow before the change was mapped.
- ``eco/eco2_route.tcl`` gained an optional list of nets that may use every layer; the releases that use it without the list route as before, which Run 34's byte-for-byte rebuild of their DEFs shows.

Release 1.4: the compact derivative
-----------------------------------

Release 1.4 adds ``mre_compact``, the present RTL's synthesis at 1,111 ps laid out anew on a die of 139.32 x 180.90 um (25,203 um2, within the slot's 25,221 um2), at a starting utilization of 65.3% (Umangite-MRE specification, Compact derivative). Its pins keep the base revision's edges, layers and order, its grid is denser among the cells and on M8 and M9, and its final timing reports read the parasitics before the constraints. Its configuration is ``signoff/mre_compact.toml``. ``make compact`` lays it out in ``build/mre_compact`` and writes its views, and ``make compact-checks`` and ``make compact-equivalence`` run its own checks. Run 29 traced the flow's timer against OpenROAD's, Run 30 was the first layout, whose group records read 12% of static drop on VDD, Run 31 moved the M7 straps over them and signed the level off on the working tree, and Run 32 is the release run from a clean checkout of commit 40c8eae. Its release bars first did not start, because of a fault in ``mk/signoff.mk``, and ran on the same build after commit 7816b64 mended it (Run 32).

The first floorplan routed with no violation and met timing, so no second floorplan and no ECO stage on the routed database were needed. Run 32 ran the five levels' sign-off in two lanes side by side at 6 threads each, the own checks after the shorter lane, and the release bars in the same two lanes, because five whole runs one after another would have taken about five hours.

Run 32's figures of ``mre_compact``, from its final DEF ``59ccf904...`` (the same as Run 31's):

====================================== ================================= ================================================
Target                                 Limit                             Measured (Run 32)
====================================== ================================= ================================================
Outline                                die at most 25,221 um2            139.32 x 180.90 um, 25,203 um2 (sign-off goals)
Starting utilization, aspect           65% and 1.3, as derived           65.7% at the floorplan, 1.308 (floorplan check)
Setup slack, SS with 5% OCV, 1,111 ps  >= 0, ``mre``'s budgets           +64.1 ps, an APB flop to ``scan_out[1]``;
                                                                         +69.0 ps between registers (sign-off slack)
Hold slack, SS and FF                  >= 0                              +34.9 ps SS, +10.4 ps FF (sign-off slack)
SLVT share, idle power, IR per rail    <= 35%, <= 15%, <= 3%             0%, 9.15%, 2.73% VDD and 1.98% VSS
Data and clock transition, fanout      160 ps, 85 ps, 32                 134.6 ps, 69.5 ps (own clock report), 32
Clock-pin slew at TT                   60 ps                             37.1 ps (sign-off clocks)
Latency and rates                      <= 10 cycles; 1.0, 2.0, 1.0       9; 1.0002, 2.0001, 1.0000 (sign-off bench)
Placed instances                       about 48,000 (ceiling 96,000)     49,684 before fill, taps included; sign-off's
                                                                         ``placed_cells`` 45,486
Routing                                M2 to M7, no overflow, no DRC     M2 to M7, 0 DRC (sign-off ``drc``, ``routing``)
Pins                                   ``mre``'s edges, layers, order    532 pins, as the base revision's 1.1 DEF
                                                                         (``make compact-pins``)
Equivalence                            final netlist equal to the RTL    proved (``make compact-equivalence``, sign-off
                                                                         ``equiv`` and ``rtl``)
====================================== ================================= ================================================

Run 32 also rebuilt every earlier final DEF byte for byte (``c99044b9...``, ``1fdc2ee5...``, ``629462e3...``, ``bd761f54...``, ``d57fe383...``, ``3d850f39...``) and gave SIGNOFF PASS for ``mre`` (30 passed), ``mre-revb`` (30), ``mre_1g`` (29) and ``mre_1g-revb`` (30) besides ``mre_compact`` (29, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable). The macro clock pins needed no planned offsets: at SS the smallest slack at a macro is +79.0 ps of setup into quadrant 2's queue file and +95.6 ps of hold.

``make compact-views`` writes the level's views to ``build/mre_compact/views/``, and the integration notes give its outline, supply straps, feed points and what differs from the base revision (Umangite-MRE integration notes, The compact derivative).

Open in release 1.4:

- The feed points of the derivative are 12 pads of the assumed array, cut to the smaller die, against 20 on ``mre``. Another bump map needs the drop analysed again.
- After the global route's repair one overflow was left on M5 in the resolver band, which detailed routing cleared (Run 31). The band is the densest part of the layout, and a larger change of logic there would need a wider band.
- The layout stages read the constraints before their own stage's parasitics settle the reference register of the port budgets, which was not traced (Run 29).
- ``flow/compact_pdn.tcl`` repeats the macro grids of ``flow/pdn.tcl``, which the released layouts read, rather than sharing them.

Release 1.3: revision B of the 1 GHz grade
------------------------------------------

Release 1.3 adds ``mre_1g-revb``, revision B's top-level I/O ECO on the grade's signed-off release 1.2 layout (Umangite-MRE specification, Revision B of the 1 GHz grade). Link 3 moves to the south edge to the pins of ``mre-revb``'s release 1.1 DEF, the request inputs get 590 ps and link 3 555 ps, and the clock tree and every cell of the grade stay as they are. Its configuration is ``signoff/mre_1g_revb.toml``, which includes the grade's limits. ``make grade-revb`` runs the ECO in ``build/mre_1g_revb``, ``make grade-revb-views`` writes its views, and ``make grade-revb-checks`` and ``make grade-revb-equivalence`` run its own checks. Run 27 measured the grade's layout with revision B's constraints and laid the level out, and Run 28 is the release run from a clean checkout of commit 09d2294.

The plan had estimated the credit inputs of link 3 about 21 ps short at 1 GHz. Measured on the grade's own layout they had +9.7 ps before the ECO and +15.9 ps after it on the flow's parasitics, and +24.0 ps in sign-off, and the request inputs +70.2 ps (Run 27). No path needed the new sizing stage or a repair buffer, so the ECO changed no cell and only routed link 3's 57 nets again.

Run 28, ``make signoff`` from a clean checkout of commit 09d2294, rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte for byte, laid out ``mre_1g-revb`` (final DEF ``3d850f39...``, the same as Run 27's) and gave SIGNOFF PASS for all four levels, in the whole runs and then at the release bars. ``mre_1g-revb`` passed 30 checks (``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable) and every own check.

====================================== ================================= ================================================
Target                                 Limit                             Measured (Run 28)
====================================== ================================= ================================================
Setup slack, SS with 5% OCV, 1,000 ps  >= 0, revision B's budgets        +24.0 ps, link 3's credits (sign-off slack)
Hold slack, SS and FF                  >= 0                              +30.5 ps SS, +7.0 ps FF (sign-off slack)
Cells added, moved or resized          <= 3% of the grade's, none        0 of 45,866, none removed (sign-off frozen,
                                       removed                           goals, ``eco_changes.py``)
Clock tree                             no clock cell changed, arrivals   unchanged, 0.155 ps SS and 0.077 ps FF
                                       within 1 ps of the grade's        (``eco_clocks.py``)
Pins                                   ``mre-revb``'s 1.1 DEF            532 pins, no change (``make grade-revb-pins``)
Outline                                the grade's                       150.66 x 209.25 um (sign-off goals)
SLVT share, idle power, IR per rail    <= 35%, <= 15%, <= 3%             0%, 8.49%, 2.81% VDD and 2.14% VSS
Data and clock transition, fanout      160 ps, 85 ps, 32                 142.1 ps, 78.9 ps (own clock report), 32
Latency and rates                      9 cycles; 1.0, 2.0, 1.0           9; 1.0002, 2.0001, 1.0000 (sign-off bench)
Equivalence                            ECO netlist equal to the RTL      proved (``make grade-revb-equivalence``,
                                                                         sign-off ``equiv`` and ``rtl``)
====================================== ================================= ================================================

``make grade-revb-views`` writes the level's views to ``build/mre_1g_revb/views/``, with ``mre_1g_revb_func.sdc`` for the functional mode, and the integration notes say what is the same and what differs (Umangite-MRE integration notes, Revision B of the 1 GHz grade).

The testbench gained ``+test=rotation``, which checks each link's round robin at the ports over 31 eligibility patterns and runs inside ``+test=credits``. It catches mutant 29 (quadrant 2's round-robin pick), which survived the grade's bench at 1 ns. By the main bench alone the mutant bars now read 29 of 30 and 19 of 20 for ``mre`` and for the grade (before: 29 of 30 for ``mre`` and 28 of 30 for the grade), with the idle-gate mutant 13 and mutant 97 the only survivors. With the extra bench every level catches 30 of 30.

Open in release 1.3:

- Link 3's credit path is the level's worst setup path, +24.0 ps at SS in sign-off. The flow's own timer reads it at +2.7 ps, about 21 ps more pessimistic on the clock gate's check, and that difference was not traced.
- Hold at FF is +7.0 ps, 0.9 ps less than the grade's, on a ``scan_in`` port path whose reference register the ECO's clock changes of a few tenths of a picosecond moved. A flat top reads block hold 4 to 6 ps worse.
- The sizing stage ran in the release with an empty list. Its edits were tried only in Run 27's trial.
- The round-robin test takes round robin as rising port order, and credits returned at one edge as making those ports eligible in the same cycle. Pairs of ports without port 0 or 15 are covered only inside the all-ports pattern.
- Mutant 97 (``abandon`` in the table engine) still survives. By reading the RTL it can only show when an APB reset is released while a table access begun before it is unfinished, which a legal reset of at least 4 ``apb_clk`` edges does not allow, so no port-level test was found for it. Mutant 13 (the idle root clock gates) is caught only by the extra bench, which looks inside the design.
- The open items of releases 1.2, 1.1 and 1.0 below still apply, except mutant 29.

Release 1.2: the 1 GHz grade
----------------------------

Release 1.2 adds ``mre_1g``, release 1.1's function laid out anew for a 1,000 ps core clock at SS, on ``mre``'s outline (150.66 x 209.25 um) with every pin of ``mre`` at the same layer, edge and place, so that it drops into the base revision's slot (Umangite-MRE specification, 1 GHz grade). Its limits are ``signoff/mre_1g.limits.toml`` and its configuration ``signoff/mre_1g.toml``. ``make grade-final`` lays it out from a synthesis at 1 GHz in ``build/mre_1g``, ``make grade-views`` writes its views, and ``make grade-checks`` runs the own checks on it. Run 22 measured release 1.1's layout at 1 GHz (32 failing endpoints, worst -27.2 ps, all deep one-cycle logic), Runs 23 to 25 laid the grade out and planned its macro clocks, and Run 26 is the release run from a clean checkout of commit db8d523.

Run 26, ``make signoff`` from a clean checkout of commit db8d523, laid out the grade ``mre_1g`` and gave SIGNOFF PASS for it (29 checks passed; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable), passed every own check on it and then its release bars. In the same run both revisions of ``mre`` rebuilt their 1.0 and 1.1 DEFs byte for byte and gave SIGNOFF PASS, in the whole run and at the release bars.

====================================== ================================= ================================================
Target                                 Limit                             Measured (Run 26)
====================================== ================================= ================================================
Setup slack, SS with 5% OCV, 1,000 ps  >= 0                              +77.3 ps (sign-off slack)
Hold slack, SS and FF                  >= 0                              +30.5 ps SS, +7.9 ps FF (sign-off slack)
SLVT share of cells                    <= 35%                            0% (``make grade-checks``)
Idle power against full load, 1 GHz    <= 15%                            8.49%, SS with every Vt's leakage (own)
Static IR drop per rail                <= 3%, scaled macro powers        2.81% VDD, 2.14% VSS (sign-off ir)
Request, copy, node rate               >= 1.0, 2.0, 1.0                  1.0002, 2.0001, 1.0000 (sign-off bench)
First-copy latency                     <= 10 cycles                      9 (sign-off bench)
Outline                                mre's, 150.66 x 209.25 um         150.66 x 209.25 um (sign-off goals)
Pins                                   mre's 1.1 DEF, no change          532 pins, no change (``make grade-pins``)
Data transition, SS                    <= 160 ps                         142.1 ps (sign-off electrical)
Clock transition, SS                   <= 85 ps                          78.9 ps (own clock report)
Fanout                                 <= 32                             32 (sign-off electrical)
Macro clock offsets                    the plan, within 20 ps            19 of 19 pins (own macro clock slack)
Placed instances                       report, mre has 46,367            45,866 placed (sign-off), 51,008 before fill
====================================== ================================= ================================================

The grade lays out release 1.1's RTL with ``mre``'s floorplan and scripts. Its macro clocks are planned (design review G1): the node memory 40 ps late, the queue files 20 ps late, flood bank 0 and group 0's bitmap bank 30 ps late, and the resolver's other macros level with their registers, each within 20 ps, and the report holds setup on both sides at SS and hold at FF (Umangite-MRE specification, Macro clock offsets). Nothing called for SLVT, for moving a macro or for a change of RTL. ``make grade-views`` writes its views to ``build/mre_1g/views/``, with the files of release 1.0's table below and ``mre_1g_func.sdc`` for the functional mode, and the integration notes say what is the same as ``mre`` and what differs (Umangite-MRE integration notes, The 1 GHz grade).

The release bars, which allow nothing open and count no extra bench, gave in Run 26::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the main bench alone the grade's mutant bars read 28 of 30 (93.3%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%). Beside mutants 13 and 97 of ``mre``, mutant 29 survives at 1 ns, a stuck bit in quadrant 2's round-robin pick that the same bench catches at 1.111 ns. The bench is locked for this release, so it has no new test. The commits after db8d523 change only records, the overview and the checks page.

What is open in release 1.2:

- Revision B is not laid out at 1 GHz. Its moved link 3 budgets would leave its credit inputs about 21 ps short at 1,000 ps, by the design review's estimate, which was not checked here.
- The resolver's clock trunk is the grade's slowest clock net, 78.9 ps at SS against the 85 ps limit, with four macro buffers on it as ``mre``'s rule hangs them. The macro offset step keeps further buffers off it.
- Flood bank 0 and group 0's bitmap bank are planned 30 ps late, because the tree can't bring them earlier without loading that trunk.
- The grade's hold slack at FF is +7.9 ps in sign-off. A block's hold reads 4 to 6 ps worse in flat timing at a top, so the margin is small, as it is in ``mre`` (+8.8 ps).
- Mutant 29 (quadrant 2's round-robin pick) survives the bench at 1 ns, and the bench could not be changed in this release.
- Everything open in releases 1.1 and 1.0 (below) is open in 1.2 too, except the two clock-arrival scripts of the ECO, which are now one (``scripts/eco_clocks.py``).

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bits 6:3, one sticky flag for each quadrant's dropped copies (Umangite-MRE interface, Table access over APB). Nothing changes at the ports. The change went through the interface page, the model, the bench and the design review table first. The layouts were not laid out again: ``make eco2`` patches each revision's signed-off 1.0 layout, which the flow rebuilds byte for byte from the kept 1.0 netlist in ``release/1.0`` (Umangite-MRE specification, Release 1.1 ECO). Run 18 records the ECO's first form, Run 20 the isolation of the tapped nets that closed its transition misses, and Run 21 is the release run from a clean checkout of commit 914506e, the release 1.1 commit.

Run 21, ``make signoff`` from a clean checkout of commit 914506e, rebuilt both 1.0 layouts byte for byte, patched them, gave SIGNOFF PASS for ``mre`` and ``mre-revb`` (30 checks passed each; ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable, as in release 1.0) and passed every own check. The release bars gave SIGNOFF PASS for both revisions on the same build. Release 1.0 (Run 17) stays as delivered.

======================================= ================================ ==========================================
Bound or figure, each revision          Limit                            Measured (Run 21)
======================================= ================================ ==========================================
Cells added, moved or resized           at most 0.5% of 46,329           38 added (0.082%), none moved or resized
Cells removed                           only those the patch replaces    none
Clock cells                             unchanged                        unchanged
Clock arrival change at existing sinks  within 1 ps, SS and FF           0.905 ps SS, 0.473 ps FF
New flops' clock                        a leaf of the STATUS flops' gate 4 BUFx6f leaves of ``u_tables_gate``
Scan                                    one chain takes the new flops    chain 1, 1,101 flops; 8 of 8 shift
ECO netlist against the RTL             equivalent                       equivalent, both revisions
Setup and hold, SS and FF               >= 0                             +87.2 ps setup, +8.8 ps hold (sign-off)
Latency and rates                       unchanged                        9 cycles; 1.0002, 2.0001, 1.0000
Revision B's pins, budgets, 3% bound    unchanged                        link 3 south, 590 and 555 ps, 0 cells
Data transition, SS                     <= 160 ps                        142.7 ps
======================================= ================================ ==========================================

The 38 cells are the patch's 4 flops and 17 gates, 12 isolation buffers (``eco2_iso_*``) on 1.0 nets that the patch taps, and 5 repair buffers (``eco2_buf_*``); sign-off counts 74 nets rerouted. ``make eco2-views`` writes release 1.1's hand-off views to ``build/mre_eco2/views/`` and ``build/mre_revb_eco2/views/``, with the same files, modes and corners as release 1.0's below. The integration notes say what changes for the top (Umangite-MRE integration notes, section Changes in release 1.1): nothing at the pins, the outline or the constraints.

The release bars, which allow nothing open and count no extra bench, gave in Run 21::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

By the main bench alone the mutant bars read 29 of 30 over all modules (96.7%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%), with the survivors of release 1.0: the idle-gate mutant and mutant 97 (below). The commits from 914506e to the Run 21 record change only records, the overview, the pin page and its generator with that generator's test.

What is open in release 1.1:

- The exact cycle in which a drop meets its clearing write is checked only by the own check ``make status-meet``, since the main bench sees only the ports.
- Revision B's 3% bound against the base is judged by ``make eco-checks`` between the two 1.1 layouts, since each sign-off configuration now freezes its own 1.0 layout.
- The clock arrival bound is met with 0.095 ps to spare at SS: the new flops' own load on their leaves gives most of the change, and new wires that cross a macro on M4 and above add a little coupling to nearby clock wires.
- Everything open in release 1.0 (below) is open in 1.1 too.

Release 1.0
-----------

Release 1.0 is commit 506a4c2, and Run 17 is its release run. It rebuilt both revisions from a clean checkout, and their final DEFs are byte for byte those of Runs 15 and 16. The release bars, which allow nothing open and count no extra bench, gave::

    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release, by the main bench alone, the mutant bars read 29 of 30 over all modules (96.7%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%). The survivors are the idle-gate mutant and mutant 97 (below). The commits from 506a4c2 to the Run 17 record change only the record and the overview.

Targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

==================================== ============ ====================================================== ==========================
Target                               Limit        Measured                                               Run
==================================== ============ ====================================================== ==========================
Setup slack, SS with 5% OCV          >= 0         +87.2 ps                                               Run 17, sign-off slack
Hold slack, SS and FF                >= 0         +30.0 ps SS, +8.8 ps FF                                Run 17, sign-off slack
Request rate                         >= 1.0       1.0002                                                 Run 17, sign-off bench
Copy rate                            >= 2.0       2.0001                                                 Run 17, sign-off bench
Node rate                            >= 1.0       1.0000                                                 Run 17, sign-off bench
First-copy latency                   <= 10 cycles 9                                                      Run 17, sign-off bench
SLVT share of cells                  <= 35%       0%                                                     Run 17, ``make checks``
Idle power against full load         <= 15%       9.12% (SS, extracted)                                  Run 17, ``make checks``
Static IR drop per rail              <= 3%        2.53% VDD, 1.94% VSS                                   Run 17, sign-off ir
Clock-pin slew at TT                 <= 60 ps     38.5 ps                                                Run 17, sign-off clocks
Data transition, SS                  <= 160 ps    139.1 ps                                               Run 17, sign-off electrical
Fanout                               <= 32        32                                                     Run 17, sign-off electrical
Clock transition, SS                 <= 85 ps     63.6 ps                                                Run 17, own clock report
Die area (outline at RTL freeze)     <= 31,526    31,526 um2 (150.66 x 209.25 um)                        Run 17, sign-off goals
Placed instances (plan about 48,000) report       46,329 placed (sign-off); 51,348 routed before fill    Run 17, sign-off and checks
Revision B: cells added or moved     <= 3%        0 of 46,329                                            Run 17, sign-off goals
Revision B: clock arrival change     unchanged    at most 0.073 ps at SS, 0.033 ps at FF                 Run 17, ``make eco-checks``
==================================== ============ ====================================================== ==========================

Every figure in the table above is from Run 17, made from commit 506a4c2, and equals Run 16's. Figures that rest on the SRAM and register-file macros use their typical-only timing views, derated by 10%, and are estimates. The IR figure rests on an assumed array of feed points, which the integration notes state as a requirement on the chip.

Sign-off's timer does not hold clock pins to ``set_max_transition -clock_path``, so the clock transition limit of the constraints is judged by the project's own clock report (``make clock-report``), which reads every pin of the clock nets. Sign-off's electrical check passes on that limit without judging it, so no pending row stands for it.

Hand-off views
~~~~~~~~~~~~~~

Both revisions are handed off. ``make views`` writes the base revision's views to ``build/mre/views/`` and ``make eco-views`` writes revision B's to ``build/mre_revb/views/``. The integration notes (Umangite-MRE integration notes, section Hand-off views) describe the abstract, the constraints and how to read them.

================= ================================================== ============================================
File              Contents                                           Mode and corner
================= ================================================== ============================================
``mre.gds``       Layout with the standard cells merged in           n/a
``mre.lef``       Abstract: outline, signal pins, supply straps      n/a
``mre.v``         Final netlist, without taps and fill               n/a
``mre_slow.spef`` Extracted parasitics                               SS corner (0.63 V, 100 C)
``mre_fast.spef`` Extracted parasitics                               FF corner (0.77 V, 0 C)
``mre_slow.lib``  Timing model                                       functional mode, SS, from ``mre_slow.spef``
``mre_fast.lib``  Timing model                                       functional mode, FF, from ``mre_fast.spef``
``mre_func.sdc``  Constraints of the functional mode as signed off   functional mode (revision B has its own)
``mre_shift.sdc`` Constraints of scan shift as signed off            shift mode, the same in both revisions
================= ================================================== ============================================

There is no timing model of shift mode. The kit has one set of extraction rules, so the two SPEF files differ only in rounding, and the corner of each model comes from its cell libraries.

What is closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- SIGNOFF PASS for both revisions from a clean checkout, in the whole run and at the release bars (Run 17).
- Setup and hold in both modes at SS and FF with OCV, and the port budgets of both revisions.
- Rates and first-copy latency in the sign-off bench, on the RTL and on the final netlist.
- Logic: the final netlist proved equal to the synthesized one, the structure and clock-domain crossings checked, and revision B's netlist proved equal to the RTL.
- Layout: placement, macros, supply grid, routing, DRC and LVS, the die area and revision B's change share.
- Electrical: data transition, fanout and clock-pin slew at the sign-off limits, and static IR drop under 3% on each rail at the assumed feed points.
- Own checks: reset behaviour with unknowns, scan shift through all eight chains, SLVT share, instance count, idle power, the clock report and the macro clock arrivals beside their slack.

What is open in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The IR drop figure rests on an assumed array of feed points on the M9 straps. The integration notes state it as a requirement on the chip, and the chip's grid and bumps are not analysed here.
- The SRAM and register-file macros have typical-only timing views. Paths through them are timed with those views derated by 10%, so their slack is an estimate.
- The 85 ps clock transition limit of the constraints is judged only by the own clock report, since sign-off's timer ignores ``set_max_transition -clock_path``.
- Sign-off's ``rtl`` check proves all but 32 of its 27,917 compare points. The 32, the address inputs of the node macro (``u_walker.u_nodes.u_macro/addr_in``), rest on 20,000 random cycles.
- Only the extra bench (``tb/mre_idle_gates.sv``) checks that the root clock gates close when their units are idle. It looks inside the design, it does not count at a release, and by the main bench alone the mutant that keeps one gate open survives.
- Mutant 97 (the ``abandon`` flag of the table engine) survives. A bounded proof shows that it changes no output of the table engine from reset, but it covers that module only.
- The memories are empty cells in the GDS, since the kit's memories have no layout.
