==========
RTL freeze
==========

The RTL is frozen at commit ``d604557``, the last commit that changed
``rtl/``. Every database, view and sign-off figure in runs/ after the trial
netlist was built from it. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
states that reason.

The runs that the freeze rests on are listed below.

==============================  ===============================================
Run                             Result on the frozen RTL
==============================  ===============================================
Testbench, 12 top runs          all pass; 3.364 lookups a cycle, 73.09% hits,
                                9 cycles unloaded
Partition bench, 7 runs         all pass
Coverage, both levels           100% of lines and branches (one exclusion, the
                                bridge's unused state code)
Mutants                         hoorn_tag 29/30 and 18/20, tag_bank 29/30 and
                                19/20 (runs/mutants_1.rst)
Murphi models                   2 pass, 8 broken variants fail (``make model``)
tag_bank sign-off               SIGNOFF PASS (runs/tag_bank_signoff_1.rst)
==============================  ===============================================

No finding of the runs since the trial netlist called for an RTL change.
Two open points stay as they are and are listed in doc/plan.rst, section 8.3:
INIT_BUSY in STATUS cannot be read, since every register access during the
initialization walk is answered with ERROR, and the partition's release
mutant count by the top bench alone is 80% (24 of 30), because the survivors
need operations that the specification rules out at the top.

The outlines that join the limits as goals on ``die_area_um2`` are given in
doc/plan.rst, section 6.8.
