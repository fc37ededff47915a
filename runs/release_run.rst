.. ============================================================================
.. release_run.rst : make signoff from a clean checkout, and the release bars
.. ============================================================================

=====================================================
Run 60: make signoff from a clean checkout of 93de962
=====================================================

Commit 93de962 (main at the time) was cloned into an empty folder, with
the locked limits beside it as ``signoff lock`` expects, and ``make
signoff SIGNOFF_THREADS=6`` was started there at 19:48 with an empty
HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set. The flow ran
at its defaults (six threads, fences "correction reads"). Nothing was
copied into the build folder.

The flow stages, from the log of that run:

.. code-block:: text

   1_synth 55 s, 2_1_floorplan 5 s, 2_2_scan 2 s, 2_3_pdn 7 s, 3_place 156 s,
   3_2_stitch 37 s, 4_1_cts 188 s, 4_2_repair 126 s, 4_3_hold_shift 43 s,
   4_4_hold_capture 36 s, 5_1_grt 1,269 s, 5_2_route 1,131 s, 5_3_eco 1,021 s,
   6_final 113 s, 6_gds 315 s, views to 21:06

The first invocation was stopped at 21:06, as its sign-off run began,
because the whole sign-off of run 59 was then in its DRC on the same
machine and two whole runs do not fit its 47 GB (runs/routed_chip_10.rst,
the stopped run on run 59). At 21:39, when that run had ended, the same
command was given again in the same tree with SIGNOFF_THREADS=8; make
rebuilt nothing and went on with the sign-off run, ``make ir`` and
``make checks``.

The database is run 59's. The routed DEF of this run is byte for byte
the DEF of run 59, and the ECO's log differs from run 59's only in the
message names that e80fc21 changed. Global routing, detailed routing and
the ECO each repeat at six threads.

The end of the log (21:39 to 23:44):

.. code-block:: text

   SIGNOFF OPEN bfd_chip (not signed off): 30 passed; open: routing;
   not applicable: frozen, rebuilt, levels
   signoff: SIGNOFF OPEN ...
   ir: PASS
   PASS scan_shift: ... lengths 2466 2466 2465 2465 2465, 2666 shifts at 40 ns
   PASS reset_xprop: 0 of 15 outputs unknown after reset; ID read 0xbfd1
   PASS clock_skew: slow insertion 2.916 skew 0.565 advance 0.138 ns;
        fast insertion 1.450 skew 0.333 advance 0.073 ns; limits 3.5, 0.6 and 0.3 ns
   PASS hold_share: 2.05% of standard-cell area (2030 cells, 33069 of 1615210 um2; ...)
   PASS utilization: 53.3% (...; target 52% +- 2)
   PASS clock_ir: VDD 13.78 mV at clkbuf_leaf_170_clock_trunk_vertical_2_net_regs;
        VSS 11.84 mV at clkbuf_3_3__f_clock_gate_copy_net_18, 4123 clock cells, limit 18.0 mV
   PASS route_layers: 85062 routed nets, 0 with wires above Metal5, ...; 51 ports on bond pads
   PASS pinout: 72 pads on the sides of section 13.2, ...
   PASS views: 14 views read; ... worst func path at slow with SPEF: slack 0.000 ns, ...
   checks: 0 of 9 failed, reports in build/checks
   checks: PASS

