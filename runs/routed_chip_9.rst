.. ============================================================================
.. routed_chip_9.rst : runs 39 to 44, correlated ECO with sizing, read paths
.. ============================================================================

=====================================================================
Runs 39 to 44: the ECO on sign-off's parasitics, and run 36's classes
=====================================================================

Sign-off figures come from ``signoff run --only timing`` with an output
folder of its own. Placement figures come from OpenSTA on the placed
database with the flow constraints and placement estimates (ideal
clocks), listed by register group; the overlay outputs (-1.82 ns against
the forwarded clock in every run) are left out of them. Runs at eight
threads unless named.

Causes read on run 36
=====================

Paths of run 36's worst classes, with cell locations, read with sign-off's
slow-corner SPEF on its final database:

.. code-block:: text

   class (worst)                       cause
   head_foreground (-0.560)            read_pointer[0] reaches the 640-leaf read multiplexer
                                       through a 3.8 ns tree of sg13g2_buf_2 (3.26 to 7.02
                                       ns), then 1.3 ns of repeaters round the west end of
                                       rows 2 and 3 to the copies in channel B
   accumulator_q[213..217] (-0.384)    final_other[23] -> other/addend select -> the count
                                       sum of combine(): about 35 gates for 26 bits
   record_rdata_q[128..] (-0.205)      rec4's capture registers 1.0 to 1.6 mm east of its
                                       pins, with their loads; 0.76 ns of repeaters
   in_run_copy[6] (-0.174)             pipe_rst_n_local (channel B) -> an inverter beside the
                                       read pointer (channel A) -> builder logic (B) ->
                                       in_run_copy (A): rows 2 and 3 crossed three times
   u_rec1/read_data (-0.154)           rec1 clocked 0.317 ns after its registers, its tap fed
                                       from channel B across rows 2 and 3

Synthesis and the prefix adders
===============================

``combine()`` adds with a parallel-prefix function, yet the count bit 25
path of run 36's netlist has 80 timing points (4.81 ns at the slow corner
with no wires, OpenSTA on ``1_synth.v``). A 32-bit prefix sum alone,
mapped by the flow's script, takes 2.93 ns after the generic script's
ABC pass and 1.11 ns without it: that pass rebuilds the adder as a chain.
Trials at synthesis and placement:

.. code-block:: text

   run  change                                            cells    count bit 25   placement
   39   run builder copies (33e3432) and the accumulate   65,226   3.60 ns        accumulators
        adders in a kept module bfd_prefix_add                                    gone from the list
   40   as 39, no generic ABC pass anywhere               69,122   --             column_square_5
                                                                                  -2.858 (was > 0)
   41   as 39, generic ABC pass kept off bfd_prefix_add   66,414   2.16 ns        worst register
        only, rec4 read fence                                                     group -0.510

The RTL of runs 39 and 41 was not landed. Sign-off's mutant draw on it
left mutant 9 alive (25 of 30, bar 85%): the count adder's carry into bit
23 stuck at 0. Reaching it needs a row group whose absorbed records hold
8.4 million pixels or more (128 records near 65,535 pixels each), a frame
of about 5,000 full lines, minutes of simulation per bench run and per
mutant. The gap is listed in the README as a bench weakness; the
accumulate loop stays as it was, and the synthesis change went with it.
A generic ABC pass with a delay target (1,500 and 4,000 ps) changed no
path at synthesis.

Sizing on sign-off's parasitics
===============================

On run 36's final database with sign-off's slow-corner SPEF and func
constraints, ``repair_timing -setup`` (no buffering, no cloning):

.. code-block:: text

   moves                     worst slack   TNS      cells
   none                      -0.560        -11.06
   sizing and pin swaps      -0.205        -2.75    12 resized, 7 swapped
   sizing alone              -0.384        -4.98    12 resized

The ECO's own extraction read setup 0.25 to 0.4 ns better than sign-off:
it used the kit's rules at nominal capacitance for every corner and no
cut resistance. It now extracts as sign-off does (a resistance per cut,
capacitance times 1.12 at the slow corner and 0.88 at the fast one) and
runs a setup round of sizing and pin swaps before its hold repair; nets
of swapped cells are rerouted with the rest (d3e8ded).

Run 36e is run 36's routed database through that ECO, at six threads:

.. code-block:: text

   ECO before      setup -0.794   hold -0.056 (12)   electrical 91 pins
   ECO sizing      setup -0.205   46 resized, 44 swapped
   ECO after       setup -0.346   hold +0.047
   sign-off        setup -0.346 (39 endpoints, 4.728 ns)   hold +0.047
                   electrical, clocks, corners, parasitics, sdc,
                   constrained, exceptions pass

   left: g_accumulator accumulator_q (10)   -0.346   from final_other, final_target
         record_rdata_q (15)                -0.203   rec4
         u_rec1/read_data (14)              -0.161   rec1

The ECO's figure after the round and sign-off's agree to the picosecond.
Into the accumulators at sign-off (OpenSTA, slow corner): from
final_other -0.346, final_target -0.219, final_merge -0.129, carried_q
-0.092, the accumulators themselves -0.056; their outputs to anything
else keep more than 1 ns.

Run 42: read pointer copies through the flow
============================================

