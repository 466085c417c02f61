Run 27: revision B of the 1 GHz grade, measured and laid out
============================================================

This run is the first step of ``mre_1g-revb``, revision B's top-level I/O ECO on the grade's release 1.2 layout. It was made on the working tree, with the scripts of commits 973299a and e166085 and the build of Run 26's grade (final DEF ``d57fe383...``). It timed the grade's layout with revision B's constraints before any change, ran the ECO's stages, tried the sizing stage on the credit path, and ran the level's own checks and a whole sign-off with ``--record``.

Measure first
-------------

``eco/constraints/mre_1g_revb_func.sdc`` is the grade's functional SDC with revision B's budgets (request inputs 590 ps, link 3 555 ps). OpenROAD's timer (``scripts/budgets.tcl``) read the grade's final DEF and SPEF with it at SS and FF, before any change, and then the ECO's final DEF and SPEF. The plan had estimated about +3 ps on the request inputs and -21 ps on the credits from ``mre-revb``'s figures::

    before:  budget request_in   max slack     70.2 ps from req_valid to u_req_in.ready_q$_SDFF_PP1_/D
    before:  budget credit_3     max slack      9.7 ps from eg3_credit[8] to clockgate$_207/ENA
    after:   budget request_in   max slack     70.2 ps from req_valid to u_req_in.ready_q$_SDFF_PP1_/D
    after:   budget credit_3     max slack     15.9 ps from eg3_credit[8] to clockgate$_207/ENA

============================ ============= ============= ============= =============
Worst path (ps)              Before, SS    After, SS     Before, FF    After, FF
============================ ============= ============= ============= =============
Request inputs, setup        +70.2         +70.2         +225.4        +225.4
Request inputs, hold         +45.8         +45.8         +17.1         +17.1
Link 3 credits, setup        +9.7          +15.9         +220.4        +223.5
Link 3 credits, hold         +95.1         +95.0         +31.4         +29.3
Link 3 outputs, setup        +152.1        +154.1        +281.2        +282.9
============================ ============= ============= ============= =============

The credit path, read through at SS after the ECO: the clock reaches the reference register ``u_walker.context_bucket[5][1]`` at 425.5 ps (late) and the clock gate ``clockgate$_207`` at 299.6 ps (early), 125.9 ps apart. The data leaves the port at 986.2 ps and passes two hold buffers (41.1 and 40.7 ps), the input buffer (32.3 ps) and two OR5 gates (54.6 and 45.0 ps) to arrive at 1,199.9 ps, against a required time of 1,215.8 ps after 35 ps of uncertainty and the gate's 48.8 ps setup check. Moving the pin to the south edge shortened the wire into the port (9.8 to 5.8 ps) and the first hold buffer's load (43.3 to 41.1 ps), which is the 6.2 ps gained. The request path did not change: the input buffer, two hold buffers, an AO21, a NAND2 and a hold buffer into ``u_req_in.ready_q``.

A first pass at SS on OpenROAD's own extraction of the routed ECO read +24.0 ps on the credits, the same as sign-off, whose extraction also puts the gate's clock 5.6 ps later than the flow's SPEF does. The table keeps the flow's SPEF on both sides, so that the comparison is like for like.

The ECO
-------

``make grade-revb`` ran the stages of ``mk/eco.mk`` on the grade: the pins, the route of link 3's 57 nets with the 1,572 clock nets held as special nets, the sizing stage, the buffer repair and the finish. Each stage took under two minutes::

    Pins: 41 on the south edge from plan x 142.4 to 151.8 for eg3_data* eg3_valid
    Pins: 16 on the south edge from plan x 130.5 to 138.5 for eg3_credit*
    revb_route: 1572 clock nets held as special nets, 71959 shapes
    revb_route: 0 violations after routing
    splice_nets: 57 nets spliced, 1572 clock nets kept as they were
    revb_size: no edits listed, design unchanged
    revb_repair: before repair slow_setup 7.9 slow_hold 31.8 fast_setup 221.8 fast_hold 10.0
    revb_repair: 0 cells added or resized, 0 nets to route
    revb_finish: 0 routing violations

