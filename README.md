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

![Routed layout, run eco-01](doc/layout_routed.png)

## Targets and results

The table gives each target of the specification against the latest result.
Layout figures come from run route-05 and its ECO eco-01 (commits `1a4e1b3`
and `cc48247`), and the sign-off figures from the full sign-off run
signoff-01 on route-05 (commit `71bd3c1`). The block is not signed off.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode at ss, tt and ff | >= 0 with 0.35 ns uncertainty, 5% OCV | +0.446 ns | sign-off slack, signoff-01 and eco-01 |
| Hold, every mode at ss, tt and ff | >= 0 with 0.05 ns uncertainty | +0.073 ns | sign-off slack, signoff-01 and eco-01 |
| Frame interval, four full lanes | <= 8.0 cycles | 8.0, no frame dropped | run test=workload, signoff-01 |
| Size | about 36,000 cells planned | 71,840 cells synthesized (plan corrected, specification section 13) | synthesis, run place-06 |
| Utilization | 43% | 42.98% at floorplan, 46.96% routed | place-06, route-05 |
| Die aspect ratio | 3.96 to 4.04 | 4.002 (5043.44 x 1260.32 um) | run place-06 |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | run place-06 |
| Copy separation | >= 10 um | 10.88 um on the routed layout, 7,822 triples | copy-separation check, eco-01 |
| Static IR drop per rail, SRAM at 5 mW | <= 3% | 0.47% VDD, 0.47% VSS (estimate, typical SRAM view) | sign-off ir, signoff-01 |
| Router DRC markers, antennas | 0 | 0 and 0 | route-05, eco-01 |
| LVS | clean | 10 of 10 items pass | sign-off lvs, signoff-01 |
| DRC, kit deck | clean | no verdict: the deck was still running at line 537 of 912 after 80 minutes | sign-off drc, signoff-01 |
| Routing layers | met1 to met4 | met1 to met4, nothing on met5 | sign-off routing, signoff-01 |

## Status

Revision A is routed at full size and has had one full sign-off run
(signoff-01, on route-05 before its ECO; record in `runs/signoff-01.rst`).
These items failed there and are mended since, without a new full run:

| Check | Failure | Mend |
|---|---|---|
| electrical | 17 `agg_data` outputs had no buffer | ECO eco-01; slack and electrical pass 19 of 19 on it |
| structure | `htrans[0]` unread | listed as unread by design in the sign-off configuration |
| rtl | `hresetn` declared a synchronous reset | declared asynchronous in `design.json` |
| crossings | scan chain 7 ended on an `hclk` register | stitching changed; not yet laid out and routed |

The mutant check now catches 28 of 30 mutants over all modules and 20 of 20
in control logic (bars 26 and 14), and coverage reaches 98.7% of lines and
98.3% of branches (commit `c35b391`, checks run alone). The scan-chain
crossing stays on the pending list (`signoff/pending`) until the next layout,
so the block is not signed off. IR-drop and timing figures that involve the SRAMs rest on the
macro's typical view alone and are estimates. The level is flat, so flat
timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit `18c01d6`, with the outline of run place-06
(specification section 14.1). A later RTL change needs a reason from a
report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model, testbench and the SRAM simulation model |
| `model/` | Murphi models of the frame buffer's port ordering (`make model`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Floorplan, grid, scan, placement and later stages |
| `checks/`, `scripts/` | The project's own checks of the placed layout |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review |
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
