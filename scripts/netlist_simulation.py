# ============================================================================
# netlist_simulation.py : testbench runs on a gate-level netlist
# ============================================================================
import os
import shlex
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "tb" / "sky130_sram_1kbyte_1rw1r_32x256_8.sv"


def default_netlist(*candidates):
    for candidate in candidates:
        if Path(candidate).exists():
            return str(candidate)
    return str(candidates[-1])


def cell_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    return [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]


def simulate(command, testbench, top, netlist, work, plusargs=(), timeout=1800):
    """Run one testbench on a netlist; returns the exit status, log text and seconds."""
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Flop outputs take a unit delay of 1 ns, because with zero delay a flop
    # behind a clock gate or clock buffer can see its neighbour's new value on
    # the same edge.
    files = work / "files.f"
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1", str(testbench)]
    lines += [str(model) for model in cell_models()]
    lines += [str(SRAM_MODEL), str(Path(netlist).resolve())]
    files.write_text("\n".join(lines) + "\n")

    line = command.format(files=shlex.quote(str(files)), top=top, work=shlex.quote(str(work)),
                          plusargs=" ".join(shlex.quote(argument) for argument in plusargs))
    log = work / "run.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"$ {line}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-c", line], stdout=handle, stderr=subprocess.STDOUT,
                                   cwd=work, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "time-out"
    seconds = time.monotonic() - start
    return status, log.read_text(errors="replace"), seconds
