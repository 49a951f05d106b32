==========================================================
Rebuild check 3: ECO stages after the stamp and lookup fix
==========================================================

Commit ``a8b5bc7`` added the round counts to the stamps of the ECO stage
(``ECO_ROUNDS``) and the narrow top's routing repair (``DRC_ROUNDS``), and let
flow/common/eco.tcl find a router-report net renamed with the suffix
``_net``. Both change the stamps of the ECO stages of all three levels, so
make runs them again in a build of release 1.2. Their commands are unchanged.

The ECO stages were run again at commit ``cec0b8e`` in the build that holds
release 1.2's databases (a copy of the clean build of runs/make_signoff_9.rst),
with 8 threads::

   make tag_bank-eco
   make hoorn_tag-eco ABSTRACT_STAGE=final

   tag_bank-eco: done in 1222 s
   hoorn_tag-eco: done in 3334 s

The results were compared with the clean build of runs/make_signoff_9.rst by
``cmp``, and the SPEF files without their ``*DATE`` line.

==================  ==============================  ==============================
File                ``tag_bank``                    ``hoorn_tag``
==================  ==============================  ==============================
eco.odb             equal, byte for byte            equal, byte for byte
eco.spef            equal but for the date          equal but for the date
==================  ==============================  ==============================

Since the ECO databases are the same files, the final stages find their inputs
unchanged, and the final databases, views and sign-off of release 1.2 stand
for the current scripts. The wide top's three rounds changed 261, 133 and 0
nets, as in the release build.

The narrow top's ECO stage (about 73 minutes, followed by the 44-minute
routing repair whose stamp changed too) was started beside the wide one and
stopped before it ended, so for the narrow top the check was not made.
