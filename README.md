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

![Routed layout, run route-08](doc/layout_routed.png)

## Targets and results

The table gives each target of the specification against the latest result.
Layout figures come from run route-08 (commit `0f988b7`, one clock tree per
copy). The sign-off figures come from signoff-03, the full sign-off run of
that layout, and where marked from signoff-02, the full `make signoff` of
commit `e28d4b1` from a clean checkout (the flow of route-07, one clock tree
for all copies). The layout of route-08 is signed off (signoff-03).

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty, 5% OCV | +0.124 ns (func, ss) | sign-off slack, signoff-03 |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.081 ns (ff) | sign-off slack, signoff-03 |
| Frame interval, four full lanes | <= 8.0 cycles | 7.997, no frame dropped | run test=workload, signoff-03 |
| Tag entry rewrite, four full lanes | <= 72 cycles (specification section 4.3) | 72 at most, bounded from the lanes and deliveries | run test=workload |
| Size | about 36,000 cells planned | 72,802 cells synthesized (plan corrected, specification section 13) | synthesis, route-08 |
| Utilization | 43% | 43.16% at floorplan, 47.97% routed | route-08 |
| Die aspect ratio | 3.96 to 4.04 | 4.002 (5043.44 x 1260.32 um) | frozen outline |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | sign-off goals |
| Copy separation | >= 10 um, one ion upsets one copy | 10.88 um, 7,888 triples; no clock cell serves two copies | copy-separation check, route-08 |
| Static IR drop per rail, SRAM at 5 mW | <= 3% | 0.467% VDD, 0.468% VSS (8.42 mV; estimate, typical SRAM view) | sign-off ir, signoff-03 |
| Router DRC markers, antennas | 0 | 0 and 0 | route-08 |
| DRC, kit deck | clean | 0 markers from 236 rules (density not checked) | sign-off drc, signoff-03 and signoff-02 |
| LVS | clean | 10 of 10 items pass | sign-off lvs, signoff-03 |
| Coverage, lines and branches | >= 90% | 100% and 100%, four unreachable branches excluded (specification section 17) | sign-off coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 | sign-off mutants |
| Routing layers | met1 to met4 | met1 to met4, nothing on met5 | sign-off routing |

## Status

Revision A passed the whole sign-off: `SIGNOFF PASS` with 29 checks passed
and none pending, in run signoff-03 on the layout of route-08 (record
`runs/signoff-03.rst`). That run was made in the working build of commit
`c8d8119`, not from a clean checkout. The last clean `make signoff` is
signoff-02, of commit `e28d4b1` with one clock tree for all copies, which
passed 26 checks and failed coverage and one gate-level run, both mended
since. The setup margin at the slow corner is 0.124 ns, 1% of the period.
The pending list (`signoff/pending`) is empty.

Revision A's RTL changed after the freeze for the findings of a second review
of the plan (header lock checks the frame counter, the AHB crossing keeps its
request over `hresetn`) and for the reset recovery of run route-06 (each unit
releases its reset from a register of its own). Each clock now has one tree
per copy (record route-08), which costs about 0.37 ns of setup against the
single tree, because paths between copies share no clock cell. The level is
flat, so flat timing across a hierarchy does not apply. IR-drop and timing
figures that involve the SRAMs rest on the macro's typical view and are
estimates. The drop is fed over every met4 pin shape of the block, so the
chip's own share of the 3% comes on top of it.

Known weaknesses, found by reasoning or by the runs, and not mended:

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
- A tag entry is repaired only when the background rewrite reaches it, at most
  72 cycles later under the sustained four-lane workload (specification
  section 4.3). A second upset in another copy of that entry within that time
  outvotes the good copy.
- An upset in the frame buffer's port 1 capture registers keeps its mismatch
  flag high until those registers reload.
- The placer draws the lane logic towards the centre of the die (layout
  picture), and the wire from the `clk` pin to the three root buffers is
  single.
- CI took 20 to 22 minutes on a loaded machine (checkouts of `44e3021` and
  `ccd5d84`), against an aim of 20.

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
| `checks/`, `scripts/` | The project's own checks of the placed and routed layout |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration datasheet, design review |
| `runs/` | Table and records of the layout runs |
| `tools/` | Tool versions, the make include, synthesis script and equivalence job (see `tools/README.rst`) |

## Tools needed

The design tools named in `tools/README.rst`, Verilator, OpenROAD (pictures)
and the sign-off command `signoff`, which judges every result. The sky130A
PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` is read from `$PDK_ROOT`.

## Test command

```
make ci
```

This runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow
through placement with its checks for unmatched constraints, unconstrained
endpoints, illegal macros and open supply pins, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan, scan and copy-separation checks. `.ci/run` installs what is missing
and calls it.

`make signoff` rebuilds everything from a clean checkout to the GDS, ECO
included, and runs the sign-off command and the project's own checks (scan
flush, four-state reset run, separation and clock ownership, utilization,
skew and insertion delay, floorplan). `make handoff` writes the views for chip
integration into `build/handoff`: GDS, abstract LEF, a Liberty view for each
corner, netlist, parasitics and the SDC of both modes.
