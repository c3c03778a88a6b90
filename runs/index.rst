Layout runs
===========

1. Runs
-------

Each run below is kept in a record of its own. The table gives the stage
that each run reached and its figures at that stage. Up to place-05, slack is
at ss_100C_1v60 with ideal clocks, and overflow counts global routing cell
edges over their adjusted capacity.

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
place-06          placed         +1.027     0      -0.159     not recorded                n/a    2,832,390 um2 (45 %)
cts-01            clock tree     +0.495     0      -3.480     n/a                         n/a    stopped in repair
cts-02            clock tree     +0.718     0      +0.101     n/a                         n/a    2,885,391 um2 (46 %)
route-01          routed         +0.239     0      +0.075     5,894 (none on raw)         1,100  2,926,734 um2 (47 %)
route-02          global route   -0.095     -0.33  +0.102     7,317 (none on raw)         n/a    2,932,555 um2 (47 %)
route-03          routed         +0.132     0      +0.089     7,317 (none on raw)         0      2,932,909 um2 (47 %)
route-04          global route   -0.399     -11.6  +0.101     8,201 (none on raw)         n/a    2,906,248 um2 (47 %)
route-05          routed         +0.325     0      +0.079     9,447 (none on raw)         0      2,926,067 um2 (47 %)
eco-01            routed, ECO    +0.325     0      +0.077     n/a                         0      2,926,195 um2 (47 %)
route-06          global route   -1.052     -4.12  +0.106     5,884 (none on raw)         n/a    2,925,532 um2 (47 %)
route-07          routed, ECO    +0.376     0      +0.092     6,318 (none on raw)         0      2,920,795 um2 (47 %)
route-08          routed, ECO    +0.007     0      +0.072     5,253 (none on raw)         0      2,988,791 um2 (48 %)
floorplan-02, 1   global route   n/a        n/a    n/a        overflow, 18,507 entries    n/a    stopped
floorplan-02, 4   global route   -0.382     n/a    +0.116     5,904 entries               n/a    stopped at the gate
route-09, pass 2  routed, ECO    +0.410     0      +0.019     4,211 entries               0      2,988,725 um2 (48 %)
route-09, pass 6  routed, ECO    +0.484     0      +0.112     see signoff-04              0      see signoff-04
signoff-04        routed, ECO    +0.487     0      +0.108     see record                  0      see record
rev-b-01          routed, ECO    +0.802     0      +0.090     10,345 entries              0      3,164,278 um2 (51 %)
route-10, pass 1  routed, ECO    -1.124     n/a    +0.101     not counted                 0      n/a
route-10, pass 9  routed, ECO    +0.024     0      +0.102     not counted                 0      n/a
route-10 pass 13  routed, ECO    +0.024     0      +0.102     not counted                 0      3,023,419 um2 (49 %)
signoff-05, A     routed, ECO    +0.024     0      +0.102     see record                  0      1,422,748 um2 (48.53 %)
rev-b-02          routed, ECO    +0.205     0      +0.077     8,884 entries               0      1,545,744 um2 (50.50 %)
signoff-06, A     routed, ECO    +0.024     0      +0.102     see record                  0      1,422,748 um2 (48.53 %)
signoff-06, B     routed, ECO    +0.205     0      +0.077     see record                  0      1,545,744 um2 (50.50 %)
release-01, A     routed, ECO    +0.024     0      +0.102     see record                  0      1,422,748 um2 (48.53 %)
release-01, B     routed, ECO    +0.205     0      +0.077     see record                  0      1,545,744 um2 (50.50 %)
power-02          global route   -0.317     n/a    +0.103     stopped at the gate         n/a    n/a
power-03          routed, ECO    +0.201     0      +0.088     12,036 entries              0      see record
signoff-07, A     routed, ECO    +0.024     0      +0.102     see record                  0      1,422,748 um2 (48.53 %)
signoff-07, B     routed, ECO    +0.201     0      +0.088     see record                  0      cut off, no verdict
signoff-08, B     routed, ECO    +0.201     0      +0.088     see record                  0      1,541,575 um2 (50.43 %)
release-02, A     routed, ECO    +0.024     0      +0.102     see record                  0      1,422,748 um2 (48.53 %)
release-02, B     routed, ECO    +0.201     0      +0.088     see record                  0      1,541,575 um2 (50.43 %)
signoff-09, B     routed, ECO    +0.201     0      +0.088     see record                  0      1,541,575 um2 (50.43 %)
spares-01         placed         n/a        n/a    n/a        n/a                         n/a    stopped, tie padding
spares-02         global route   -0.469     -9.84  +0.086     11,316 edges                n/a    stopped at the gate
spares-03         clock tree     n/a        n/a    n/a        n/a                         n/a    stopped, see spares-02
spares-04         global route   -6.064     n/a    -1.070     not counted                 n/a    stopped, recovery
spares-05         routed, ECO    +0.083     0      +0.100     see record                  0      see record
metal-01, pass 1  metal ECO      -0.615     n/a    +0.100     n/a                         0      as spares-05
metal-01, pass 4  metal ECO      +0.083     0      +0.100     n/a                         0      as spares-05
metal-02, B1      metal ECO      -0.043     n/a    +0.070     n/a                         0      as revision B
repair-01, B 1    global route   -0.478     n/a    +0.075     stopped at the gate         n/a    n/a
repair-01, A      routed, ECO    +0.011     0      +0.048     not counted                 0      1,383,594 um2 (47.90 %)
repair-01, B      routed, ECO    +0.685     0      +0.060     not counted                 0      1,580,481 um2 (51.06 %)
repair-01, B1 7   metal ECO      +0.684     0      +0.060     n/a                         0      as revision B
signoff-11, A     routed, ECO    +0.381     0      +0.071     see record                  0      1,383,594 um2 (47.90 %)
signoff-11, B     routed, ECO    +1.022     0      +0.043     see record                  0      1,580,481 um2 (51.06 %)
signoff-11, B1    metal ECO      +1.005     0      +0.043     see record                  0      as revision B
area-01, A        synthesis      n/a        n/a    n/a        n/a                         n/a    about 43.97 % (est.)
================  =============  =========  =====  =========  ==========================  =====  ==================