Sign-off's figures: synth_cells 66,094, cell_area_um2 1,615,210,
wire_length_um 6,452,258, power_mw 142.14, ir 11.2 mV (VDD) and 9.5 mV
(VSS), setup_slack_ns 0 (met), hold_slack_ns 0.002367, drc 0
violations (6,628 s), lvs 25 of 25. Its record item compared these with
``runs/signoff.csv`` as committed at 93de962 (run 53's record) and
passed 18 of 18. The routing item is open only on its tool row, the
same 51 bond-pad ports as in every whole run since run 22.

Compared with the README at 93de962: every figure that the README gives
for run 59 is the same here (setup, hold, power, IR at 1.0 and 1.25
times, clock cells, clock insertion, skew and advance, utilization,
hold share, scan chains, reset X, routing layers, pinout, views). The
README of 93de962 still gave run 53 as the last whole sign-off; the
README after this run names run 59's and this one.

The release bars
================

``signoff run signoff/bfd_chip.toml --release -j 8`` ran in the same
tree (93de962, run 60's build), alone on the machine, from 23:44 to
00:25:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 713 s
           fail top_layer: 51 nets above Metal5: bist_done on TopMetal2 at
           1147.000 3264.000 um, bist_en on TopMetal2 at 993.000 3264.000 um, ...
           and 46 more [open: tool: the top_layer item counts the 51 signal
           ports, which stand on the bond pads' TopMetal2 openings ...]
   PASS  drc          3 of 3 items passed, 2387 s   (591 KLayout rules, density)
   PASS  lvs          25 of 25 items passed, 1920 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL bfd_chip (not signed off): 30 passed; failed: routing;
   not applicable: frozen, rebuilt, levels

The release bars allow nothing open, so the pending row of the routing
item, whose reason starts with ``tool:``, counts as a failure there.
Every other check passed, with the same figures as run 60's whole run.
The drc item ran 591 KLayout rules here and 863 in the whole runs of
runs 59 and 60: sign-off's documentation (its decks topic) says that a
``--release`` of over 10,000 cells on IHP leaves out the kit's extra
rules. Those extra rules passed in the whole runs on runs 59 and 60.

Release 1.0 is therefore commit 93de962, not signed off: it fails the
release bars on the routing item's tool row alone, which stays in
``signoff/pending`` with its figures (51 ports on bond pads; 0 of
85,062 routed nets above Metal5 in ``checks/route_layers.tcl``). The
repository has no remote, so no tag ``v1.0`` could be pushed, and none
was made.

==================================================
Run 61: whole sign-off of the release 1.1 candidate
==================================================

Run 61 is a clean checkout built with the flow of 1881f75 (the record
``rebuild.rst`` gives how it was brought to that commit), with the
bench of 65732a4. After its timing group, power item, ``make ir`` and
``make checks`` had passed (checks 0 of 10 failed), ``signoff run
--record -j 8`` ran on its tree from 07:33 to 09:45, alone but for the
ECO's bad case and one more build at its start. These are the three
parts of ``make signoff``, run one by one in the same tree; the make
target itself was not called.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7862 s
         fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage
         ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 2400.00)
   OPEN  routing      5 of 6 items passed (top_layer, the tool row)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bfd_chip (not signed off): 28 passed; failed: drc; open: routing;
   not applicable: frozen, rebuilt, levels, record

The kit's density deck reported the window from (800, 2000) to (1600,
2800) at 24.999% (159,996.4 of 640,000 um2, 3.6 um2 short). Every other
check passed, lvs 25 of 25 among them. ``runs/signoff.csv`` is this
run's record: power 144.75 mW, hold +0.0425 ns, setup 0 (the lockup
latch), 66,094 cells at synthesis, wire 6,452,250 um.

The Metal4 fill squares were then made 3.4 um (6522955) and the GDS
written again from run 61's streamed DEF by ``flow/gds.py``: Metal4 fill
18.14% of the die against 14.78%. A klayout script that sums
Metal4 and its fill in that window gives 159,996.4 um2 (24.999%) on the
old GDS, as the deck did, and 167,626.3 um2 (26.19%) on the new one. The
kit's density deck (``density.drc``, eight threads, 10:00 to 10:19) on
the whole new GDS found no violation: Metal4 47.67% of the die against
35 to 60%, every other layer within its limits. Sign-off's drc has not
run on the new GDS.

``signoff run --release -j 6`` on run 61's tree, from 09:31 to 10:19
and beside the tail of the whole run, read the GDS of the old fill:

.. code-block:: text

   FAIL  routing      5 of 6 items passed (top_layer, the tool row)
   FAIL  drc          3 of 4 items passed, 2713 s (M4Fil.h, the same window;
                      the kit's extra rules were not run: a release of over 10,000 cells)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL bfd_chip (not signed off): 29 passed; failed: routing, drc;
   not applicable: frozen, rebuilt, levels

Release 1.1 is therefore not made.
