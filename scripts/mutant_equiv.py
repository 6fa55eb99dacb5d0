#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = [ROOT / "formal" / "ram_ports.sv", ROOT / "formal" / "clock_gate_cell.sv"]
HELD_LOW = ("in_scan_en", "in_test_mode")
WORDS = {"equal": "equal at the ports", "differ": "different at the ports"}


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nmutant_equiv: stopped after {timeout} s\n")
            return None


def mutate(source, find, replace):
    count = source.count(find)
    if count != 1:
        sys.exit(f"mutant_equiv: '{find}' occurs {count} times in the module, not once")
    return source.replace(find, replace)


def prepare(work, name, top, rtl_files, timeout):
    script = work / f"{name}.ys"
    files = " ".join(str(f) for f in MODELS + rtl_files)
    script.write_text(
        f"read_slang {files} --top {top}\n"
        f"hierarchy -check -top {top}\n"
        "proc\n"
        "chformal -remove\n"
        "memory\n"
        "flatten\n"
        "opt_clean\n"
        "expose -input w:*.free_read_data\n"
        "expose w:*.observed_clocks w:*.observed_read w:*.observed_write\n"
        f"rename {top} {name}\n"
        f"write_rtlil {name}.il\n")
    status = run(["yosys", "-q", "-l", f"{name}.log", script.name], work / f"{name}.out", work, timeout)
    if status != 0:
        sys.exit(f"mutant_equiv: yosys failed on the {name} design (see {work / (name + '.log')})")


def miter_inputs(path):
    inputs = []
    for line in path.read_text().splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\(\S+)$", line)
        if match:
            inputs.append((match.group(2), int(match.group(1) or 1)))
    return inputs


# The two designs share every input. scan_en and test_mode are held low, and the clock toggles at
# every step of the proof, so that a step is half a clock cycle.
def write_wrapper(path, inputs):
    ports = [name for name, _ in inputs if name not in HELD_LOW]
    if "in_clk" not in ports:
        sys.exit("mutant_equiv: the module has no clk input")
    lines = ["module proof_top ("]
    declarations = []
    for name, width in inputs:
        if name in HELD_LOW:
            continue
        local = "p_" + re.sub(r"\W", "_", name)
        declarations.append(f"  input [{width - 1}:0] {local}")
    lines.append(",\n".join(declarations))
    lines.append(");\n")
    lines.append("  miter u_miter (")
    connections = []
    for name, width in inputs:
        value = f"{width}'d0" if name in HELD_LOW else "p_" + re.sub(r"\W", "_", name)
        connections.append(f"    .\\{name} ({value})")
    connections.append("    .trigger ()")
    lines.append(",\n".join(connections))
    lines.append("  );\n")
    lines.append("  reg started = 1'b0;\n")
    lines.append("  always @($global_clock) begin")
    lines.append("    started <= 1'b1;")
    lines.append("    if (started) assume (p_in_clk != $past(p_in_clk));")
    lines.append("  end\n")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL file of the module")
    parser.add_argument("--find", required=True, help="text to mutate, once in the file; \\n is a line break")
    parser.add_argument("--replace", required=True, help="the mutated text; \\n is a line break")
    parser.add_argument("--expect", choices=["equal", "differ"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.out).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    source_path = ROOT / args.file
    source = source_path.read_text()
    match = re.search(r"^module\s+(\w+)", source, re.M)
    if not match:
        sys.exit(f"mutant_equiv: no module in {args.file}")
    module = match.group(1)
    mutant = mutate(source, args.find.replace("\\n", "\n"), args.replace.replace("\\n", "\n"))
    mutant = re.sub(rf"^module\s+{module}\b", f"module {module}_mutant", mutant, count=1, flags=re.M)
    (work / "gold.sv").write_text(source)
    (work / "gate.sv").write_text(mutant)

    design = json.loads((ROOT / "design.json").read_text())
    others = [ROOT / f for f in design["files"] if Path(f).name != source_path.name]
    prepare(work, "gold", module, others + [work / "gold.sv"], args.timeout)
    prepare(work, "gate", module + "_mutant", others + [work / "gate.sv"], args.timeout)

    (work / "miter.ys").write_text(
        "read_rtlil gold.il\n"
        "read_rtlil gate.il\n"
        "miter -equiv -flatten -make_assert gold gate miter\n"
        "hierarchy -top miter\n"
        "write_rtlil miter.il\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "miter.out", work, args.timeout) != 0:
        sys.exit("mutant_equiv: yosys could not build the miter")
    write_wrapper(work / "wrapper.sv", miter_inputs(work / "miter.il"))

    # Both designs start from all zeros. abc pdr either proves that no output and no register file
    # pin ever differs or returns a trace where one does; anything else is no result.
    (work / "proof.sby").write_text(
        "[options]\nmode prove\nmulticlock on\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\nread_rtlil miter.il\nread_verilog -formal wrapper.sv\n"
        "prep -top proof_top\nsetundef -zero -init\n\n"
        "[files]\nmiter.il\nwrapper.sv\n")
    run(["sby", "-f", "proof.sby"], work / "sby.log", work, args.timeout)
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"

    verdict = {"PASS": "equal", "FAIL": "differ"}.get(status)
    where = f"{args.file}: '{args.find}' -> '{args.replace}'"
    if verdict is None:
        print(f"mutant_equiv: FAIL, no result ({status}) for {where}, see {work / 'sby.log'}")
        return 1
    if verdict != args.expect:
        print(f"mutant_equiv: FAIL, the mutant is {WORDS[verdict]}, expected {WORDS[args.expect]}: {where}")
        return 1
    print(f"mutant_equiv: PASS, the mutant is {WORDS[verdict]}, as expected: {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
