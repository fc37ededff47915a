.. ============================================================================
.. runs.rst : table of flow and sign-off runs
.. ============================================================================

======
Runs
======

Each row is one run that decided something. Slack figures are at the slow
corner (setup) and the fast corner (hold) with ideal clocks, the flow
constraints, 5% derate and the specification's uncertainty, from the
parasitics that OpenROAD estimates after placement. The commit is the one
whose files the run used; a run made before its files were committed names
the commit that added them.

The following table lists the runs.

===== =================== ============ =========== ========= ========== ========== ========= ======== ============
No.   Run                 Commit       Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC      Cell area
===== =================== ============ =========== ========= ========== ========== ========= ======== ============
1     synth-o6            f441cfd (a)  synthesis   --        --         --         --        --       54,677 cells
2     synth-o4            f441cfd      synthesis   --        --         --         --        --       54,050 cells
3     place-timing-gpl    fd3c707 (b)  placement   crashed   --         --         --        --       --
4     place-1             fd3c707      placement   -10.703   -11,172.8  -0.226     not run   not run   1.145 mm2
5     ci-1                fd3c707      placement   (c)       --         --         not run   not run   1.139 mm2
6     place-label-1       0d077cb (d)  placement   -8.718    -886.4     -0.238     --        --       1.271 mm2
7     place-score         7ad02ed (d)  placement   -1.785    -45.2      --         --        --       --
8     place-front         0d077cb (d)  placement   -14.23    -10,396    --         --        --       --
9     place-2             885cd61      placement   -1.779    -32.0      -0.208     --        --       1.293 mm2
10    place-abc           885cd61 (e)  placement   -2.126    -83.4      -0.211     --        --       1.283 mm2
11    place-label-2       885cd61 (d)  placement   -1.784    -25.5      --         --        --       --
12    place-label-3       d8261f3 (d)  placement   -1.780    -18.7      --         --        --       --
13    full-1              0d077cb (f)  global rt.  -18.63    --         -1.55      0         --       1.353 mm2
14    full-2              885cd61 (g)  route       (h)       (h)        (h)        0         (h)      1.529 mm2
15    place-3             b4292e8      placement   -1.782    -20.2      -0.207     --        --       1.311 mm2
16    full-3              95a85b9 (i)  final       (j)       (j)        (j)        0         0        1.541 mm2
17    full-4              bbe80d5 (k)  final       (j)       (j)        (j)        0         0        1.521 mm2
18    full-5              51cc60c (l)  final       (m)       (m)        (m)        0         0        1.597 mm2
19    full-6              d6508a2 (n)  final       (o)       (o)        (o)        0         0        --
20    place-stage         1cec604 (p)  tree        -0.804    --         --         --        --       --
21    full-7              ae5a1bc (q)  global rt.  stopped   --         --         --        --       --
22    full-8              ae5a1bc      final       (r)       (r)        (r)        0         (r)      (r)
22e   eco-8               aff5567      final       -1.409    -56.7      +0.033     0         0        1.667 mm2
23    full-9              726e921      final       -1.271    -45.7      +0.022     0         0        1.637 mm2
24    full-10             726e921      tree        (s)       --         --         --        --       --
24h   relief-grt          695c655 (t)  final       -0.283    -3.13      +0.029     0         0        --
24h2  relief-eco          695c655 (t)  final       -0.135    -0.70      +0.029     0         0        --
24c   tree-cut            695c655 (u)  tree        (s)       --         --         --        --       --
24d   tree-far            695c655 (u)  final       not run   --         --         0         0        --
24e   relief-copy         695c655 (v)  final       -0.318    -4.11      +0.009     0         0        --
24f   full-11             695c655      final       -0.318    -4.11      +0.009     0         0        1.646 mm2
24g   eco-11              868e08d      final       -0.318    -4.11      +0.009     0         0        --
24i   tree-cut-2          868e08d (u)  final       -0.359    -5.27      -0.028     0         0        --
25    eco-12              e356c4e (x)  final       -0.318    -4.11      +0.009     0         0        1.646 mm2
26    gate-copies         e16e6b5 (x)  final       -0.573    -11.53     +0.009     0         0        --
27    fixes-26            4b0aa48 (y)  final       -0.241    -2.64      -0.219     0         0        --
28    sram-branch         10f36b4 (y)  final       -0.184    -1.54      -0.120     0         0        --
29    rtl-fixed           44937aa (y)  route       stopped   --         --         0         --       --
30    trunk               c7446b4 (y)  final       -2.969    -26.02     -0.211     0         0        --
31    rtl-freeze-2        04bc6ac (y)  final       -1.179    -5.30      +0.022     0         0        1.669 mm2
32    fences-gpl          f095059 (z)  placement   -3.008    -241.8     -0.218     --        --       1.395 mm2
33    fence-correction    f095059 (z)  global rt.  -0.487    --         --         0         --       1.602 mm2
34    fences-ties         f095059 (z)  ECO         -1.398    -37.96     +0.035     0         0        1.622 mm2
35    fence-correction-2  7a25af9 (z)  final       -1.246    -23.72     +0.012     0         0        1.607 mm2
36    queue-enables       df20fa9 (aa) final       -0.560    -11.06     +0.019     0         0        1.600 mm2
37    runs-fence          837a905 (aa) global rt.  stopped   --         --         not conv. --       --
38    tail-lift           837a905 (aa) final       -0.583    -13.24     +0.024     0         0        1.600 mm2
36e   eco-correlated      d3e8ded (ab) final       -0.346    -4.73      +0.047     0         0        --
39    runs-copies-prefix  (ab)         placement   (ab)      --         --         --        --       65,226 cells
40    no-generic-abc      (ab)         placement   -2.858    --         --         --        --       69,122 cells
41    prefix-abc-off      (ab)         placement   -0.510    --         --         --        --       66,414 cells
42    runs-copies         d5d0eb5 (ab) final       -6.312    -203.6     +0.012     0         0        --
43    buffer-fence        75171d2 (ab) global rt.  stopped   --         --         not conv. --       --
44    reads-fence         0301ce5 (ab) final       -0.551    -21.33     +0.040     0         0        --
45    select-taps         0301ce5 (ab) ECO         (ab)      --         --         0         --       --
46    eco-committed       f45ec83 (ab) final       -0.346    -4.73      +0.047     0         0        --
47    eco-buffering       (ab)         ECO         (ab)      --         --         0         --       --
48    eco-second-round    (ab)         final       -0.338    -4.72      +0.047     0         0        --
49    prefix-abc-off-2    (ac)         tree        (ac)      --         --         --        --       64,022 cells
50    prefix-reads-fence  (ac)         global rt.  stopped   --         --         --        --       64,022 cells
51    clock-repeaters     (ac)         final       -0.337    -2.82      +0.046     0         0        --
52    prefix-mapped       (ac)         final       -0.065    -0.48      +0.048     0         0        65,163 cells
53    prefix-reads-fence  (ac)         final       0.000     0.00       +0.001     0         0        65,163 cells
54    read-capture-early  (ac)         final       -0.336    -2.28      +0.046     0         0        --
55    read-capture-round  (ac)         final       -0.336    -2.28      +0.046     0         0        --
57    late-sinks          (ac)         final       -0.019    -0.02      +0.002     0         0        --
58    late-sinks-margin   (ac)         final       -0.026    -0.03      +0.002     0         0        --
59    capture-registers   067cc7d (ac) final       +0.087    0.00       +0.0024    0         0        --
60    clean-checkout      93de962      final       +0.087    0.00       +0.0024    0         0        66,094 cells
61a   sorted-synthesis    3c71ee6      final       +0.065    0.00       -0.0011    0         0        --
61    release-candidate   1881f75      final       +0.065    0.00       +0.0425    0         0        66,094 cells
62    route-four-threads  3c71ee6      ECO         (ad)      --         --         0         0        --
63    other-netlist       1881f75      final       +0.099    0.00       +0.026     0         0        --
64    old-rtl-rebuild     1c4a10a      final       (ae)      --         --         0         0        65,163 cells
65    fifo-mend           34bc333      ECO         -0.498    -4.0       (ae)       0         0        69,221 cells
66    tie-pins-far-gates  099734c      final       -0.518    -5.38      +0.041     0         0        69,221 cells
67    shared-ties         a370df8      final       -0.938    -261.35    -0.597     0         0        69,221 cells
68    close-rounds        aa93156      final       +0.0135   0.00       +0.0406    0         0        69,221 cells
69    burst-mend          bad6d49 (af) placement   -3.431    -120.39    -0.216     --        --       69,900 cells
70    products-apart      1ab788a      repair      -0.876    -27.6      --         --        --       70,742 cells
71    products-no-b       (af)         global rt.  -0.315    -2.1       --         133       --       71,642 cells
72    booth-products      (af)         placement   -5.915    -124.26    -0.213     --        --       72,201 cells
73    products-sums       3672d58      global rt.  -0.147    -0.5       --         106       --       71,730 cells
74    correction-fence    7ccd823      ECO         -1.303    -3.29      -0.205     0         0        71,730 cells
===== =================== ============ =========== ========= ========== ========== ========= ======== ============

