Release run
===========

The release is one ``make signoff`` from a clean checkout: it builds the
three levels to GDS (rev A, ECO 1 on rev A's final database, ECO 2 on
ECO 1's, which gives rev B), runs the ``signoff`` command on each level
with ``--release --record``, runs each level's own checks
(``make level_checks``) and writes the hand-off views of both revisions.
It passes only when all seven steps pass; the verdicts are written to
``build/signoff/verdict.txt``.

Length of the chain
-------------------

Read from the logs of the signed-off build (each stage's ``elapsed`` line),
rev A's chain takes about 41,200 s, 11.4 h, on this machine, of which the
four detailed routes take 7,663 s (route), 10,559 s (the repair's full
route), 9,625 s (touch-up) and 9,355 s (leaf split). The two ECO layouts
took 3,477 s and 3,718 s, and one sign-off run of a level takes about
45 min at 7 cores. The whole release therefore takes about 16 h, twice
what a working session here allows, and any stop of the session ends the
run. Each stage's stamp holds its inputs' checksums, so the same
``make signoff`` started again in the same folder goes on from the last
finished stage; a stage that was stopped starts again from its inputs.

Thread counts
-------------

The signed-off databases were built at 8 threads up to global route and
for the threshold-voltage swaps, and at 12 threads for every stage with a
detailed route (the logs' ``ORD-0030`` lines). The Makefile now pins each
layout stage to that count (``FRONT_THREADS``, ``ROUTE_THREADS``,
``VT_THREADS``); ``THREADS`` sets the rest. A probe in a scratch folder
built synthesis, floorplan, scan stitching and placement at 4 and at 8
threads (commit b2601cb's scripts): the instance names, masters,
locations and orientations of ``3_scan`` and ``4_place`` were the same at
both counts and the same as in the signed-off build. Detailed routes were
not tried at other counts.

The first clean run
-------------------

Commit a97f175 was cloned into a new folder whose ``build`` is a link to
an empty folder, and ``make signoff THREADS=9`` started there at 17:47 UTC
(2026-12-27). Each finished stage was compared with the signed-off build:
netlists, DEF and SPEF byte for byte (SPEF and DEF header dates apart),
and databases without a DEF by a dump of every instance's name, master,
location and orientation.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - against the signed-off build
   * - synthesis (``1_synth.v``)
     - 115 s
     - 0.4 GB
     - same netlist
   * - floorplan
     - 20 s
     - 0.9 GB
     - same placement (57,638 instances)
   * - scan stitching
     - 83 s
     - 1.3 GB
     - same placement (57,638 instances)
   * - placement
     - 702 s
     - 3.3 GB
     - same placement (59,884 instances)
   * - clock tree
     - 730 s
     - 3.4 GB
     - same placement (68,196 instances)
   * - global route
     - 1,400 s
     - 4.2 GB
     - same placement (161,334 instances, fill included)

The front stages took up to twice their earlier time, because the CI dry
run and the ECO levels' own checks ran beside them.

The detailed route of that run started at about 18:38 UTC and was cut
off at about 19:00 UTC, when the machine was replaced. The new machine
came up without the build folders: the first run's stages and the
signed-off build (all three levels' databases, GDS, extraction and
hand-off views) are gone. What stays of the signed-off build is what was
committed: the recorded sign-off runs (``runs/signoff.csv``), the report
excerpts in ``runs/`` and the layout picture.

The second clean run
--------------------

Commit a97f175 was cloned again into a new folder whose ``build`` is a
link to an empty folder, and ``make signoff THREADS=9`` started there at
18:57 UTC (2026-12-27, as the new machine's clock reads). With the
signed-off build gone, its stages are compared with the committed records
of the signed-off build: the instance counts above, and each stage's
report figures in ``runs/closure.rst`` and ``runs/eco_levels.rst``.

