Run 01: the testbench on the first complete RTL
===============================================

The twelve runs of the testbench were run on the first complete RTL with ``signoff run signoff/mre.toml --only lock,design,bench`` (sign-off 1.6d, Verilator 5.046). All three checks passed, and the bench took 36 s for the twelve runs together.

The first attempt at a bench kept every test as a task of the top module. Verilator inlines module tasks at every call site, and the C++ compile of that bench took 17 minutes. The tests were moved into class methods reached through an interface, and the build fell to about 25 s.

Two rules of the interface page were found wrong by the run and changed before it passed:

* The order of list copies at one node was promised between any two requests. Two groups whose lists share a tail can't keep it while the walker reads one node per cycle, because a younger request to a short list reaches a shared node before an older request to a longer list. The rule now holds between requests to the same group.
* A request accepted before an APB write started was promised the old entry. A request that waits in the engine while the write lands can read the new one, so such requests may now see either.

============================== ======== ======
Figure                         Measured Goal
============================== ======== ======
``bench_request_rate``         1.0002   >= 1.0
``bench_copy_rate``            2.0001   >= 2.0
``bench_node_rate``            1.0000   >= 1.0
``bench_first_copy_latency``   9        <= 10
``bench_copy_rate_random``     1.9998
``bench_request_rate_blocked`` 1.0002
``bench_node_rate_blocked``    0.9795
============================== ======== ======

The same figures came out after ``WALKER_CONTEXTS`` was raised to 12, except ``bench_node_rate_blocked``, which read 0.9804. Coverage and mutants were not run in this run.
