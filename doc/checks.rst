Umangite-MRE checks
===================

The sign-off command checks the testbench, equivalence, timing, the layout and the power grid of ``mre``. A few targets of the block are outside what it measures, and we check those with short scripts of our own. Each script takes its inputs as arguments, so the same script runs on the synthesized netlist now and on the clock-tree, routed and final databases as they appear. Every script exits 0 when its check passes, 1 when it fails, and 2 when it cannot run. A missing or unreadable input, a line it cannot parse, a simulation that ends without a verdict or a report without the section the script reads is always a failure, never a pass.

Checks
------

================== ============================== ===================================================== =============================================
Make target        Script                         What it measures                                      Limit
================== ============================== ===================================================== =============================================
``xcheck``         ``scripts/xcheck``             Control outputs in a four-state simulation after the  Every control output known at every edge
                                                  minimum reset, on the RTL and on a netlist
``vt-share``       ``scripts/vt_share.py``        SLVT cells as a share of the standard cells of a      At most 35% (the specification's SLVT limit)
                                                  netlist or DEF
``instance-count`` ``scripts/instance_count.py``  Standard-cell instances of a DEF before fill          Report only, against the planned 48,000
``scan-shift``     ``scripts/scan_shift``         A pattern shifted through every chain of the stitched Every chain returns its pattern after its
                                                  netlist                                               length, with the polarity its description
                                                                                                        gives
``idle-power``     ``scripts/idle_power``         Standard-cell power in the workload's idle phase as a At most 15% (the specification's idle power
                                                  share of its full-load phase                          limit)
``clock-report``   ``scripts/clock_report.tcl``   Setup slack at each root gate's enable, insertion     Every root gate's enable slack zero or better;
                                                  delay and skew of each clock, each root gate's        every clock-net pin within the clock
                                                  subtree, the port registers and the macros, and       transition limit; every section found; the
                                                  the slew on every clock-net pin                       rest is reported
``macro-clock-``   ``scripts/macro_clock_slack``  Arrival at each macro clock pin beside the worst      Every macro and clock pin found, with a setup
``slack``          ``.tcl``                       setup and hold slack into and out of the macro, at    and hold path on each side and hold zero or
                                                  SS and at FF, and with a plan of offsets, each pin's  better; with a plan, each offset within its
                                                  offset against it                                     tolerance
``status-meet``    ``scripts/status_meet.py``     The status test with a monitor bound into the table   The bench passes, and a drop meets its
                                                  engine: the drop flags where a drop and the clearing  clearing write in every quadrant
                                                  write of its flag take effect in the same cycle
================== ============================== ===================================================== =============================================

``make grade-checks`` runs the same checks on the 1 GHz grade's final layout (``build/mre_1g/final/``), with the grade's design file and constraints and its plan of macro clock offsets (``flow/macro_offsets_1g.tsv``), and adds the floorplan check and ``make grade-pins``, which compares the grade's pins and die with the base revision's release 1.1 DEF and fails on any change (``scripts/pin_list.py --unchanged``). ``make slack-histogram`` (``scripts/slack_histogram.tcl``) sorts every setup endpoint of a layout by unit and path kind, and fails on an endpoint that it can't place in either.

``make checks`` runs all eight on the final design (the last on the RTL), as the sign-off target does after its own run: the netlist, DEF and parasitics in ``build/mre/final/``, and the routed DEF before fill for the count. ``make checks-early`` runs the first five before the clock tree exists, on the synthesized netlist and the placed design. Every check runs even when another fails, and any failure fails the target. ``make test-checks`` runs every script on its bad input (below). The simulations run through ``tools/simulate`` and take a few seconds each. The idle power check takes a few minutes, most of it in reading the libraries twice, and the clock report under a minute a corner.

Inputs
------