Run 42 is the RTL of 33e3432 (a read pointer copy for each group of
buffer bits, the buffer side's own reset copy) with rec4's read fence and
a tap rule that took each SRAM tap only from drivers whose wire to the
tap clears the macro rows (d5d0eb5), and the ECO of d3e8ded.

* The placer pulled the bits that the builder reads first towards
  channel B, so the pixel buffer's entries stood on both sides of rows 2
  and 3. Each entry's gated clock tree crossed the rows: gate outputs of
  up to 785 fF (limit 300) and 5.1 ns of slew at a root buffer's input in
  sign-off's electrical item, and the shift path between entries missed
  hold by 0.8 ns at the fast corner before the ECO (503 endpoints). The
  ECO's 498 hold cells then put those scan paths at -6.31 ns in func
  mode, where sign-off times them at the clk period.
* rec1's tap went to the end of channel B's tree over a clear 1 mm wire:
  rec1's clock at 4.49 ns against 3.2 ns at its capture registers, and
  its reads at -0.70 ns.

Sign-off on run 42: setup -6.31 ns (260 endpoints), electrical fails (16
gate outputs over their capacitance limit). 75171d2 fences the 640 entry
registers and their 32 gates in channel A and takes the tap rule out.

Run 43: the pixel buffer fenced
===============================

Run 43 is run 42's synthesis with the 672 cells in a box of 82,606 um2 in
channel A (50%). At placement its worst register groups were the buffer's
write side, which now waits on the builder's pop from channel B
(marker_count -1.338 ns, buffer_level -0.880 ns), besides carried_q
(-1.223 ns) and the accumulators (-0.884 ns). Global route ran its 50
extra iterations, dropped the trunk's routing rule on
clock_trunk_c_0_net, started a second set of iterations and was stopped
after 42 minutes, not converging (run 44's global route took 27 minutes
in all). The read pointer copies leave the buffer's read and write sides
pulling towards different channels, and each way of holding them
together has now failed (runs 37 and 43) or split the entries (run 42).
d06bdd0 takes the copies out: the RTL is 1e58c46's again, and 0301ce5
drops the fence.

Runs 44 to 46: RTL of 1e58c46 with the new ECO
==============================================

Runs 44 and 45 start from synthesis of 1e58c46's RTL with rec4's read
fence at six threads; run 45 adds early clock taps for the record unit's
select copies (final_other, final_target, final_merge: twelve taps of at
most eight pins, aimed 0.3 ns before the copies' mean). Run 46 is run
36's database, rebuilt by the committed flow at eight threads (every
stamp up to detailed routing matched, so make started at the ECO), then
the ECO of d3e8ded.

.. code-block:: text

   run  ECO before   after sizing   ECO after   sign-off setup                   hold
   44   -0.891       -0.543         -0.551      -0.551 (70 endpoints, 21.33 ns)   +0.040
   45   -1.010       -0.743         --          stopped after the ECO's sizing
   46   -0.794       -0.205         -0.346      -0.346 (39 endpoints, 4.728 ns)   +0.047

Run 44's classes at sign-off: rec1's reads (record_rdata_q[32..63] and
u_rec1/read_data, -0.551 ns, 64 endpoints) and the accumulators (-0.209
ns, 6); rec4's reads are off the list. Its electrical item fails on four
SRAM pins tied to a constant (rec3 B_BIST_BM[31], rec1 A_DIN[31]: 0.41 ns
of slew at the fast corner against 0.38). Run 45's select taps left the
accumulators at -0.743 ns after the ECO's sizing, worse than without
them, and the run was stopped there: like the SRAM taps, a tap's arrival
is estimated at the tree stage and comes later once routed.

Run 46 repeats run 36e to the picosecond at eight threads, which shows
that the ECO is not sensitive to its thread count here. It is the chip of
the committed flow (f45ec83), whose place.tcl adds only the read fence
option that the default fences do not run; run 46 itself used df20fa9's
place.tcl, the stamps of which its database carried: rec4's read fence stays an option
(``FENCES=correction reads``), since run 44 came out no better.

Runs 47 and 48: more from the ECO
=================================

Both start from run 46's routed database at eight threads.

* Run 47 lets the ECO's setup round buffer as well
  (``-sequence sizeup,swap,buffer``): it inserted no buffer and resized
  and swapped the same cells as run 46, so it was stopped after the ECO.
* Run 48 adds a second setup round after the first round's reroute and
  extraction. Offline, on run 46's final database with sign-off's SPEF,
  such a round took the accumulate loop from -0.346 to -0.184 ns (one
  cell resized, five swapped). In the flow it made the same moves and
  rerouted 38 nets, and the extracted result was -0.338 ns (hold +0.047
  ns): the swaps' gain, judged on the old wires, did not survive their
  reroute. The round is not kept.

Where setup stands
==================

Three kinds of attempt on the accumulate class are recorded: at its
logic (prefix adders kept from the generic ABC pass, runs 39 and 41,
2.16 against 4.81 ns at synthesis, not landed for the bench gap above),
at its clock (early select taps, run 45, worse), and by sizing on
sign-off's parasitics (runs 46 to 48, -0.384 to -0.346 ns). What limits
it is the 26-bit count sum built as a chain inside the record unit's
one-cycle loop. The way on is the prefix module with a bench run that
reaches the count's carries past bit 22, or a register stage in the
loop with the specification's latency changed to match.
