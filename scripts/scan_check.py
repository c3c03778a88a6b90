# ============================================================================
# scan_check.py : scan chains traced and flushed in shift mode
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_simulation import ROOT, default_netlist, simulate  # noqa: E402
from scan_netlist import Netlist, stitch_report  # noqa: E402

CHAINS = 8
RESULT = re.compile(r"scan flush: chain (\d+) length (\d+) first_one (-?\d+) bits (\d+) "
                    r"mismatches (\d+) unknown (\d+) first_error (-?\d+)")

parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a netlist.")
parser.add_argument("netlist", nargs="?",
                    default=default_netlist("build/layout/final.v", "build/layout/placed.v"))
parser.add_argument("--report", default="build/layout/place.log", help="layout log with the stitching line")
parser.add_argument("--work", default="build/scan_check")
parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {work} and {plusargs}")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def verdict(passed, text):
    print(f"CHECK {'PASS' if passed else 'FAIL'} scan chains: {text}")
    sys.exit(0 if passed else 1)


# ---------------------------------------------------------------- inputs
print(f"scan check: netlist {arguments.netlist}")
if not Path(arguments.netlist).is_file():
    verdict(False, f"no netlist {arguments.netlist}")
stitched = stitch_report(arguments.report) if Path(arguments.report).is_file() else None
if stitched is None:
    verdict(False, f"no stitching line in {arguments.report}")
flop_total, lengths, lockup_total = stitched
if len(lengths) != CHAINS:
    verdict(False, f"stitching line gives {len(lengths)} chains, {CHAINS} expected")

# ---------------------------------------------------------------- structure
netlist = Netlist(arguments.netlist)
problems = []
traced = []
lockups = []
for chain in range(CHAINS):
    flops, latches, found = netlist.trace(chain)
    traced.append(len(flops))
    lockups += latches
    problems += found
    if not found and len(flops) != lengths[chain]:
        problems.append(f"chain {chain} traced {len(flops)} flops, stitched {lengths[chain]}")
scan_flops = len(netlist.scan_flops())
if scan_flops != flop_total:
    problems.append(f"{scan_flops} scan flops in the netlist, {flop_total} stitched")
if sum(traced) != scan_flops:
    problems.append(f"{scan_flops - sum(traced)} scan flops on no chain")
if len(lockups) != lockup_total:
    problems.append(f"{len(lockups)} lockup latches on the chains, {lockup_total} stitched")
print(f"scan check: {scan_flops} scan flops, {len(lockups)} lockup latches ({', '.join(lockups)})")

# ---------------------------------------------------------------- shift simulation
# The testbench takes the stitched lengths, not the traced ones, so that a
# broken link shows in simulation as well as in the trace.
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+seed={arguments.seed}"]
status, log, seconds = simulate(arguments.simulator, ROOT / "tests" / "scan_flush_tb.sv", "scan_flush_tb",
                                arguments.netlist, arguments.work, plusargs, arguments.timeout)
results = {int(match.group(1)): match for match in RESULT.finditer(log)}
print(f"scan check: simulation exit {status} after {seconds:.0f} s, log {Path(arguments.work) / 'run.log'}")
if status != 0:
    problems.append(f"simulation ended with {status}")
if "scan flush: done" not in log:
    problems.append("simulation printed no result")

print("chain  stitched  traced  first one  bits   mismatches  unknown  first error")
for chain in range(CHAINS):
    match = results.get(chain)
    if match is None:
        problems.append(f"chain {chain} has no simulation result")
        continue
    first_one, bits, mismatches, unknown, first_error = (int(match.group(index)) for index in range(3, 8))
    print(f"{chain:<5}  {lengths[chain]:<8}  {traced[chain]:<6}  {first_one:<9}  {bits:<5}  "
          f"{mismatches:<10}  {unknown:<7}  {first_error}")
    if mismatches or unknown:
        problems.append(f"chain {chain} {mismatches} wrong and {unknown} unknown bits of {bits}, "
                        f"first at bit {first_error}")
    elif first_one != lengths[chain]:
        problems.append(f"chain {chain} delivered its first bit after {first_one} cycles")

for problem in problems:
    print(f"scan check: {problem}")
if problems:
    verdict(False, f"{len(problems)} problems, first: {problems[0]}")
verdict(True, f"{CHAINS} chains, {scan_flops} flops ({', '.join(map(str, lengths))}), "
              f"{len(lockups)} lockup latches, every pattern out after exactly the chain length, no X")