Each target has a variable for its input. Its default is the synthesized or placed design, and for the clock report the clock-tree stage. Other stages are given on the command line, for example ``make idle-power POWER_NETLIST=build/mre/final/mre.v``. A database of the layout flow is read through a DEF that ``tools/odb_to_def.tcl`` writes from it: the rule ``build/checks/def/STAGE.def`` makes one from any stage in the flow's results, such as ``4_cts`` or ``5_2_route``.

================== =========================================== ==================================================================
Variable           Default                                     On the final design
================== =========================================== ==================================================================
``XCHECK_NETLIST`` synthesized netlist                         final netlist (``build/mre/final/mre.v``)
``VT_DESIGN``      synthesized netlist                         final DEF or netlist
``COUNT_DEF``      placed DEF (``build/mre/place/mre.def``)    routed DEF before fill (``build/checks/def/5_2_route.def``)
``SCAN_NETLIST``   placed netlist, chains in                   final netlist, same chain description
                   ``build/mre/scan/chains.json``
``POWER_NETLIST``  synthesized netlist                         final netlist, with ``POWER_SPEF`` and ``POWER_CORNER=SS``
``CLOCK_DEF``      ``build/checks/def/4_cts.def``              final DEF, with ``CLOCK_SPEF_SS`` and ``CLOCK_SPEF_FF``
================== =========================================== ==================================================================

Scratch files go to ``build/checks/``.

Four-state reset check
----------------------

The testbench ``tests/xcheck_tb.sv`` is a small top of its own, not the sign-off bench. It starts with both resets low and every input at 0, and releases both resets at the end of the minimum reset of the interface page (Umangite-MRE interface, Resets): 8 rising edges of ``clk`` and 4 of ``apb_clk``. From then on it samples ``req_ready``, ``eg0_valid`` to ``eg3_valid``, ``rel_valid``, ``apb_pready`` and ``apb_pslverr`` 1 ps ahead of every rising edge of either clock, and any value other than 0 or 1 is an error. The stimulus is 300 idle ``clk`` cycles, the APB writes of the table entries that one flood request reads (flood membership, isolation row, LAG map entry of the ingress port and one designated mask), a read of ``STATUS``, the request itself and 300 more idle cycles. The run must also see exactly one copy and one release, so that a stimulus that never reached the engine cannot pass.

The RTL runs with the kit's clock-gate model. A netlist runs with the kit's cell models, with their timing blocks off, and our macro models from ``tb/models/``. The kit has RVT models only, so the script writes LVT and SLVT copies of them under its work folder at each run.

SLVT share
----------

The script counts the instances whose cell ends in ``_ASAP7_75t_R``, ``_L``, ``_SL`` or ``_SRAM`` and takes the ``_SL`` ones as SLVT. Taps, fill and decap cells are left out of both counts, because fill alone would dilute the share. A DEF is read from its ``COMPONENTS`` section and a netlist statement by statement, and a statement that is neither a declaration nor a cell instance fails the check.

Instance count
--------------

The count covers every standard-cell instance of the DEF, taps included, and leaves out fill and decap cells and the macros, so a final DEF and the routed DEF before fill give the same count. The script prints the count and its ratio to the planned 48,000. It fails only when the DEF cannot be read, or when its ``COMPONENTS`` section holds another number of entries than it declares.

Scan shift
----------

The testbench ``tests/scan_shift_tb.sv`` drives both clocks from one 100 MHz source, as in shift mode, resets the design, releases the resets and raises ``scan_en``. Each chain shifts its own 16-bit LFSR sequence in through its ``scan_in`` bit. After as many edges as the chain has flops, the bit on its ``scan_out`` must equal the bit sent that many edges earlier, inverted when the chain inverts, for 128 edges in a row. A chain that is one flop short or long, broken, or crossed with another fails.

