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

![Placed layout, run place-06](doc/layout_placed.png)

## Targets and results

The table gives each target of the specification against the latest result.
Figures come from commit `18c01d6` (run place-06) unless the row says
otherwise. The block is not signed off.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at ss_100C_1v60, setup | 12.5 ns, 0.35 ns uncertainty, 5% OCV | +1.027 ns worst slack, ideal clocks | placement, run place-06 |
| Setup and hold at ss, tt, ff with parasitics | slack >= 0 | not yet run | needs clock tree and routing |
| Frame interval, four full lanes | <= 8.0 cycles | see the testbench row below | run test=workload |
| Size | about 36,000 cells planned | 71,840 cells synthesized (plan corrected, specification section 13) | synthesis, run place-06 |
| Utilization | 43% | 42.98% at floorplan, 45.46% placed | run place-06 |
| Die aspect ratio | 3.96 to 4.04 | 4.002 (5043.44 x 1260.32 um) | run place-06 |
| SRAM area | >= 1,525,000 um2 | 1,525,700 um2 | run place-06 |
| Copy separation | >= 10 um | 10.88 um, placed | copy-separation check, run place-06 |
| Static IR drop per rail | <= 3% | not yet run | needs routing |
| Routing layers | met1 to met4, grid on met4 | placed design checked | floorplan check, run place-06 |

## Status

Revision A is placed at full size and meets the placement timing bar. Clock
trees, routing, GDS and the full sign-off are not yet done, so the block is
not signed off. Open items stand in `signoff/pending`.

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

This runs the sign-off command's lock, design and bench checks, the flow
through placement with its checks for unmatched constraints, unconstrained
endpoints, illegal macros and open supply pins, the equivalence proof of the
placed netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan, scan and copy-separation checks. `.ci/run` installs what is missing
and calls it.
