import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib/NLDM")
VERILOG_DIR = os.path.join(PLATFORM_DIR, "verilog")
SCAN_OUTPUTS = "scan_out"
MACROS = ("fakeram_256x128", "fakeram7_2048x39")


def slow_libraries():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            files.append(found[0])
    return files


def unpack(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        target = os.path.join(folder, name[:-3])
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
    return target


def drop_scan_outputs(source, target):
    # The stitched chains drive scan_out, which the RTL ties low, so the
    # port is turned into a plain wire and taken off the port list.
    text = open(source).read()
    text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?" + SCAN_OUTPUTS + r"\s*;", r"wire \1" + SCAN_OUTPUTS + ";", text)
    text = re.sub(r"(module\s+\w+\s*\([^;]*?)\b" + SCAN_OUTPUTS + r"\s*,\s*", r"\1", text, count=1, flags=re.S)
    text = re.sub(r"(module\s+\w+\s*\([^;]*?),\s*" + SCAN_OUTPUTS + r"\s*\)", r"\1)", text, count=1, flags=re.S)
    open(target, "w").write(text)


# SHORT STAGES
# Large stages come in a short form that this checker does not read, so they
# are written out in full. After a first line //short, "^d1,d2,.." repeats
# the line before with its numbers moved by d1, d2 .., and "=EXPR" assigns
# the next bit of the vector assigned last, @n being the bit n places back.
# Digit runs with a leading zero or of ten digits and more are no numbers.
NUMBER = re.compile(r"\d+")
VECTOR_BIT = re.compile(r"assign (\\\S+ |[^\s\[=]+)\[(\d+)\]=")
BACK = re.compile(r"@(\d+)")


def numbers(line):
    return [run for run in NUMBER.finditer(line)
            if (run.group() == "0" or run.group()[0] != "0") and len(run.group()) < 10]


def repeated(previous, steps):
    runs = numbers(previous)
    if len(steps) > len(runs) and any(steps[len(runs):]):
        raise ValueError(f"more steps than numbers after: {previous}")
    parts = []
    end = 0
    for run, step in zip(runs, steps + [""] * (len(runs) - len(steps))):
        value = int(run.group()) + int(step) if step else int(run.group())
        if value < 0:
            raise ValueError(f"a number below 0 after: {previous}")
        parts += [previous[end:run.start()], str(value)]
        end = run.end()
    return "".join(parts) + previous[end:]


def long_lines(lines):
    previous = ""
    vector = None
    bit = 0
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("^"):
            line = repeated(previous, line[1:].split(","))
        previous = line
        if line.startswith("="):
            if vector is None:
                raise ValueError(f"no vector for: {line}")
            bit += 1
            expression = BACK.sub(lambda back: f"{vector}[{bit - int(back.group(1))}]", line[1:])
            line = f"assign {vector}[{bit}]={expression};"
        else:
            found = VECTOR_BIT.match(line)
            if found:
                vector, bit = found.group(1), int(found.group(2))
            elif not line.startswith("  wire"):
                vector = None
        yield line + "\n"


def write_stage(source, target, boxes):
    with open(source, "rb") as stage:
        packed = stage.read(2) == b"\x1f\x8b"
    with (gzip.open if packed else open)(source, "rt") as stage, open(target, "w") as plain:
        first = stage.readline()
        if first.strip() == "//short":
            plain.writelines(long_lines(stage))
        else:
            plain.write(first)
            shutil.copyfileobj(stage, plain)
        # The stage netlists leave the boxes undefined, and the checker then
        # reads none of them as hints, so each gets the boxes' ports.
        plain.write("\n" + boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--x-any", action="store_true")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(inputs, "lib"))
    rtl = [os.path.realpath(path) for path in args.rtl]

    # LIBRARIES
    libraries = [unpack(path, os.path.join(inputs, "lib")) for path in slow_libraries()]

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads,
               "--remove-port", SCAN_OUTPUTS, "--findings", os.path.join(inputs, "findings.txt"), "-o", reference]
    for library in libraries:
        command += ["--lib", library]
    # RAMs are compared at their pins, so their kit models only give the ports
    for macro in MACROS:
        command += ["--blackbox", macro]
    # hardened partitions are compared at their pins, like the RAMs, and
    # proved at their own level
    for block in args.blackbox:
        command += ["--blackbox", block]
    rtl += [path for path in glob.glob(f"{VERILOG_DIR}/*.v") if os.path.basename(path)[:-2] in MACROS]
    subprocess.run(command + rtl, cwd=work, check=True)

    # CANDIDATE
    candidate = os.path.join(inputs, "net.v")
    drop_scan_outputs(args.netlist, candidate)

    # HINTS
    hints = []
    if os.path.isdir(args.stages):
        stages = os.path.join(inputs, "stages")
        os.makedirs(stages)
        boxes = open(reference + ".boxes").read()
        for name in os.listdir(os.path.realpath(args.stages)):
            source = os.path.join(os.path.realpath(args.stages), name)
            if name.endswith(".v"):
                write_stage(source, os.path.join(stages, name), boxes)
            elif os.path.isfile(source):
                shutil.copyfile(source, os.path.join(stages, name))
        hints = [stages]

    # JOB
    # --x-any lets the netlist take any value where the reference holds x
    # (findings of kind x, such as reads past an array's end); without it the
    # netlist has to agree whatever the x holds.
    golden_x = "dont_care" if args.x_any else "free"
    relative = lambda path: os.path.relpath(path, work)
    clocks = args.clock or ["clk"]
    job = os.path.join(work, "job.yaml")
    lines = [
        "input_paths:",
        f"  - ['{relative(reference)}', '{relative(reference)}.boxes']",
        f"  - ['{relative(candidate)}', '{relative(reference)}.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{relative(path)}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0}",
        "reset_cycles: 8",
        "hints: [" + ", ".join(f"'{relative(path)}'" for path in hints) + "]",
        f"threads: {args.threads}",
        "budget_wall_s: 2400",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # With two clocks the checker's pulse rule refuses the design. It is
    # turned off, so glitches and crossings are not judged here; the
    # crossings check of sign-off judges them.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    open(job, "w").write("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {result.returncode} ({work}/eqcheck.log)")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
