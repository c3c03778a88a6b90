# uplink_decoder

`uplink_decoder` is the triple-redundant uplink decoder partition of a
radiation-hard detector concentrator chip, in sky130hd at 80 MHz. It takes
four 8-bit e-link lanes from a detector module's front-end ASICs, locks to
their 256-bit frames, decodes each BCH(255,231) codeword in one shared
Berlekamp-Massey locator and Chien search, keeps the payloads in eight
SECDED-protected 256x32 SRAMs, corrects them in place, scrubs the SRAMs and
sends every decoded frame to the aggregator as four 64-bit beats. All state
outside the SRAMs is triplicated and voted, and the three copies of every
voted flop stand at least 10 um apart. Configuration, status and the error
counters sit behind AHB-Lite on a 40 MHz clock of their own.

![Routed layout of run route-10, pass 13, which signoff-05, signoff-06 and release-01 rebuilt equal from clean checkouts](doc/layout_routed.png)

## Targets and results

The table gives each target of the specification against the latest result
for revision A. Its layout and sign-off figures come from run signoff-06,
`make signoff` from a clean checkout of commit `f626ab7`, which gave
`SIGNOFF PASS` for both revisions (A: 30 checks, B: 31, counted without the
record check, which that run did not judge) and every own check passing;
revision A's figures there equal those of signoff-05. Run
release-01, `make release` from a clean checkout of `1a1e7d8` (the sources
of `f626ab7`), rebuilt the same layouts and gave the same figures under the
release bars. Revision B's figures are given under Status.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty, 5% OCV; aim 0.25 ns | +0.329 ns (func, ss); aim met | sign-off slack, signoff-06 |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.107 ns (func, ff, removal) | sign-off slack, signoff-06 |
| Slew and load at ss, tt and ff | SDC and Liberty limits | met: worst slew 0.510 ns (0.75), worst load 23.79 fF (27.56) | sign-off electrical, signoff-06 |
| Frame interval, four full lanes | <= 8.0 cycles | 7.997, no frame dropped | run test=workload, signoff-06 |
| Tag entry rewrite, four full lanes | <= 72 cycles (specification section 4.3) | 72 at most, bounded from the lanes and deliveries | run test=workload, signoff-06 |
| Size | about 36,000 cells planned | 72,802 cells synthesized (plan corrected, specification section 13) | synthesis, signoff-06 |
| Utilization | 43% | 43.16% at floorplan, 48.53% routed | utilization check, signoff-06 |
| Die area and aspect ratio | 6,356,000 to 6,356,700 um2; 3.96 to 4.04 | 6,356,348 um2, 4.002 (5043.44 x 1260.32 um) | sign-off goals, signoff-06 |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | sign-off goals, signoff-06 |
| Copy separation | >= 10 um, one ion upsets one copy | 10.88 um, 7,888 triples; no clock cell serves two copies | copy-separation check, signoff-06 |
| Static IR drop per rail, SRAM at 5 mW | <= 3% | 0.468% VDD (8.42 mV), 0.468% VSS (8.42 mV); estimate, typical SRAM view | sign-off ir, signoff-06 |
| Workload power, revision B | <= 175 mW from release 1.1 (10% below release 1.0); aim 160 mW | 194.98 mW before (release 1.0, signoff-06), 170.75 mW after (release 1.1, signoff-08 and release-02 on `ec2b97b`); target met, aim missed by 10.75 mW | sign-off power, tt_025C_1v80 |
| Router DRC markers, antennas | 0 | 0 and 0 | sign-off routing and antenna, signoff-06 |
| DRC, kit deck | clean | clean, 236 rules; density not checked, SRAM insides left to the kit | sign-off drc, signoff-06 |
| LVS | clean | 10 of 10 items pass | sign-off lvs, signoff-06 |
| Committed views | equal to the rebuilt ones | 4 of 4 equal | sign-off rebuilt, signoff-06 |
| Coverage, lines and branches | >= 90% | 100% and 100%, unreachable branches excluded with their reasons (specification sections 5 and 6) | sign-off coverage, signoff-06 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | sign-off mutants, signoff-06 |
| Routing layers | met1 to met4 | met1 to met4, nothing on met5 | sign-off routing, signoff-06 |
| Repeatable build | two builds equal | clean builds of `126436c` (signoff-05) and `f626ab7` (signoff-06) equal to the working build at the clock tree, routing and the ECO (`final.def` `9b692368`); revision B's `final.def` `9c004c78` equal too; two clean builds of `27c992a` equal (repeat-02) | signoff-06, repeat-02 |
| CI time | < 20 min | 6 min 13 s on `2482665` (release 1.1 and its records), on an idle machine; 6 min 34 s on `ec2b97b` beside release-02; 13 min 52 s on `75e19d6` beside a layout build | `.ci/run`, clean checkout, empty `HOME` |

