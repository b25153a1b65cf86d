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
Hold is the worst hold slack at the corner named (id. for SS with ideal
clocks before the tree). Overflow is the global router's total. Area is the standard-cell area without macros. A dash means
the stage did not produce the figure.

The runs are listed below.

===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================
Run                  Commit      Stage    WNS (ps)   TNS (ps)    Hold (ps)   Overflow    DRC      Area (um2)    Record
===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================
bank-place-1         8c2636a     place    -38.4      -966.7      +11.0 SS    \-          \-       1,866         hbu_bank-outline.rst
bank-place-2         f332a3f     place    +14.7      0.0         \-          \-          \-       1,869         hbu_bank-outline.rst
top-place-1          52ccbb1     place    -385.2     -1,197.0    \-          182,586     \-       8,728         hbu_top-place.rst
bank-grt-1           f332a3f     grt      +15.3      0.0         +9.9 FF     3,081       \-       2,091         hbu_bank-congestion.rst
bank-grt-2           f332a3f     grt      \-         \-          \-          954         \-       \-            hbu_bank-congestion.rst
bank-grt-3           f332a3f     grt      +10.4      0.0         +9.9 FF     182         \-       \-            hbu_bank-congestion.rst
bank-grt-4           f332a3f     grt      +10.2      0.0         +9.7 FF     217         \-       \-            hbu_bank-congestion.rst
bank-gp-5            f332a3f     gp       \-         \-          \-          \-          \-       \-            hbu_bank-congestion.rst
bank-grt-6           f332a3f     grt      \-         \-          \-          0           \-       \-            hbu_bank-congestion.rst
bank-route-7         f332a3f     route    +0.5       0.0         +10.0 FF    0           12       2,124         hbu_bank-congestion.rst
top-place-2          9fcc375     place    -50.6      -853.4      +40.2 id.   3,762       \-       8,930         hbu_top-place.rst
top-grt-3            9fcc375     grt      -480.8     -747.7      +40.2 id.   32          \-       9,336         hbu_top-congestion.rst
top-place-4          9fcc375     place    -473.9     -3,469.0    +40.3 id.   \-          \-       10,000        hbu_top-cts.rst
top-cts-4            9fcc375     cts      -422.9     -4,822.2    -4.1 SS     \-          \-       10,684        hbu_top-cts.rst
bank-grt-8           9716651+    grt      -10.2      -10.2       +10.0 FF    0           \-       2,113         hbu_bank-route.rst
bank-route-9         9716651+    route    +13.7      0.0         +0.6 FF     0           0        2,070         hbu_bank-route.rst
bank-route-10        9716651+    route    \-         \-          +8.2 FF     0           0        \-            hbu_bank-route.rst
bank-route-11        0e47864     final    +14.5      0.0         +7.7 FF     0           0        2,075         hbu_bank-route.rst
top-place-5          9716651+    place    -6.8       -25.6       +40.0 id.   \-          \-       10,180        hbu_top-place2.rst
top-place-6          b33d2f8     place    +4.2       0.0         +40.1 id.   7           \-       10,441        hbu_top-place2.rst
top-place-7          0e47864     place    +3.4       0.0         \-          \-          \-       10,355        hbu_top-place2.rst
top-cts-8            7a4c393     cts      -236.0     -20,680     +0.8 FF     \-          \-       \-            hbu_top-clock.rst
top-grt-8            7a4c393     grt      \-         \-          \-          79          \-       \-            hbu_top-clock.rst
top-route-8          7a4c393     route    \-         \-          \-          \-          113,079  \-            hbu_top-clock.rst
top-route-9          7a4c393     route    \-         \-          \-          \-          28,285   \-            hbu_top-clock.rst
enable-1             7a4c393+    cts      -93.5      -21,037     +3.6 FF     \-          \-       \-            hbu_top-enable.rst
enable-2             7a4c393+    cts      -84.7      -42,025     +1.6 FF     \-          \-       \-            hbu_top-enable.rst
enable-3             7a4c393+    cts      -99.1      -11,375     +0.8 FF     \-          \-       \-            hbu_top-enable.rst
enable-4             5e342d6+    cts      -42.8      -5,242      +0.4 FF     \-          \-       \-            hbu_top-enable.rst
enable-5             5e342d6+    cts      -109.5     -18,217     +2.4 FF     \-          \-       \-            hbu_top-enable.rst
enable-6             5e342d6+    cts      -24.8      -118.6      +2.4 FF     \-          \-       \-            hbu_top-enable.rst
enable-7             5e342d6+    cts      -12.3      -172.2      +1.3 FF     \-          \-       \-            hbu_top-enable.rst
top-place-10         4c27ea1     place    -1.8       -3.5        \-          \-          \-       \-            hbu_top-route.rst
top-place-11         4c27ea1+    place    +0.5       0.0         \-          \-          \-       \-            hbu_top-route.rst
top-place-12         4c27ea1+    place    -36.3      -721.3      \-          \-          \-       \-            hbu_top-route.rst
top-cts-10           4c27ea1+    cts      -267.7     -39,005     +0.9 FF     \-          \-       \-            hbu_top-route.rst
top-cts-12           4c27ea1+    cts      -367.0     -103,306    +0.4 FF     \-          \-       \-            hbu_top-route.rst
top-grt-10           4c27ea1+    grt      -519.6     -784,124    -146.1 FF   167         \-       \-            hbu_top-route.rst
top-cts-13           4c27ea1     cts      -281.0     -46,261     -7.5 FF     \-          \-       \-            hbu_top-route.rst
top-grt-13           4c27ea1     grt      -488.3     -544,734    -126.5 FF   124         \-       \-            hbu_top-route.rst
top-place-14         35ab5d4+    place    \-          \-          \-          \-          \-       \-            hbu_top-route.rst
top-cts-14           35ab5d4+    cts      -39.4      -2,459      -6.4 FF     \-          \-       \-            hbu_top-route.rst
top-grt-14           35ab5d4+    grt      -443.7     -725,199    -219.7 FF   134         \-       \-            hbu_top-route.rst
top-route-13         35ab5d4     route    \-          \-          \-          \-          51,480   \-            hbu_top-route.rst
top-route-15         35ab5d4+    route    \-          \-          \-          \-          50,366   \-            hbu_top-route.rst
top-signoff-1        35ab5d4+    final    -606.4     \-          -162.2 FF   \-          \-       11,262        hbu_top-route.rst
top-signoff-2        daa3d6d     final    -606.4     \-          -162.2 FF   \-          \-       11,262        hbu_top-route.rst
top-cts-15           db93913+    cts      -22.1      -369        -12.2 FF    \-          \-       \-            hbu_top-closure.rst
top-grt-15           db93913+    grt      \-         \-          -276.9 all  225         \-       \-            hbu_top-closure.rst
clk-1                db93913+    grt      -371.0     \-          \-          867         \-       \-            hbu_top-closure.rst
clk-2                db93913+    grt      -430.4     \-          \-          640         \-       \-            hbu_top-closure.rst
top-cts-16           db93913+    cts      -465.2     -23,051     -275.4 all  \-          \-       \-            hbu_top-closure.rst
top-grt-16           db93913+    grt      \-         \-          \-          7,257       \-       \-            hbu_top-closure.rst
top-cts-17           db93913+    cts      \-         \-          \-          \-          \-       \-            hbu_top-closure.rst
top-cts-18           db93913+    cts      -997.8     -18,993     -14.6 FF    \-          \-       \-            hbu_top-closure.rst
top-ir-1             7a2e7ce     final    \-         \-          \-          \-          \-       \-            hbu_top-ir.rst
top-cts-19           7a2e7ce+    cts      -369.1     -17,294     -77.7 FF    \-          \-       \-            hbu_top-closure.rst
top-grt-19           7a2e7ce+    grt      \-         \-          \-          2,901       \-       \-            hbu_top-closure.rst
top-cts-20           8ac85ae     cts      -36.0      -1,452      -7.5 all    \-          \-       \-            hbu_top-closure.rst
top-grt-20           8ac85ae     grt      -453.2     -779,067    -315.4 FF   105         \-       \-            hbu_top-closure.rst
clk-3                3f8b47d     grt      -333.8     \-          \-          1,083       \-       \-            hbu_top-closure.rst
top-cts-21           ca25cb5     cts      -55.5      -3,161      -0.4 all    \-          \-       \-            hbu_top-closure.rst
top-grt-21           ca25cb5     grt      -447.4     -654,200    -188.2 FF   1,427       \-       \-            hbu_top-closure.rst
eco-3                17466ea+    route    +17.0      0.0         +8.3 FF     \-          0        2,075         hbu_top-eco.rst
eco-8                daa3d6d+    route    -331.5     -383,148    -140.8 FF   \-          \-       11,950        hbu_top-eco.rst
bank-signoff-14      42ae42b     final    +14.5      0.0         +7.7 FF     \-          0        2,075         hbu_bank-signoff-14.txt
rel-1                42ae42b     cts      \-         \-          \-          \-          \-       \-            release.rst
clk-4                42ae42b+    grt      -392.9     -546,887    -100.0 FF   1,070       \-       \-            hbu_top-clock-tree.rst
clk-5                146b87f     grt      -372.8     -480,255    -77.1 FF    780         \-       \-            hbu_top-clock-tree.rst
clk-6                146b87f+    grt      -350.2     -448,244    -103.8 FF   703         \-       \-            hbu_top-clock-tree.rst
grt-repair-1         146b87f     grt      -186.6     \-          \-          \-          \-       \-            hbu_top-clock-tree.rst
cugr-1               146b87f+    grt      -1,639.3   -1,665,806  -403.7 SS   \-          \-       \-            hbu_top-clock-tree.rst
rel-2                146b87f     final    -453.0     -716,100    -72.5 FF    780         62,881   11,044        release.rst
own-checks-4         146b87f+    final    -453.0     -739,931    -72.5 FF    \-          \-       \-            own-checks.rst
lay-1                0257e89+    grt      -521.0     -771,737    -146.3 FF   1,348       437      \-            hbu_top-routing.rst
lay-1c               0257e89     final    -617.0     -999,800    -194.1 FF   1,348       931      11,044        hbu_top-routing.rst
own-checks-5         0257e89     final    -617.0     -1,150,599  -194.1 FF   \-          \-       \-            own-checks.rst
pin-1                c9b0908     final    -724.6     -1,121,000  -174.8 FF   1,410       7        11,019        hbu_top-routing.rst
lay-2                0257e89+    grt      \-         \-          \-          6,888       \-       \-            hbu_top-routing.rst
lay-3                0257e89+    grt      -516.3     -683,910    -149.6 FF   1,308       \-       \-            hbu_top-routing.rst
dens-1               146b87f+    grt      -528.9     -726,179    -248.3 FF   1,065       \-       \-            hbu_top-routing.rst
dens-2               0257e89+    grt      -796.9     -1,472,636  \-          1,664       \-       \-            hbu_top-routing.rst
clk-7                146b87f+    grt      -372.5     -470,180    -81.8 FF    996         \-       \-            hbu_top-routing.rst
grt-repair-2         146b87f+    grt      -243.4     \-          \-          \-          \-       \-            hbu_top-routing.rst
own-checks-6         2fd9177     final    -724.6     -1,312,538  -174.8 FF   \-          \-       \-            own-checks.rst
cf-1                 4263804     grt      -423.4     -647,315    -21.6 FF    544         \-       \-            hbu_top-routing.rst
cf-1r                4263804     route    -529.1     -927,910    -38.2 FF    544         1        \-            hbu_top-routing.rst
cf-1u                4263804+    route    \-         \-          \-          544         0        \-            hbu_top-routing.rst
eco-pin-1            2fd9177     eco      -364.5     -350,460    -145.8 FF   \-          \-       \-            hbu_top-eco.rst
eco-9                4263804     eco      -382.5     -475,451    -5.7 FF     \-          166      \-            hbu_top-eco.rst
own-checks-7         4263804     final    -529.1     -1,066,361  -14.1 FF    \-          \-       \-            own-checks.rst
eco-10               e4fd2da     eco      -378.8     -470,120    -5.8 FF     \-          0        \-            hbu_top-eco.rst
eco-10-signoff       e4fd2da     final    -378.8     -469,900    -17.1 all   \-          0        11,133        eco-10-signoff.txt
own-checks-8         e4fd2da     final    -378.8     -603,140    -0.6 FF     \-          \-       \-            own-checks.rst
sel-1                9bd8218     grt      -486.3     -208,459    -15.8 FF    422         \-       \-            hbu_top-select.rst
sel-1r               9bd8218     route    -601.0     -281,145    -21.2 FF    422         0        12,214        hbu_top-select.rst
sel-1e               9bd8218     eco      -367.3     -227,338    -3.2 FF     \-          0        12,302        hbu_top-select.rst
sel-2                9bd8218+    grt      -491.1     -237,136    -12.5 FF    3,485       \-       \-            hbu_top-select.rst
sel-1-signoff        9bd8218     final    -367.3     -227,000    -3.2 FF     \-          0        12,302        sel-1-signoff.txt
own-checks-9         9bd8218     final    -372.5     -468,642    -3.2 FF     \-          \-       \-            own-checks.rst
sel-1e2              bc58155     eco      -314.6     -117,922    +0.7 FF     \-          0        12,312        hbu_top-select.rst
sel-1e3              bc58155     eco      -349.7     -90,189     -2.1 FF     \-          1,180    12,317        hbu_top-select.rst
sel-1e2-signoff      bc58155     final    -314.6     -117,400    -1.0 FF     \-          0        12,312        sel-1e2-signoff.txt
own-checks-10        bc58155     final    -346.5     -346,686    -3.3 SS     \-          \-       \-            own-checks.rst
sel-3                7838fac+    grt      -594.9     -259,078    -4.1 FF     2,293       \-       \-            hbu_top-anchors.rst
sel-4                7838fac     grt      -386.4     -209,476    -32.6 FF    425         \-       \-            hbu_top-anchors.rst
sel-4r               7838fac     route    -423.5     -230,281    -26.5 FF    425         0        12,286        hbu_top-anchors.rst
sel-4e               7838fac+    eco      -436.2     -177,767    -16.2 FF    \-          4        12,455        hbu_top-anchors.rst
sel-5                8e3cea3+    grt      -467.8     -224,406    -28.8 FF    292         \-       \-            hbu_top-classes.rst
sel-6                8e3cea3     grt      -435.8     -147,217    -8.5 FF     527         \-       \-            hbu_top-classes.rst
sel-7                68db6a2     grt      -391.4     -154,160    -16.9 FF    458         \-       \-            hbu_top-classes.rst
sel-7g               68db6a2+    grt      -84.4      -147        +4.1 FF     458         \-       \-            hbu_top-classes.rst
sel-8                0d8e397     grt      -34.3      -128        +2.4 FF     267         \-       \-            hbu_top-classes.rst
clk-9t               0d8e397+    cts      \-         \-          \-          \-          \-       \-            hbu_top-classes.rst
sel-9                0d8e397+    grt      -30.0      -101        -39.3 FF    398         \-       \-            hbu_top-classes.rst
clk-10               0d8e397+    grt      -65.8      -171        +1.7 FF     366         \-       \-            hbu_top-classes.rst
sel-10               0d8e397+    grt      -108.3     -716        -5.0 FF     440         \-       \-            hbu_top-classes.rst
sel-11               c57ae6e     grt      -32.8      -163        -11.8 FF    567         \-       \-            hbu_top-classes.rst
ovf-1                68db6a2+    grt      \-         \-          \-          1,247       \-       \-            hbu_top-classes.rst
ovf-2                68db6a2+    grt      \-         \-          \-          389         \-       \-            hbu_top-classes.rst
reg-1                c57ae6e+    grt      \-         \-          \-          4,408       \-       \-            hbu_top-classes.rst
cugr-2               c57ae6e+    grt      \-         \-          \-          \-          \-       \-            hbu_top-classes.rst
pin-2                c57ae6e+    grt      \-         \-          \-          3,085       \-       \-            hbu_top-classes.rst
sel-12               cc00c6b+    grt      \-         \-          \-          1,108       \-       \-            hbu_top-classes.rst
sel-13               cc00c6b+    grt      -62.3      -9,039      -15.8 FF    470         \-       \-            hbu_top-classes.rst
sel-14               cc00c6b     grt      -143.6     -340        -22.5 FF    3,872       \-       \-            hbu_top-classes.rst
sel-15               cc00c6b+    grt      \-         \-          \-          3,717       \-       \-            hbu_top-classes.rst
sel-16               40e8524+    grt      -70.5      -9,684      -3.6 FF     2,021       \-       \-            hbu_top-classes.rst
sel-11r              c57ae6e     route    \-         \-          \-          567         3,917    \-            hbu_top-classes.rst
sel-13r              cc00c6b+    route    \-         \-          \-          470         1        \-            hbu_top-classes.rst
sel-13e              cc00c6b+    eco      -231.1     -101,476    -18.9 FF    \-          1        13,127        hbu_top-classes.rst
sel-13e-signoff      cc00c6b+    final    -231.1     -101,700    -28.7 FF    \-          0        13,127        sel-13e-signoff.txt
sel-17               cc00c6b+    grt      -86.1      -5,383      -10.2 FF    564         \-       \-            hbu_top-classes.rst
sel-17r              cc00c6b+    route    \-         \-          \-          564         166      \-            hbu_top-classes.rst
sel-18               cc00c6b+    grt      -740.6     -497,324    -47.0 FF    8,178       \-       \-            hbu_top-classes.rst
bank-signoff-16      8f1b2cd     final    +14.5      0.0         +7.7 FF     0           0        2,075         hbu_top-reset-ports.rst
rst-1                2e97447     grt      -127.4     -936        -42.2 FF    202         \-       \-            hbu_top-reset-ports.rst
bank-signoff-17      9e86771     final    +14.5      0.0         +7.7 FF     0           0        2,075         hbu_top-reset-ports.rst
rst-2                9e86771     grt      -127.4     -936        -42.2 FF    202         \-       \-            hbu_top-reset-ports.rst
rbr-1                5126f21     place    -59.0      -1,004      \-          \-          \-       \-            hbu_top-reset-ports.rst
rbr-2                5ae6b5b     grt      -120.2     -7,403      -36.3 FF    434         \-       \-            hbu_top-reset-ports.rst
rbr-2r               9218fa6     route    \-         \-          \-          434         5,626    \-            hbu_top-reset-ports.rst
rbr-2-signoff        9218fa6     final    -182.4     -42,620     -17.6 FF    \-          5,626    13,368        rbr-2-signoff.txt
bank-signoff-18      2a0fa18     final    +14.5      0.0         +7.7 FF     0           0        2,075         hbu_top-reset-ports.rst
bank-signoff-19      12f9838     final    +14.5      0.0         +7.7 FF     0           0        2,075         hbu_top-readback-ports.rst
rbp-1                333b5c6     grt      -85.8      -6,939      -34.7 FF    299         \-       \-            hbu_top-readback-ports.rst
bank-signoff-20      70061cc     final    +14.5      0.0         +7.7 FF     0           0        2,075         bank-signoff-20.txt
space-1              70061cc     final    \-         \-          \-          \-          0        \-            hbu_top-metal-space.rst
spc-1                70061cc     grt      -109.0     -8,422      -36.1 FF    303         \-       \-            hbu_top-metal-space.rst
spr-1                70061cc+    route    \-         \-          \-          303         21       \-            hbu_top-metal-space.rst
spr-2                70061cc+    route    \-         \-          \-          303         0        \-            hbu_top-metal-space.rst
spr-3                70061cc+    route    \-         \-          \-          303         99,647   \-            hbu_top-metal-space.rst
bank-signoff-21      7ea0ad8     final    +14.5      0.0         +7.7 FF     0           0        2,075         bank-signoff-21.txt
fgr-1                76dc9f2+    grt      -141.3     -19,107     -36.5 FF    534         \-       \-            hbu_top-reroute.rst
fdr-1                76dc9f2+    route    \-         \-          \-          534         0        \-            hbu_top-reroute.rst
fdr-1-signoff        7ea0ad8     final    -140.6     -32,490     -17.7 FF    \-          0        13,727        hbu_top-reroute.rst
space-2              7ea0ad8     final    \-         \-          \-          \-          0        \-            hbu_top-reroute.rst
pb-1                 7ea0ad8+    route    \-         \-          \-          \-          0        \-            hbu_top-reroute.rst
pbf-1-signoff        62752c1     final    -140.7     -32,990     -17.7 FF    \-          0        13,757        pbf-1-signoff.txt
space-3              62752c1     final    \-         \-          \-          \-          0        \-            hbu_top-reroute.rst
sel-4e-signoff       7838fac+    final    -436.2     -177,500    -20.4 FF    \-          1        12,455        sel-4e-signoff.txt
own-checks-11        7838fac+    final    -436.2     -191,480    -11.6 FF    \-          \-       \-            own-checks.rst
===================  ==========  =======  =========  ==========  ==========  ==========  =======  ============  ==========================