After the flush, ``scan_en`` falls for one capture edge of both clocks and rises again for four shift edges, which are not compared. The layout gives the paths from ``scan_en`` two core cycles, so at every rising edge of ``clk`` and ``apb_clk`` the bench checks that ``scan_en`` has not changed within the last 2,222 ps; a change in the same time step as an edge fails too. The run must see exactly three changes of ``scan_en``. ``--scan-en-margin-ps N`` moves each change to N ps ahead of the next rising edge, which is the bad input of this assertion.

The script takes from the chain description only what it states: each chain's ports, its flop count and the polarity of each cell. The flop count must match the flops the chain lists. A missing netlist or chain description fails with "no stitched netlist".

Idle power
----------

The workload run of the testbench (``+test=workload``) prints the bounds of a full-load phase and an idle phase (Umangite-MRE interface, Figures of the workload run). The script first runs the workload on the netlist to get those bounds, then runs it twice more under ``tests/power_tb.sv``, which instantiates the bench and writes a VCD of ``dut`` over one window and ends the run there. Each window is the middle microsecond of its phase, or the whole phase when it is shorter. OpenROAD then reads the netlist with the typical libraries (``--corner SS`` for the slow ones), the functional constraints and the VCD, and reports power. A routed netlist can bring its parasitics (``--spef``, or ``POWER_SPEF`` in make), without which only pin loads are counted.

Standard-cell power is the sum of the sequential, combinational and clock groups of ``report_power``. The macro group is left out, because the limit is set on standard-cell power. The VCD must annotate every pin of the netlist, so that a window that misses part of the design cannot give a low figure.

Clock report
------------

The script runs in OpenROAD at one corner a run, and ``make clock-report`` runs it at SS and FF. It reads a DEF with its clock tree and either the routed parasitics of that corner or an estimate from the placement. Arrivals are nominal, without the derates of the constraints, which are timing margins and not part of the tree.

The root clock gates are the gates that the clock reaches with every gate's own arcs switched off, named ``*.u_icg`` as the flow's floorplan names them. For each one the report gives the setup slack at its enable pin with the constraints' derates and uncertainty, the register that the worst path starts from and its distance from the gate. Synthesis also infers gates on the first level, which are counted but not judged.

Arrivals are the nominal late rising arrivals at the clock pins. For each clock the report gives the registers, the port registers and the macro clock pins as separate groups, and then one group for each root gate's subtree, with its registers and macros. The port registers are the first registers behind each input and ahead of each output, found through up to ten cells of port and hold buffers, with the clock, reset and scan ports left out. For each group the report gives the count, the earliest, mean and latest arrival (the insertion delay) and their spread (the skew), with the pins of the earliest and latest arrival.

The timer does not hold clock pins to ``set_max_transition -clock_path``, so the report reads that limit from the constraints' text and checks the slew of every pin on the nets that the DEF marks as clock nets against it, drivers and macro clock pins included.

Macro clock pins are the pins that the macros' Liberty views mark as clocks, so the register files count with their read and their write clock (19 pins in all). Each is listed with its arrival.

The report fails when a root gate's enable slack is negative or has no setup check, when a macro has no Liberty view or no clock pin, when a macro clock pin is on no net or on a net that carries no clock, when a clock-net pin is over the clock transition limit or the constraints set none, when no root gate is found or one is not on the first level, when a clock has no tree or reaches no register, and when the port register, macro or subtree section is empty. Every reason is printed before it exits.

Bad inputs
----------

Each script has been seen to fail on a small bad input in ``tests/cases/``, and ``make test-checks`` repeats that. The same tests show that the good counterpart passes.

=================================== ===================== ================================================================
Bad input                           Script                Expected failure
=================================== ===================== ================================================================
``mre_reset_sync_cut.sv``           ``xcheck``            The reset synchronizer without its asynchronous clear: ``rst``
                                                          is never asserted and the control outputs stay unknown
