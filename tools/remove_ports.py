#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : turn top-level outputs of a netlist into wires
# ============================================================================
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\(" % re.escape(top), text, re.S)
    if not start:
        sys.exit(f"module {top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body_start = header_end + 2
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    entries = [entry.strip() for entry in header.split(",")]
    kept = []
    wires = []
    for entry in entries:
        words = entry.split()
        name = words[-1] if words else ""
        if name in ports:
            if len(words) > 1:
                declared = " ".join(words[1:-1]).replace("logic", "").strip()
                wires.append(f"  wire {declared} {name};")
            continue
        kept.append(entry)

    found = {entry.split()[-1] for entry in entries if entry.split()} & set(ports)
    missing = set(ports) - found
    if missing:
        sys.exit(f"ports not found in {top}: {' '.join(sorted(missing))}")

    for name in ports:
        pattern = re.compile(r"^(\s*)output\b([^;]*?)\b%s\s*;" % re.escape(name), re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{name};", body)
        if count > 1:
            sys.exit(f"{name} is declared {count} times")

    new_header = ",\n    ".join(kept)
    return (text[:start.end()] + new_header + ");\n" + "\n".join(wires) + body + text[body_end:])


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, sys.argv[4:]))
