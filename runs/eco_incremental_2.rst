=====================================
Incremental ECO routing, experiment 2
=====================================

Experiment 1 (runs/eco_incremental_1.rst) found that the detailed router stops
with DRT-1231 on a scan-enable pin of an untouched register when only some
wires are destroyed, and left two remedies untried. This experiment tried the
first of them, destroying the wires of the named net and routing again, on the
narrow top's routed database of runs/hoorn_tag_narrow_route_2.rst (the
floorplan without the keep-out beside the partitions, four router violations
at the west partitions' edge, -10.2 ps at SS).

Each session ran the working copy of ``flow/common/eco.tcl`` with
``eco_reroute changed`` outside the flow, as round 1 on 6 threads. The round's
repair is the flow's, and equals that of the full-routing round of
runs/hoorn_tag_narrow_route_2.rst: 149 new cells and 363 changed nets, which
with the 4 nets that the routing report names gave 367 nets routed again.

=============================================  =============================================
Session                                        Result
=============================================  =============================================
A: the 367 nets; on DRT-1231 the named         The first pass stopped on
net's wire destroyed and ``detailed_route``    ``u_intake.g_hash[3].u_hash.id[25]_reg/SE``
run again in the same session                  (net ``scan_enable_0_74_out``). Run again:
                                               4,556 violations after the first pass,
                                               2,202 after the second, 2,007 after the
                                               fifteenth; stopped by hand.
B: the 367 nets and                            No stop. 2,559, 205, 174 and 92 violations
``scan_enable_0_74_out`` from the start,       after the four passes; detailed routing took
a fresh session, four passes only              7 min 37 s (``-droute_end_iter 3``, a trial
                                               option that the flow does not use).
C: the committed scheme. The round fails       Attempt 1 stopped on the same pin and listed
after listing the stranded net in              ``scan_enable_0_74_out``; attempt 2 started
``eco1_stranded.txt``, and runs again in a     with 368 nets. It was stopped by hand in its
new session                                    detailed routing, to free the cores for the
                                               rebuild of runs/hoorn_tag_narrow_route_3.rst.
=============================================  =============================================

The router run again in the same session kept ten times the violations that a
fresh session left after the same pass, so a stranded net now ends the round
and ``make`` runs it again (flow/flow.mk, ``ECO_ATTEMPTS``). Session B's 92
violations after four passes lay mostly near x = 99.3 um, the west
partitions' edge (20 shorts, 21 metal spacing, 33 end-of-line keep-out, 8
end-of-line spacing, 10 cut spacing); what the full 64 passes leave was not
measured on this database.

Not tried: destroying the whole scan-enable tree's wires (281 nets, 6,958 pins
on the narrow top) with the changed nets.
