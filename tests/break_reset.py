# deliberate test bug: the agg_valid register copies lose their reset
# ============================================================================
# break_reset.py : a voted register without reset in a netlist copy
# ============================================================================
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a netlist with a register's copies made non-resettable.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--register", default=r"u_readout\.link_q\.copy_[abc]\[2\]",
                    help="pattern of the registers' output nets (agg_valid by default)")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
register = re.compile(arguments.register + r"$")
statements = text.split(";")
changed = []

# ---------------------------------------------------------------- swap the flops
# A reset flop becomes the plain flop of the same family, with its reset pin
# dropped, so that scan connections stay as they were.
for index, statement in enumerate(statements):
    cell = re.match(r"\s*(sky130_fd_sc_hd__(s?)dfrtp_\d+)\s", statement)
    if not cell:
        continue
    output = re.search(r"\.Q\(\s*\\?(\S+?)\s*\)", statement)
    if not output or not register.match(output.group(1)):
        continue
    plain = f"sky130_fd_sc_hd__{cell.group(2)}dfxtp_1"
    statement = statement.replace(cell.group(1), plain, 1)
    statement = re.sub(r",\s*\.RESET_B\([^()]*\)|\.RESET_B\([^()]*\)\s*,", "", statement)
    statements[index] = statement
    changed.append(output.group(1))

if len(changed) != 3:
    raise SystemExit(f"break reset: {len(changed)} registers match, three copies expected")
print(f"break reset: {', '.join(changed)} lose their reset")
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(";".join(statements))