(a) with ``ORIENTATIONS`` set to 6; the commit holds 4.

(b) with ``PLACE_TIMING`` set to 1; the commit holds 0.

(c) CI's placement, without setup repair; slack not judged. Its early
sign-off passed in all four modes (sdc 44 of 44, constrained 33 of 33,
exceptions 2 of 2) and the floorplan check passed every item, scan chains
aside (not stitched). ``.ci/run`` took 9.5 minutes.

(d) the named commit plus the unit files of the change that the run
judged, committed next (runs 6 to 12 in ``placement_timing_2.rst``).

(e) with an ABC delay target of 5.5 ns in the synthesis script; not kept.

(f) with the floorplan change of 885cd61; stopped in detailed routing
when the pipelined RTL landed.

(g) with the flow scripts of 3e8c2d3 and the core of 2.47 mm; the
outline set at freeze (2.658 mm core) comes from its cell area.

(h) given in its record.

(i) the frozen outline (2.658 mm core, placement utilization 48.6%),
with the Metal2 global-route adjustment at 0.30 and the setup repair
floor at -3.0 ns in a local copy; figures at placement. Its clock tree
stage stopped on the SRAM tap search of 6d96634, which found no
candidate because a repair buffer named wire* stood at the tree's root;
the search now follows every buffer from the root. The rerun of the
tree (0868699's cts.tcl) gave clk register arrivals 3.083 to 3.849 ns
(spread 0.767 ns, 11,347 sinks, 152 delay cells) and SRAM clock pins
from 0.306 ns after to 0.117 ns before the register mean. It was then
repaired, routed and signed off (``routed_chip.rst``).

(j) routed; figures by stage and the whole sign-off run in
``routed_chip.rst``. DRC is the detailed router's count; the kit deck's
result on run 16 is in that record. Run 16 at global route: clk group
-5.37 ns before and -0.515 ns after the repair on global-route
parasitics; routed and extracted (flow, corners together) setup -1.696,
hold -0.963 ns. Sign-off on run 16: setup -2.444 ns (slow), hold -0.900
(slow) and -0.820 ns (fast). Run 17: -0.774 ns at global route after
repair; routed setup -1.727, hold -0.593 ns. Cell area is that of the
final stage without fill.

(k) stitched placement of run 16, clock tree of bbe80d5, global route of
155d26c; no ECO.

(l) stitched placement of run 16 (power grid before f6d58c2), clock
tree of d8e66dc, repair and global route of 51cc60c, ECO stage of
8fbe924, fill of f6d58c2; record in ``routed_chip_2.rst``.

(m) global route: clk group -2.294 ns before and -1.378 ns after its
repair, first route without overflow after 14 extra iterations. ECO on
the routed database (flow extraction, corners together): setup -1.136
ns, hold -0.320 to +0.050 ns, 158 cells added, 0 router and 0 antenna
violations after. Sign-off on run 18: setup -1.525 ns (slow, func),
func hold met at every corner, overlay outputs met in func.

(n) from synthesis on a new machine, with the grid and fill of f6d58c2
(the first full chip with them), the clock tree of 1cec604 without the
output stage move, and the ECO of d6508a2; record in
``routed_chip_3.rst``.

(o) global route: clk group -2.055 ns before and -1.096 ns after its
repair. Sign-off timing group on the final database: setup -1.977 ns
(slow, func, 140 endpoints), hold and removal met in every mode, overlay
outputs -0.167 ns in capture and shift, clock pin slew 532 ps.

(p) overlay output stage moved to the pads, bit by bit and then as one
cluster; figures are the func overlay outputs at the tree stage with
placement parasitics before the forwarded clock delay (slow); capture
+0.140 ns.

(q) Metal4 and Metal5 for clock nets and sg13g2_buf_1 out of repair;
stopped in global route for run 22.

(r) given in ``routed_chip_3.rst``. Rows 22e and 23 give sign-off's
routed figures (setup at the slow corner, worst hold over every mode and
corner); run 22e is run 22's routed database through the ECO of aff5567,
run 23 repeats run 22 from the tree with the clock layers of 726e921.

(s) given in ``routed_chip_4.rst``; run 24 repeats runs 22 and 23 from
synthesis with the flow of 726e921 and gave run 23's figures up to the
tree, and runs 24c and 24d are tree-stage trials.

(t) run 24h: run 24's tree and test-mode hold stages, then global route
with the hold relief of 695c655 and its ECO without relief; run 24h2:
run 24h's routed database through the ECO of 695c655 (relief, slow
edges). Rows 24 to 24i give sign-off's routed figures as rows 22e and
23 do.

