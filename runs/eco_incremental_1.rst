=====================================
Incremental ECO routing, experiment 1
=====================================

The ECO stage routes every signal net again in each round that changes one,
because the detailed router stopped with DRT-1231 on a routed database. Two
sessions outside the flow repeated the partition's first ECO round on its
routed database of runs/make_signoff_3.rst, with a copy of
``flow/common/eco.tcl`` that destroys only some wires before
``detailed_route``, on 6 threads. The round's repair is the flow's: 73 new
cells and 145 changed nets. In the flow the same round routed all 19,988 nets
again, and the stage took 1,143 s on 8 threads.

=======================================  ==========  ==========  =========================================
Wires destroyed                          Nets        Result      Time to the stop
=======================================  ==========  ==========  =========================================
Changed nets only                        145         DRT-1231    199 s, on ``hist2_tag[43]_reg/SE``
Changed nets and every net of the        3,571       DRT-1231    887 s, on ``hist2_tag[101]_reg/SE``,
2,048 cells within 1 um of a new or                              after 544 violations in the second pass
resized cell
=======================================  ==========  ==========  =========================================

Both stops fell on the scan-enable pin of a register that the repair did not
touch, on the scan-enable tree's nets, whose wires were kept. Destroying the
wires of the named nets and routing again, one stop at a time, was not tried,
and neither was destroying the scan-enable tree's wires with the changed
nets. The flow keeps its full routing of each round that changes a net.
