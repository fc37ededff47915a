.. ============================================================================
.. routed_chip_8.rst : runs 36 to 38, op queue enables and trunk balance
.. ============================================================================

=====================================================
Runs 36 to 38: op queue enables and the trunk balance
=====================================================

All three runs use the RTL of 1e58c46. Run 36 starts from synthesis; run
37 reuses its synthesis, floorplan, scan replacement and power grid and
places afresh; run 38 reuses run 36's database up to the test-mode hold
stage and starts at global route. Each runs at eight threads. Sign-off figures come from ``signoff run
--only timing`` with an output folder of its own, and clock figures from
``checks/clock_skew.tcl`` on the routed and extracted database.

Causes read on run 35
=====================

Run 35 missed setup by 1.246 ns on 80 endpoints (timing group). Its
classes, read from the paths with the sign-off SPEF of run 35:

.. code-block:: text

   clock_gate_copy_31/GATE (op queue front)          -1.25   op_valid from the merge rule,
                                                              2.5 ns of repeaters round the
                                                              west end of rows 2 and 3
   op_row[*]/D (12)                                  -0.90   free_head -> issue -> op_row,
                                                              three crossings of rows 2 and 3
   record_rdata_q[32..63], u_rec1/read_data (44)     -0.40   rec1 clocked at 3.22 ns from
                                                              channel B's tree, its capture
                                                              registers at 2.21 ns
   u_runs/in_run_copy, head_foreground (16)          -0.34   reset copy and pixel buffer read
                                                              across rows 2 and 3
   g_accumulator[*] (8)                              -0.09   96-bit accumulate

The clock explained most of the margin lost. Routed, the trunk's regional
roots stood at these arrivals (slow corner, sign-off SPEF), while the
tree stage had estimated 1.96 ns for all four:

.. code-block:: text

   clock_trunk_a_2          1.280 ns
   clock_trunk_vertical_2   1.250 ns
   clock_trunk_b_2          1.467 ns   trunk net b_0: 1,872 um (planned 1,074), round the east end
   clock_trunk_c_2          1.983 ns   trunk net c_0: 4,128 um (planned 1,013), round the west end

Global route took the trunk's crossings of rows 2 and 3 round the ends of
the rows instead of through the vertical channel. By trunk region the
routed sinks were (slow corner, ns):

.. code-block:: text

   region     sinks   min    mean   max
   a           3044   2.229  2.392  2.535
   vertical    2984   2.229  2.405  3.049
   b           4129   2.380  2.551  2.933
   c           1636   2.909  3.030  3.223

so channel C's sinks trailed channel A's by 0.64 ns, and every path from
channel B or C into A or the vertical channel lost that much.

Changes
=======

- RTL of 1e58c46 (record unit): the op queue's gate enables come from the
  queue's own state (the front entry also loads while the queue is empty
  or pops, the back entry while the queue holds fewer than two entries;
  a dead entry is never read before it is loaded again), and the row
  counter follows a registered row step with the lists' parity kept at
  issue. No cycle of latency is added. RTL group: bench 17 of 17 items,
  coverage 99.00% of lines and 97.84% of branches, mutants 26 of 30 and
  16 of 20 in control.
- Flow of df20fa9 (run 36): ``flow/trunk_balance.tcl``, called in the
  global-route stage before its repairs, measures each region's sinks on
  global-route parasitics and puts delay cells in front of the early
  regions' root buffers until the middles of the regions meet.

Run 36
======

