.. ============================================================================
.. rebuild.rst : where two builds of one checkout parted, and the fix
.. ============================================================================

==============================================================
Runs 61 to 63: a rebuild that repeats, and an ECO within limits
==============================================================

A clean checkout of 8f2409c, whose flow is release 1.0's (93de962), was
built on another machine of the same kind (AMD EPYC, 15 cores) with the
committed six threads. Its sign-off failed the electrical item in every
mode and corner on one pin, ``clock_split_24221289/X`` driving 12 loads
against Liberty's fanout limit of 8. The ECO's late-sink step had moved 15
clock sinks where run 59 moved 11. The extra four, contrast's
``start_word[27]``, ``[29]``, ``[60]`` and ``[61]``, had moved onto that
buffer's net, which already had eight loads. Two faults showed together:
the flow's result depended on the machine, and the late-sink step loaded
a net without reading its limits. Both are fixed in the flow of 3c71ee6,
and the chip built from it passes sign-off's timing group and ``make
checks`` as committed and perturbed (section 5).

1 Fingerprints
==============

The other machine's run logged the following fingerprints. The middle
column gives run 59's (and run 60's, which rebuilt it byte for byte on
this machine).

========================== ======================= =======================
Item                       Other machine           Run 59
========================== ======================= =======================
``1_synth.v`` sha256       b16d882c7402a19a...     1a8f79ccbac4fca4...
``3_2_stitch.v`` sha256    0ec2db99613b1a39...     (another netlist)
Detailed placement HPWL    4,149,822.8 um          4,149,822.8 um
Global route               8,363,901 um, 747,328   (not compared)
                           vias
Detailed route             6,459,940 um, 635,459   (not compared)
                           vias
Late sinks moved           15                      11
========================== ======================= =======================

The first stage that differs is synthesis.

2 Cause
=======

Yosys gave a different netlist from one run to the next on this machine
too. The following table gives the sha256 of ``1_synth.v`` from the
synthesis of 93de962's flow (identical in 8f2409c), run in separate
build folders of one checkout, up to eight at once.

================================================== ======== ==========================
Condition                                          Runs     1_synth.v sha256
================================================== ======== ==========================
Runs 53, 59 and 60 (23 to 25 December)             3        1a8f79ccbac4fca4
This session, default settings, 1 to 8 at once     10       f01039e5e5e69778 (6),
                                                            ea3eedfae3ed2351 (2),
                                                            d47d0a884c380cb5 (2)
YOSYS_MAX_THREADS=1                                1        ea3eedfae3ed2351
Fresh TMPDIR (no cached ABC library)               1        5930ddba1e77e7b5
Fresh TMPDIR, YOSYS_MAX_THREADS=1                  3        b16d882c7402a19a,
                                                            ea3eedfae3ed2351,
                                                            f01039e5e5e69778
ASLR off (``setarch -R``), 3 and 4 at once         7        f01039e5e5e69778 (6),
                                                            ea3eedfae3ed2351 (1)
================================================== ======== ==========================

The netlists have the same cells of each type. Their logs are the same
up to the ``insbuf`` step, which names and chains the buffers on tie and
alias nets differently, here in the score engine. The design was written
out after each step in four runs at once: every step up to ``setundef``
gave four identical files, and ``splitnets`` gave four different ones,
whose lines, sorted, were identical. So ``splitnets`` leaves the module's
wires in an order that varies from run to run, with the same wires, and
the later passes choose names and buffer chains by that order. Neither
the ABC library cache, one Yosys thread nor turning address-space
randomisation off made the order repeat. The Yosys source was not read,
so why the order varies (for example, wires kept in order of their heap
addresses) was not found.

``flow/synth.tcl`` now runs Yosys's ``sort`` (design objects by name)
after ``splitnets``. Five runs at once, fresh or cached library, one CPU
or many, then gave 2b176632684a0b14 every time, as did the synthesis of
runs 61, 62 and 63's first step.

The OpenROAD stages repeat. The other machine's netlist (b16d882c) was
reproduced here and taken through floorplan, placement and stitching by
93de962's flow: ``3_2_stitch.v`` was 0ec2db99613b1a39 and the detailed
placement HPWL 4,149,822.8 um, as on the other machine, and its clock
tree stage logged the same figures (267 split cells, 28 nets cut, 9 far
leaves, 16 after re-parenting). Thread counts do not change the result
either (section 4).