``vt_share_over.v``                 ``vt_share.py``       Two of three logic cells SLVT
``components_cut.def``              ``instance_count.py`` A DEF cut short inside ``COMPONENTS``
``scan_short_chain.v`` and          ``scan_shift``        Chain 5 skips its first flop, one short of its description
``scan_short_chain.json``
``--scan-en-margin-ps 500`` on the   ``scan_shift``        ``scan_en`` changes 500 ps before a clock edge, inside the two
mended short chain                                        core cycles that the layout gives it
``workload_no_idle.log``            ``idle_power``        A workload log without the idle phase's bounds
``power_report_no_macro.log``       ``idle_power``        A power report without its macro row
``clock_no_tree.def`` and           ``clock_report.tcl``  Two registers straight on the clock port, with no tree
``clock_no_tree.sdc``
``clock_gated.def`` with            ``clock_report.tcl``  A gated tree at a 100 ps period: the root gate's enable misses
``clock_gate_short_period.sdc``                           setup (the same DEF with ``clock_gated.sdc`` at 1,111 ps passes)
``clock_gated.def`` with            ``clock_report.tcl``  A clock transition limit of 1 ps, which no clock edge meets, and
``clock_gated_slow_edge.sdc``                             constraints that set no clock transition limit at all
``clock_regfile_open.def``          ``clock_report.tcl``  A register file's write clock left off its net, and in a second
                                                          case put on a data net (``clock_regfile.def`` passes)
``macro_slack_no_read.def``         ``macro_clock_slack`` A macro whose read side has no setup path (``macro_slack.def``
                                    ``.tcl``              passes)
``macro_slack_hold_short.sdc``      ``macro_clock_slack`` A minimum delay that makes hold into the macro negative at FF
                                    ``.tcl``
``macro_slack_offsets_far.tsv``     ``macro_clock_slack`` A plan whose offset the macro misses, and in the tests a plan
                                    ``.tcl``              line that matches no pin and one that can't be read
``macro_slack.def`` with a chain of ``macro_clock_slack`` Passes: the tree net is found past a delay buffer and a
buffers, written by the test        ``.tcl``              repeater (with the rule of one repeater it failed)
``pin_list_cut.def`` with a moved   ``pin_list.py``       A pin moved against the earlier DEF under ``--unchanged``
pin, written by the test
The macro case with a link 3 pin    ``check_floorplan``   Under ``--revision-b``, link 3 on the east edge and on the west
on an edge, written by the test     ``.py``               part of the south edge; without it, link 3 on the south edge
A missing SPEF, constraints with no ``slack_histogram``   The histogram can't time or classify the design
clock, an unknown unit              ``.tcl``
``mre_tables.sv`` with the clear     ``status_meet.py``    The clear winning over a drop of its own cycle, planted by the
made to win, written by the test                          test in a copy of the RTL file: the monitored trial reads the
                                                          flag clear
=================================== ===================== ================================================================

Release 1.1 ECO checks
----------------------

The ECO of release 1.1 is held to its bounds (Umangite-MRE specification, Release 1.1 ECO) by ``make eco2-checks``, once for each revision against that revision's 1.0 layout:

=========================== ==================================================================== ===============================================
Script                      What it measures                                                     Limit
=========================== ==================================================================== ===============================================
``scripts/eco_changes.py``  Placed cells added, moved, resized and removed against the start DEF At most 0.5% changed, and only the cells that
                            (``--patch``), fill, decap and taps left out                         the patch lists removed, every one of them
``scripts/eco_clocks.py``   Clock cells and the arrival at every clock pin of the start, at SS   No clock cell changed, every existing pin
                            and FF (``--new-sinks``, ``--leaf-of``, ``--tree``)                  within 1 ps, each new clock pin on a leaf below
                                                                                                 the gate of the ``STATUS`` flops
``scripts/eco_scan.py``     The ECO's chain description against the start's and the DEF          The new flops in one chain, every start flop
                                                                                                 kept, eight chains
