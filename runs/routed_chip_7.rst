.. ============================================================================
.. routed_chip_7.rst : runs 32 to 34, placement fences and shared ties
.. ============================================================================

================================================
Runs 32 to 34: placement fences and shared ties
================================================

Every run here starts from run 31's synthesis, floorplan, scan
replacement and power grid (RTL of a4bad88) and places afresh. Runs 33
and 34 ran side by side at six and eight threads. Sign-off figures come
from ``signoff run --only timing`` with an output folder of its own, and
clock figures from ``checks/clock_skew.tcl`` on the routed and extracted
database.

Cause
=====

Run 31 missed setup by 1.179 ns on 24 endpoints. The worst paths ran
through the F5 correction's multiplier (``column_square_5`` to
``square_part_6``). Its registers and cells stood on both sides of rows
2 and 3 at the west end of the record column, at y of about 1,520 and
2,045 um, so the path crossed the rows four times and spent 3.5 ns in
eleven ``sg13g2_buf_8`` wire repeaters against 4.5 ns of logic.

.. code-block:: text

   column_square_5[0]$_DFF_P_/Q      3.126
   fanout18026 (2223.8, 2045.0)      3.544
   wire25015 .. wire25013            4.549 .. 5.072   (2596.8, 2037.4) -> (2626.1, 1557.4)
   _10141_ (2217.1, 1549.8)          5.269
   wire24672 .. wire24670            5.510 .. 6.000   -> (2805.1, 2041.2)
   wire24118 .. wire24115            6.988 .. 7.595   -> (2763.4, 1504.4)
   wire23919 .. wire23917            9.321 .. 9.890   -> (2539.7, 2037.4)
   square_part_6[15]$_DFF_P_/D      11.274            slack -1.179

The correction's inputs (stage READ+1 of the record pipeline) are read
from rec1 and rec2, whose pin edges face channels A and B, so the global
placer put the cone at their middle, over the macros, and legalization
split it between the two mouths. The second class, -0.52 ns at
``clock_gate_copy_26``, is the op queue's back entry: its 123 registers
followed the pipeline over channels A, B and C, its clock gate was cut
into six copies, and the late enable (``queue_push`` from the merge logic
in channel B, 6.2 ns of logic) reached the two copies in channel A over
six repeaters around the west end of rows 2 and 3.

Run 31's utilization (54.05%) missed the band of 52% +- 2. Of its cell
area, 92,353 um2 (5.5%) were 12,725 ``sg13g2_tiehi`` cells, one for each
register without a reset, since the floorplan gives every tied load a
tie cell of its own.

Run 32: fences in global placement (stopped)
=============================================

Two exclusive regions, one for the correction and one for both queue
entries, were given to the global placer. It counted all of the core's
unusable sites into each region's fixed area and diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                 74800.000 um^2
   [INFO GPL-0017] Fixed instances area:       248365.958 um^2
   [INFO GPL-0019] Utilization:                   -30.604 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fences are therefore made after global placement: each fence's
cells move into its box in the order global placement gave them and are
legalized there. With groups and cell padding the legalizer stopped on a
segmentation fault in ``dpl::PlacementDRC::checkPadding`` (from
``placeGroups``), with or without every fenced cell inside its box, so
the fences are legalized without padding, removed, and legalized again
with padding. With both queue entries in one fence, the front entry's
paths to the free list missed by 3.008 ns at placement (-241.8 ns in
all), so the run was stopped after placement and only the back entry is
fenced in run 34.

Run 33: correction fence only
=============================

The correction fence (2,590 cells, 37,197 um2 in 95,332 um2) alone.

.. code-block:: text

   global route   clk group before repair -1.798 ns (472 endpoints; run 31 -6.158)
                  after repair -0.381 ns, 43 endpoints, worst clock_gate_copy_26/GATE
   summary        clk -0.487 ns (copy 26), -0.440 ns (copy 31), -0.345 ns (stage_own_record to carried_q[5])

No correction path is left among the worst; the back entry's gate copy
remains. The run was stopped at global route.

Run 34: both fences and shared ties (f095059)
=============================================

The correction fence, the back entry with its clock gate in channel B
beside the merge logic (124 cells in 25,175 um2), and shared tie cells:
loads in one 30 um square of the global placement share a tie, six at
most (9,375 of 12,723 ``sg13g2_tiehi`` and 425 of 807 ``sg13g2_tielo``
removed). The back entry's gate is no longer cut (42 gates cut, 142
copies, against 43 and 147).

.. code-block:: text

   placement      cells 1,324,218 um2 (run 31 1,395,384), utilization 48.7% (49.8%)
   repair         cells 1,531,577 um2 (1,603,041), hold cells 1.8%
   global route   clk group -2.576 -> -0.314 ns (105 endpoints), summary -0.448 ns
                  worst queue_front[116] to op_row[11]; rows 2 and 3 carry 87 of 90 channel tracks