3 ECO limits
============

Every ECO edit that loads a net now checks that net first:

* The late-sink step moves a sink to its buffer's input net only if that
  net then keeps its limits. If it does not, the other nets at that level
  of the same branch (driven from the same upper net, switching within
  0.05 ns of the buffer's input net, within 150 um) are tried, nearest
  first. A sink with no such net stays, with a warning.
* Hold relief moves a load, or feeds a copy, only onto a net that keeps
  its limits.
* A capture delay or a test-mode hold cell is placed only where its input
  keeps the net within limits.

A net keeps its limits when its loads, without antenna diodes and with
the loads already promised to it, are at most 8, and its capacitance and
the driver's slew at the slow corner, grown with the added pin and 0.2
fF/um of wire to the nearest pin, stay under 80% of their limits. A clock
buffer whose sinks have all moved is removed.

The stage then reads slew, capacitance and fanout in every mode and
corner, one session each, on the database that it has written, with the
parasitics extracted from it, and fails on any pin over a limit. Output
pads that face the board are left to sign-off, which holds them to their
tables' range, and antenna diodes count as no load, as in sign-off.

``make eco-bad`` runs the ECO on the routed database in a copy of the
project whose mode constraints cap fanout at 6 instead of Liberty's 8
(``tests/cases/eco_fanout_limit.sh``). The ECO's own repairs read the
flow constraints, which are unchanged, so only the closing check sees the
lower limit, and the ECO must fail with FLW-0095 and a fanout line. On
run 61's routed database it gave:

.. code-block:: text

   PASS case eco: [ERROR FLW-0095] 41400 pins over a slew, capacitance or fanout
   limit after the ECO, see .../checks-bad2/eco/reports/eco_electrical.txt.

A first case, which moved five clock pins onto an upper net in a copy of
the routed database, stopped the ECO's detailed router on a pin outside
its net's guides (DRT-0222) before the closing check ran, and was
replaced.

4 Builds
========

Each build is a clean clone with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set. Runs 61 and 62 were cloned at d0e009b and
brought to 3c71ee6 while detailed routing ran, before the ECO stage read
its script. Run 61 was then brought to 1881f75 and ``make gds views``
given again, which redid the ECO and the stages after it. Run 63 was
cloned at 3c71ee6 and brought to 1881f75 before its ECO. The stages
before the ECO are the same at these commits, and each stage's stamp
holds the hash of its inputs, so runs 61 and 63 are builds of 1881f75,
whose flow every later commit keeps.

=============== ========================================================
Run             Build
=============== ========================================================
61              as committed: six threads
62              global route, detailed route and the ECO at four threads
                (``ROUTE_THREADS=4``), stopped after the ECO
63              perturbed: the other machine's netlist (b16d882c) in
                place of ``1_synth.v``, then the committed flow at six
                threads
=============== ========================================================

Run 62 wrote the same global-route, detailed-route and ECO databases as
run 61, byte for byte. A placement at four threads from run 61's power
grid also equalled run 61's. With this OpenROAD build the thread count
is therefore no perturbation, and run 63 takes the netlist that the
unsorted synthesis gave on the other machine, which differs from run
61's only in the names and chains of the tie and alias buffers.

The following table gives the stages' figures.

=============================== ============================ ============================
Figure                          Run 61                       Run 63
=============================== ============================ ============================
``1_synth.v``                   2b176632684a0b14             b16d882c7402a19a
``3_2_stitch.v``                79c801057d54a82b             0ec2db99613b1a39
Detailed placement HPWL         4,149,822.8 um               4,149,822.8 um
Global route                    8,363,901 um, 747,328 vias   8,363,901 um, 747,328 vias
Detailed route                  6,458,922 um, 635,443 vias   6,459,940 um, 635,459 vias
ECO: setup before the round     -0.594 ns                    -0.563 ns
Earliest register clock (ECO)   2.536 ns                     2.531 ns
Late sinks moved                11                           11
Late sinks left on a full net   4 (``start_word``)           4 (``start_word``)
ECO closing check               0 pins in 12 sessions        0 pins in 12 sessions
``6_final.def``                 24b3a6f5fc14ce90             d89a939f2d562f1d
=============================== ============================ ============================

Run 63 repeats the other machine's run up to the ECO: the same stitched
netlist, the same global and detailed routes, and the ECO's first
figures as that run logged them (setup -0.563 ns, 90 slew, capacitance
and fanout misses, earliest register clock 2.531 ns). Its ECO then left
the four ``start_word`` sinks where they were (``fanout 9 over 8 on
clock_split_net_24221288``, at 3.133 to 3.134 ns against 3.131 ns
allowed), where the other machine's ECO moved them and gave that net 12
loads. Run 61's ECO did the same at 3.137 ns against 3.136 ns. No other
net at that level of their branch qualified in either run. Run 61's
detailed route has 1,018 um less wire than run 63's, from a netlist
that differs only in the names and chains of the tie and alias buffers.

5 Sign-off and checks
=====================

After each build, sign-off's timing group and power item ran on it
(``signoff run --only timing,power``), then ``make ir`` on that power and
``make checks``. The following table gives the results.

================================ ============================ ============================
Check                            Run 61                       Run 63
================================ ============================ ============================
Timing group                     9 of 9 with power            9 of 9 with power
Setup, worst register path       +0.065 ns (rec1 read into    +0.099 ns (rec1 read into
                                 the record unit)             the record unit)
Hold and removal                 +0.0425 ns (rec1 data input, +0.026 ns (rec1 data input,
                                 fast corner)                 fast corner)
rst_n removal into u_fall_reset  +0.084 ns                    +0.084 ns (u_ovl_reset)
Electrical                       37 of 37                     37 of 37
Power, virus window              144.75 mW                    144.73 mW
IR at 1.25 times, VDD / VSS      14.39 / 12.06 mV             14.38 / 12.06 mV
``make checks``                  0 of 10 failed               0 of 10 failed
Clock skew, slow / fast          0.561 / 0.338 ns             0.552 / 0.330 ns
Clock insertion, slow            2.919 ns                     2.908 ns
Hold share                       2.06%                        2.06%
Clock cells, worst drop          14.38 mV                     14.38 mV
EM, worst VDD / VSS              0.325 / 0.422                0.325 / 0.422
================================ ============================ ============================

Run 61's first ECO, which counted the test-mode cells at the old table,
failed the slack item on one endpoint: the removal of rst_n into
``u_fall_reset/stage2`` in capture and shift at the fast corner, -0.0011
ns, where its two sd1 cells gave 0.164 ns against 0.20 ns counted. With
the cells counted at their least delay, one sd3 cell took its place and
the removal keeps +0.084 ns. The other items of that first run passed.

6 A rebuild on another machine
==============================

The flow now gives one netlist from a checkout, whatever the machine's
load, its ABC library cache or its Yosys thread count, and OpenROAD's
stages gave one database at four and at six threads. The other
machine's netlist gave the other machine's placement and routes here,
to the figure, so those stages did not depend on the machine either. A
clean checkout of 1881f75 or later is therefore expected to build run
61 on another machine of this kind: the same ``1_synth.v``
(2b176632684a0b14...) and the same ``6_final.def`` (24b3a6f5fc14ce90...),
to be compared with ``build/flow/fingerprints.txt``. That was seen on
this machine only. A machine with another Yosys, OpenROAD or kit, or
another CPU kind, may part at any stage, and its build must then pass
sign-off on its own figures; run 63 shows the flow closing on a netlist
that parts from run 61's in the names of its tie and alias buffers.

7 Not checked
=============

* A rebuild on another machine was not run after the fix (section 6).
* The cause of the varying wire order inside Yosys was not traced, and
  ``sort`` fixes the order only for the steps after it; no later step
  showed a variation in the runs above.
* The other machine's own ECO result (15 moves, 12 loads) was not built
  again here with the old flow. Run 63 shows the same four sinks refused
  by the new limit check.
* The ECO's capacitance and slew estimates for an edit (pin capacitance
  and 0.2 fF/um of wire, slew grown with the load) are not compared with
  extraction; the closing check, on extracted parasitics, judges the
  result.
* Runs 61 and 62 were cloned at d0e009b and brought to 3c71ee6 before
  their ECO read its script (section 4); run 61 was brought to 1881f75
  and its ECO run again. Run 63 was cloned at 3c71ee6 and brought to
  1881f75 before its ECO.
