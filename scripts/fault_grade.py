"""Fault grade of the test program's functional patterns after BIST."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402

ROOT = netlist_sim.ROOT
HARNESS = ROOT / "tb" / "grade" / "rbd_grade_tb.sv"
MACRO_WIDTH = {"u_rng_buf_a01": 48, "u_rng_buf_a23": 48, "u_rng_buf_b01": 48, "u_rng_buf_b23": 48,
               "u_br_buf01": 48, "u_br_buf23": 48,
               "u_profile0": 32, "u_profile1": 32, "u_profile2": 32, "u_profile3": 32}
PIN_WIDTH = {"A_MEN": 1, "A_WEN": 1, "A_REN": 1, "A_ADDR": 8, "A_DIN": None, "A_BM": None}
CLASSES = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
TESTER_MHZ = 140.0
EXAMPLE_F2 = ("u_profile3.u_macro", "A_WEN", 0)


class GradeError(Exception):
    pass


# Inputs
def read_cases(path):
    cases = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            cases.append(line)
    if not cases:
        raise GradeError(f"{path} lists no case")
    return cases


def records_file(case, lanes):
    for name in (f"{case}.lanes{lanes}.records.hex", f"{case}.records.hex"):
        if (ROOT / "tests" / "cases" / name).is_file():
            return f"tests/cases/{name}"
    return None


def check_case(case, lanes):
    missing = [f"{case}.{part}.hex" for part in ("beats", "regs")
               if not (ROOT / "tests" / "cases" / f"{case}.{part}.hex").is_file()]
    if records_file(case, lanes) is None:
        missing.append(f"{case}.records.hex")
    if missing:
        raise GradeError(f"case {case} has no case files {', '.join(missing)}")


def read_reasons(path):
    reasons = {}
    if not Path(path).is_file():
        raise GradeError(f"no reasons file {path}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if "," not in line:
            raise GradeError(f"{path}:{number}: no 'fault, reason' line")
        fault, reason = line.split(",", 1)
        if not reason.strip():
            raise GradeError(f"{path}:{number}: empty reason")
        reasons[fault.strip()] = reason.strip()
    return reasons


def lanes_of_rtl():
    text = (ROOT / "rtl" / "rbd_top.sv").read_text()
    match = re.search(r"parameter int LANES = (\d+)", text)
    if not match:
        raise GradeError("no LANES in rtl/rbd_top.sv")
    return int(match.group(1))


# Hooks: pin watchers for activation and the fault table, for the RTL or the netlist
def macro_path(macro, netlist):
    return f"rbd_grade_tb.dut.\\{macro}.u_macro " if netlist else f"rbd_grade_tb.dut.{macro}.u_macro"


def force_lines(fault, netlist):
    if netlist:
        # A force on an input pin takes the whole net, so an AND or NAND input stuck at 1
        # is forced at the output as the other input's value or its inverse.
        cell, pin, value = fault["site"]
        if fault["cell_class"] == "and2" and pin in ("A", "B"):
            other = "B" if pin == "A" else "A"
            return [f"force rbd_grade_tb.dut.\\{cell} .X = rbd_grade_tb.dut.\\{cell} .{other};"]
        if fault["cell_class"] == "nand2" and pin in ("A", "B"):
            other = "B" if pin == "A" else "A"
            return [f"force rbd_grade_tb.dut.\\{cell} .Y = ~rbd_grade_tb.dut.\\{cell} .{other};"]
        return [f"force rbd_grade_tb.dut.\\{cell} .{pin} = 1'b{value};"]
    if fault["rtl_net"]:
        return [f"force rbd_grade_tb.dut.{fault['rtl_net']} = 1'b{fault['rtl_value']};"]
    return [f"force {macro_path(macro.split('.')[0], False)}.{pin} = 1'b{value};"
            for macro, pin, value in fault["held"]]


def write_hooks(path, faults, netlist, unknown_rule=True, inject=None):
    lines = ["`timescale 1ns/1ps", "", "// Written by scripts/fault_grade.py for one grade run; not kept.",
             "module rbd_grade_hooks;", ""]
    for macro, width in MACRO_WIDTH.items():
        base = macro_path(macro, netlist)
        lines += [
            f"  logic [2:0] {macro}_men0 = '0, {macro}_men1 = '0;",
            f"  logic [7:0] {macro}_addr0 = '0, {macro}_addr1 = '0;",
            f"  logic [{width - 1}:0] {macro}_din0 = '0, {macro}_din1 = '0, {macro}_bm0 = '0, {macro}_bm1 = '0;",
            f"  always @(posedge {base}.A_CLK) begin",
            f"    if (rbd_grade_tb.functional && {base}.A_BIST_EN !== 1'b1) begin",
            f"      {macro}_men0[0] |= ~{base}.A_MEN;",
            f"      {macro}_men1[0] |= {base}.A_MEN;",
            f"      if ({base}.A_MEN !== 1'b0) begin",
            f"        {macro}_men0[2:1] |= ~{{{base}.A_WEN, {base}.A_REN}};",
            f"        {macro}_men1[2:1] |= {{{base}.A_WEN, {base}.A_REN}};",
            f"        {macro}_addr0 |= ~{base}.A_ADDR;",
            f"        {macro}_addr1 |= {base}.A_ADDR;",
            f"        if ({base}.A_WEN !== 1'b0) begin",
            f"          {macro}_din0 |= ~{base}.A_DIN;",
            f"          {macro}_din1 |= {base}.A_DIN;",
            f"          {macro}_bm0 |= ~{base}.A_BM;",
            f"          {macro}_bm1 |= {base}.A_BM;",
            "        end",
            "      end",
            "    end",
            "  end",
            "",
        ]
    # An access with an unknown enable, address, written word or bit mask, in
    # functional operation outside BIST: the fault-free runs must show none, so that
    # a stored bit that the grade counts on is known.
    for macro in MACRO_WIDTH:
        base = macro_path(macro, netlist)
        lines += [
            f"  int {macro}_unknown_access = 0;",
            f"  always @(posedge {base}.A_CLK) begin",
            f"    if (rbd_grade_tb.functional && {base}.A_BIST_EN !== 1'b1 && {base}.A_MEN !== 1'b0",
            f"        && ($isunknown({{{base}.A_MEN, {base}.A_WEN, {base}.A_REN, {base}.A_ADDR}})",
            f"            || ({base}.A_WEN !== 1'b0 && $isunknown({{{base}.A_DIN, {base}.A_BM}})))) begin",
            f"      if ({macro}_unknown_access < 3)",
            f'        $display("GRADE UNKNOWN_ACCESS {macro} %0d addr %h din %h bm %h", rbd_grade_tb.cycle,',
            f"                 {base}.A_ADDR, {base}.A_DIN, {base}.A_BM);",
            f"      {macro}_unknown_access++;",
            "    end",
            "  end",
            "",
        ]
    if inject:
        # Bad case of the fault-free runs' check: one written data bit made unknown
        # once functional operation starts.
        base = macro_path(inject, netlist)
        lines += ["  initial begin", "    wait (rbd_grade_tb.functional === 1'b1);",
                  f"    force {base}.A_DIN[3] = 1'bx;", "  end", ""]
    if not netlist and unknown_rule:
        # The RTL takes one branch on an unknown condition, so a record computed from an
        # unknown word can come out known. The runs note the first unknown word that each
        # data-out register loads, and the grade counts a later difference as possible.
        for macro in MACRO_WIDTH:
            wrapper = f"rbd_grade_tb.dut.{macro}"
            lines += [
                f"  bit {macro}_unknown = 1'b0;",
                f"  always @(posedge {wrapper}.clk) begin",
                f"    if (rbd_grade_tb.functional && !{macro}_unknown && {wrapper}.read_valid === 1'b1",
                f"        && $isunknown({wrapper}.u_macro.A_DOUT)) begin",
                f"      {macro}_unknown = 1'b1;",
                f'      $display("GRADE UNKNOWN_LOAD {macro} %0d", rbd_grade_tb.cycle);',
                "    end",
                "  end",
                "",
            ]
    lines.append("  final begin")
    for macro in MACRO_WIDTH:
        for part in ("men", "addr", "din", "bm"):
            lines.append(f'    $display("GRADE PINS {macro} {part} %b %b", {macro}_{part}0, {macro}_{part}1);')
    lines += ["  end", "", "  initial begin", "    int fault;", '    if ($value$plusargs("fault=%d", fault)) begin',
              '      $display("GRADE FAULT %0d", fault);', "      case (fault)"]
    for fault in faults:
        lines.append(f"        {fault['id']}: begin")
        lines += [f"          {line}" for line in force_lines(fault, netlist)]
        lines.append("        end")
    lines += ['        default: $fatal(1, "no fault %0d", fault);', "      endcase", "    end", "  end", "",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Runs
def sources(hooks, netlist):
    models = netlist_sim.kit_models()
    if netlist:
        return models + [str(netlist), str(HARNESS), str(hooks)]
    return models + netlist_sim.rtl_files() + [str(HARNESS), str(hooks)]


def run(command, log, timeout_s):
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout_s, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, log.read_text(errors="replace"), time.time() - start


def simulator(netlist):
    template = os.environ.get("GRADE_SIM", "")
    if "{top}" not in template:
        raise GradeError("GRADE_SIM must hold the simulator command with {top}")
    command = shlex.split(template.replace("{top}", "rbd_grade_tb"))
    if netlist:
        command += shlex.split(os.environ.get("GRADE_SIM_GATES", ""))
    return command


def parse(text):
    """Verdict and transactions of one harness run."""
    result = {"end": None, "detected": None, "possible": None, "records": [], "reads": [], "pins": {},
              "bist": None, "beats": None, "limit": False, "errors": [], "unknown_loads": [],
              "unknown_access": [], "assertions": []}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "GRADE":
            if "Assertion failed" in line or line.startswith("ERROR") or "fatal" in line.lower():
                result["errors"].append(line.strip())
            if "assertion failed" in line.lower():
                result["assertions"].append(line.strip())
            continue
        tag = fields[1]
        if tag == "END":
            result["end"] = int(fields[2])
        elif tag == "DETECTED":
            result["detected"] = " ".join(fields[3:])
            result["end"] = int(fields[2])
        elif tag == "POSSIBLE" and result["possible"] is None:
            result["possible"] = " ".join(fields[3:])
        elif tag == "RECORD":
            result["records"].append(fields[3])
        elif tag == "READ":
            result["reads"].append((fields[2], fields[3]))
        elif tag == "PINS":
            result["pins"][(fields[2], fields[3])] = (fields[4], fields[5])
        elif tag == "BIST":
            result["bist"] = int(fields[2])
        elif tag == "BEATS":
            result["beats"] = int(fields[2])
        elif tag == "UNKNOWN_LOAD":
            result["unknown_loads"].append(fields[2])
        elif tag == "UNKNOWN_ACCESS":
            result["unknown_access"].append(" ".join(fields[2:4]))
        elif tag == "LIMIT":
            result["limit"] = True
        elif tag == "ERROR":
            result["errors"].append(line.strip())
    return result


def seen(pins, macro, pin, value):
    """Whether the fault-free run sampled this pin at this value (an unknown counts as both)."""
    name = re.sub(r"\[\d+\]", "", pin)
    bit = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
    part = {"A_MEN": "men", "A_WEN": "men", "A_REN": "men", "A_ADDR": "addr", "A_DIN": "din", "A_BM": "bm"}[name]
    if name == "A_WEN":
        bit = 2
    elif name == "A_REN":
        bit = 1
    zeros, ones = pins[(macro.split(".")[0], part)]
    character = (ones if value else zeros)[-1 - bit]
    return character != "0"


def activated(fault, pins):
    return any(seen(pins, macro, pin, 1 - value) for macro, pin, value in fault["held"])


def compare(good, faulty):
    """Transaction verdict of a faulty run against the fault-free run of the same case."""
    unknown = [macro for macro in faulty["unknown_loads"] if macro not in good["unknown_loads"]]
    if faulty["detected"]:
        if unknown:
            return "possible", f"{faulty['detected']}, after an unknown word loaded from {unknown[0]}"
        return "detected", faulty["detected"]
    if faulty["end"] is None:
        return "error", "; ".join(faulty["errors"][:3]) or "the run ended without a verdict"
    if faulty["possible"]:
        return "possible", faulty["possible"]
    for (name, value), (good_name, good_value) in zip(faulty["reads"], good["reads"]):
        if value != good_value:
            if "x" in value.lower() or "z" in value.lower() or unknown:
                return "possible", f"read {name} {value} against {good_value}"
            return "detected", f"read {name} {value} against {good_value}"
    if len(faulty["reads"]) != len(good["reads"]):
        if unknown:
            return "possible", f"{len(faulty['reads'])} reads against {len(good['reads'])}, after an unknown load"
        return "detected", f"{len(faulty['reads'])} reads against {len(good['reads'])}"
    return "undetected", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--drop", default="", help="case left out of the list, for the bad case")
    parser.add_argument("--netlist", help="final netlist for the sample and the faults that reach other logic")
    parser.add_argument("--sample", type=int, default=0, help="faults rerun on the netlist")
    parser.add_argument("--rtl-from", help="RTL verdicts of an earlier run on the same list, in place of the RTL runs")
    parser.add_argument("--baseline", help="graded faults of a run on the whole list, compared with this one")
    parser.add_argument("--netlist-all", action="store_true",
                        help="run every collapsed fault on the netlist, on every case that it is not shown inactive on")
    parser.add_argument("--only", default="", help="comma-separated collapsed faults to grade, for a bad case")
    parser.add_argument("--rule-faults-of", help="graded faults of a whole run: grade only those whose RTL "
                        "verdict the unknown-load rule turned to possible, for the rule's bad case")
    parser.add_argument("--no-unknown-rule", action="store_true",
                        help="bad case: the RTL runs do not count a difference after an unknown load as possible")
    parser.add_argument("--good-only", action="store_true",
                        help="run only the fault-free runs and their checks")
    parser.add_argument("--inject-unknown", default="",
                        help="bad case: macro whose written data bit 3 is made unknown in every run")
    parser.add_argument("--inject-in", choices=["rtl", "netlist", "both"], default="both",
                        help="the runs that --inject-unknown acts on")
    args = parser.parse_args()
    if args.inject_unknown and args.inject_unknown not in MACRO_WIDTH:
        raise GradeError(f"no macro {args.inject_unknown} to make unknown")

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lanes = lanes_of_rtl()
    cases = read_cases(args.cases)
    if args.drop:
        if args.drop not in cases:
            raise GradeError(f"case {args.drop} to drop is not in {args.cases}")
        cases.remove(args.drop)
    for case in cases:
        check_case(case, lanes)
    reasons = read_reasons(args.reasons)
    listing = json.loads(Path(args.faults).read_text())
    faults = listing["collapsed"]

    # RTL stand-in of each fault: the held macro pins, or the wrapper's enable for the
    # AND or NAND gates, whose output also feeds the read-valid flop; other faults that
    # reach logic besides macro pins have none and run on the netlist.
    for number, fault in enumerate(faults):
        fault["id"] = number + 1
        fault["rtl_net"] = None
        cell, pin, value = fault["name"].split("/")
        fault["site"] = (cell, pin, int(value[2:]))
        macros = {macro for macro, _, _ in fault["held"]}
        if fault["outside"]:
            classes = {re.sub(r"\[\d+\]", "", pin) for _, pin, _ in fault["held"]}
            if fault["cell_class"] in ("and2", "nand2") and classes == {"A_MEN"} and len(macros) == 1:
                fault["rtl_net"] = f"{next(iter(macros)).split('.')[0]}.macro_men"
                fault["rtl_value"] = fault["held"][0][2]
        fault["rtl"] = not fault["outside"] or fault["rtl_net"] is not None

    names = [name.strip() for name in args.only.split(",") if name.strip()]
    if args.rule_faults_of:
        earlier = json.loads(Path(args.rule_faults_of).read_text())
        names += [fault["name"] for fault in earlier
                  if "after an unknown word loaded" in fault.get("rtl_detail", fault.get("detail", ""))]
        if not names:
            raise GradeError(f"the unknown-load rule acted on no fault of {args.rule_faults_of}: nothing to test")
        print(f"faults whose RTL verdict the unknown-load rule made possible: {', '.join(names)}")
    if names:
        missing = [name for name in names if name not in {fault["name"] for fault in faults}]
        if missing:
            raise GradeError(f"no collapsed fault {', '.join(missing)}")
        faults = [fault for fault in faults if fault["name"] in names]

    # Fault-free run of each case on the RTL
    rtl_hooks = work / "rtl_hooks.sv"
    inject_rtl = args.inject_unknown if args.inject_in in ("rtl", "both") else None
    inject_netlist = args.inject_unknown if args.inject_in in ("netlist", "both") else None
    write_hooks(rtl_hooks, faults, netlist=False, unknown_rule=not args.no_unknown_rule,
                inject=inject_rtl or None)
    rtl_command = simulator(False) + sources(rtl_hooks, False)
    good = {}

    def good_run(case):
        records = records_file(case, lanes)
        code, text, seconds = run(rtl_command + [f"+case={case}", f"+records={records}"],
                                  work / "good" / f"{case}.log", 3600)
        return case, parse(text), code, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for case, result, code, seconds in pool.map(good_run, cases):
            problems = []
            if code != 0:
                problems.append(f"the simulator exited with {code}")
            if result["detected"] or result["possible"] or result["limit"] or result["end"] is None:
                problems.append("the fault-free run does not end cleanly with its expected records")
            if not result["bist"] or not any(name == "BIST_STATUS" and int(value, 16) & 0x103FF == 0x10000
                                             for name, value in result["reads"]):
                problems.append("BIST did not pass before the case")
            if len(result["pins"]) != 4 * len(MACRO_WIDTH):
                problems.append("the pin record is incomplete")
            if result["unknown_access"]:
                problems.append("an access with an unknown enable, address or written bit at "
                                + ", ".join(result["unknown_access"][:3]))
            problems += result["errors"][:5]
            if problems:
                raise GradeError(f"fault-free RTL run of {case}: {'; '.join(problems)} (see {work}/good/{case}.log)")
            result["seconds"] = seconds
            good[case] = result

    def netlist_command():
        hooks = work / "netlist_hooks.sv"
        write_hooks(hooks, faults, netlist=True, inject=inject_netlist or None)
        return simulator(True) + sources(hooks, Path(args.netlist))

    def netlist_good(case, command):
        limit = int(good[case]["end"] * 1.3) + 5000
        code, text, seconds = run(command + [f"+case={case}", f"+records={records_file(case, lanes)}",
                                             f"+limit_cycles={limit}"],
                                  work / "netlist" / f"good_{case}.log", 7200)
        result = parse(text)
        if result["unknown_access"]:
            return ("unknown access", "an access with an unknown enable, address or written bit at "
                    + ", ".join(result["unknown_access"][:3]), seconds)
        verdict, detail = compare(good[case], result)
        return verdict, detail, seconds

    if args.good_only:
        # The fault-free runs alone, for the bad case of their checks
        print(f"fault-free RTL runs of {', '.join(cases)}: BIST passed, no unknown access, expected records")
        if args.netlist:
            command = netlist_command()
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                results = list(pool.map(lambda case: (case, netlist_good(case, command)), cases))
            bad = [f"{case}: {verdict} {detail}" for case, (verdict, detail, _) in results if verdict != "undetected"]
            if bad:
                raise GradeError("fault-free netlist run of " + "; ".join(bad))
            print(f"fault-free netlist runs of {', '.join(cases)}: no unknown access, the RTL's transactions")
        print("fault-free runs: PASS")
        return

    # Activation by case; a fault runs only on the cases that sample a differing pin
    for fault in faults:
        fault["cases"] = [case for case in cases if activated(fault, good[case]["pins"])]

    def fault_run(fault, netlist, command, tag):
        """Runs the fault on its cases in list order and stops at the first detection."""
        verdict, detail, spent = "undetected", "", 0.0
        for case in fault["cases"]:
            limit = int(good[case]["end"] * 1.3) + 5000
            records = records_file(case, lanes)
            code, text, seconds = run(command + [f"+case={case}", f"+records={records}", f"+fault={fault['id']}",
                                                 f"+limit_cycles={limit}"],
                                      work / tag / f"{fault['id']}_{case}.log", 7200 if netlist else 1800)
            spent += seconds
            parsed = parse(text)
            if parsed["assertions"] and tag == "rtl" and "assertion" not in fault:
                fault["assertion"] = f"{case}: {parsed['assertions'][0]}"
            case_verdict, case_detail = compare(good[case], parsed)
            if case_verdict == "error":
                return "error", f"{case}: {case_detail} (exit {code})", spent
            if case_verdict == "detected":
                return "detected", f"{case}: {case_detail}", spent
            if case_verdict == "possible" and verdict == "undetected":
                verdict, detail = "possible", f"{case}: {case_detail}"
        return verdict, detail, spent

    # RTL runs of the activated faults with an RTL stand-in
    to_run = [fault for fault in faults if fault["cases"] and fault["rtl"]]
    if args.rtl_from:
        earlier = {fault["name"]: fault for fault in json.loads(Path(args.rtl_from).read_text())}
        for fault in to_run:
            if fault["name"] not in earlier or earlier[fault["name"]]["cases"] != fault["cases"]:
                raise GradeError(f"{args.rtl_from} has no RTL verdict of {fault['name']} on the same cases")
            fault["verdict"], fault["detail"] = earlier[fault["name"]]["verdict"], earlier[fault["name"]]["detail"]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(fault_run, fault, False, rtl_command, "rtl"): fault for fault in to_run}
            for future in concurrent.futures.as_completed(futures):
                fault = futures[future]
                fault["verdict"], fault["detail"], fault["seconds"] = future.result()
    rtl_seconds = time.time() - start

    # Netlist runs: the sample, whose verdicts must agree with the RTL's, and the
    # faults that reach logic besides macro pins
    netlist_runs = []
    if args.netlist and (args.sample or args.netlist_all):
        # one output fault of each AND or NAND gate, then the other classes in turn
        sample = []
        gates = defaultdict(list)
        for fault in to_run:
            if fault["cell_class"] in ("and2", "nand2") and fault["site"][1] in ("X", "Y"):
                gates[fault["site"][0]].append(fault)
        for number, gate in enumerate(sorted(gates)):
            sample.append(gates[gate][number % len(gates[gate])])
        by_class = defaultdict(list)
        for fault in to_run:
            if fault["cell_class"] not in ("and2", "nand2"):
                by_class[(fault["cell_class"], tuple(fault["pin_classes"]))].append(fault)
        while len(sample) < args.sample and any(by_class.values()):
            for key in sorted(by_class, key=lambda key: (-len(by_class[key]), key)):
                if by_class[key] and len(sample) < args.sample:
                    sample.append(by_class[key].pop(len(by_class[key]) // 2))
        if args.netlist_all:
            sample = list(to_run)
        netlist_runs = [("sample", fault) for fault in sample]
        if args.netlist_all:
            # Faults that reach logic besides macro pins run on every case, since those
            # loads are not watched. Faults found inactive run too, to check the filter.
            for fault in faults:
                if not fault["rtl"]:
                    fault["cases"] = list(cases)
                    netlist_runs.append(("outside", fault))
                elif not fault["cases"]:
                    fault["filter_cases"] = list(cases)
                    netlist_runs.append(("inactive", fault))
        net_command = netlist_command()

        def netlist_fault(kind, fault):
            if kind == "inactive":
                return fault_run(dict(fault, cases=fault["filter_cases"]), True, net_command, "netlist")
            return fault_run(fault, True, net_command, "netlist")

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            net_good = {case: pool.submit(netlist_good, case, net_command) for case in cases}
            futures = {pool.submit(netlist_fault, kind, fault): (kind, fault) for kind, fault in netlist_runs}
            for future in concurrent.futures.as_completed(futures):
                kind, fault = futures[future]
                verdict, detail, seconds = future.result()
                fault["netlist_verdict"], fault["netlist_detail"], fault["netlist_seconds"] = verdict, detail, seconds
                if kind == "outside":
                    fault["verdict"], fault["detail"] = verdict, detail
                elif kind == "sample" and args.netlist_all:
                    # the final netlist's verdict counts; the RTL's is kept for the agreement
                    fault["rtl_verdict"], fault["rtl_detail"] = fault["verdict"], fault["detail"]
                    fault["verdict"], fault["detail"] = verdict, detail

    # Classification
    for fault in faults:
        if not fault["held"]:
            fault["status"] = "not activated"
            fault["detail"] = "holds no macro pin in functional operation"
        elif not fault["rtl"] and "verdict" not in fault:
            fault["status"] = "not graded"
            fault["detail"] = "reaches logic besides macro pins; needs a netlist run"
        elif not fault["cases"]:
            fault["status"] = "not activated"
            fault["detail"] = "no listed case samples a differing pin value"
        else:
            fault["status"] = fault["verdict"]
        fault["reason"] = reasons.get(fault["name"])

    # Report
    wall = time.time() - start
    lines = []
    kinds = ["detected", "possible", "undetected", "not activated", "not graded", "error"]

    def table(title, key):
        rows = defaultdict(lambda: defaultdict(int))
        for fault in faults:
            for group in key(fault):
                rows[group]["faults"] += len(fault["members"])
                rows[group]["collapsed"] += 1
                rows[group][fault["status"]] += 1
                if fault["status"] != "detected" and fault["reason"]:
                    rows[group]["with reason"] += 1
        columns = ["faults", "collapsed", "not activated", "detected", "possible", "with reason", "undetected",
                   "not graded", "error"]
        lines.append(title)
        lines.append(f"{'':<16}" + "".join(f"{column:>14}" for column in columns))
        total = defaultdict(int)
        for group in sorted(rows):
            lines.append(f"{group:<16}" + "".join(f"{rows[group][column]:>14}" for column in columns))
            for column in columns:
                total[column] += rows[group][column]
        lines.append(f"{'total':<16}" + "".join(f"{total[column]:>14}" for column in columns))
        lines.append("")

    lines.append(f"Fault grade of the functional patterns after BIST: cases {', '.join(cases)}")
    if args.drop:
        lines.append(f"case {args.drop} left out of the list")
    lines.append(f"fault list from {listing['netlist']} and {listing['note']}: {listing['cells']} cells, "
                 f"{listing['ties']} tie cells, {listing['faults']} faults, {len(faults)} collapsed")
    lines.append("start state: reset, then a BIST run that leaves every word and data-out register at zero")
    lines.append("")
    table("By macro", lambda fault: [macro.split(".")[0] for macro in {m for m, _, _ in fault["held"]}] or ["(none)"])
    table("By pin class", lambda fault: fault["pin_classes"] or ["(none)"])
    table("By cell class", lambda fault: [fault["cell_class"]])
    lines.append("'with reason' counts faults that are not detected and have a written reason; "
                 "'undetected' and the columns after it include them.")
    lines.append("A fault that holds pins of several macros or pin classes counts in each of their rows, "
                 "so those totals exceed the collapsed count; the cell class table counts each fault once.")
    lines.append("")

    total_cycles = 0
    lines.append("Pattern length (fault-free run on the RTL, clk cycles from the end of BIST to the case's end)")
    for case in cases:
        cycles = good[case]["end"] - good[case]["bist"]
        total_cycles += cycles
        lines.append(f"  {case:<20} {cycles:>9} cycles, {len(good[case]['records'])} records, "
                     f"run {good[case]['seconds']:.0f} s")
    lines.append(f"  total {total_cycles} cycles, {total_cycles / TESTER_MHZ:.1f} us at {TESTER_MHZ:.0f} MHz")
    lines.append("")

    example = [fault for fault in faults if [list(EXAMPLE_F2)] == fault["held"]]
    lines.append("Example fault: u_profile3 A_WEN held at 0")
    for fault in example:
        lines.append(f"  {fault['name']} ({', '.join(fault['members'])}): {fault['status']}"
                     f"{', ' + fault['detail'] if fault.get('detail') else ''}")
    lines.append("")

    sample_problems = []
    if netlist_runs:
        agree = 0
        samples = sum(kind == "sample" for kind, _ in netlist_runs)
        lines.append("Netlist runs (the fault forced at its cell pin in the final netlist); "
                     "every outside or inactive run and every disagreement is listed"
                     + ("" if args.netlist_all else ", and every sampled fault"))
        for kind, fault in netlist_runs:
            if kind == "sample":
                rtl_verdict = fault.get("rtl_verdict", fault.get("verdict"))
                same = fault["netlist_verdict"] == rtl_verdict
                agree += same
            elif kind == "inactive":
                rtl_verdict = "inactive"
                same = fault["netlist_verdict"] == "undetected"
                if not same:
                    sample_problems.append(f"{fault['name']} is inactive by its pins but the netlist run ends "
                                           f"{fault['netlist_verdict']}")
            else:
                rtl_verdict = "-"
                same = True
            if kind != "sample" or not same or not args.netlist_all:
                lines.append(f"  {kind:<8} {fault['name']:<36} RTL {rtl_verdict:<11} "
                             f"netlist {fault['netlist_verdict']:<11} {fault['netlist_seconds']:.0f} s "
                             f"{fault['netlist_detail'][:90]}")
        lines.append(f"  agreement of the RTL and netlist verdicts: {agree} of {samples}")
        cpu = sum(fault.get("netlist_seconds", 0) for _, fault in netlist_runs)
        lines.append(f"  netlist runs: {len(netlist_runs)} faults, {cpu:.0f} s of simulation")
        for case, future in net_good.items():
            verdict, detail, seconds = future.result()
            lines.append(f"  fault-free netlist run of {case}: {verdict} {detail[:80]} ({seconds:.0f} s)")
            if verdict != "undetected":
                sample_problems.append(f"the fault-free netlist run of {case} differs from the RTL's")
        if agree != samples:
            sample_problems.append(f"the netlist agrees with the RTL on {agree} of {samples} faults run on both")
        lines.append("")

    failing = [fault for fault in faults if fault["status"] in ("error", "not graded")
               or (fault["status"] != "detected" and not fault["reason"])]
    lines.append(f"Faults that fail the grade ({len(failing)}): not detected without a written reason, "
                 "not graded or ended in error")
    for fault in failing:
        held = " ".join(f"{m.split('.')[0]}.{p}={v}" for m, p, v in fault["held"][:4])
        more = " ..." if len(fault["held"]) > 4 else ""
        lines.append(f"  {fault['name']:<36} {fault['status']:<14} {held}{more} {fault.get('detail', '')[:80]}")
    lines.append("")
    asserted = [fault for fault in faults if fault.get("assertion") and fault["status"] != "detected"]
    lines.append(f"Faults not detected whose RTL runs fail a design assertion ({len(asserted)}): "
                 "the tester's transactions do not show them, and no grade covers what BIST would see")
    for fault in asserted:
        lines.append(f"  {fault['name']:<36} {fault['status']:<14} {fault['assertion'][:100]}")
    lines.append("")
    lines += [f"sample: {problem}" for problem in sample_problems]
    if args.baseline:
        before = {fault["name"]: fault["status"] for fault in json.loads(Path(args.baseline).read_text())}
        worse = [fault["name"] for fault in failing if before.get(fault["name"]) == "detected"
                 and fault["status"] in ("not activated", "undetected", "possible")]
        lines.append(f"detected with the whole list and failing here: {len(worse)}")
        lines += [f"  {name}" for name in worse[:20]]
        lines.append("")
    lines.append(f"wall time {wall:.0f} s (RTL part {rtl_seconds:.0f} s) at {args.jobs} jobs")
    verdict = "FAIL" if failing or sample_problems else "PASS"
    lines.append(f"fault grade: {verdict}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    (work / "faults_graded.json").write_text(json.dumps(faults, indent=1) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failing or sample_problems else 0)


if __name__ == "__main__":
    try:
        main()
    except (GradeError, netlist_sim.CheckError) as error:
        print(f"fault grade: FAIL: {error}")
        sys.exit(1)