At global route the four roots came out within 0.16 ns of each other
(this placement's trunk took the vertical channel), and the balance put
six ``sg13g2_buf_2`` in front of the roots. It aimed at the latest
region each round and a ``sg13g2_buf_2`` gave 0.135 to 0.157 ns where
0.10 ns was assumed, so region A overshot and the other regions followed
it, 0.15 ns of insertion for nothing (fixed in the next flow):

.. code-block:: text

   round 0   a 2.402   vertical 2.454   b 2.589   c 2.588   (middles, ns)
   round 3   a 2.672   vertical 2.712   b 2.740   c 2.745

Sign-off's timing group on run 36's final database:

.. code-block:: text

   setup/func/slow_1p08V_125C   -0.560 ns, 53 of 26,631 endpoints, 11.06 ns in all
     u_runs/head_foreground (12)          -0.56   read_pointer -> pixel buffer read -> head,
                                                  1.3 ns of repeaters round the west end of
                                                  rows 2 and 3 (buffer in A, builder in B)
     u_records/g_accumulator (10)         -0.38   96-bit accumulate, 0.4 ns of launch skew
     u_records/record_rdata_q (15)        -0.20   rec4 read: SRAM at 2.72 ns, capture at 2.29 ns
     u_runs/in_run_copy (3)               -0.17
     u_rec1/read_data (12)                -0.15
     u_records/carried_q (1)              -0.05
   hold, every mode and corner          +0.019 ns
   electrical                           every item passes (the pending row no longer holds)
   clocks, corners, parasitics, sdc, constrained, exceptions   pass

The op queue's gates and the row counter are gone from the list. The
project's checks on run 36: clock skew 0.706 ns slow (limit 0.6) and
0.579 ns fast, insertion 3.136 ns, SRAM advance at most 0.150 ns (rec1
trails its registers by 0.317 ns); utilization 53.1%; hold share 2.19%;
route layers pass. The skew now comes from tails, not regions: routed,
the regional means were 2.58 to 2.65 ns, and 96% of the sinks lay
within 0.42 ns; the earliest were channel C's scorer queue and record
read registers (2.43 ns), the latest a scorer subtree behind a gate copy
whose first net carries 0.57 pF (3.14 ns).

Run 37: the run builder fenced in channel B (stopped)
=====================================================

Run 36's worst class was the run builder's pixel buffer: its 772 entry
registers and their write side stood in channel A, the builder and its
head registers in channel B, so the buffer's read multiplexer crossed
rows 2 and 3 round their west end. Run 37 added a fence (``runs`` in
``flow/place.tcl``) for all of ``u_runs`` over channel B's full height,
beside the merge logic:

.. code-block:: text

   Fence record_correction: 2589 cells, 37226 um2 in 95332 um2 (39%)
   Fence label_runs: 4746 cells, 102802 um2 in 171722 um2 (60%) at 1303.2 1205.82 1762.08 1580.04

The first legalization failed on two cells (DPL-0036: the fence's former
occupants had to leave sideways beyond the legalizer's default reach), so
that pass got ``-max_displacement {1000 150}`` for this fence (largest
move 410 um). Global route then needed 32 extra iterations in 57
minutes (run 36: 27 in 8) and was stopped: channel B could not take the
builder at that density beside the merge logic and the contrast unit's
share of the channel. The fence stays in the flow as an option and is
not in the default set.

Run 38: early-tail lift (not kept)
==================================

Run 38 took run 36's database at the test-mode hold stage and ran the
global-route stage of 837a905: the balance aimed at the latest region as
first measured (one ``sg13g2_buf_2`` for channel A; the vertical region's
0.134 ns need was below the cell's 0.16 ns and was left), and an
early-tail lift made subtrees that end before the latest sinks (99.9th
percentile) less 0.5 ns later. On global-route parasitics the sinks
spread over only 0.60 ns (2.254 to 2.859 ns), so the lift found eight
subtrees with 0.05 to 0.07 ns to gain and inserted nothing. The routed
tails are not seen at global route: routed before the ECO, run 38's
sinks ran from the scorer's tested_peak registers at 2.230 ns to the
scorer's remainder subtree at 2.944 ns (0.713 ns), with 98% of the sinks
within 0.43 ns.

Final database, sign-off's timing group and the project's checks:

.. code-block:: text

   setup/func/slow_1p08V_125C   -0.583 ns, 61 endpoints, 13.24 ns in all (read_pointer to
                                head_foreground, as in run 36)
   hold, every mode and corner  +0.024 ns
   electrical, clocks, corners, parasitics, sdc, constrained, exceptions   pass
   clock_skew                   0.708 ns slow, 0.605 ns fast (limit 0.6)
   utilization 53.1%, hold share 2.19%, route layers pass

Run 38 is no better than run 36 on either figure, so the flow keeps run
36's balance (df20fa9's ``flow/trunk_balance.tcl``); the lift is in the
history at 837a905.

Where the skew stands
=====================

Three attempts on the routed skew since run 35 are recorded: the regional
roots balanced at global route (run 36, 0.994 to 0.706 ns), the balance
without the chase and an early-tail lift at global route (run 38, 0.708
ns), and, in the runs before, the tree stage's own latency balancing on
placement estimates (runs 31 and 35, 0.801 and 0.994 ns). What limits it
now is a small set of subtrees whose delay only routing shows: a scorer
subtree behind a clock gate copy whose first net carries 0.57 pF (3.14
ns in run 36), channel B's contrast write registers (about 3.0 ns), and
leaves in channel C and the vertical region at 2.23 to 2.43 ns. A fix
needs routed parasitics: a clock ECO after detailed routing that lifts
the early leaves and splits the long gated net, or a tree stage that
keeps gate copies and their first nets short.

Room for useful skew on run 36
==============================

Read with OpenSTA on run 36's final database and sign-off's slow-corner
SPEF and constraints (func mode), per register group: worst setup slack
into the group, out of it, and worst hold slack into it at the slow
corner (the fast corner was not read here).

.. code-block:: text

   group                                   regs   setup in   setup out   hold in (slow)
   u_runs/head_foreground*                   22     -0.560      +1.231        +0.347
   u_records/record_rdata_q*                240     -0.205      +3.206        +0.349
   u_records/g_accumulator*.accumulator_q*  567     -0.384      -0.346        +0.322

The pixel buffer's head registers and the record read registers have
setup slack to give on their outputs, so clocking them later (a delay
cell on their leaf nets, as a scripted ECO on the routed database, with
hold judged at the fast corner in every mode) would cover their classes.
The accumulators feed themselves and have none: their class needs a
faster adder or a stage, in the RTL.