Run 34 routed without router violations, and the ECO left no antenna
net and no open ruled net. Its own extraction shows a new class:

.. code-block:: text

   ECO            setup -1.462 -> -1.398 ns, TNS -38.81 -> -37.96 (own extraction, slow)
                  hold -0.210 -> +0.035 ns (fast); 704 cells added, 1,303 nets rerouted
   worst          queue_front[114] (1658, 1406) to op_row[8] (1986, 2154): -1.398 ns

The back entry's fence drew the front entry, which its multiplexer
feeds, into channel B with it, while the issue logic's row counter
(``op_row``) and part of its decode stayed in channel A. The path now
crosses rows 2 and 3 three times (3.9 ns in 13 repeaters), and its
launch clock is 0.55 ns later than its capture clock. The queue fence
trades one crossing class for a worse one, so it is left out of the
committed default (``FENCES = correction``), and run 34 was stopped
before the timing group.

Run 35: correction fence and shared ties (7a25af9)
==================================================

The correction fence and shared ties, without the queue fence, to a
routed, filled and sealed GDS and its views. The run used the files of
f095059 with ``FENCES=correction`` on make's command line, the default
that 7a25af9 commits; the two commits differ only in that default and a
comment. The placement log was
overwritten by a restart that was stopped at once (the stamp of a
check's make call), so the tie counts are run 34's, from the same
script and placement inputs; the stamp was restored and no stage after
placement was redone.

.. code-block:: text

   placement      cells 1,324,156 um2, utilization 48.7%
   repair         cells 1,530,519 um2, hold cells 1.7%
   global route   clk group after repair -0.790 ns (74 endpoints), clock_gate_copy_31, 26 and 27
                  rows 2 and 3 carry 85 of 90 channel tracks
   ECO            setup -0.797 -> -0.808 ns (own extraction), hold -0.128 -> +0.038 ns, 287 cells added
   slack          setup -1.246 ns, allocate_count[1] to clock_gate_copy_31/GATE; 80 of 26,633 endpoints, 23.72 ns
                  then copy 26 -0.907, copy 27 -0.904, free_head[2] to op_row[11] -0.900 ns
   hold           +0.012 ns (every mode and corner)
   electrical     33 of 37: two scorer pins at 2.514 ns against 2.507 (slow corner, four modes)
   clocks         26 of 26 (pin slew and port skew)
   clock_skew     insertion 3.223 ns; skew 0.994 ns slow, 0.685 ns fast; SRAM advance 0.295 ns at rec5
   utilization    53.1% (cells 1,606,715 um2)
   hold_share     2.44%

The correction class is gone in runs 33 to 35: no path of the fenced
cone is among the worst. What is left is the op queue's clock gate
enables. Both gates take ``queue_push``, which the merge logic forms
6.2 ns into the cycle, and their copies in channel A receive it around
the rows; an integrated clock gate checks its enable against its own
clock pin, which stands about 0.4 ns before its registers' clocks. The
row counter's path from the free list crosses the rows the same way.
Every placement tried leaves some queue registers in channel A, so the
next step is in the RTL: the queue entries loaded through an enable
multiplexer instead of a gated clock, or ``queue_push`` formed a cycle
earlier, with the row counter beside the issue logic.

Skew grew from 0.801 to 0.994 ns. The fenced registers sit near the hub
in channel A and are now the earliest sinks (2.229 ns), while the
latest (record_rdata_q, 3.223 ns) are in channel B. On run 31 the means
by band were 2.39 to 2.42 ns in channel A, 2.54 ns in channel B and
2.75 to 2.81 ns in channel C, with spreads of 0.6 ns inside channels B
and C alone, so equal trunk delays to the regional roots do not give
equal insertion below them. Aligning the regional means by delay at the
roots would leave about 0.66 ns; the spread inside each region's tree
has to come down as well.

Comparison
==========

The following table compares the runs at sign-off's timing group
(runs 31 and 35) or at the last stage reached.

====== ============== ============ ============ =========== =========== ============
Run    Fences         Ties         Setup (ns)   Skew slow   Util.       Worst class
====== ============== ============ ============ =========== =========== ============
31     none           one a load   -1.179       0.801       54.05%      correction
33     correction     one a load   -0.487 (a)   --          --          gate enables
34     both           shared       -1.398 (b)   --          --          op_row
35     correction     shared       -1.246       0.994       53.1%       gate enables
====== ============== ============ ============ =========== =========== ============

(a) global route after repair. (b) the ECO's own extraction.

Of the three attempts at the setup class since run 31 (correction fence,
queue fence, both with shared ties), none closes setup. Utilization is
met by the shared ties. Run 31 keeps the best routed setup slack.
