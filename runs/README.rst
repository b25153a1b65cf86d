.. ============================================================================
.. README.rst  Table of implementation runs
.. ============================================================================

==========================
HBU implementation runs
==========================

1 Run table
===========

Each row is one run that decided something. Timing is setup at SS with 5%
OCV and 30 ps setup uncertainty unless a row says otherwise, and rests on
the typical-only fakeram view, so every figure is an estimate until sign-off.
Hold is the worst hold slack at the corner named. Overflow is the global
router's total. Area is the standard-cell area without macros. A dash means
the stage did not produce the figure.

The runs are listed below.

===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================
Run                  Commit      Stage    WNS (ps)   TNS (ps)    Hold (ps)   Overflow    DRC      Area (um2)    Record
===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================
bank-place-1         8c2636a     place    -38.4      -966.7      +11.0 SS    \-          \-       1,866         hbu_bank-outline.rst
bank-place-2         (outline)   place    +14.7      0.0         \-          \-          \-       1,869         hbu_bank-outline.rst
top-place-1          52ccbb1     place    -385.2     -1,197.0    \-          182,586     \-       8,728         hbu_top-place.rst
===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================

2 Bench runs
============

The sign-off bench runs on RTL are listed below, with the figures that the
workload runs print.

===================  ==========  ============================  ==============================
Run                  Commit      image atomics per kcycle      uniform atomics per kcycle
===================  ==========  ============================  ==============================
bench-rtl-1          52ccbb1     4,000                         2,021
===================  ==========  ============================  ==============================
