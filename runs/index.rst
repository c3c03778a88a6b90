Layout runs
===========

1. Runs
-------

Each run below is kept in a record of its own. The table gives the stage
that each run reached and its figures at that stage. Slack is at
ss_100C_1v60 with ideal clocks, and overflow counts global routing cell edges
over their adjusted capacity. No run was routed in detail, so no DRC count
exists yet.

================  =============  =========  =====  =========  ==========================  =====  ==================
Run               Stage reached  WNS (ns)   TNS    Hold (ns)  Overflow                    DRC    Area (utilization)
================  =============  =========  =====  =========  ==========================  =====  ==================
floorplan-01      floorplan      n/a        n/a    n/a        n/a                         n/a    2,713,616 um2 (43 %)
place-01          global place   n/a        n/a    n/a        placer overflow 0.43        n/a    diverged
place-02          placed         +1.161     0      -0.265     67 % of the die             n/a    3,407,763 um2 (54 %)
place-03, 0.50    placed         +0.513     0      -0.267     640                         n/a    2,859,407 um2 (45 %)
place-03, 0.70    placed         +1.149     0      -0.258     1,935                       n/a    2,851,845 um2 (45 %)
place-03, 0.85    placed         +0.610     0      -0.225     3,437                       n/a    2,869,124 um2 (45 %)
place-04, none    placed         +1.461     0      -0.235     1,841                       n/a    2,827,642 um2 (45 %)
place-04, rx      placed         +1.736     0      +0.209     12,024                      n/a    2,855,248 um2 (46 %)
place-05          placed         +0.686     0      +0.049     1,677                       n/a    2,835,243 um2 (45 %)
================  =============  =========  =====  =========  ==========================  =====  ==================

Runs up to place-03 used the netlist of 75,854 cells, place-04 and place-05
that of 72,497 cells.