A commit marked + ran with flow changes that the record describes and
that were not committed then; later commits hold them only where the
record says that they were adopted. A hold figure marked all is the
worst over both corners in the flow's own report. The setup figure of
bank-grt-8 is ``scan_en`` into a queue clock gate, which the functional
sign-off holds at 0; the worst functional path had +3.6 ps.

Runs eco-3 and eco-8 are the repair stage of flow/hbu_top/route_eco.tcl
(commit 9faf4c0) on the routed bank of bank-signoff-13 and on the capped
route of top-signoff-2; eco-8 was stopped in its incremental global route,
so its figures are those after the repairs, before routing. Run
bank-signoff-14 is the bank's sign-off with --record on the bank built by
rel-1. Run rel-1 is ``make signoff`` from an empty build folder at 42ae42b:
the bank's sign-off failed its record check only (the latency figure of
db93913 had no row in runs/signoff.csv), and the top stopped at the clock
tree stage, which reads the bank's fast view that no rule had copied
(fixed in d05e27e). Run rel-2 is ``make signoff`` from an empty build folder
at 146b87f, release 1.0: its overflow is that of its global route and its
DRC figure the router's violation count after the capped route; its bench
row holds the figures of the RTL bench and of the final netlist alike. Run
lay-1's timing and overflow are those of its global route and its DRC
figure the router's count after the sixteenth pass of its uncapped route,
which was stopped; run lay-1c is the same global route capped at five
passes and taken through the final stage and the unit's sign-off, whose
figures its row gives; the other runs of hbu_top-routing.rst were judged at
the global route.

