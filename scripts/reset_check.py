# ============================================================================
# reset_check.py : control outputs known from reset on, four states
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_simulation import ROOT, default_netlist, simulate  # noqa: E402

CONTROLS = ["agg_valid", "agg_last", "hreadyout", "hresp", "uncorrectable_error", "scan_out"]
CONTROL = re.compile(r"reset x: control (\w+) unknown (\d+) first (-?[\d.]+) ns")
DATA = re.compile(r"reset x: data agg_data unknown (\d+) with agg_valid (\d+)")
READ = re.compile(r"reset x: data hrdata unknown (\d+)")
DONE = re.compile(r"reset x: done, (\d+) samples")

parser = argparse.ArgumentParser(description="Reset a netlist from X and check its control outputs.")
parser.add_argument("netlists", nargs="*",
                    default=["build/synth/uplink_decoder.v",
                             default_netlist("build/layout/final.v", "build/layout/placed.v")])
parser.add_argument("--work", default="build/reset_check")
parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {work} and {plusargs}")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def check(netlist, work):
    """Problems found in one netlist, and its table row."""
    if not Path(netlist).is_file():
        return [f"{netlist}: no netlist"], None
    status, log, seconds = simulate(arguments.simulator, ROOT / "tests" / "reset_x_tb.sv", "reset_x_tb",
                                    netlist, work, timeout=arguments.timeout)
    problems = []
    if status != 0:
        problems.append(f"{netlist}: simulation ended with {status}")
    controls = {match.group(1): (int(match.group(2)), float(match.group(3))) for match in CONTROL.finditer(log)}
    data, read, done = DATA.search(log), READ.search(log), DONE.search(log)
    if not (done and data and read) or set(controls) != set(CONTROLS):
        problems.append(f"{netlist}: simulation printed no complete result (log {Path(work) / 'run.log'})")
        return problems, None
    for name, (unknown, first) in controls.items():
        if unknown:
            problems.append(f"{netlist}: {name} unknown in {unknown} samples from {first:.3f} ns")
    if int(data.group(2)):
        problems.append(f"{netlist}: agg_data unknown in {data.group(2)} samples with agg_valid high")
    row = [Path(netlist).name, f"{seconds:.0f}", done.group(1),
           ", ".join(f"{name} {count}" for name, (count, _) in controls.items() if count) or "none",
           f"{data.group(1)} ({data.group(2)} valid)", read.group(1)]
    return problems, row


# ---------------------------------------------------------------- run each netlist
problems = []
rows = []
for index, netlist in enumerate(arguments.netlists):
    print(f"reset check: netlist {netlist}")
    found, row = check(netlist, Path(arguments.work) / f"{index}_{Path(netlist).stem}")
    problems += found
    if row:
        rows.append(row)

print(f"{'netlist':<22}  {'seconds':>7}  {'samples':>7}  {'unknown controls':<24}  {'agg_data X':<14}  hrdata X")
for name, seconds, samples, controls, data, read in rows:
    print(f"{name:<22}  {seconds:>7}  {samples:>7}  {controls:<24}  {data:<14}  {read}")
for problem in problems:
    print(f"reset check: {problem}")
if problems:
    print(f"CHECK FAIL reset: {len(problems)} problems, first: {problems[0]}")
    sys.exit(1)
print(f"CHECK PASS reset: {len(rows)} netlists, every control output known from reset assertion "
      f"through 400 cycles after release")