## Status

The releases of the block are given below. Each is named by the commit that
holds it; the project keeps no tags, since tags do not travel with the branch.

| Release | Commit | Revisions and sign-off runs | What changed |
|---|---|---|---|
| 1.0 | `decb479` | A and B: signoff-06 (`make signoff`, clean checkout of `f626ab7`), `SIGNOFF PASS` with A 30 and B 31 checks, not counting the record check; release-01 (`make release`, clean checkout of `1a1e7d8`), `SIGNOFF PASS` under the release bars with A 31 and B 32 checks, the record check included | First release of both revisions |
| 1.1 | `ec2b97b` | A unchanged (`final.def` `9b692368918fceb3` of release 1.0); B laid out again with per-copy clock gates (specification section 16.8, `final.def` `195033e8a1c47cff`). signoff-07 (`make signoff SIGNOFF_FLAGS=--record`, clean checkout of `c48b0d3`): A `SIGNOFF PASS` with 30 checks, not counting the record check; B cut off by a shutdown with 23 checks passed and none failed. signoff-08: B's recorded figures renewed. release-02 (`make release`, clean clone moved to `ec2b97b`): `SIGNOFF PASS` under the release bars with A 31 and B 32 checks, the record check included. signoff-09 (B's part of `make signoff SIGNOFF_FLAGS=--record` in that checkout): B `SIGNOFF PASS` with 31 checks, not counting the record check, and B's own checks pass | Revision B's workload power 194.98 to 170.75 mW; hand-off SPEF and SDC as sign-off makes them |

Release 1.0 in detail:

- Run signoff-06, `make signoff` from a clean checkout of `f626ab7`, gave
  `SIGNOFF PASS` for revision A (30 checks) and revision B (31 checks), and
  the project's own checks (floorplan, separation and clock ownership,
  utilization, clock report, scan flush of the routed netlist, four-state
  reset run) passed on both. Its check counts leave out the record check,
  which that run did not judge.
- Run release-01, `make release` from a clean checkout of `1a1e7d8`, whose
  sources, scripts and views are those of `f626ab7`, rebuilt the same
  `final.def` of both revisions and ran `signoff run --release` on both
  configurations: `SIGNOFF PASS` for revision A (31 checks) and revision B
  (32 checks), each recorded figure within its bound of `runs/signoff.csv`.
  The own checks were not run again there; they rest on signoff-06.
- The commits after `1a1e7d8` up to `decb479` change only records and
  documents.

Release 1.1 in detail:

- Run power-01 gives where revision B's 194.98 mW went; section 16.8 of the
  specification is the plan, reviewed in section 6 of the design review;
  power-02 and power-03 are its layout runs.