Run cf-1r is the capped detailed route of cf-1, its timing from the repair
stage's extraction (eco-9, routed); cf-1u is the same global route routed
until clean. Run eco-pin-1 was stopped in its incremental global route, so
its figures are those after the repairs; eco-9's and eco-10's are after
their own detailed route, whose DRC figure is the router's count after
five passes (eco-9) and after ten, uncapped (eco-10).

Runs sel-1, sel-1r and sel-1e are one build of commit 9bd8218 from
synthesis: its global route, its detailed route (timing from the repair
stage's extraction before any repair) and the repair stage after its own
detailed route, eight passes to no violation. Run sel-2 carries
runs/hbu_top-spine-1.patch, which was not adopted. Run sel-1-signoff is
``signoff run`` on sel-1's final stage; its TNS is the sign-off's rounded
227 ns. Run bank-signoff-15 is the bank's sign-off again at 9bd8218 on the
bank of eco-10, since the bank's bench lists the changed dispatch file:
SIGNOFF PASS, 29 checks. Run sel-1e2 is the repair stage run a second time
by hand on sel-1e's output; its figures are the stage's own after its
detailed route. Run sel-1e3 is the stage run a third time by hand on
sel-1e2's output; its detailed route stalled at 1,180 violations. Run
sel-1e2-signoff is ``signoff run`` on sel-1e2's final stage; its TNS is the
sign-off's rounded 117.4 ns, and its hold is that of the scan input port.
Run own-checks-10's hold figure is the removal check of the core reset
synchronizer in shift mode at SS.

Runs sel-3 and sel-4 are builds from synthesis with the spine registers of
the outer pairs held in two positions before global placement; sel-3 puts
them over the inner pair and was judged at the global route only. Run
sel-4r is sel-4's detailed route, its timing from the repair stage's
extraction before any repair. Run sel-4e is the repair stage of commit
c2f0138 on sel-4r; its area is the stage's cell area after repairs. Run
sel-5 is commit 8e3cea3 without the readback change. Run sel-7g is the
stage of flow/hbu_top/grt_repair.tcl as committed with it, on sel-7's global
route; its overflow is that of sel-7's route before the stage. Runs ovf-1 and
ovf-2 are sel-7's tree stage routed again with 40 congestion iterations and
with a smaller layer reserve. Runs reg-1 and cugr-2 are sel-11's tree
stage routed again with M6 held back in the spine beside the column and
with the router's CUGR mode. Runs pin-2 (sel-11's netlist), sel-12, sel-13
sel-14 and sel-15 (commit cc00c6b's netlist) were built from the floorplan with
the pins and keep-outs of the record's section 9; sel-14 has the flow of
cc00c6b itself. Sel-13 was taken through the repairs on its global route,
and sel-14 through the slew and setup passes of them (its hold is that of
the setup pass). Run sel-16 is sel-13's flow with the exit valid registers
held at the crossing. Runs sel-11r and sel-13r are the detailed routes of
sel-11 and sel-13; sel-11r was stopped in its eighteenth pass, and its DRC
figure is the router's count after its seventeenth, sel-13r's the one
marker left after its last pass. Run sel-13e is the first round of the
repair stage on sel-13r, its figures the stage's own extraction after its
reroute, its DRC figure the router's one marker left after the retries;
run sel-13e-signoff is ``signoff run`` on its final stage, whose routing,
DRC and LVS checks are clean, its TNS the sign-off's rounded 101.7 ns.
Run sel-17 is sel-13's flow with the wire values fitted to sel-13r's
extraction and a slew target 25% under the limit before the route, its
timing after the repairs on its global route and on the fitted values, so
it is not comparable with the rows above it. Run sel-17r, sel-17's detailed route, was stopped in
its seventeenth pass; its DRC figure is the router's count after pass 16.
Run sel-18 is sel-17 with the inner lane
registers held between their pins (runs/hbu_top-lanes-1.patch), stopped in
the repairs on its global route; its timing is before them. Run sel-8's
timing is after the repairs on its global route, its overflow that of the
global route before them. Runs clk-9t, sel-9, clk-10 and sel-10 carry the
bank idle stage and the leaf groups of the commit that records them, as
its record's table gives; clk-9t was stopped after the tree stage. Run sel-4e-signoff
is ``signoff run`` on sel-4e's final stage; its TNS is the sign-off's
rounded 177.5 ns and its DRC figure the router's one short, which also
fails DRC and LVS there.

Run top-place-6 is the top on the bank views of the old counter order, and
top-place-7 the same netlist and scripts on the views of bank-route-11. The
overflow of top-place-6 is from a global route before the clock tree.

Runs enable-1 to enable-7 are trials of an RTL change that was not
adopted; enable-4 to enable-7 and top-place-14 to top-grt-14 carry the RTL
of runs/hbu_top-enable-7.patch. Runs top-place-11 and top-place-12 differ
from top-place-10 in density and padding only (hbu_top-route.rst, section
2). Run top-route-15 is top-route-13 capped at three passes on the command
line, and top-signoff-1 is the first sign-off run of the unit on it, with
the timing of its extracted parasitics. Runs top-route-8 and top-route-9 are the same detailed route of
top-grt-8, at 4 and 10 threads. Run top-route-8 was stopped after its first pass, and
top-route-9 went from 113,079 violations after its first pass to 62,534,
61,491, 35,845 and 28,285 after the next four, and was stopped at 25,692
in the sixth. Their DRC figure is the router's violation count.

Run spc-1 is ``make top-grt`` and ``make top-grt-repair`` from an empty
build folder at 70061cc; its timing is that after the repairs on its
global route. Runs spr-1 and spr-2 are trial
detailed routes of spc-1's global route without those repairs, the flow's
cap and then the same route run until clean, and spr-3 is the first
pass of the route of spc-1's repaired global route. All three were
started by scripts outside the repository; their DRC figure is the
router's violation count
(hbu_top-metal-space.rst, section 3).

Run fgr-1 is the global route again from the start of spc-1's repaired
database, its timing on global-route parasitics; fdr-1 its uncapped
detailed route and final stage, and pb-1 the port buffer stage on fdr-1's
route. The three ran with their make rules' commands in a trial folder
and were then copied into the build folder, where the sign-off runs
fdr-1-signoff and pbf-1-signoff ran (hbu_top-reroute.rst, section 3).
Their DRC figure is the router's violation count; space-2 and space-3
are ``make space-check`` on the unit's GDS of fdr-1 and pbf-1, and their
DRC figure is its marker count.

2 Bench runs
============

The sign-off bench runs on RTL are listed below, with the figures that the
workload runs print. Run bench-rtl-2 also gave the mutant result of the
record bench-mutants.rst (45 of 50 caught, two known survivors).

===================  ==========  ============================  ==============================
Run                  Commit      image atomics per kcycle      uniform atomics per kcycle
===================  ==========  ============================  ==============================
bench-rtl-1          52ccbb1     4,000                         2,021
bench-rtl-2          5e2fe84     4,000                         2,021
bench-rtl-3          b33d2f8     4,000                         2,021
bank-signoff-12      0e47864     4,000                         2,021
bank-signoff-13      17466ea     4,000                         2,021
bank-signoff-14      42ae42b     4,000                         2,021
rel-2                146b87f     4,000                         2,021
bench-rtl-4          db93913     4,000                         2,021
gatesim-1            daa3d6d     4,000                         2,021
bench-rtl-5          9bd8218     4,000                         2,021
bank-signoff-15      9bd8218     4,000                         2,021
bank-signoff-16      8f1b2cd     4,000                         1,998 (2,017 with increment 1)
bank-signoff-17      9e86771     4,000                         1,998 (2,017 with increment 1)
ci-5ae6b5b           5ae6b5b     4,000                         1,998 (2,017 with increment 1)
rbr-2-signoff        9218fa6     4,000                         1,998 (2,017 with increment 1)
bank-signoff-18      2a0fa18     4,000                         1,998 (2,017 with increment 1)
bank-signoff-21      7ea0ad8     4,000                         1,998 (2,017 with increment 1)
pbf-1-signoff        62752c1     4,000                         1,998 (2,017 with increment 1)
===================  ==========  ============================  ==============================

Up to bank-signoff-15 the uniform workload drove increment 1 in every lane.
From bank-signoff-16 on it runs with increment 1 and with increments drawn
from 0 to 255, and the figure is the lower of the two.
