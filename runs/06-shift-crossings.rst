Run 06: hold on the clock crossings in shift mode
=================================================

The first routed layout met setup and hold in the functional mode, but shift mode missed hold by 174 ps at SS and 106 ps at FF, on 50 ends at SS. All ran from ``apb_clk`` registers into ``clk`` registers: the toggle into its synchronizer and the held APB address and data into the table engine.

In shift mode the tester runs both clocks from one source, so sign-off times the crossings at a common edge. The ``apb_clk`` tree has 93 sinks and a latency of about 180 ps, the ``clk`` tree about 440 ps, so data launched on ``apb_clk`` arrives before the ``clk`` register's hold window closes. The functional constraints false-path hold between the two clocks, so the flow never saw or repaired these paths.

The flow's constraints now take back the hold side of both false paths (``unset_path_exceptions -hold``). The setup side keeps the crossing bound of one core period, which these paths meet by far, so the hold buffers cost nothing in function.

====================== =============== ==============
Figure (routed, SPEF)  Before          After
====================== =============== ==============
func setup SS / FF     +2.1 / +371.6   +61.3 / +363.7
func hold SS / FF      +19.5 / +8.2    +15.4 / +6.8
shift hold SS / FF     -174.4 / -105.7 +15.4 / +6.8
Setup margin in repair 0 ps            30 ps
====================== =============== ==============

The setup margin of 30 ps was added in the same run, since setup had fallen by 45 ps from global route to the extracted layout. Balancing the two trees instead would have needed about 250 ps of delay at the root of ``apb_clk``; it was not tried.
