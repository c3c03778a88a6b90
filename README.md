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

![Routed layout of revision B in release 1.1 (final.def 195033e8, runs power-03 and release-02), drawn by make rev-b-routed-picture ROUTED_IMAGE=doc/layout_routed_b.png](doc/layout_routed_b.png)

## Targets and results

The targets of the specification and the latest result of each revision are
given below. Revision A's figures come from run signoff-06 and revision B's
from run signoff-09, unless the cell names another run. Both layouts are
those of release 1.1, which run release-02 rebuilt from a clean clone.
Revision B (frame-sequence checking, specification section 16) keeps
revision A's outline, pins, SRAM places and power grid.

| Target | Limit | Revision A, `uplink_decoder` | Revision B, `uplink_decoder_b` |
|---|---|---|---|
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty; aim 0.25 ns | +0.329 ns (func, ss) | +0.476 ns (func, ss) |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.107 ns (func, ff) | +0.071 ns (func and shift, ff) |
| Slew and load | SDC and Liberty limits | 0.510 ns (0.75), 23.79 fF (27.56), signoff-05 | met, signoff-07 |
| Frame interval, four full lanes | <= 8.0 cycles | 7.997, no frame dropped | 7.997 |
| Tag entry rewrite, four full lanes | <= 72 cycles (specification section 4.3) | 72 | 72 |
| Cells synthesized | planned 72,000 (A) and 81,000 (B), specification sections 13 and 16.6 | 72,802 | 80,262 |
| Utilization, floorplan and routed | 43% (A), 45.1% (B), 0.5% either side | 43.16%, 48.53% | 44.86%, 50.43%, release-02 |
| Die area, aspect ratio | 6,356,000 to 6,356,700 um2; 3.96 to 4.04 | 6,356,348 um2, 4.002 | outline unchanged (frozen check) |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | met (goals, 7 of 7) |
| Copy separation | >= 10 um | 10.88 um, 7,888 triples | 10.88 um, 8,826 triples, release-02 |
| Static IR drop a rail, SRAM at 5 mW | <= 3% | 0.468% (8.42 mV) | 0.47% (8.42 mV), signoff-07 |
| Workload power, tt_025C_1v80 | B: <= 175 mW, aim 160 mW | 188.97 mW | 170.75 mW (release 1.0: 194.98 mW, signoff-06) |
| DRC, LVS, router markers, antennas | clean, 0 | clean, 10 of 10, 0, 0 | clean, 10 of 10, 0, 0 |
| Routing layers | met1 to met4 | met1 to met4 | met1 to met4 |
| Committed views | equal to the rebuilt ones | 4 of 4 | 4 of 4 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.36%, 98.81%, release-02 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 26 of 30, 18 of 20, release-02 |
| Repeatable build | two builds equal | `final.def` `9b692368` in signoff-05 to -07, release-01 and -02, and two equal builds in repeat-02 | `final.def` `195033e8` in power-03, signoff-07, -08 and release-02 |

## Releases

Each release is named by the commit that holds it, since tags do not travel
with the branch. The integration datasheet, section 13, gives the runs of
each release in detail.

| Release | Commit | Sign-off | What changed |
|---|---|---|---|
| 1.0 | `decb479` | Both revisions `SIGNOFF PASS` in signoff-06, and under the release bars in release-01 | First release of both revisions |
| 1.1 | `ec2b97b` | Revision A unchanged and `SIGNOFF PASS` in signoff-07. Both under the release bars in release-02, revision B also in signoff-09 | Revision B's workload power from 194.98 to 170.75 mW with per-copy clock gates (specification section 16.8); hand-off SPEF and SDC as sign-off makes them |

## Open items

`signoff/pending` lists four surviving mutants of revision B, one in the
vote of a gated register and three in the frame-sequence checking, which the
locked testbench cannot reach. Figures that involve the SRAMs rest on the
macro's typical view and are estimates. Density is not checked and is left
to the chip. Revision A needs `hresetn` pulsed with `rst_n` after shift
mode. Revision B misses its power aim of 160 mW. Section 12 of the
integration datasheet lists every known weakness with its reason.

## Build, test and sign-off

The tools needed are the design tools named in `tools/README.rst`,
Verilator, OpenROAD (pictures, and the slew reading of the ECO stage) and
the machine's sign-off command `signoff`, which judges every result. Only a
verdict of `SIGNOFF PASS` is signed off. The sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` is read from `$PDK_ROOT`.

### Test command

```
make ci
```

This runs the sign-off command's lock, design, bench, mutant and coverage
checks, revision B's design and bench checks, and the flow through
placement. The equivalence proof of the placed netlist, the early sign-off
and the project's own checks of the placed layout follow. `.ci/run`
installs what is missing and calls it. From a clean checkout with an empty
`HOME` it took 6 min 13 s on `2482665` on an idle machine, 6 min 34 s on
`ec2b97b` beside run release-02 and 13 min 52 s on `75e19d6` beside a layout
build, against a limit of 20 minutes.

### Sign-off

The main targets are listed below. `make rev-b-TARGET` runs any target for
revision B, built from the patches in `eco/` on a copy of the sources in
`build/b`.

| Target | Result |
|---|---|
| `make signoff` | Both revisions built, then the sign-off command and the own checks on each |
| `make release` | Both revisions built as for `make signoff`, then `signoff run --release` on each |
| `make handoff` | Views for chip integration in `build/handoff` (integration datasheet, section 1) |
| `make handoff-sdc-check` | Hand-off netlist, SPEF and SDC timed alone, every port within 1 ps of sign-off |
| `make views` | Abstract and Liberty views copied into `views/revision_a` for the rebuilt check |

## Where the rest stands

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration datasheet, design review |
| `runs/` | Table (`runs/index.rst`) and records of the layout and sign-off runs |
| `tools/` | Tool versions, make include, synthesis script, hooks and equivalence job (`tools/README.rst`) |
| `rtl/`, `tb/`, `model/` | RTL, testbench with reference model and SRAM model, Murphi models (`make model`) |
| `constraints/`, `flow/` | SDC by mode, and the layout scripts from floorplan to ECO |
| `checks/`, `scripts/` | The project's own checks of the placed and routed layout |
| `signoff/`, `views/`, `eco/` | Sign-off configuration and pending items, committed views, revision B as patches |
