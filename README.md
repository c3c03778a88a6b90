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

![Routed layout of run route-10, pass 13, which signoff-05 rebuilt equal from a clean checkout](doc/layout_routed.png)

## Targets and results

The table gives each target of the specification against the latest result.
Layout and sign-off figures come from run signoff-04, `make signoff` from a
clean checkout of commit `27c992a`, unless marked. Commit `fe4709f` adds an
electrical repair to the ECO stage, whose figures come from pass 6 of run
route-09 (working build, sign-off's slack and electrical checks only).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty, 5% OCV; aim 0.25 ns | +0.559 ns (func, ss); aim met | sign-off slack, signoff-04 |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.103 ns (func, ff, removal) | sign-off slack, signoff-04 |
| Slew and load at ss and tt | SDC and Liberty limits | fails: 4 pins at 0.790 ns against 0.75 on one 1.6 mm net, one SRAM output at 32.78 fF against 27.56 fF; with `fe4709f`, one pin at 0.784 ns (pending) | sign-off electrical, signoff-04; route-09 pass 6 |
| Frame interval, four full lanes | <= 8.0 cycles | 7.997, no frame dropped | run test=workload, signoff-04 |
| Tag entry rewrite, four full lanes | <= 72 cycles (specification section 4.3) | 72 at most, bounded from the lanes and deliveries | run test=workload, signoff-04 |
| Size | about 36,000 cells planned | 72,802 cells synthesized (plan corrected, specification section 13) | synthesis, signoff-04 |
| Utilization | 43% | 43.16% at floorplan, 48.11% routed | utilization check, signoff-04 |
| Die area and aspect ratio | 6,356,000 to 6,356,700 um2; 3.96 to 4.04 | 6,356,348 um2, 4.002 (5043.44 x 1260.32 um) | sign-off goals, frozen outline |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | sign-off goals |
| Copy separation | >= 10 um, one ion upsets one copy | 10.88 um, 7,888 triples; no clock cell serves two copies | copy-separation check, signoff-04 |
| Static IR drop per rail, SRAM at 5 mW | <= 3% | 0.467% VDD (8.41 mV), 0.468% VSS (8.42 mV); estimate, typical SRAM view | sign-off ir, signoff-04 |
| Router DRC markers, antennas | 0 | 0 and 0 | signoff-04 build |
| DRC, kit deck | clean | 1 marker, npc.2 at (1295.44, 194.61) (pending); density not checked | sign-off drc, signoff-04 |
| LVS | clean | 10 of 10 items pass | sign-off lvs, signoff-04 |
| Coverage, lines and branches | >= 90% | 100% and 100%, four unreachable branches excluded (specification section 17) | sign-off coverage, signoff-04 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | sign-off mutants, signoff-04 |
| Routing layers | met1 to met4 | met1 to met4, nothing on met5 | sign-off routing, signoff-04 |
| Repeatable build | two clean builds equal | equal files at every stage through the ECO (`routed.def` `da9adbb5`, `final.def` `65b330ad`) | repeat-02 |
| CI time | < 20 min | 14 min 7 s on a loaded machine (commit `9b1eb98`), 11 min 35 s (commit `f943dce`), revision B's bench included | `.ci/run`, clean checkout, empty `HOME` |

## Status

Revision A is not signed off at the head of the repository. Run signoff-04,
`make signoff` from a clean checkout of `27c992a`, passed every check of the
sign-off command but electrical and drc (`SIGNOFF FAIL`, 27 checks passed),
and the project's own scan check then read the synthesized netlist in place of the routed one, a Makefile
fault mended in `9b1eb98`. The electrical repair of `fe4709f` mends the load
and the four pins but leaves one new pin at 0.784 ns (route-09, pass 6). That
pin and the drc marker (an npc.2 spacing between two cells of adjacent rows)
stand in `signoff/pending` with their figures. A clean `make signoff` of the head is the
next run. The last layout that passed the whole sign-off is route-08
(signoff-03, working build of `c8d8119`, setup +0.124 ns).

The setup margin at the slow corner is now about 0.56 ns (signoff-04 and
route-09), against 0.124 ns for route-08: from the clock tree on, setup is
repaired with 0.35 ns in hand and hold repair may not take it (specification
section 15). Two clean builds of one commit give the same files at every
stage (repeat-01, repeat-02). Four floorplans with each lane's logic in a
column at its SRAM pair were built and none read better after the clock tree
(floorplan-02), so the lane logic still forms one cloud at the middle of the
strip.

Revision B (frame-sequence checking, specification section 16) is a patch in
`eco/` that `make rev-b-TARGET` applies to a copy of the sources in
`build/b`. Its twelve bench runs pass, CI runs them, and it synthesizes to
80,574 cells at 45.12% in revision A's outline with every pin unchanged
(rev-b-01). Its layout routed in the frozen floorplan (+0.802 ns setup in the flow; sign-off's frozen, slack and electrical checks pass, +0.820 / +0.085 ns); its
sign-off, the hand-off views of both revisions, the committed LEF and Liberty
views with their `[[rebuilt]]` comparison, and release 1.0 are still to come.
The integration datasheet (`doc/integration.rst`) is drafted with the
delivered layout's figures still to fill.

IR-drop and timing figures that involve the SRAMs rest on the macro's typical
view and are estimates. The drop is fed over every met4 pin shape of the
block, so the chip's own share of the 3% comes on top of it.

Known weaknesses, found by reasoning or by the runs, and not mended:

- The flow's extraction reads long wires about 30% faster than sign-off, so
  slews and loads that the flow meets can fail at sign-off (route-09).
- The ECO's setup repair, kept to sizing and buffering so that no cell
  moves, changed no cell on route-09's layouts, and hold is left as routed
  (+0.103 ns at sign-off, signoff-04).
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
Liberty view and the parasitics for each corner, netlist and the SDC of both
modes. `make views` and `make rev-b-views` copy the abstract and the Liberty
views into `views/revision_a` and `views/revision_b`, where sign-off compares
them with the ones that its own build writes.
