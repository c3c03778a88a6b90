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

Three revisions share one outline, pin map, SRAM row and power grid.
Revision A (`uplink_decoder`) is the first RTL drop. Revision B
(`uplink_decoder_b`) adds frame-sequence checking, per-copy clock gates and
designed spare cells. Revision B1 (`uplink_decoder_b1`), the revision for
the chip, is revision B's base layers with a metal-only change that adds
the read-only `REVISION` register at `0x01C` (specification, section 16.10).

![Routed layout of revision B, whose base layers revision B1 shares (final.def 45ea7eab, run repair-01), drawn by make rev-b-routed-picture ROUTED_IMAGE=doc/layout_routed_b.png](doc/layout_routed_b.png)

## Targets and results

The targets of the specification and the result of each revision on the
layouts of run repair-01 are given below. The figures come from run
signoff-11, the sign-off command on each revision in the working build of
the commit named there, unless the cell names another run. A `make
signoff` and a `make release` from a clean checkout have not been run on
these layouts.

| Target | Limit | A, `uplink_decoder` | B, `uplink_decoder_b` | B1, `uplink_decoder_b1` |
|---|---|---|---|---|
| Verdict | `SIGNOFF PASS` | PASS, 30 checks | PASS, 31 checks (second run) | PASS, 31 checks |
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty; aim 0.25 ns | +0.381 ns | +1.022 ns | +1.005 ns |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.071 ns | +0.043 ns | +0.043 ns |
| Slew and load | SDC and Liberty limits | 0 pins over | 0 pins over | 0 pins over |
| Frame interval, four full lanes | <= 8.0 cycles | 7.997 | 7.997 | 7.997 |
| Cells synthesized | at most 108,000 (1.5 x 72,000) | 80,005 | 92,199 | 92,687 (B1's RTL) |
| Utilization at the floorplan, routed | 43% (A), 46.0% (B), 0.5% either side | 44.14% (miss, listed in `signoff/pending`), 47.90% | 45.97%, 51.06% | as B |
| Die area, aspect ratio | 6,356,000 to 6,356,700 um2; 3.96 to 4.04 | 6,356,348 um2, 4.002 | outline frozen to A | outline frozen to B |
| Copy separation, reset drivers per copy | >= 10 um, no shared reset cell | 10.88 um, 7,860 triples | 10.88 um, 10,365 triples | 10.88 um, 10,365 triples |
| Static IR drop a rail, SRAM at 5 mW | <= 3% | 0.468% (8.42 mV) | 0.468% (8.42 mV) | 0.468% (8.42 mV) |
| Workload power, tt_025C_1v80 | B: <= 175 mW, aim 160 mW | 174.59 mW | 159.67 mW | 159.68 mW |
| DRC, LVS, antennas | clean, 10 of 10, 0 | clean, 10 of 10, 0 | clean, 10 of 10, 0 | clean, 10 of 10, 0 |
| Committed views | equal to the rebuilt ones | 4 of 4 | 4 of 4 | 4 of 4 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.36%, 98.79% | 99.36%, 98.79% |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| `final.def` | two builds equal | `d6806b0d` | `45ea7eab` | `12677072` |

Revision B's first sign-off passed 30 checks and failed the design check,
since the bench then had 13 runs against a bound of 12. The two new cases
moved into the run `inject_reset`, and the second sign-off of the same layout
passed 31 checks, with the lane receiver's surviving mutant of the first
draw now caught (20 of 20 in control logic).

## Releases

Each release is named by the commit that holds it, since tags do not travel
with the branch. The integration datasheet, section 13, gives the runs of
each release in detail.

| Release | Commit | Sign-off | What changed |
|---|---|---|---|
| 1.0 | `decb479` | Both revisions `SIGNOFF PASS` in signoff-06, and under the release bars in release-01 | First release of both revisions |
| 1.1 | `ec2b97b` | Revision A unchanged and `SIGNOFF PASS` in signoff-07. Both under the release bars in release-02, revision B also in signoff-09 | Revision B's workload power from 194.98 to 170.75 mW with per-copy clock gates (specification section 16.8); hand-off SPEF and SDC as sign-off makes them |

Release 1.2 (spare cells in revision B, and revision B1) is not made. The
head of the branch also repairs an upset or reset copy of every gated
register on the next edge and gives each copy its own `rst_n` and `hresetn`
driver, in all three revisions (run repair-01).

## Open items

`signoff/pending` lists the surviving mutants that no port-level case can
catch, with the cases that were tried, and revision A's utilization at the
floorplan, 44.14% against the required 43% in the frozen outline
(specification, section 14.1). Figures that involve the SRAMs rest
on the macro's typical view and are estimates. Density is not checked and
is left to the chip. Revision A needs `hresetn` pulsed with `rst_n` after
shift mode. A clean `make signoff` and `make release` of the three layouts
are still to be run. Section 12
of the integration datasheet lists every known weakness with its reason.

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
checks, the design and bench checks of revisions B and B1, and the flow
through placement. The equivalence proof of the placed netlist, the early sign-off
and the project's own checks of the placed layout follow. `.ci/run`
installs what is missing and calls it. From a clean checkout with an empty
`HOME` it took 6 min 13 s on `2482665` on an idle machine and 10 min 42 s
on `807333b` beside revision A's sign-off and 7 min 33 s on `0bbc3f5`
beside revision B's, against a limit of 20 minutes.

### Sign-off

The main targets are listed below. `make rev-b-TARGET` and `make
rev-b1-TARGET` run any target for revisions B and B1, built from the
patches in `eco/` on copies of the sources in `build/b` and `build/b1`.
Revision B1's layout is revision B's routed layout changed in metal by
`flow/metal_eco.tcl`.

| Target | Result |
|---|---|
| `make signoff` | The three revisions built, then the sign-off command and the own checks on each, one at a time |
| `make release` | The three revisions built as for `make signoff`, then `signoff run --release` on each |
| `make handoff` | Views for chip integration in `build/handoff` (integration datasheet, section 1) |
| `make handoff-sdc-check` | Hand-off netlist, SPEF and SDC timed alone, every port within 1 ps of sign-off |
| `make views` | Abstract and Liberty views copied into `views/revision_a` (`views/revision_b`, `views/revision_b1` by the `rev-b-` and `rev-b1-` targets) for the rebuilt check |

## Where the rest stands

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration datasheet, design review |
| `runs/` | Table (`runs/index.rst`) and records of the layout and sign-off runs |
| `tools/` | Tool versions, make include, synthesis script, hooks and equivalence job (`tools/README.rst`) |
| `rtl/`, `tb/`, `model/` | RTL, testbench with reference model and SRAM model, Murphi models (`make model`) |
| `constraints/`, `flow/` | SDC by mode, and the layout scripts from floorplan to ECO |
| `checks/`, `scripts/` | The project's own checks of the placed and routed layout |
| `signoff/`, `views/`, `eco/` | Sign-off configuration and pending items, committed views, revisions B and B1 as patches |
