Run 29: the flow's timer against OpenROAD's on one clock-gating check
=====================================================================

On ``mre_1g-revb`` the flow's final timing report read link 3's credit check into ``clockgate$_207`` at +2.7 ps, OpenROAD's timer (``scripts/budgets.tcl``) read +15.9 ps on the same DEF and SPEF, and sign-off +24.0 ps (Run 27). The compact derivative is judged at placement and global route with the flow's timer, so the 13 ps between the two timers was traced first. The run used Run 28's ``mre_1g-revb`` layout (final DEF ``3d850f39...``, ``mre_slow.spef``) and ``eco/constraints/mre_1g_revb_func.sdc`` in sessions of the layout tool (the flow's timer) and of OpenROAD, in a scratch folder outside the repository.

Cause
-----

The constraints count each port budget from the mean clock arrival at the port registers. Sign-off's SDC procedure ``at_mean_arrival`` finds it by picking the register clock pin nearest the mean when the SDC is read, and the input delay keeps that pin. ``flow/timing.tcl`` read the SDC before ``setRC.tcl`` and the SPEF, so the procedure saw the clock nets without wire load, found a mean of 286.2 ps and picked ``u_resolver.queue[129]$_DFF_P_/CLK``. On the real wiring that pin's late arrival is 438.7 ps, 13.2 ps after the pin nearest the true mean (``u_walker.context_bucket[5][1]$_DFFE_PP_/CLK``, 425.5 ps), which ``scripts/budgets.tcl`` picks because it reads the SPEF first. The written constraints show the pick::

    set_input_delay 555.0000 ... -max -add_delay -reference_pin [get_pins {u_resolver.queue[129]$_DFF_P_/CLK}] [get_ports {eg3_credit[8]}]

Both paths have the same data delays, capture clock, setup time (48.8 ps), uncertainty (35 ps), CRPR (0) and derates. The whole difference is the reference arrival:

=========================================== ============================= ==========
Session                                     Reference pin at ``read_sdc`` Slack (ps)
=========================================== ============================= ==========
Layout tool, flow's order (SDC, RC, SPEF)   ``u_resolver.queue[129]``     +2.7
OpenROAD, the flow's order                  ``u_resolver.queue[129]``     +2.7
OpenROAD, ``scripts/budgets.tcl`` (SPEF     ``u_walker.context_bucket``   +15.9
first)                                      ``[5][1]``
Layout tool, RC and SPEF before the SDC     ``u_walker.node_word[29]``    +16.2
=========================================== ============================= ==========

The two timers agree within 0.3 ps in either order. The 0.3 ps left with the SPEF first is a tie: their means differ by 0.05 ps, so each picks another register 0.0003 ps from its mean.

Fix
---

No setting of the timers is involved, only the order of the script. ``flow/timing.tcl`` reads the parasitics before the constraints when the level's settings set ``MRE_SPEF_FIRST``, as ``flow/mre_compact.mk`` does (commit d161c72). The earlier levels keep their order, so their reports stay as released. The same pick moves every port budget of the flow's reports. In the flow's order the request inputs of ``mre_1g-revb`` read +56.9 ps, where OpenROAD's timer reads +70.2 ps with the SPEF first, and the outputs read about 12.6 ps too well (``eg3_valid`` +120.2 ps in the flow's order, +107.6 ps with the SPEF first).

Not settled
-----------

- On outputs the two timers still differ by more than the reference pin: with the SPEF first, the layout tool reads ``eg3_valid`` at +107.6 ps with the pin's early arrival and 13.9 ps of CRPR, and OpenROAD at +154.1 ps with its late arrival and no CRPR. Which of the two sign-off follows was not checked; its setup report lists no output path of link 3.
- The layout stages read the constraints at their own stage, on the parasitics of that stage, and were not traced: their reference pins can differ from the final ones by a few picoseconds too.
- The other levels' fast, typical and shift reports were not rerun.
