# deliberate test bug: one copy's reset driver takes over the reset loads of another copy
# ============================================================================
# share_reset_driver.py : two copies on one reset driver in a layout copy
# ============================================================================
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a DEF with two copies' reset loads on one driver.")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--port", default="hresetn")
parser.add_argument("--copies", nargs=2, default=["a", "b"], metavar="LETTER",
                    help="the copy whose driver takes the loads, then the copy that loses them")
arguments = parser.parse_args()

text = Path(arguments.def_file).read_text()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
statements = text[start:end].split(";")


def terminals(statement):
    head = statement.split(" + ")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# ---------------------------------------------------------------- drivers of the port
port_net = next((s for s in statements if re.match(r"\s*-\s+" + re.escape(arguments.port) + r"\s", s)), None)
if port_net is None:
    raise SystemExit(f"share reset driver: no net {arguments.port}")
drivers = {}
for inst, pin in terminals(port_net):
    match = re.fullmatch(re.escape(arguments.port) + r"_driver_([abc])\d*", inst)
    if match:
        drivers[match.group(1)] = inst
keeper, loser = (drivers.get(letter) for letter in arguments.copies)
if keeper is None or loser is None:
    raise SystemExit(f"share reset driver: {arguments.port} has no drivers of copies {' and '.join(arguments.copies)}")


def driven_by(inst):
    for index, statement in enumerate(statements):
        if (inst, "X") in terminals(statement):
            return index
    raise SystemExit(f"share reset driver: {inst} drives no net")


# ---------------------------------------------------------------- move the loads
kept = driven_by(keeper)
lost = driven_by(loser)
moved = [(inst, pin) for inst, pin in terminals(statements[lost]) if (inst, pin) != (loser, "X")]
head, _, tail = statements[lost].partition(" + ")
name = re.match(r"\s*-\s+\S+", head).group(0)
statements[lost] = f"{name} ( {loser} X )" + (" + " + tail if tail else " ")
added = " ".join(f"( {inst} {pin} )" for inst, pin in moved)
name = re.match(r"\s*-\s+\S+", statements[kept]).group(0)
statements[kept] = f"{name} {added}" + statements[kept][len(name):]

print(f"share reset driver: {keeper} takes over the loads of {loser} ({len(moved)} pins)")
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text[:start] + ";".join(statements) + text[end:])
