#!/usr/bin/env python3
"""Register-by-register comparison of two synthesized netlists.

Each netlist is flattened by Yosys, and every flip-flop, clock gate and macro is cut:
its inputs become outputs named after the instance, its outputs become inputs. Both
combinational networks then go into one miter, with an XOR for each cut point that
both netlists have, and ABC proves each XOR constant (fraig, then a SAT call on each
output left over). Clock pins are cut and not compared.

The result is held against a list of expected changes, one line each:

    changed  u_header_build/header[6]$_DFF_P_      why
    new      u_plan/set_df$_DFFE_PP_               why

A register whose next state changed, or which is new or gone, and is not on the list
fails the check, as does a listed one that did not change and any undecided output.
"""

import argparse
import gzip
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def liberty_files(kit_lib):
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavor in ("LVT", "RVT", "SLVT"):
            files += sorted((kit_lib / "NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
    return [f for f in files if "FAKE" not in f.name]


def unzip_libs(files, folder):
    plain = []
    for f in files:
        target = folder / f.name.replace(".gz", "")
        if f.suffix == ".gz":
            with gzip.open(f, "rb") as source, open(target, "wb") as sink:
                shutil.copyfileobj(source, sink)
        else:
            shutil.copy(f, target)
        plain.append(target)
    return plain


def run(command, log):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL: {' '.join(map(str, command[:2]))} exited {status}, see {log}")


def flatten(netlist, libs, macro_libs, out, work):
    script = work / (out.stem + ".ys")
    lines = [f"read_liberty -lib -ignore_miss_dir {lib}" for lib in libs + macro_libs]
    lines += [f"read_verilog -noblackbox {netlist}", "hierarchy -check -top sundew_enc",
              "setattr -mod -unset keep_hierarchy *", "flatten -separator /",
              "splitnets -ports", "opt_clean -purge", f"write_verilog -noattr -noexpr -nohex -nodec {out}"]
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / (out.stem + ".log"))


def split_top(text):
    match = re.search(r"module\s+sundew_enc\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        sys.exit("FAIL: no module sundew_enc in the flattened netlist")
    return match.group(2)


def bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
            result += bits(part, widths)
        return result
    constant = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if constant:
        return ["1'b" + c for c in constant.group(2)]
    if expression.startswith("\\"):
        return [expression.strip() + " "]
    ranged = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step)]
    if expression in widths and widths[expression] > 1:
        return [f"{expression}[{i}]" for i in range(widths[expression] - 1, -1, -1)]
    return [expression]


