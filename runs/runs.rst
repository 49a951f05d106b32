====
Runs
====

Every run that decided something is listed below, newest last. Timing is at SS;
placement figures use ideal clocks and estimated parasitics. Overflow and DRC
counts come from global and detailed routing, which no run has reached yet.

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
=========  =========  ===========  =========  =========  ========  ========  =====  =================  ===============================
