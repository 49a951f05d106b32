====
Runs
====

Every run that decided something is listed below, newest last. Timing is at SS;
placement figures use ideal clocks and estimated parasitics, routed figures
before the sign-off row estimated ones too, and the sign-off row extracted
parasitics. Overflow comes from global routing and DRC from the detailed
router or, on the sign-off row, from the sign-off run.

=========  =========  ===========  =========  =========  ========  ========  =====  =================  ===============================
Date       Level      Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area               Record
=========  =========  ===========  =========  =========  ========  ========  =====  =================  ===============================
Dec 23     tag_bank   place        +37.6      0          +19       n/a       n/a    97.3 x 70.2 um     tag_bank_place_1.rst
Dec 23     hoorn_tag  place        +13.3      0          +23.9     n/a       n/a    270.5 x 160.7 um   hoorn_tag_place_1.rst
Dec 23     hoorn_tag  bench        n/a        n/a        n/a       n/a       n/a    n/a                bench_throughput_1.rst
Dec 23     tag_bank   scan         +31.2      0          -5.0      n/a       n/a    97.3 x 70.2 um     tag_bank_cts_route_1.rst
Dec 23     tag_bank   cts          +4.3       0          +10.6 FF  n/a       n/a    97.3 x 70.2 um     tag_bank_cts_route_1.rst
Dec 23     tag_bank   grt          +1.0       0          +10.2 FF  0         n/a    97.3 x 70.2 um     tag_bank_cts_route_1.rst
Dec 23     tag_bank   route        -19.9      -229.2     +8.4 FF   0         0      97.3 x 70.2 um     tag_bank_cts_route_1.rst
Dec 23     both       mutants      n/a        n/a        n/a       n/a       n/a    n/a                mutants_1.rst
Dec 23     tag_bank   signoff      +19.9      0          +17.2 FF  0         0      97.3 x 70.2 um     tag_bank_signoff_1.rst
Dec 24     hoorn_tag  route        +52.8      0          +7.5 FF   0         0      270.5 x 160.7 um   hoorn_tag_route_1.rst
Dec 24     hoorn_tag  signoff      +13.0      0          +1.4      0         0      270.5 x 160.7 um   hoorn_tag_route_1.rst
Dec 24     both       flat         +5         0          +4        n/a       n/a    n/a                hoorn_tag_route_1.rst
Dec 24     tag_bank   signoff      +19.9      0          +17.2 FF  0         0      97.3 x 70.2 um     make_signoff_1.rst
Dec 24     hoorn_tag  grt          -32.1      -1101.4    +12.0 FF  0         n/a    270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     hoorn_tag  route        -6.8       -13.0      +5.2 FF   0         0      270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     hoorn_tag  eco          +70.0      0          +9.0 FF   n/a       0      270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     hoorn_tag  signoff      +8.5       0          +9.0 FF   0         0      270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     both       flat         +9         0          +9 FF     n/a       n/a    n/a                hoorn_tag_route_2.rst
Dec 24     hoorn_tag  eco          +64.3      0          +9.9 FF   n/a       0      270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     hoorn_tag  signoff      +1.4       0          +9.9 FF   0         0      270.5 x 160.7 um   hoorn_tag_route_2.rst
Dec 24     both       flat         +1         0          +10 FF    n/a       n/a    n/a                hoorn_tag_route_2.rst
Dec 24     tag_bank   signoff      +19.9      0          +17.2 FF  0         0      97.3 x 70.2 um     make_signoff_2.rst
Dec 24     hoorn_tag  signoff      +1.4       0          +9.9 FF   0         0      270.5 x 160.7 um   make_signoff_2.rst
Dec 24     both       mutants      n/a        n/a        n/a       n/a       n/a    n/a                mutants_2.rst
Dec 24     tag_bank   bench        n/a        n/a        n/a       n/a       n/a    n/a                tag_bank_workload.rst
Dec 24     narrow     place        +14.3      0          +19.6     n/a       n/a    243.5 x 160.7 um   hoorn_tag_narrow_place_1.rst
Dec 24     narrow     grt est.     -502.4     -61,700    n/a       0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_place_1.rst
Dec 24     tag_bank   eco          +16.5      0          +14.8 FF  n/a       0      97.3 x 70.2 um     make_signoff_3.rst
Dec 24     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_3.rst
Dec 24     hoorn_tag  route        +5.7       0          +7.1 FF   0         0      270.5 x 160.7 um   make_signoff_3.rst
Dec 24     hoorn_tag  eco          +7.6       0          +10.8 FF  n/a       0      270.5 x 160.7 um   make_signoff_3.rst
Dec 24     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_3.rst
Dec 24     both       flat         +3         0          +11 FF    n/a       n/a    n/a                make_signoff_3.rst
Dec 25     both       rebuild      n/a        n/a        n/a       n/a       n/a    n/a                rebuild_check_1.rst
Dec 25     tag_bank   eco trial    n/a        n/a        n/a       n/a       n/a    97.3 x 70.2 um     eco_incremental_1.rst
Dec 25     narrow     cts          +0.1       0          +11.7 FF  n/a       n/a    243.5 x 160.7 um   hoorn_tag_narrow_route_1.rst
Dec 25     narrow     grt          -220.8     -9,254     -8.8 FF   0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_route_1.rst
Dec 25     narrow     route        -155.2     -3,443     -8.5 FF   0         0      243.5 x 160.7 um   hoorn_tag_narrow_route_1.rst
Dec 25     narrow     eco 1        -133.5     -2,642     +9.7 FF   n/a       0      243.5 x 160.7 um   hoorn_tag_narrow_route_1.rst
Dec 25     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_4.rst
Dec 25     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_4.rst
Dec 25     both       flat         +3         0          +11 FF    n/a       n/a    n/a                make_signoff_4.rst
Dec 25     narrow     grt          -8.4       -14.6      +10.4 FF  0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_route_2.rst
Dec 25     narrow     route        -10.2      -42.2      +6.4 FF   0         4      243.5 x 160.7 um   hoorn_tag_narrow_route_2.rst
Dec 25     narrow     eco 1        -0.6       -0.6       +10.1 FF  n/a       1      243.5 x 160.7 um   hoorn_tag_narrow_route_2.rst
Dec 25     narrow     grt          -7.2       -74.4      +8.9 FF   0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_route_3.rst
Dec 25     narrow     route        -41.3      -126.0     +2.7 FF   0         0      243.5 x 160.7 um   hoorn_tag_narrow_route_3.rst
Dec 25     narrow     eco 2        -1.9       -1.9       +10.5 FF  n/a       0      243.5 x 160.7 um   hoorn_tag_narrow_route_3.rst
Dec 25     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_5.rst
Dec 25     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_5.rst
Dec 25     narrow     signoff      -1.9       -1.9       +10.5 FF  0         0      243.5 x 160.7 um   make_signoff_5.rst
Dec 25     narrow     flat         -2         -2         +10 FF    n/a       n/a    n/a                make_signoff_5.rst
Dec 25     narrow     grt trial    -5.2       -17.8      +8.7 FF   0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_grt_4.rst
Dec 25     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_6.rst
Dec 25     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_6.rst
Dec 25     both       flat         +3         0          +11 FF    n/a       n/a    n/a                make_signoff_6.rst
Dec 25     narrow     eco swap     +7.5       0          +10.5 FF  n/a       0      243.5 x 160.7 um   make_signoff_6.rst
Dec 25     narrow     signoff      +7.5       0          +10.5 FF  0         0      243.5 x 160.7 um   make_signoff_6.rst
Dec 25     narrow     flat         +7         0          +10 FF    n/a       n/a    n/a                make_signoff_6.rst
Dec 26     narrow     grt trial    n/a        n/a        n/a       17,566    n/a    243.5 x 160.7 um   hoorn_tag_narrow_regions_1.rst
Dec 26     narrow     grt trial    n/a        n/a        n/a       197       n/a    243.5 x 160.7 um   hoorn_tag_narrow_regions_1.rst
Dec 26     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_7.rst
Dec 26     narrow     grt          -5.6       -17.3      +8.3 FF   0         n/a    243.5 x 160.7 um   make_signoff_7.rst
Dec 26     narrow     grt table    -12.0      -32.6      +6.6 FF   0         n/a    243.5 x 160.7 um   make_signoff_7.rst
Dec 26     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_7.rst
Dec 26     both       flat         +3         0          +11 FF    n/a       n/a    n/a                make_signoff_7.rst
Dec 26     narrow     route        -50.0      -114.2     +5.9 FF   0         6      243.5 x 160.7 um   make_signoff_7.rst
Dec 26     narrow     eco 4        -41.8      -41.8      +12.0 FF  n/a       4      243.5 x 160.7 um   make_signoff_7.rst
Dec 26     narrow     eco swap     +3.6       0          +12.0 FF  n/a       4      243.5 x 160.7 um   make_signoff_7.rst
Dec 26     narrow     signoff      +3.6       0          +12.0 FF  0         4      243.5 x 160.7 um   make_signoff_7.rst
Dec 26     narrow     flat         +4         0          +12 FF    n/a       n/a    n/a                make_signoff_7.rst
Dec 26     narrow     route trial  -48.3      -108.9     +5.9 FF   0         13     243.5 x 160.7 um   hoorn_tag_narrow_drc_1.rst
Dec 26     tag_bank   rebuild      n/a        n/a        n/a       n/a       n/a    97.3 x 70.2 um     rebuild_check_2.rst
Dec 26     narrow     drc trial    +3.6       0          +12.0 FF  n/a       3      243.5 x 160.7 um   hoorn_tag_narrow_drc_1.rst
Dec 26     narrow     grt m5 west  -488.2     -148100.4  -96.2 FF  176       n/a    243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     narrow     grt table    -6.2       -18.3      +4.0 FF   0         n/a    243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     narrow     route        -58.0      -146.3     +1.6 FF   0         3      243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     narrow     eco swap     +4.4       0          +12.1 FF  n/a       1      243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     narrow     drc round 3  +9.7       0          +11.7 FF  n/a       0      243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_8.rst
Dec 26     narrow     signoff      +9.7       0          +11.9 FF  0         0      243.5 x 160.7 um   hoorn_tag_narrow_pdn_1.rst
Dec 26     tag_bank   signoff      +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_9.rst
Dec 26     hoorn_tag  signoff      +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   make_signoff_9.rst
Dec 26     both       flat         +3         0          +11 FF    n/a       n/a    n/a                make_signoff_9.rst
Dec 26     narrow     signoff      +9.7       0          +11.9 FF  0         0      243.5 x 160.7 um   make_signoff_9.rst
Dec 26     narrow     flat         +10        0          +12 FF    n/a       n/a    n/a                make_signoff_9.rst
Dec 27     eco1       eco          n/a        n/a        n/a       n/a       0      270.5 x 160.7 um   hoorn_tag_eco1_layout_1.rst
Dec 27     eco1       signoff      +8.2       0          +10.8 FF  0         0      270.5 x 160.7 um   hoorn_tag_eco1_layout_1.rst
Dec 27     eco1       flat         +3         0          +11 FF    n/a       n/a    n/a                hoorn_tag_eco1_layout_1.rst
Dec 27     eco1 nar.  eco          n/a        n/a        n/a       n/a       0      243.5 x 160.7 um   hoorn_tag_eco1_layout_1.rst
Dec 27     eco1 nar.  signoff      +9.7       0          +11.3 FF  0         0      243.5 x 160.7 um   hoorn_tag_eco1_layout_1.rst
Dec 27     eco1 nar.  flat         +10        0          +12 FF    n/a       n/a    n/a                hoorn_tag_eco1_layout_1.rst
Dec 27     eco1       bench        n/a        n/a        n/a       n/a       n/a    n/a                hoorn_tag_eco1_bench_1.rst
Dec 27     tag_bank   signoff SS   +16.5      0          +14.8 FF  0         0      97.3 x 70.2 um     make_signoff_10.rst
Dec 27     eco2       bench        n/a        n/a        n/a       n/a       n/a    n/a                hoorn_tag_eco2_bench_1.rst
Dec 27     eco2       eco trial    n/a        n/a        n/a       n/a       0      270.5 x 160.7 um   hoorn_tag_eco2_trial_1.rst
Dec 27     narrow     grt          -7.3       -26.7      +4.0 FF   0         n/a    243.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     narrow     route        -58.0      -146.3     +1.6 FF   0         3      243.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     narrow     ir trial     n/a        n/a        n/a       n/a       n/a    243.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     eco2       eco2         +7.3       0          +10.8 FF  n/a       0      270.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     hoorn_tag  signoff SS   +8.4       0          +10.8 FF  0         0      270.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     eco2       signoff SS   +8.1       0          +10.8 FF  0         0      270.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 27     eco2 nar.  eco trial    n/a        n/a        n/a       n/a       6      243.5 x 160.7 um   hoorn_tag_eco2_layout_1.rst
Dec 28     narrow     eco swap     +4.4       0          +12.1 FF  n/a       1      243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     narrow     drc round 3  +9.7       0          +11.7 FF  n/a       0      243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     narrow     signoff SS   +9.7       0          +11.9 FF  0         0      243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     narrow     flat         +10        0          +12 FF    n/a       n/a    243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     eco2 nar.  eco2         +9.7       0          +11.8 FF  n/a       0      243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     eco2 nar.  signoff SS   +9.7       0          +12.0 FF  0         0      243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
Dec 28     eco2 nar.  flat         +10        0          +12 FF    n/a       n/a    243.5 x 160.7 um   hoorn_tag_narrow_eco2_layout_1.rst
=========  =========  ===========  =========  =========  ========  ========  =====  =================  ===============================