(u) the tree stage of 695c655 without the moved leaf drivers (24c,
24i) or with them (24d); run 24i then runs global route of 695c655 and
the ECO of 868e08d.

(v) run 24d's tree, the global route of 695c655 and its ECO with slow
edges at 0.75 ns on paths within 0.2 ns.

(w) given in ``routed_chip_4.rst``, from the whole sign-off run.

(x) given in ``routed_chip_5.rst``; run 25 is run 24g's routed database
through the ECO of e356c4e with the whole sign-off; run 26 rebuilds from
run 24's placement with the clock gate copies.

(y) given in ``routed_chip_6.rst``, from sign-off's timing group on each
final database (slow-corner setup and worst hold over every mode and
corner); run 29 was stopped in detailed routing, run 31 uses the RTL of
a4bad88.

(z) given in ``routed_chip_7.rst``: run 32 at placement (both queue
entries fenced), run 33 at global route (clk group after repair, cell
area after the repair stage), run 34 from the ECO's own extraction, run
35 from sign-off's timing group on its final database.

(aa) given in ``routed_chip_8.rst``: RTL of 1e58c46, from sign-off's
timing group on the final database; cell area from
``checks/utilization.tcl``. Run 37 (run builder fenced) was stopped in
global route, not converging; run 38 is run 36's database from global
route with the early-tail lift.

