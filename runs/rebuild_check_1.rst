=====================================
Rebuild of the wide revision, check 1
=====================================

The flow library gained two level settings (placement padding and the reach
of legalization) and a second path through timing repair at global routing
and in the ECO stage, taken only by a level that sets the reach. The
partition and the wide top set neither, so their commands are those that
built the signed-off layouts of runs/make_signoff_3.rst. To show it, both
levels were rebuilt to their final databases from a fresh clone of commit
``5ee27ab`` with::

   make tag_bank-final hoorn_tag-final THREADS=8 ABSTRACT_STAGE=final

in an empty build folder, and every stage's database was compared by SHA-256
with the signed-off build's.

Result
======

Every database of both levels is the same file: the synthesized netlists and
the floorplan, gpl, place, scan, cts, grt, route, eco and final databases, 20
files in all. The partition's views (LEF and the three Liberty files) are the
same too. The GDS files and the top's ``eco.spef`` differ only in their date
records (the GDS in 1,376 and 678 bytes of its time stamps, same sizes; the
SPEF in its ``*DATE`` line). The sign-off verdicts of runs/make_signoff_3.rst
therefore hold for these files.

The stage times of the rebuild are given below.

==========================  ==========  ==========
Stage                       tag_bank    hoorn_tag
==========================  ==========  ==========
synth to grt                364 s       1,104 s
route                       1,093 s     1,254 s
eco                         1,143 s     3,090 s
final                       25 s        109 s
abstract                    51 s        n/a
total                       2,676 s     5,557 s
==========================  ==========  ==========

Not run: the sign-off runs and own checks on the rebuilt files. The later
change of the global routing and ECO stages in commit ``c1236a3`` keeps the
commands of the wide path in the same order, but was not rebuilt.
