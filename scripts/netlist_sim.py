"""Common steps of the netlist checks: kit models, netlists from DEF, simulator runs and verdicts."""

import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


class CheckError(Exception):
    pass


def kit():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def kit_models():
    """Standard cells and the SRAM macros, with the macros' behavioural core."""
    base = kit()
    models = [base / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", base / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    models += [base / f"sg13g2_sram/verilog/{macro}.v" for macro in MACROS]
    models.append(base / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for model in models:
        if not model.is_file():
            raise CheckError(f"missing kit model {model}")
    return [str(model) for model in models]


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [str(ROOT / name) for name in design["files"]]


def bench(*names):
    # A patched copy of the benches, such as a metal fix's, may stand in for tb/netlist.
    folder = Path(os.environ.get("NETLIST_BENCH_DIR") or ROOT / "tb" / "netlist")
    files = [folder / f"{name}.sv" for name in names]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing bench file {path}")
    return [str(path) for path in files]


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} does not exist")
    return path


def netlist_from_def(def_path, work):
    """Verilog of a placed or routed DEF, written by OpenROAD."""
    def_path = require_file(def_path, "DEF")
    output = Path(work) / (def_path.stem + ".v")
    output.unlink(missing_ok=True)
    environment = dict(os.environ, DEF_IN=str(def_path), VERILOG_OUT=str(output))
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + [
        "-exit", "-no_init", str(ROOT / "scripts" / "def_to_verilog.tcl")]
    log = Path(work) / (def_path.stem + ".def_to_verilog.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            raise CheckError(f"cannot start OpenROAD: {error}")
    if result.returncode != 0 or not output.is_file():
        raise CheckError(f"no netlist from {def_path}, see {log}")
    return output


def simulate(top, sources, plusargs, log, gates, timeout_s=3600):
    """One run of the simulator named by NETLIST_SIM (a command with {top} in it).

    The time limit only stops a run that hangs. make signoff runs these niced beside
    the two sign-off runs and the fault grade, where the scan bench's five captures
    took over 600 s against about 93 s alone, so the limit is an hour; a run that
    reaches it fails."""
    template = os.environ.get("NETLIST_SIM", "")
    if "{top}" not in template:
        raise CheckError("NETLIST_SIM must hold the simulator command with {top}")
    command = shlex.split(template.replace("{top}", top))
    if gates:
        command += shlex.split(os.environ.get("NETLIST_SIM_GATES", ""))
    command += [str(source) for source in sources] + list(plusargs)
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout_s)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
    text = log.read_text(errors="replace")
    return code, text, time.time() - start


def verdict(tag, code, text):
    """Pass only with exit 0, the bench's own PASS line and no error line of it."""
    lines = text.splitlines()
    problems = []
    if code is None:
        problems.append("the run timed out")
    elif code != 0:
        problems.append(f"the simulator exited with {code}")
    if f"{tag} PASS" not in lines:
        problems.append(f"no '{tag} PASS' line")
    errors = [line for line in lines if f"{tag} ERROR" in line or f"{tag} FAIL" in line]
    problems += errors[:10]
    return problems


def finish(name, problems):
    if problems:
        print(f"{name}: FAIL")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print(f"{name}: PASS")


def main_guard(function):
    try:
        function()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
