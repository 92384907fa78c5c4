Run 19: B0 repeats
==================

``make signoff`` of commit 52e3d3d, run again on a clean clone with ``build/``
empty and the committed thread counts, repeated run 18 for A0 at every stage
to 0.1 ps. B0 repeated run 18 through the tree repair (-32.5 ps, TNS -279.5
ps, hold +6.6 ps) and then departed at global route, before its repair:

===============================  ===============  ===============
B0 global route, before repair   Run 18           Repeat
===============================  ===============  ===============
guides                           980,679 um       985,271 um
worst setup                      -170.3 ps        -193.9 ps
after the repair                 -72.1 ps         -157.6 ps
after the ECO                    -46.4 ps         -101.1 ps
===============================  ===============  ===============

Cause
-----

The stages were run again on this machine, in scratch build folders, from
run 18's own B0 databases, on 8 threads as committed:

- Global route (up to its first report) from run 18's ``cts_repair.odb``,
  twice: 980,679 um and -170.3 ps both times, as in run 18.
- The tree repair from run 18's ``cts.odb``, twice: both gave -32.5 ps, TNS
  -279.5 ps and hold +6.6 ps, as in run 18, but the two databases differ. A
  dump of every instance (master, location, orientation, status) and every
  connection differs in three registers only, each mirrored the other way:

  .. code-block:: text

     core.results.result_queue[2].entry[0].item[45]  146232 99360  R0    / MY
     core.results.result_queue[2].entry[0].item[48]  145638 94500  MY    / R0
     core.results.result_queue[2].entry[1].item[48]  145422 94230  R180  / MX

  The second of the two tree-repair databases matched run 18's in the dump.
- Global route from the first of them, the one with the three registers
  flipped: 985,271 um and -193.9 ps, the repeat's figures exactly.
- The same tree repair without ``optimize_mirroring``, twice: the two
  databases are the same file (equal checksums), at -33.7 ps, TNS -324.1 ps
  and hold +7.8 ps.

``optimize_mirroring`` flips cells to shorten their nets (1.0% of HPWL in
placement, 1.1% in the tree repair), and at the end of the tree repair it
flipped these three registers one way in one run and the other way in the
next. Their timing was unchanged to 0.1 ps, so the tree repair's figures hid
it, but the global router then starts from other pin positions and takes other
routes for many nets.

In a session of its own, right after ``read_db``, the same command gave the
same database each time: four runs on the tree repair's database without
mirroring (8 and 1 threads) all gave run 18's ``cts_repair.odb`` byte for byte,
and four runs on a new placement agreed with each other. Within the session
that had just added the repair's cells, one run of three departed.

Fix
---

Mirroring moves to the start of the next session: the tree stage mirrors the
placement as it reads it, and global route mirrors the tree repair's
database. Global routing is deterministic on a fixed input at a fixed thread
count (above), so B0 repeats as far as the inputs of each stage repeat.

The detailed router and the ECO were not run twice on B0 here. The repeat of
run 18 showed both repeating on A0.

Repeat on the release run
-------------------------

B0's tree, tree repair and global route ran a second time from run 24's
placement (``place.odb`` of the clean clone, the same file), in a scratch
folder on 8 threads at low priority beside run 24 itself:

=================================  ==============  ==============
B0                                 Run 24          Second run
=================================  ==============  ==============
tree, ``cts.odb``                  same checksum   same checksum
tree repair, ``cts_repair.odb``    same checksum   same checksum
guides                             968,499 um      968,499 um
global route, before the repair    -96.6 ps        -96.6 ps
after the repair                   -78.9 ps        -78.9 ps
TNS after the repair               -3,416.5 ps     -3,416.5 ps
hold after the repair              -46.3 ps        -46.3 ps
=================================  ==============  ==============

The two ``global_route.odb`` files differ in bytes but not in content: every
instance's cell, location and orientation, every connection and every net's
set of guides are equal.