def cut(flat_path, directions, out_path, ignored_pins=()):
    """Replace every sequential instance by ports; returns the cut point names."""
    body = split_top(flat_path.read_text())
    widths = {}
    for kind, width, name in re.findall(r"^\s*(input|output|wire|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+\s|\S+?)\s*;", body, re.M):
        widths[name.strip()] = int(width.split(":")[0].strip(" [")) + 1 if width else 1
    declarations = [line for line in body.splitlines() if re.match(r"\s*(input|output|wire|inout)\b", line)]
    statements = re.findall(r"^\s*(assign .*?;)", body, re.M | re.S)
    instances = re.findall(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S)
    kept, ports, inputs, outputs = [], [], [], []
    seen_cuts = set()
    for master, name, connections in instances:
        if master in ("assign", "input", "output", "wire", "inout"):
            continue
        name = name.strip().lstrip("\\")
        pins = re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S)
        if not SEQUENTIAL.match(master):
            kept.append(f"  {master} \\{name} ({', '.join(f'.{p}({e.strip()} )' for p, e in pins)});")
            continue
        for pin, expression in pins:
            if pin in ("CLK", "clk") or pin in ignored_pins or expression.strip() == "":
                continue
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"FAIL: no direction for pin {pin} of {master}")
            signal_bits = bits(expression, widths)
            for index, signal in enumerate(reversed(signal_bits)):
                point = f"{name}/{pin}" + (f"[{index}]" if len(signal_bits) > 1 else "")
                seen_cuts.add(point)
                port = "\\" + point.replace(" ", "_") + " "
                if direction == "input":
                    outputs.append(port)
                    ports.append(f"  output {port};\n  assign {port} = {signal};")
                elif pin in ("QN",):
                    inputs.append(port)
                    ports.append(f"  input {port};\n  assign {signal} = ~{port};")
                else:
                    inputs.append(port)
                    ports.append(f"  input {port};\n  assign {signal} = {port};")
    top_ports = [re.sub(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?", "", d).rstrip(" ;") for d in declarations
                 if re.match(r"\s*(input|output|inout)\b", d)]
    names = top_ports + [p for p in inputs + outputs]
    text = [f"module sundew_enc({', '.join(n.strip() + ' ' if n.startswith(chr(92)) else n for n in names)});"]
    text += declarations + ports + ["  " + s for s in statements] + kept + ["endmodule"]
    out_path.write_text("\n".join(text) + "\n")
    return {p.strip().lstrip("\\") for p in inputs}, {p.strip().lstrip("\\") for p in outputs}, seen_cuts


def pin_directions(libs, macro_libs):
    directions = {}
    for lib in libs + macro_libs:
        cell = pin = None
        for line in Path(lib).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and SEQUENTIAL.match(cell):
                directions.setdefault((cell, pin), found.group(1))
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="released netlist")
    parser.add_argument("--gate", required=True, help="changed netlist")
    parser.add_argument("--kit-lib", required=True, help="kit lib folder (NLDM and macro Liberty)")
    parser.add_argument("--expected", required=True, help="list of expected register changes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore-pins", default="", help="cut pins left out, e.g. SE,SI of scan flops")
    parser.add_argument("--ignore-ports", default="", help="output ports left out, by prefix, e.g. scan_out")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kit_lib = Path(args.kit_lib)
    libs = unzip_libs(liberty_files(kit_lib), work)
    macro_libs = sorted(kit_lib.glob("fake*.lib"))
    directions = pin_directions(libs, macro_libs)

    flat = {}
    cuts = {}
    for side, netlist in (("gold", args.gold), ("gate", args.gate)):
        flat[side] = work / f"{side}_flat.v"
        flatten(Path(netlist), libs, macro_libs, flat[side], work)
        cuts[side] = cut(flat[side], directions, work / f"{side}_cut.v",
                         tuple(p for p in args.ignore_pins.split(",") if p))

    gold_in, gold_out, gold_points = cuts["gold"]
    gate_in, gate_out, gate_points = cuts["gate"]
    common_out = sorted(gold_out & gate_out)

    # Miter: shared inputs by name, an XOR for each shared cut output
    def port_list(module):
        text = (work / f"{module}_cut.v").read_text()
        return re.search(r"module sundew_enc\((.*?)\);", text, re.S).group(1)

    for side in ("gold", "gate"):
        text = (work / f"{side}_cut.v").read_text().replace("module sundew_enc(", f"module {side}(", 1)
        (work / f"{side}_cut.v").write_text(text)

    gold_ports = set(re.findall(r"(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+ |\S+?)\s*;", (work / "gold_cut.v").read_text()))
    gate_ports = set(re.findall(r"(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+ |\S+?)\s*;", (work / "gate_cut.v").read_text()))
    lines = ["module miter(" + ", ".join(f"\\diff{i} " for i in range(len(common_out))) + ");"]
    lines += [f"  output \\diff{i} ;" for i in range(len(common_out))]
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in libs]
    script += [f"read_liberty -lib -ignore_miss_dir {lib}" for lib in macro_libs]
    script += [f"read_verilog {work / 'gold_cut.v'}", f"read_verilog {work / 'gate_cut.v'}",
               f"read_verilog {work / 'miter_top.v'}", "hierarchy -top miter", "flatten", "opt_clean",
               "setundef -anyseq -undriven", "aigmap", "opt_clean", f"write_aiger -zinit {work / 'miter.aig'}"]
    # The top connects each side's ports through wires of the same name
    wires = sorted((gold_ports | gate_ports))
    body = []
    for port in wires:
        body.append(f"  wire {port if port.startswith(chr(92)) else port};")
    connections = {}
    for side, ports in (("gold", gold_ports), ("gate", gate_ports)):
        out_names = gold_out if side == "gold" else gate_out
        items = []
        for port in ports:
            bare = port.strip().lstrip("\\")
            if bare in out_names:
                target = f"\\{side}_out_{bare} "
                body.append(f"  wire {target};")
                items.append(f".{port}({target})" if not port.startswith("\\") else f".{port}({target})")
            else:
                items.append(f".{port}({port})")
        connections[side] = items
    text = (work / "gold_cut.v").read_text()
    widths = dict(re.findall(r"(?:input|output)\s+\[(\d+):\d+\]\s+(\S+?)\s*;", text))
    widths.update(dict(re.findall(r"(?:input|output)\s+\[(\d+):\d+\]\s+(\S+?)\s*;", (work / "gate_cut.v").read_text())))
    body = []
    for port in wires:
        width = f"[{widths[port]}:0] " if port in widths else ""
        body.append(f"  wire {width}{port};")
    for side in ("gold", "gate"):
        out_names = gold_out if side == "gold" else gate_out
        for port in (gold_ports if side == "gold" else gate_ports):
            bare = port.strip().lstrip("\\")
            if bare in out_names:
                body.append(f"  wire \\{side}_out_{bare} ;")
    ignored_ports = tuple(p for p in args.ignore_ports.split(",") if p)
    declared_out = set(re.findall(r"output\s+(?:\[\d+:\d+\]\s+)?(\\\S+ |\S+?)\s*;", text))
    declared_outputs = {side: set(re.findall(r"output\s+(?:\[\d+:\d+\]\s+)?(\\\S+ |\S+?)\s*;",
                                             (work / f"{side}_cut.v").read_text())) for side in ("gold", "gate")}
    top_out = [p for p in wires if p in declared_out and "/" not in p
               and not (ignored_ports and p.strip().lstrip("\\").startswith(ignored_ports))]
    lines += body
    for side in ("gold", "gate"):
        out_names = gold_out if side == "gold" else gate_out
        items = []
        for port in sorted(gold_ports if side == "gold" else gate_ports):
            bare = port.strip().lstrip("\\")
            if bare in out_names:
                items.append(f".{port}(\\{side}_out_{bare} )")
            elif port in top_out:
                items.append(f".{port}(\\{side}_po_{bare} )")
                lines.append(f"  wire {'[' + widths[port] + ':0] ' if port in widths else ''}\\{side}_po_{bare} ;")
            elif port in declared_outputs[side]:
                # An output left out of the comparison gets a wire of its own on each side
                items.append(f".{port}(\\{side}_unused_{bare} )")
                lines.append(f"  wire {'[' + widths[port] + ':0] ' if port in widths else ''}\\{side}_unused_{bare} ;")
            else:
                items.append(f".{port}({port})")
        lines.append(f"  {side} u_{side} ({', '.join(items)});")
    compared = list(common_out)
    for port in top_out:
        compared.append("PO:" + port)
    lines = [lines[0].replace(", ".join(f"\\diff{i} " for i in range(len(common_out))),
                              ", ".join(f"\\diff{i} " for i in range(len(compared))))] + \
        [f"  output \\diff{i} ;" for i in range(len(compared))] + lines[1 + len(common_out):]
    for i, name in enumerate(compared):
        if name.startswith("PO:"):
            port = name[3:]
            bare = port.strip().lstrip("\\")
            lines.append(f"  assign \\diff{i} = |(\\gold_po_{bare}  ^ \\gate_po_{bare} );")
        else:
            lines.append(f"  assign \\diff{i} = \\gold_out_{name}  ^ \\gate_out_{name} ;")
    lines.append("endmodule")
    (work / "miter_top.v").write_text("\n".join(lines) + "\n")
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "miter.ys")], work / "miter.log")

    # SAT sweeping, then one SAT call for each output left
    run(["yosys-abc", "-c", f"read_aiger {work / 'miter.aig'}; strash; fraig -C 5000; write_aiger {work / 'swept.aig'}"],
        work / "fraig.log")
    header, *rest = (work / "swept.aig").read_bytes().split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig":
        sys.exit("FAIL: unexpected AIGER header from ABC")
    latches, outputs = int(fields[3]), int(fields[4])
    if latches:
        sys.exit("FAIL: the miter has latches; a sequential cell was not cut")
    literals = rest[0].split(b"\n")[:outputs]
    open_outputs = [i for i, lit in enumerate(literals) if int(lit) != 0]
    results = {}
    for i in range(outputs):
        results[compared[i]] = "equal" if i not in open_outputs else None
    for i in open_outputs:
        log = work / f"sat_{i}.log"
        run(["yosys-abc", "-c", f"read_aiger {work / 'swept.aig'}; cone -O {i}; strash; dsat -C 200000"], log)
        verdict = log.read_text()
        if "UNSATISFIABLE" in verdict:
            results[compared[i]] = "equal"
        elif "SATISFIABLE" in verdict:
            results[compared[i]] = "changed"
        else:
            results[compared[i]] = "undecided"

    # Against the list
    expected = {}
    for line in Path(args.expected).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        kind, name = line.split()[:2]
        expected[name] = kind

    def register(point):
        return point.rsplit("/", 1)[0]

    found = {}
    for point, verdict in results.items():
        if point.startswith("PO:"):
            if verdict != "equal":
                found[point] = verdict
            continue
        if verdict != "equal":
            found.setdefault(register(point), verdict)
    for point in gate_points - gold_points:
        found.setdefault(register(point), "new")
    for point in gold_points - gate_points:
        found.setdefault(register(point), "removed")

    failures = []
    for name, verdict in sorted(found.items()):
        if verdict == "undecided":
            failures.append(f"undecided  {name}")
        elif expected.get(name) != verdict:
            failures.append(f"unlisted {verdict}  {name}" if name not in expected else f"listed {expected[name]}, found {verdict}  {name}")
    for name, kind in sorted(expected.items()):
        if name not in found:
            failures.append(f"listed {kind}, found unchanged  {name}")

    report = [f"compared {len(compared)} cut points and ports; {len(open_outputs)} left after SAT sweeping",
              f"changed {sum(1 for v in found.values() if v == 'changed')}, new {sum(1 for v in found.values() if v == 'new')},"
              f" removed {sum(1 for v in found.values() if v == 'removed')}"]
    report += [f"{verdict:9s} {name}" for name, verdict in sorted(found.items())]
    report += ["FAIL " + f for f in failures]
    report.append("REGISTERS FAIL" if failures else "REGISTERS PASS")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:2] + report[-12:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
