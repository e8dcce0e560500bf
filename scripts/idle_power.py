"""Usage: idle_power.py figure LOG NAME
       idle_power.py window VCD SCOPE FROM_NS TO_NS OUT
       idle_power.py macro-lib LIB OUT
       idle_power.py judge LIMIT_PCT FULL_REPORT IDLE_REPORT [COPIES BLOCK_FULL BLOCK_IDLE]"""
import re
import sys


def figure(log, name):
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"{log}: the run did not pass")
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(found) != 1:
        sys.exit(f"{log}: {len(found)} lines FIGURE {name}")
    print(found[0])


def window(vcd, scope, from_ns, to_ns, out):
    """Copy the changes between two times, starting at time 0 with every
    value that holds at the first.

    Only wire and reg variables under the analysed scope are kept. OpenSTA's
    reader skips the value of a real and then reads its identifier as a
    change of its own, which stops it with 'stoll' when the identifier
    begins with '#' (the bench's times in the top's dump)."""
    path = scope.split("/")
    keep = set()
    with open(vcd) as source:
        header = []
        stack = []
        for line in source:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                stack.append(tokens[2])
            elif tokens[0] == "$upscope":
                stack.pop()
            elif tokens[0] == "$var":
                if stack[:len(path)] != path:
                    continue
                if tokens[1] not in ("wire", "reg"):
                    sys.exit(f"{vcd}: {tokens[1]} variable {' '.join(tokens[4:-1])} in scope {'/'.join(stack)}")
                keep.add(tokens[3])
            header.append(line)
            if tokens[0] == "$enddefinitions":
                break
        if not keep:
            sys.exit(f"{vcd}: no variables in scope {scope}")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            sys.exit(f"{vcd}: no timescale")
        unit = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        start = round(float(from_ns) / unit)
        stop = round(float(to_ns) / unit)
        if stop <= start:
            sys.exit(f"window {from_ns} to {to_ns} ns is empty")
        values = {}
        time = 0
        opened = False
        changes = 0
        with open(out, "w") as sink:
            sink.write(text)
            for line in source:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    if time > stop:
                        break
                    if time >= start and not opened:
                        sink.write("#0\n$dumpvars\n")
                        sink.writelines(f"{v}\n" for v in values.values())
                        sink.write("$end\n")
                        opened = True
                    if opened and time > start:
                        sink.write(f"#{time - start}\n")
                    continue
                if line[0] in "01xzXZ":
                    ident = line[1:]
                elif line[0] in "bBrR" and len(line.split()) == 2:
                    ident = line.split()[1]
                else:
                    sys.exit(f"{vcd}: unparsed change '{line}'")
                if ident not in keep:
                    continue
                values[ident] = line
                if opened:
                    sink.write(line + "\n")
                    changes += 1
            if not opened:
                sys.exit(f"{vcd}: ends at {time * unit:.1f} ns, before the window")
            if time < stop:
                sys.exit(f"{vcd}: ends at {time * unit:.1f} ns, inside the window to {to_ns} ns")
            sink.write(f"#{stop - start}\n")
    print(f"{out}: {len(keep)} variables under {scope}, {changes} changes in {(stop - start) * unit:.1f} ns")


def macro_lib(source, out):
    """Copy a Liberty file without its clock-to-output timing groups."""
    with open(source) as handle:
        text = handle.read()
    pieces = []
    position = 0
    removed = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        if depth:
            sys.exit(f"{source}: unclosed timing group at offset {match.start()}")
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text[match.start():end]):
            pieces.append(text[position:match.start()])
            position = end + 1
            removed += 1
    pieces.append(text[position:])
    if not removed:
        sys.exit(f"{source}: no clock-to-output timing groups")
    with open(out, "w") as handle:
        handle.write("".join(pieces))
    print(f"{out}: {removed} clock-to-output timing groups removed")


