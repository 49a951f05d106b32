==================================================
Rebuild check 2: the partition's routing and ECO
==================================================

Release 1.1 (runs/make_signoff_7.rst) added a hook to flow/common/route.tcl
and flow/common/eco.tcl that reads a level's own ``router.tcl``, which only
the narrow top has, after the partition's and the wide top's routing and ECO
stages had been built. Those stages had not run again since.

The partition's stages were run again at commit ``5a810a9`` in a fresh clone
(``/var/cache/hoorn/n19/rb``), 8 threads, on a copy of the release build's
partition folder, whose route stamp no longer matched::

   make tag_bank-final ABSTRACT_STAGE=final

   tag_bank-route: done in 973 s
   tag_bank-eco: done in 1235 s
   tag_bank-final: up to date

Compared with release 1.0's build (``/var/cache/hoorn/rel6``) by ``cmp``:

==================  ==============================================
File                Result
==================  ==============================================
route.odb           equal, byte for byte
eco.odb             equal, byte for byte
route.spef          equal but for the ``*DATE`` line
eco.spef            equal but for the ``*DATE`` line
==================  ==============================================

The final stage found its inputs unchanged and did not run, so the
partition's views, GDS and sign-off of release 1.1 stand for the current
scripts.

The wide top's route and ECO stages were run the same way at commit
``27413e1`` (``/var/cache/hoorn/n19/rw``, on a copy of the release build's
wide folder, with the partition's views taken as they are)::

   make hoorn_tag-eco ABSTRACT_STAGE=final -o tag_bank-abstract

   hoorn_tag-route: done in 1291 s

Its ``route.odb`` equals release 1.0's byte for byte, and its
``route.spef`` does but for the ``*DATE`` line. The ECO stage had not
finished when this record was written; its comparison is open. Its log
then showed the same first two rounds as release 1.0's (122 new cells and
261 changed nets, then 41 and 133).
