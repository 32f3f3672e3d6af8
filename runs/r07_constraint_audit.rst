r07: time of the constraint audit
=================================

Sign-off's checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
share one audit of the constraints. On the routed layout it searches the
paths from or to each port, one port at a time on one thread, once with the
path exceptions held back and once with them, so its time is about twice the
number of ports times the time of one search. It never finished in r05. We
timed that search in a timing session of our own, with the same timer, on
the final layout of r06 (the frozen design) and on its placed layout, at SS,
for a sample of the data ports of every interface:

    make port-search-time SEARCH_SDC=constraints/func.sdc SEARCH_STEP=100
    make port-search-time SEARCH_SDC=constraints/shift.sdc SEARCH_STEP=100
    make port-search-time SEARCH_STAGE=3_place SEARCH_SDC=constraints/func.sdc SEARCH_STEP=200

with ``FLOW_WORK`` set to r06's flow folder. The ``shift`` variant keeps
every port budget and every hold check, and gives each data pin its delays
only on the group clocks of the registers on its paths, found by query
(``get_fanout`` and ``get_fanin`` against ``all_registers -clock``), where
the constraints as they are put every data pin on all four group clocks.

====================================== ===== ========== ========== ==========
layout and constraints                 ports mean ms    input ms   output ms
====================================== ===== ========== ========== ==========
routed, ``func``                       45    1,015      1,470      8
routed, ``shift`` as they are          45    6,642      9,635      15
routed, ``shift`` variant              45    5,876      8,525      9
routed, ``shift`` variant              12    7,828      8,538      18
routed, ``shift`` variant, no hold     12    7,443      8,118      14
false paths between groups
placed, ``func``                       23    332        508        3
placed, ``shift``                      23    314        480        3
====================================== ===== ========== ========== ==========

Searches to an output take milliseconds, and a search from an input takes
about as long as a full update of the arrivals. The port delays hardly
matter: the variant saves 12%, and the hold exceptions between the groups
about 5%. What sets the time is the routed ``shift`` graph itself. After
the tree the timer keeps its arrivals apart by launching clock pin, and in
``shift`` the data cones cross the four quadrants, so it holds 23.3 million
arrivals against 4.9 million in ``func`` (70,128 and 82,820 tags). Before
the tree, on the placed layout, both modes take about a third of a second.

With about 3,090 inputs and 1,390 outputs, two passes take:

====================================== ==================
audit                                  time, two passes
====================================== ==================
routed, ``func``                       about 2.5 hours
routed, ``shift`` as they are          about 16.5 hours
routed, ``shift`` variant              about 14.6 hours
placed, each mode (``signoff --early``) about 50 minutes
====================================== ==================

We keep the constraints as they are. The variant's 12% does not bring the
``shift`` audit within a session, and it would tie each pin's budget to
the netlist of the day. The ``func`` audit can finish, so it now has a
configuration of its own (``signoff/iocu_func.toml``, the ``func`` mode
alone), and the ``shift`` audit of the routed layout stays open as a fault
of the sign-off command in ``signoff/pending``, with these figures.

The placed figures also explain the time of CI, where ``signoff --early``
runs both modes' audits side by side for about 50 minutes, most of the
72 minutes measured at commit 55104eb. CI now starts the audit as soon as
the placed layout exists and runs the bench, its mutants and coverage and
the other checks beside it.

The ``func`` audit to completion
--------------------------------

The audit of ``func`` alone then ran on r06's final layout:

    signoff run signoff/iocu_func.toml --only clocks,sdc,constrained,exceptions -D flow=flow_r06 -j 2

It finished in 3.4 hours (12,320 s), at about 1.7 s a port in each pass:

    PASS  exceptions   3 of 3 items passed, 12315 s
    PASS  clocks       5 of 5 items passed, 12316 s
    FAIL  constrained  11 of 12 items passed, 12316 s
            fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en
    FAIL  sdc          10 of 12 items passed, 12320 s
            fail target/scan_clk: no mode defines a clock on it
            fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] shift matches no mode

The three items that failed exist only because this configuration leaves the
``shift`` mode out (``scan_en`` is then held at 0, and ``scan_clk`` and the
``shift`` limits find no mode); every item of the routed ``func`` layout
passed. The ``shift`` audit of the routed layout was not run to completion.
