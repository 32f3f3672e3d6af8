Runs
====

One row for each run that decided something. Slack is setup at SS in
``func``, area is standard cells without the 1,724 um2 of macros, and a dash
means the stage did not reach the figure.

==== ======== ============ ======== ======== ====== ========= ===== ======== ========
run  commit   stage        WNS ps   TNS ps   hold   overflow  DRC   area um2 cells
==== ======== ============ ======== ======== ====== ========= ===== ======== ========
r01  f0f0c6e  synthesis    -351     -21,500  \-     \-        \-    10,527   72,096
r01  9206d76  synthesis    \-       \-       \-     \-        \-    10,066   69,018
r02  58edddd  placement    +129     0        \-     \-        \-    \-       77,271
r03  e0c6ab5  GDS          +142     0        +9.3   34 tracks 0     \-       91,836
r04  b785058  GDS          +132     0        +4.2   64 tracks 0     \-       \-
r05  5681a83  sign-off     +132     0        +4.2   64 tracks 0     12,871   86,858
r06  15578bf  GDS          +84      0        +1.5   25 tracks 0     12,951   87,284
r07  71c6aad  audit timing \-       \-       \-     \-        \-    \-       \-
r08  15578bf  GDS          +119     0        +14.0  8 edges   0     \-       86,798
r09  1fa4c65  sign-off     +84      0        +12.1  85 edges  0     14,077   94,891
r10  d9f3e81  sign-off     +50      0        +11.9  56 edges  0     14,091   95,440
r11  adcc4a3  sign-off     +138     0        +11.9  9 edges   0     14,129   95,091
r12  2a7eb67  sign-off     +138     0        +11.9  9 edges   0     14,129   95,091
r13  7e78744  audit timing \-       \-       \-     \-        \-    \-       \-
r14  866901b  sign-off     +133     0        +12.5  10 edges  0     13,955   93,248
==== ======== ============ ======== ======== ====== ========= ===== ======== ========

Records: `r01 <r01_first_synthesis.rst>`_ (first synthesis and the tracker
depth), `r02 <r02_placed_depth26.rst>`_ (placed design at depth 26),
`r03 <r03_first_route.rst>`_ (first routed design and a partial sign-off),
`r04 <r04_ir_drop.rst>`_ (static IR drop in both modes),
`r05 <r05_whole_signoff.rst>`_ (first whole sign-off run, which wrote
``signoff.csv``), `r06 <r06_frozen_design.rst>`_ (the frozen design),
`r07 <r07_constraint_audit.rst>`_ (time of the constraint audit),
`r08 <r08_floorplan_hold_stagger.rst>`_ (routing channels, clock root, hold
on the extracted layout and stagger, with the first freeze's RTL),
`r09 <r09_three_tables.rst>`_ (the three-table design from synthesis to
sign-off), `r10 <r10_release.rst>`_ (the write-data channel and the release
build from a clean checkout), `r11 <r11_outline.rst>`_ (the outline of the
re-declared freeze, its floorplan trials, the audit's third attempt and a
whole run), `r12 <r12_release.rst>`_ (the release 1.1 build from a clean
checkout, with the ``func`` audit run to its end and the release run),
`r13 <r13_shift_constraints.rst>`_ (shift constraints that time what is live
in shift, on r12's layout).
r08's commit is the RTL it started from; its flow is that of commit 6da15be
without the SRAM pairs' pin-column rule. Cells in r03, r05, r06, r08 and r09
exclude the fill cells, in r09 also the taps, macros and 445 tie cells, and
r10 to r12 give sign-off's ``placed_cells``, which leaves out fill, taps and
macros (95,336 in r09). Overflow counts tracks over up to r06 and edges over
from r08, after the first global route in r09 to r12 (35, 10, 3 and 3 edges
remain before detailed routing) and after the repairs' reroutes in r08. Area
in r05, r06 and r09 to r12 is sign-off's
``cell_area_um2`` of the final layout, taps and tree included.