Runs up to place-03 used the netlist of 75,854 cells, place-04 and place-05
that of 72,497 cells, place-06 and the runs from cts-01 to route-06 that of
71,840 cells, route-07 that of 73,027 cells, and route-08 that of 72,802 cells.

From cts-01 on, slack is the worst over the func and shift modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with propagated clocks: on
placement estimates for the clock tree runs, on global routes for route-02
and route-04, and on extracted wires for the routed layouts. Overflow there
counts the edges over the adjusted capacity after repair on the global
routes, and DRC counts the router's markers. The record of cts-01 also
covers cts-02, the tree that route-01 was built on.

eco-01 added buffers at 17 output ports of the routed layout of route-05
and routed only the nets that it touched, so it has no overflow figure.

The full sign-off of route-05 is kept in the record signoff-01. It passed
slack in both modes at the three corners (+0.446 ns setup, +0.073 ns hold),
IR drop (0.47 % a rail) and LVS, and its remaining misses are listed there
with their fixes.

route-06 was the build of ``make signoff`` from a clean checkout, which
stopped at the routing gate on the reset recovery checks. route-07 carries
the RTL changes that followed it. The sign-off command's slack, electrical
and crossing checks passed on route-07 (+0.516 ns setup, +0.055 ns hold).

route-08 has one clock tree per copy. Its setup margin is 0.37 ns smaller
than route-07's, because voted paths between copies no longer share a clock
path (record route-08).

signoff-02 is ``make signoff`` from a clean checkout of commit ``e28d4b1``,
the flow of route-07. It passed 26 checks, among them slack (+0.871 ns setup,
+0.087 ns hold), LVS, IR drop (0.468 %) and the kit's DRC deck with no
marker, and failed coverage (a compiler fault in the coverage build) and one
gate-level run (a bench check of outputs in shift mode, since mended).

signoff-03 is the whole sign-off of route-08, in the working build of commit
``c8d8119``: ``SIGNOFF PASS`` with 29 checks passed, setup +0.124 ns, hold
+0.081 ns, IR drop 0.468 %, LVS and the kit's DRC deck clean. Its figures are
recorded in ``runs/signoff.csv``, which the sign-off command writes with
``--record``.

repeat-01 and repeat-02 each built one commit twice from clean checkouts and
found equal files at every stage. floorplan-02 compares four floorplans with
lane columns at the SRAM pairs with route-08's, and keeps route-08's.
route-09 adds the 0.35 ns setup margin and the ECO's timing and electrical
repair in six passes, with sign-off's slack of each. From floorplan-02 on,
congestion counts the global router's report entries.

signoff-04 is ``make signoff`` from a clean checkout of commit ``27c992a``
(route-09, pass 4). The sign-off command passed 27 checks, among them slack
(+0.559 ns setup, +0.103 ns hold), LVS and IR drop (0.468 %), and failed
electrical (four slews and one SRAM load on two nets) and drc (one npc.2
marker). The project's scan flush read the wrong netlist there, a Makefile
fault since mended. Its figures renew ``runs/signoff.csv``.

rev-b-01 is revision B, synthesized and laid out in revision A's frozen
floorplan from the patch in ``eco/``.