def power(report):
    """Group powers in mW and activity origins from one analysis."""
    with open(report) as handle:
        text = handle.read()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            sys.exit(f"{report}: no {name} row")
        groups[name] = float(match.group(4)) * 1e3
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    if not annotated or int(annotated.group(1)) == 0:
        sys.exit(f"{report}: no pin activity was annotated from the dump")
    pins = {k: int(v) for k, v in re.findall(r"^pin origin (\w+) (\d+)$", text, re.M)}
    clock_pins = {k: int(v) for k, v in re.findall(r"^clock pin origin (\w+) (\d+)$", text, re.M)}
    if not pins or not clock_pins:
        sys.exit(f"{report}: no activity origins")
    return {
        "cells": groups["Total"] - groups["Macro"] - groups["Pad"],
        "clock": groups["Clock"],
        "macros": groups["Macro"],
        "pins": pins,
        "clock_pins": clock_pins,
        "period_warning": "Warning 1452" in text,
    }


def judge(limit, full_report, idle_report, copies=None, block_full=None, block_idle=None):
    windows = {"full load": power(full_report), "idle": power(idle_report)}
    full = windows["full load"]["cells"]
    idle = windows["idle"]["cells"]
    if full <= 0:
        sys.exit(f"{full_report}: no cell power at full load")
    print(f"{'window':10s} {'cells mW':>9s} {'clock mW':>9s} {'macros mW':>10s} "
          f"{'pins':>7s} {'dump':>7s} {'clock':>6s} {'other':>6s} {'clock pins':>11s} {'dump':>6s} {'clock':>6s}")
    failures = []
    for name, result in windows.items():
        pins = result["pins"]
        clock_pins = result["clock_pins"]
        total = sum(pins.values())
        other = total - pins.get("vcd", 0) - pins.get("clock", 0)
        clock_total = sum(v for k, v in clock_pins.items() if k != "behind_gate")
        print(f"{name:10s} {result['cells']:9.3f} {result['clock']:9.3f} {result['macros']:10.3f} "
              f"{total:7d} {pins.get('vcd', 0):7d} {pins.get('clock', 0):6d} {other:6d} "
              f"{clock_total:11d} {clock_pins.get('vcd', 0):6d} {clock_pins.get('clock', 0):6d}")
        if pins.get("unknown", 0):
            failures.append(f"{name}: {pins['unknown']} pins without activity")
        stray = {k: v for k, v in clock_pins.items() if k not in ("vcd", "clock")}
        if stray:
            failures.append(f"{name}: clock pins from neither the dump nor the clock definition {stray}")
        if result["period_warning"]:
            failures.append(f"{name}: the dump's clock period differs from the constraints")
    annotated = windows["idle"]["pins"].get("vcd", 0) + windows["idle"]["pins"].get("clock", 0)
    print(f"idle pins from the dump or the clock definition: {100.0 * annotated / sum(windows['idle']['pins'].values()):.2f}%")
    if idle > 0:
        print(f"clock network share of idle cell power: {100.0 * windows['idle']['clock'] / idle:.1f}%")
    ratio = 100.0 * idle / full
    # The top's own cells are mostly its clock tree to the bands' pins, so
    # the design is judged with each band's own measured figures added.
    if copies is not None:
        print(f"top's own cells: {idle:.3f} mW idle, {full:.3f} mW at full load, {ratio:.1f}%")
        block = {"full load": power(block_full)["cells"], "idle": power(block_idle)["cells"]}
        idle += int(copies) * block["idle"]
        full += int(copies) * block["full load"]
        ratio = 100.0 * idle / full
        print(f"with {copies} bands at {block['idle']:.3f} mW idle and {block['full load']:.3f} mW "
              f"at full load each: {idle:.3f} mW and {full:.3f} mW")
    passed = ratio < float(limit)
    for text in failures:
        print(f"FAIL {text}")
    print(f"{'PASS' if passed else 'FAIL'} idle cell power {ratio:.1f}% of full load, under {float(limit):g}%")
    sys.exit(0 if passed and not failures else 1)


if __name__ == "__main__":
    command, rest = sys.argv[1], sys.argv[2:]
    {"figure": figure, "window": window, "macro-lib": macro_lib, "judge": judge}[command](*rest)
