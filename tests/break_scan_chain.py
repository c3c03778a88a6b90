# deliberate test bug: a netlist copy with two scan links swapped or one link cut
# ============================================================================
# break_scan_chain.py : scan chain links broken in a netlist copy
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Copy a netlist with one scan link swapped or cut.")
parser.add_argument("netlist")
parser.add_argument("output")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--swap", nargs=2, type=int, metavar="CHAIN",
                   help="exchange the scan inputs of the middle flops of two chains")
group.add_argument("--cut", type=int, metavar="CHAIN", help="leave the middle flop's scan input open")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)
text = Path(arguments.netlist).read_text()


def instance_span(name):
    escaped = name if re.fullmatch(r"[\w$]+", name) else "\\" + name
    start = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s+\(", text, re.M).start()
    return start, text.index(";", start)


def scan_input(name):
    start, end = instance_span(name)
    match = re.search(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", text[start:end])
    return start + match.start(), start + match.end(), match.group(1).strip()


# ---------------------------------------------------------------- pick the flops
# The middle of each chain, where both chains of a swap have the same length
# ahead, so the trace alone cannot tell.
def middle_flop(chain):
    flops, _, _ = netlist.trace(chain)
    return flops[len(flops) // 2]


# ---------------------------------------------------------------- edit the copy
edits = []
if arguments.swap:
    first, second = (middle_flop(chain) for chain in arguments.swap)
    first_start, first_end, first_net = scan_input(first)
    second_start, second_end, second_net = scan_input(second)
    edits.append((first_start, first_end, f".SCD({second_net} )"))
    edits.append((second_start, second_end, f".SCD({first_net} )"))
    print(f"break scan chain: {first} and {second} exchange their scan inputs")
else:
    flop = middle_flop(arguments.cut)
    start, end, net = scan_input(flop)
    edits.append((start, end, ".SCD()"))
    print(f"break scan chain: {flop} loses its scan input {net}")

for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
