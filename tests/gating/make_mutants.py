#!/usr/bin/env python3
"""Copy the RTL with every clock gate's enable routed through a switch that a plusarg can hold at 0 or 1, and each
hand-written mutant behind a switch of its own."""

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"^(\s*)vmg_clock_gate\s+(\w+)\s*\(")
ENABLE = re.compile(r"^(\s*)\.enable\s*\((.*)\)(\s*,?\s*)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")

PACKAGE = """package vmg_gate_mutant;

  function automatic int read_plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      value = -1;
    end
    return value;
  endfunction

  int selected = read_plusarg("gate_mutant");
  int stuck = read_plusarg("gate_stuck");
  int extra_selected = read_plusarg("extra_mutant");

  function automatic logic enable(int gate, logic value);
    if (gate != selected) begin
      return value;
    end
    return stuck == 1;
  endfunction

  function automatic bit extra(int mutant);
    return mutant == extra_selected;
  endfunction

endpackage
"""


# Each gate counts the clock edges it passes, for the check of its share on the workload. The pulses are counted
# at the gated clock, so that a test enable held high shows as well. The testbench never raises scan_en.
COUNTER = """
  longint cycles;
  longint opens;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge gated_clk) begin
    opens <= opens + 1;
  end

  final begin
    $display("GATE %m %0d %0d", opens, cycles);
  end

"""


def read_extra(path):
    """Hand-written mutants: name, file:line, text replaced and text put in, separated by tabs"""
    extra = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t") if field.strip()]
        if len(fields) != 4 or ":" not in fields[1]:
            sys.exit(f"{path}:{number}: expected 'name, file:line, text replaced, text put in' separated by tabs")
        name, place, replaced, put_in = fields
        source, line_number = place.rsplit(":", 1)
        extra.append((name, source, int(line_number), replaced, put_in))
    return extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--extra", help="hand-written mutants")
    args = parser.parse_args()
    extra = read_extra(args.extra) if args.extra else []

    out = pathlib.Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    sources = [line.strip() for line in pathlib.Path(args.files).read_text().splitlines()
               if line.strip() and not line.strip().startswith(("#", "//"))]

    unknown = sorted({source for name, source, *rest in extra} - set(sources))
    if unknown:
        sys.exit(f"hand-written mutants in files outside the RTL list: {', '.join(unknown)}")

    gates = []
    listed = [str(out / "rtl" / "vmg_gate_mutant.sv")]
    for source in sources:
        lines = pathlib.Path(source).read_text().splitlines(keepends=True)

        # Each hand-written mutant must find its text exactly once on its line.
        for index, (name, place, line_number, replaced, put_in) in enumerate(extra):
            if place != source:
                continue
            if line_number > len(lines) or lines[line_number - 1].count(replaced) != 1:
                sys.exit(f"{source}:{line_number}: mutant {name} does not find '{replaced}' exactly once")
            switch = f"(vmg_gate_mutant::extra({index}) ? ({put_in}) : ({replaced}))"
            lines[line_number - 1] = lines[line_number - 1].replace(replaced, switch)

        module = None
        pending = None
        for number, line in enumerate(lines):
            found = MODULE.match(line)
            if found:
                module = found.group(1)
            found = GATE.match(line)
            if found:
                if pending is not None:
                    sys.exit(f"{source}:{number + 1}: gate {pending} has no .enable line")
                pending = found.group(2)
                continue
            if pending is None:
                continue
            found = ENABLE.match(line.rstrip("\n"))
            if found:
                indent, expression, tail = found.groups()
                gate = len(gates)
                gates.append((gate, module, pending, source, number + 1))
                lines[number] = f"{indent}.enable (vmg_gate_mutant::enable({gate}, {expression})){tail}\n"
                pending = None
            elif line.strip().startswith(");"):
                sys.exit(f"{source}:{number + 1}: gate {pending} has no .enable line")
        if pending is not None:
            sys.exit(f"{source}: gate {pending} has no .enable line")
        if pathlib.Path(source).name == "vmg_clock_gate.sv":
            end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
            lines[end:end] = [COUNTER]
        copy = out / "rtl" / pathlib.Path(source).name
        copy.write_text("".join(lines))
        listed.append(str(copy))

    if not gates:
        sys.exit("no clock gate found in the RTL")
    (out / "rtl" / "vmg_gate_mutant.sv").write_text(PACKAGE)
    (out / "files.f").write_text("\n".join(listed) + "\n")
    with open(out / "gates.tsv", "w") as table:
        table.write("gate\tmodule\tinstance\tsource\n")
        for gate, module, instance, source, number in gates:
            table.write(f"{gate}\t{module}\t{instance}\t{source}:{number}\n")
    with open(out / "extra.tsv", "w") as table:
        table.write("mutant\tname\tsource\n")
        for index, (name, source, line_number, replaced, put_in) in enumerate(extra):
            table.write(f"{index}\t{name}\t{source}:{line_number}\n")
    print(f"{len(gates)} clock gates in {len(sources)} files, {len(extra)} hand-written mutants")


if __name__ == "__main__":
    main()
