.. ============================================================================
.. routed_chip_5.rst : runs 25 to 27, whole sign-off, clock gate copies
.. ============================================================================

===================================================================
Runs 25 to 27: whole sign-off, clock gate copies
===================================================================

Every run here is flat, at eight threads, on the machine of runs 19 to
24, from run 24's placement (run 24g's files up to that stage).

Run 25: whole sign-off on the flow of e356c4e
=============================================

Run 25 is run 24g's routed database (tree and global route of 695c655)
through the ECO of e356c4e, final, GDS and views. The whole
``signoff run --record -j 6`` ran on it; ``runs/signoff.csv`` is its
record.

.. code-block:: text

   SIGNOFF OPEN bfd_chip (not signed off): 27 passed; open: routing, slack, clocks
   slack   setup/func and setup/mbist, slow: -0.31772 ns, stage_write_address[3] to free_head[0]; 34 of 25,682 endpoints
   clocks  slew at the typical corner 153.6 ps on 5 of 11,923 pins (overlay slot_b, falling edge)
   drc     3 of 3 items, 9,178 s;  lvs 25 of 25, 2,467 s;  ir 2 of 2;  electrical 37 of 37

Why the clock tail was late (run 24f)
=====================================

The latest clock pins of run 24f (4.688 ns, own check, extracted slow
corner) were the record unit's read-data registers behind
u_records/u_read_gate. That one gate clocked 191 registers beside six
SRAMs over 1.2 x 2.0 mm; the tree builder gave it an H-tree across that
area, whose routed nets carried 0.37 to 0.43 pF against 0.09 to 0.12 pF
in the placement estimate, about 0.2 ns of wire a level. 45 gates had
loads spread over more than 600 um (half perimeter), up to 3.1 mm.

Run 26: clock gate copies (e16e6b5)
===================================

The tree stage cuts each such gate's loads at the widest gap into parts
of 600 um at most and gives each part a copy of the gate.

.. code-block:: text

   tree stage       45 gates cut, 125 copies; clk registers 2.842 to 3.234 ns (run 24g 3.084 to 3.721), 130 clock delay cells (299)
   repair           func setup -0.139 ns after repair (run 24g -0.469), 37 hold buffers (87)
   global route     clk group -2.648 -> -0.208 ns (run 24e -3.184 -> -0.260)
   ECO              setup -0.233 -> -0.201 ns (own extraction); 1 antenna net left
   clock_skew       insertion 3.746 ns, skew 0.979 ns slow, 0.592 ns fast; SRAM advance 0.369 ns (cs1)

Sign-off's timing group on run 26: setup -0.573 ns (53 endpoints, 11.53
ns), hold +0.009 ns, electrical 37 of 37, clock pin slew 150.95 ps on 5
pins, port skew 1.275 ns on 12 port registers in capture and shift (the
overlay registers on the test clock tap). The whole run on run 26 failed
antenna on one net (u_rec4 B_ADDR[7], Metal3, ratio 320.48 against 200)
and was stopped unfinished at the end of the session.

The setup misses run from stage_write_address through hold25294, a
delay cell of the global-route stage in front of a record SRAM's write
address. A session on run 26's ECO input (5_2_route.odb with the ECO's
extraction) found the path at -0.192 ns, but the ECO's relief, reading
five paths an endpoint, saw only two branches: the timer repeats a path
for each edge. With ten paths that differ in their pins, the same
session moved nine loads, among them _06322_/A_N off hold25294 (new hold
slack 0.830 ns at the worst corner), in 6 s.

Run 27: fixes from run 26 (not finished)
========================================

Run 27 was to take run 26's placement through the tree stage with a
sg13g2_inv_4 for the overlay's falling-edge clock inverters and a test
clock lead of 0.8 ns, and through the ECO with ten distinct relief
paths and up to three antenna repair rounds. Its first tree stage
stopped with EST-0104 (a cell swap before insert_buffer); with the swap
moved after the buffers the stage ran (same gate copies and delay
cells), and the run was stopped in its repair stage at the end of the
session. It has no figures.