No path failed, so the sizing list stayed empty and the repair changed nothing. The final DEF's SHA-256 is ``3d850f39...``, and it came out the same in a second run of the stages. ``make eco`` rebuilt ``mre-revb``'s 1.0 DEF with the shared stages byte for byte (``1fdc2ee5...``).

The flow's own timer reads the credit path at +2.7 ps in the ECO's final timing report, 13.2 ps below OpenROAD's timer on the same SPEF. That difference is in the clock-gating check and was not looked into further, since sign-off's figure is the one released.

Sizing stage trial
------------------

The sizing stage was tried on the routed design (``2_route.def``) with three lists in a scratch folder:

=============================================== ================================================================
List                                            Result
=============================================== ================================================================
``hold12634``, ``hold12635`` to                 3 cells changed, 0 nets to route. Flow's worst setup at SS
``BUFx4_ASAP7_75t_L``, ``input668`` to          +7.9 to +19.0 ps, hold at FF +10.0 ps before and after
``BUFx2_ASAP7_75t_L``
``swap _40859_ A E``                            Refused: setup at SS fell from +7.9 to -1.8 ps, so the late input
                                                is slower on pin E
``input668`` to ``BUFx4_ASAP7_75t_R``           Refused: another footprint
=============================================== ================================================================

The first list would give the credit path about 11 ps more, but the path meets its budget without it, so the release list is empty.

Checks
------

``make grade-revb-checks`` and ``make grade-revb-equivalence``::

    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    idle_power mre.v: PASS, idle at 8.49% of full load, against at most 15% (SS libraries, mre_slow.spef, period_ns=1)
    clock_report: PASS at corner SS
    clock_report: PASS at corner FF
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    macro_clock_slack: PASS at corner FF, 19 macro clock pins of 14 macros
    eco_pins: PASS
    eco_changes: PASS, 0 of 45866 placed cells of the base added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_clocks: 1572 clock nets in the base, 1572 of them wired exactly as before
    eco_clocks slow: 10381 clock pins, 1570 clock cells; largest change 0.155 ps
    eco_clocks fast: 10381 clock pins, 1570 clock cells; largest change 0.077 ps
    pin_list: Revision B of the 1 GHz grade: 532 pins, 0 changes against revision B 1.1
    Verdict: EQUIVALENT (exit 0)

The floorplan check passed with ``--revision-b``, which takes link 3 on the south edge in its east quarter. The pin comparison was seen to fail on the grade's own DEF, whose link 3 is on the east edge (57 changes against revision B 1.1).

A first run of the checks failed ``eco_clocks`` with a missing DEF, because the equivalence target was started beside it and its make ran the ECO's final stage again. The checks were run again alone. Later a picture was made with the thread count overridden on the command line, which changed the command in the stamps, so make ran the grade's stages and the ECO again at 4 threads. Both final DEFs came out the same (``d57fe383...`` and ``3d850f39...``).

Sign-off
--------

A whole sign-off of ``signoff/mre_1g_revb.toml`` with ``--record`` ran in a second checkout of the same files on the same build, with the testbench of release 1.2. It wrote the level's rows of ``runs/signoff.csv``. The lock check was not applicable there, since that checkout has no locked limits beside it::

    SIGNOFF PASS mre_1g-revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.023955 hold_slack_ns=0.006957 ... power_mw=86.172 ... eco_changed_pct=0

=================================== ================= =========================
Figure (Run 27, sign-off)           Limit             ``mre_1g-revb``
=================================== ================= =========================
Setup slack, SS (link 3's credits)  >= 0              +24.0 ps
Hold slack, FF                      >= 0              +7.0 ps
Cells added, moved, resized         <= 3%             0 (0%), none removed
Placed cells                        report            45,866
Power, workload full load           report            86.2 mW
Static IR drop                      <= 3%             2.81% (19.7 mV)
Clock skew                          report            32.4 ps
=================================== ================= =========================

The worst hold path at FF (+7.0 ps, the grade's was +7.9 ps) runs from ``scan_in[3]`` to ``u_lag.designated[398]`` in functional mode. Its budget counts from the reference register near the mean clock arrival, and the ECO's clock changes of a few tenths of a picosecond moved that pick.