route-10 extracts each corner with the kit's rules for it, so its flow
slacks read the slow corner's maximum wire RC and lie about 0.3 ns under
sign-off's (+0.327 ns on pass 9). It pads ``and2_0`` against npc.2, replaces
the ECO's one-pass repairs by rounds on the routed wires, and splits the nets
that OpenROAD's timer reads over 95% of the slew limit (pass 13, the flow of
commit ``5cb5bbe``).

signoff-05 is ``make signoff`` from a clean checkout of commit ``126436c``
(route-10, pass 13) for both revisions. Revision A gave ``SIGNOFF PASS``
(30 checks passed; setup +0.329 ns, hold +0.107 ns, DRC and LVS clean) with
every own check passing, and the same ``final.def`` as the working build.
Its figures renew ``runs/signoff.csv``. Revision B's half is recorded in the
run's record.

rev-b-02 finds the cause of revision B's gate-level ``core_reset`` failure in
signoff-05: shift mode leaves the AHB slave idle with its request high, and
a core reset alone leaves it so. Revision B's slave now clears that request
(specification, section 16.7), and its layout is built again in revision A's
floorplan (flow slack at ss with maximum wire RC).

signoff-06 is ``make signoff`` from a clean checkout of commit ``f626ab7``:
both revisions gave ``SIGNOFF PASS`` (revision A 30 checks, revision B 31,
revision B's setup +0.542 ns and hold +0.061 ns at sign-off) with every own
check passing. Its figures renew ``runs/signoff.csv``.

release-01 is ``make release`` from a clean checkout of commit ``1a1e7d8``
(the sources of ``f626ab7``): the same layouts as signoff-06, and ``signoff
run --release`` gave ``SIGNOFF PASS`` for revision A (31 checks) and
revision B (32 checks), each of the 16 recorded figures
within its bound of ``runs/signoff.csv``.
Release 1.0 is commit ``decb479``.

power-01 is no layout run: it breaks release 1.0's revision B power down by
unit, class and register group, from release-01's power check. power-02 and
power-03 are the first layouts of revision B with the clock gates of release
1.1 (specification, section 16.8). power-02 still gated the SRAM ports and
stopped at the routing gate; power-03 is the reviewed plan, routed after the
gate was set to -0.15 ns.

signoff-07 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``c48b0d3``: revision A ``SIGNOFF PASS`` (30 checks) with release
1.0's layout, and every own check passed on both revisions. Revision B's
sign-off command, run by hand in the same checkout, had passed 23 checks
with the layout of power-03 (setup +0.476 ns, hold +0.071 ns, 170.75 mW)
when the machine was shut down, and gave no verdict. signoff-08 renewed
revision B's recorded figures from the same layout with the checks that give
them. release-02 is ``make release`` on a clean checkout, ended on commit
``ec2b97b``: the release bars gave ``SIGNOFF PASS`` for revision A (31 checks) and
revision B (32 checks), each recorded figure within its bound of
``runs/signoff.csv``.
signoff-09 is revision B's part of ``make signoff SIGNOFF_FLAGS=--record``
(``make rev-b-revision-signoff``) in release-02's checkout: ``SIGNOFF PASS``
(31 checks) with the same figures, and every own check passed.
Release 1.1 is commit ``ec2b97b``.

spares-01 to spares-05 build revision B with the spare cells of release 1.2
(specification, section 16.9): the first four stopped on a tie cell's
padding, on clock trees stretched to spares in the empty corners, at the
clock tree by hand, and on a spare flop reset from the AHB side. spares-05
is revision B's layout of release 1.2. metal-01 builds revision B1 on it by
the metal-only stage, in four passes from the same start, and its last pass
keeps revision B's slack.

metal-02 builds revision B and B1 again from the committed flow with spare
flops at one site in three. Revision B1 reads -0.043 ns setup at the router
on the crossing from ``hclk`` into the response register; two other orders
of the value gates read -0.116 and -0.054 ns. B1 is not signed off.

repair-01 repairs an upset or reset copy of every gated register on the
next edge and gives each copy its own drivers of ``rst_n`` and ``hresetn``,
and lays out revisions A and B again and revision B1 on B in seven passes
of the metal-only stage. signoff-11 runs the sign-off command and the own
checks on each of those layouts, one revision at a time, in the working
build. Revisions A, B and B1 gave ``SIGNOFF PASS``, revision B in a second run after its first failed only on the count of bench runs.

area-01 synthesizes revision A for area against the required 43% at the
floorplan. It gains 0.41% of standard-cell area, for an estimated 43.97%,
and is not laid out; revision A's 44.14% stands as a listed miss.