``scripts/scan_shift``      A pattern through every chain of the ECO netlist                     Every chain returns its pattern
=========================== ==================================================================== ===============================================

``make eco-checks`` compares revision B's 1.1 layout with the base's, for revision B's own bounds, and ``make eco2-equiv`` proves each ECO netlist equal to the RTL, with the new flops given their synthesized names (``scripts/eco_names.py``). The ECO's finish step runs the same clock script on its own layout, with the leaves that the apply step loaded (``--leaf-nets``), and the stage fails when a clock pin moves by more than 1 ps or a new clock pin is not on a leaf of the start. Until release 1.1 the stage had a copy of its own (``eco/eco2_clocks.py``), which judged the same things and was removed. The tests in ``tests/test_eco_checks.py`` give each script bad inputs: a removal the patch does not list and a listed one not made, a new clock pin on a leaf of another gate or above the leaves, the new flops split over two chains, a start flop lost from its chain, a new flop without scan, and a register missing from the netlist that ``eco_names.py`` renames.

Revision B of the 1 GHz grade
-----------------------------

``make grade-revb-checks`` runs on ``mre_1g-revb``'s final layout (``build/mre_1g_revb/final/``) the checks of ``make grade-checks``, with the level's functional constraints and the grade's chain description, since the ECO leaves the chains alone. The floorplan check runs with ``--revision-b``, which wants link 3 on the south edge in its east quarter. Against the grade's release 1.2 layout it adds the checks of revision B's ECO (Umangite-MRE specification, Revision B of the 1 GHz grade):

=========================== ==================================================================== ===============================================
Script                      What it measures                                                     Limit
=========================== ==================================================================== ===============================================
``scripts/eco_pins.py``     Link 3's pins on the south edge, every other pin against the grade,  Every budget as in revision B, no other pin
                            and revision B's budgets in the level's constraints                  moved
``scripts/eco_changes.py``  Placed cells added, moved, resized and removed against the grade     At most 3% changed, none removed
``scripts/eco_clocks.py``   Clock cells, clock wiring and the arrival at every clock pin, at SS  No clock cell or clock wire changed, every pin
                            and FF                                                               within 1 ps
``scripts/pin_list.py``     All 532 pins, layer and box, and the die, against ``mre-revb``'s     No change (``make grade-revb-pins``)
                            release 1.1 DEF
=========================== ==================================================================== ===============================================

``make grade-revb-equivalence`` proves the ECO netlist equal to the RTL, with the grade's synthesis and its hints beside it. In Run 27 the pin comparison was seen to fail on the grade's own DEF, whose link 3 is on the east edge.


Compact derivative
------------------

``make compact-checks`` runs on ``mre_compact``'s final layout (``build/mre_compact/final/``) the checks of ``make grade-checks``: the four-state reset check on the RTL and the final netlist, the SLVT share, the instance count, scan shift through all eight chains, idle power at 1,111 ps with the SS libraries and the layout's SPEF, the clock report and the macro clock slack at SS and FF, the floorplan check and the pin check. Two of them take the level's own figures. ``scripts/check_floorplan.py`` runs with ``--utilization 65 --aspect 1.3 --max-die-area 25221``, which hold the starting utilization to 65% +- 2, the core's height over width to 1.3 +- 0.01 and the die to at most 25,221 um2, besides the checks of every level. Its tests fail a compact-sized case on ``mre``'s figures, an ``mre``-sized case on the compact's and a die of 25,225 um2. ``scripts/pin_list.py --same-order`` wants every pin on the edge and layer, and in the order along the edge, that it has in the base revision's release 1.1 DEF, on the level's own die (``make compact-pins``). It was seen to fail against revision B's DEF, whose link 3 is on the south edge (Run 30), and its tests fail a swapped pair and a pin on another edge.

``make compact-equivalence`` proves the final netlist equal to the RTL, with ``mre``'s synthesis and its hints beside it, since the derivative is laid out from that netlist.