(ab) given in ``routed_chip_9.rst``. Run 36e is run 36's routed database
through the ECO of d3e8ded (sign-off's extraction, sizing and pin swaps),
figures from sign-off's timing group. Runs 39 to 41 are trials at
placement whose RTL (the accumulate adders in a module of their own) was
not landed; their WNS leaves out the overlay outputs, run 39 had no
register group below -0.66 ns. Run 42 is the RTL of 33e3432 with the
flow of d5d0eb5; its setup is that of scan paths between pixel buffer
entries after 498 hold cells, its electrical item fails. Run 43 was
stopped in global route. Runs 44 to 46 use the RTL of 1e58c46; run 45
was stopped after the ECO's sizing (-0.743 ns there); run 46 is run 36's
database rebuilt by the committed flow and its ECO, the reference of the
README. Runs 47 and 48 are ECO trials on run 46's routed database, not
kept (run 48's figures are the ECO's own, which matched sign-off's on
runs 36e and 46).

(ac) given in ``routed_chip_10.rst``. Runs 49 and 50 keep the generic
ABC pass off the record unit's prefix sums (``flow/synth.tcl``, not
landed alone); both were stopped in global routing after run 49's tree
stage had skipped setup repair (-3.82 ns). Run 51 is run 46's routed
database through the ECO with clock repeaters, figures from sign-off's
timing group. Runs 52 and 53 are the RTL of 1e58c46 through the whole
flow with the prefix sums mapped apart and the ECO with clock repeaters
and SRAM read capture delays, run 53 with the rec4 read fence and at six
threads (the reference of the README); runs 54 and 55 are ECO trials of
the read capture delays on run 46's routed database; runs 57 to 59 are
run 53's routed database through later ECOs, run 59 the reference of
the README. Figures from sign-off's timing group (run 59's WNS is its
worst register path); cell counts at synthesis. Run 60 is ``make signoff`` from a clean
checkout of 93de962, which built run 59's database again (the same
routed DEF) and ran the whole sign-off, ``make ir`` and ``make checks``
on it; its cell count is sign-off's synthesis figure.