- Run signoff-07, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
  of `c48b0d3`, gave `SIGNOFF PASS` for revision A (30 checks, not counting
  the record check; `final.def` `9b692368918fceb3`, release 1.0's layout), and
  every own check passed on both revisions. Revision B's sign-off command,
  started by hand in that checkout once revision A's DRC was over, had passed
  23 checks (among them slack, power, ir, gatesim, mutants and frozen) when
  the machine was shut down; exceptions, constrained, clocks, sdc, routing,
  lvs, drc and goals were not judged there.
- Run signoff-08 renewed revision B's figures in `runs/signoff.csv` from the
  same layout (`final.def` `195033e8a1c47cff`), with the checks that give
  them (`--only`, no sign-off).
- Run release-02, `make release` on a clean clone (of `2c11712`, with an
  empty build folder, moved to `ec2b97b`, whose change is records only),
  built both layouts and ran `signoff run --release` on both configurations:
  `SIGNOFF PASS` for revision A (31 checks) and revision B (32 checks), each
  recorded figure within its bound of `runs/signoff.csv`. A first start was
  stopped when the out-of-memory killer ended revision A's run (run record).
  Revision B's own checks were run again beside it on the same layout and
  passed.
- Run signoff-09, `make rev-b-revision-signoff SIGNOFF_FLAGS=--record` (the
  part of `make signoff` that signoff-07 lost) in release-02's checkout,
  gave `SIGNOFF PASS` for revision B (31 checks, not counting the record
  check), wrote the same figures to `runs/signoff.csv`, and every own check
  of revision B passed.
- The commits after `ec2b97b` change only records, documents and the
  pending list (three more surviving mutants of revision B listed).

`signoff/pending` lists what is open: four surviving mutants of revision B
(one in the new clock-gated logic, three in the frame-sequence checking),
which the locked testbench cannot be extended to catch.

What stays open is listed below under the known weaknesses: figures that
rest on the SRAM's typical view, density (not checked, left to the chip),
the three surviving mutants that no port shows, and the limits of revision
A's AHB slave after shift mode.

The hand-off files of each revision, written by `make handoff` (revision A
in `build/handoff`, revision B in `build/b/handoff`): the GDS, the abstract
LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist,
and for each of those corners the SPEF and the SDC of the func and shift
modes, both as sign-off makes them (integration notes, section 1). The LEF
and Liberty are committed in `views/revision_a` and
`views/revision_b`, and sign-off compares them with the rebuilt ones.

Revision B (frame-sequence checking, specification section 16) is a patch in
`eco/` that `make rev-b-TARGET` applies to a copy of the sources in
`build/b`, laid out in revision A's outline, SRAM places, pins and power
grid. Its figures in release 1.1 (runs signoff-08, release-02 and signoff-09):

| Item | Revision B, release 1.1 |
|---|---|
| Frozen against revision A's routed layout | ports, pins, pin order, outline: 0 changes |
| Setup / hold, worst | +0.476 ns (func, ss) / +0.071 ns (func and shift, ff) |
| Utilization | 44.86% at the floorplan (own check, target 45.1%, passed), 50.43% routed |
| Cells | 80,262 synthesized, 25,401 flip-flops; 117,612 placed |
| Clock gates | 246 more per-copy gates on 5,292 flip-flops (specification section 16.8) |
| Copy separation | 10.88 um, 8,826 triples; no clock cell serves two copies |
| `clk` insertion and skew, ss | 5.096 to 5.822 ns; copies' means 0.141 ns apart |
| Frame interval | 7.997 cycles |
| Power, IR drop | 170.75 mW (194.98 mW in release 1.0); 0.47% (8.42 mV), typical SRAM view |
| DRC, LVS, rebuilt views | clean (density not checked, SRAM insides left to the kit), 10 of 10, 4 of 4 |
| Coverage, mutants | 99.36% lines, 98.81% branches; 26 of 30 and 18 of 20 |
| Scan | 8 chains, 25,401 flops, 2 lockup latches |

![Routed layout of revision B in release 1.1 (final.def 195033e8), drawn by make rev-b-routed-picture ROUTED_IMAGE=doc/layout_routed_b.png](doc/layout_routed_b.png)

In signoff-05 revision B's routed netlist hung in the gate-level
`core_reset` run: shift mode left the AHB slave idle with its request high,
and a core reset alone did not clear it. Revision B's slave now clears it
(specification section 16.7, run rev-b-02); revision A keeps the limit that
`hresetn` is pulsed with `rst_n` after shift mode.

IR-drop and timing figures that involve the SRAMs rest on the macro's typical
view and are estimates. The drop is fed over every met4 pin shape of the
block, so the chip's own share of the 3% comes on top of it.

Known weaknesses, found by reasoning or by the runs, and not mended:

- The router's timer reads the slew of some long resistive wires far below
  sign-off and OpenROAD on the same parasitics (0.37 against 0.85 ns,
  route-10), and reads setup about 0.3 ns below sign-off on the slow
  corner's extraction. The ECO asks OpenROAD's timer for the slews and mends
  only pins over 95% of the limit; its mending of a net near a full
  neighbourhood made slews worse with 10% in hand (route-10, pass 12), so
  a new layout may need the share looked at again.
- Revision A's AHB slave holds a request that shift mode leaves high while
  it is idle, and its next read then waits for ever unless `hresetn` is
  pulsed too: after shift mode, revision A needs both resets (specification
  section 16.7, run rev-b-02). Revision B clears such a request. No RTL case
  of the bench starts the slave in that state; only the gate-level
  `core_reset` run, after shift mode, reaches it.
- Hold is left as routed by the ECO (+0.107 ns for revision A, signoff-06 and release-02, and +0.071 ns for revision B, release-02).
- Three mutants survive, and none of them changes a port, so no run of the
  testbench can catch them. Written into a copy of the RTL, each passes every
  run.
  - Bit 2 of the registers' settle counter inverted ahead of its adder. The
    count then runs 0, 5, 2, 7, 4 and starts mismatch counting on the same
    edge as before, and nothing else reads it.
  - Copy C of the request synchronizer stuck at 0. Copies A and B differ from
    the request only towards 1, after a reset of their own, so the vote never
    changes, and the synchronizer copies have no mismatch flag.
  - Copy C's first reset-synchronizer stage without reset. Copy C leaves reset
    one edge early and is rewritten from the vote on the next edge, and its
    mismatch flags end inside the settle window.
- The bench bounds the tag rewrite from the ports with a margin of one cycle:
  a done write held back for up to 249 cycles raised the bench figure only to
  73.
- A tag entry is repaired only when the background rewrite reaches it, at most
  72 cycles later under the sustained four-lane workload (specification
  section 4.3). A second upset in another copy of that entry within that time
  outvotes the good copy.
- An upset in the frame buffer's port 1 capture registers keeps its mismatch
  flag high until those registers reload.
- The lane logic forms one cloud at the middle of the die (layout picture),
  and the wire from the `clk` pin to the three root buffers is single.
- Revision B's workload power is 170.75 mW in run power-03, within the
  target of 175 mW but 10.75 mW over the aim of 160 mW. The SRAM ports are
  still clocked on every edge, 20.1 mW of it on edges without an access: a
  single gate on a port would keep its enable in a latch that is not
  triplicated (design review, finding P1), and a port clock voted from three
  per-copy gates is not built.
- An upset of a gated register that comes less than the enable path's delay
  before an edge is rewritten one edge later than in an ungated register
  (specification section 16.8.1).
- Six of the 30 mutants of revision B's draw survive (release-02). Two are
  revision A's settle counter and request synchronizer survivors above. One
  is in the vote of a gated register: the locked testbench resets whole
  copies and never sets one copy of a bit. Three are in the frame-sequence
  checking of the lane receiver: two change only whether a header is refused
  while `SEQ_MISS_LIMIT` is set (after four or more headers out of sequence
  in a row, or for any header out of sequence that is not a repeat), and one
  opens a frame only when a lane is disabled in the very cycle that a header
  is accepted. The testbench is locked for release 1.1, so the four are
  listed in `signoff/pending`. Release 1.0's documents listed revision A's
  survivors only, not revision B's four.
- The routing gate stands at -0.15 ns of setup on global routes: revision B's
  layout read -0.129 ns there and +0.208 ns once extracted (run power-03).

## RTL freeze

The RTL was frozen at commit `18c01d6`, with the outline of run place-06
(specification section 14.1). The changes since, each with its reason, are
listed in section 14.1 of the specification (commits `9a43763` and
`e1bfbc7`). The outline and pins are unchanged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model, testbench and the SRAM simulation model |
| `model/` | Murphi models of the frame buffer's port ordering (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Floorplan, grid, scan, placement and later stages |
| `views/` | Committed abstract and timing views of both revisions, written by `make views` and `make rev-b-views` |
| `checks/`, `scripts/` | The project's own checks of the placed and routed layout |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration datasheet, design review |
| `runs/` | Table and records of the layout runs |
| `eco/` | Revision B as a patch on revision A's sources, and its make include |
| `tools/` | Tool versions, the make include, synthesis script and equivalence job (see `tools/README.rst`) |

## Tools needed

The design tools named in `tools/README.rst`, Verilator, OpenROAD (pictures,
and the slew reading of the ECO stage) and the sign-off command `signoff`,
which judges every result. The sky130A
PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` is read from `$PDK_ROOT`.

## Test command

```
make ci
```

This runs the sign-off command's lock, design, bench, mutant and coverage
checks, revision B's design and bench checks, and the flow through placement
with its checks for unmatched constraints, unconstrained endpoints, illegal
macros and open supply pins, side by side. Once the layout is placed, the
equivalence proof of the placed netlist against the RTL, the early sign-off
on the placed DEF, and the floorplan, scan and copy-separation checks run
side by side. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both revisions from a clean checkout. Revision A is
built to the GDS, ECO included, with its hand-off views; the sign-off command
and the project's own checks (scan flush, four-state reset run, separation
and clock ownership, utilization, skew and insertion delay, floorplan) then
run on it while revision B is built in revision A's floorplan in `build/b`,
and revision B is signed off last with its own checks, from
`signoff/uplink_decoder_b.toml`. `make rev-b-TARGET` runs any target for
revision B. `make handoff` writes the views for chip integration into
`build/handoff` (`build/b/handoff` for revision B): GDS, abstract LEF, a
Liberty view, the parasitics and the SDC of both modes for each corner, and
the netlist. `make handoff-sdc-check` times the hand-off netlist, SPEF and
SDC alone in OpenSTA and holds every port's slack within 1 ps of sign-off's.
`make views` and `make rev-b-views` copy the abstract and the Liberty
views into `views/revision_a` and `views/revision_b`, where sign-off compares
them with the ones that its own build writes.

`make release` builds both revisions as `make signoff` does and then runs
`signoff run --release` on revision A and then on revision B, into
`build/signoff-release` and `build/b/signoff-release` (run release-01).