In runs 9, 12 and 15 the WNS is that of the overlay outputs against the
forwarded clock, judged with ideal clocks (about -1.78 ns in every run);
the worst register path of the clk group is -0.87, -0.10 and -0.17 ns.
Run 15 by class: labeler -0.170 (43 endpoints failing), contrast -0.110
(2), filter bank -0.010 (1), everything else met.

The bench runs are recorded in the README with their commit.

Records: runs 1 and 2 in ``synthesis_size.rst``, run 3 in
``placement_crash.rst``, run 4 in ``placement_timing.rst``, runs 6 to
12 in ``placement_timing_2.rst``, runs 13 and 14 in
``first_full_pass.rst``, runs 16 and 17 in ``routed_chip.rst``, run 18
in ``routed_chip_2.rst``, runs 19 to 23 in ``routed_chip_3.rst``, runs
24 to 24i in ``routed_chip_4.rst``, runs 25 and 26 in
``routed_chip_5.rst``, runs 27 to 31 in ``routed_chip_6.rst``, runs 32
to 35 in ``routed_chip_7.rst``, runs 36 to 38 in ``routed_chip_8.rst``, runs
36e and 39 to 48 in ``routed_chip_9.rst``, runs 49 to 59 in
``routed_chip_10.rst``, run 60 and the release bars in
``release_run.rst``, runs 61 to 63 in ``rebuild.rst``, runs 64 to 67
in ``fifo_overlay_mend.rst``, runs 69 to 74 in ``burst_mend.rst``.

Runs 59 to 63 give sign-off's figures (timing group, extracted
parasitics) in place of the placement estimates. Run 61a is run 61's
first ECO, with the test-mode cells counted at the old table. (ad) Run 62
wrote the same global-route, detailed-route and ECO databases as run 61.
(af) Runs 69, 71 and 72 used the flow of the commit before with the
synthesis change described in ``burst_mend.rst``, section 3; run 69 is
8f5b140's flow on bad6d49. Runs 70, 71 and 73 give the repair stage's
slack after the clock tree, and runs 71 and 73 stopped in global route
on their overflow. Run 74's figures are its ECO's, extracted; its
first closing round was stopped (``burst_mend.rst``, section 5). (ae) Run 64 is a clean build of 1c4a10a, made again
for the clock skew check; its netlist is run 61's, and sign-off was
not run on it. Run 65 stopped in the ECO on its closing electrical check
(76 pins); its slack is the ECO's after sizing, slow corner, extracted.
Runs 66 and 67 give the ECO's slack and hold at its end, extracted; run
66's setup is sign-off's as well. Run 68 is run 66's routed database
through the two closing rounds of ``flow/close.tcl`` (aa93156); its
figures are sign-off's (run without drc), worst register path, the
scan lockup latch at 0.000 ns by time borrowing aside
(``fifo_overlay_mend.rst``, section 7).
